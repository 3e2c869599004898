source flow/settings.tcl
load_design 3_pdn
set_routing_layers -signal $signal_layers
file mkdir $build/reports

# port buffers
# Ports under case analysis are passed over by buffer_ports, so the test inputs get theirs by hand.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Placed timing runs on ideal clocks, so each gate's clock pin is set as early as the tree will make it.
set gate_clock_pins {}
if {$gate_clock_latency ne ""} {
    set gate_clock_pins [gate_pins CLK]
    set_clock_latency $gate_clock_latency $gate_clock_pins
    puts "place: [llength $gate_clock_pins] gate clock pins at $gate_clock_latency ns"
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $build/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/4_place_hold.rpt
report_failing $build/reports/4_place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_place_electrical.rpt
if {[llength $gate_clock_pins]} {
    report_gating_checks $build/reports/4_place_gating.rpt
}

write_verilog $build/4_place.v
save_design 4_place
