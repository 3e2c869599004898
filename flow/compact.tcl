# release 3.0, the compact derivative: release 2.2's settings (the grade's, with inferred clock gates)
# on a rectangle sized from 64% utilization, with the map port on the north edge
source flow/low_power.tcl

# floorplan
# The outline is sized anew from the netlist, so no frozen outline carries over.
unset -nocomplain frozen_die
set target_utilisation 0.64
# pairs: the two map pairs side by side along the north edge with the corridor between them and the
# edge-list pair below the northeast pair; stack: the four map macros stacked in the northwest with
# the corridor east of them and the edge-list pair in the northeast
set compact_arrangement pairs
# The corridor between the map pairs' halos; its width and the two macro widths fix the die's width.
set map_corridor 180.0
# The 69 map pins all lie over the corridor: 2.4 um, five Metal2 tracks, gives 165.6 um.
set map_pin_pitch 2.4
