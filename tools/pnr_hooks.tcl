# The router's own commands and options, which the layout scripts reach only through these procs.

proc timing_extraction {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# The tree builder trades skew for slack unless it is bounded, and copies clock gates unless told not to.
proc clock_tree_limits {max_skew} {
    list -max_skew $max_skew -no_gate_clones
}

proc report_failing {file} {
    report_failing_paths -format tsv -file $file
}

proc repair_routed {hold_margin rules} {
    repair_routed_timing -rounds 3 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args {-cap_margin 20 -slew_margin 15} \
        -route_args {-droute_time_limit 1200}
}

proc check_routing {report} {
    detailed_route -check_only -output_drc $report
}

# repair that leaves every cell where it stands and maps no logic afresh
proc fixed_placement_repair {} {
    list -skip_remap -skip_cell_moves -skip_placing_again
}
