source flow/settings.tcl
set ::clock_tree_built 1
load_corners 5_cts
set_routing_layers -signal $signal_layers

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $build/reports/6_route_antenna_global.rpt

# detailed route
detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/6_route_antenna.rpt

# Fill goes in after routing, and without decap cells, whose Metal1 breaks M1.b.
filler_placement $fill_cells
global_connect
check_placement

# reports
if {$timing_reference eq "signoff"} {
    extract_as_signoff 6_route
} else {
    extract_for_timing
}
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay
}
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $build/reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $build/reports/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_route_electrical.rpt

write_verilog $build/6_route.v
save_design 6_route
