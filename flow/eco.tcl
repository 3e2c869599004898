source flow/settings.tcl
set ::clock_tree_built 1
load_corners 6_route
set_routing_layers -signal $signal_layers
remove_fillers
if {$timing_reference eq "signoff"} {
    extract_as_signoff 7_eco_start
} else {
    extract_for_timing
}

# Sign-off reads the slow corner with 12% more capacitance and the fast one with 12% less. The
# session's own limits keep that much in hand, so that the repair sees the nets that come close.
set_max_capacitance 0.25 [current_design]
set_max_transition 2.2 [current_design]
repair_routed $hold_margin $rcx_rules
check_antennas -report_file $build/reports/7_eco_antenna.rpt
check_routing $build/reports/7_eco_drc.rpt

filler_placement $fill_cells
global_connect
check_placement

# reports
if {$timing_reference eq "signoff"} {
    extract_as_signoff 7_eco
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
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $build/reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $build/reports/7_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_eco_electrical.rpt

write_verilog $build/7_eco.v
save_design 7_eco
