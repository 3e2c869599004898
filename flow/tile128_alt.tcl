# release 4.0's other arrangement, kept as a run record: the edge-list pair under the northwest map
# pair beside the edge writer, with the accumulator and solver under the northeast pair
source flow/tile128.tcl
set macro_arrangement alt
