# release 3.0's other arrangement, kept as a run record: the four map macros stacked in the northwest
# with the corridor east of them and the edge-list pair in the northeast
source flow/compact.tcl
set compact_arrangement stack
