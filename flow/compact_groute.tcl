# Global route of a placed and clock-built arrangement, to judge it before detailed routing: the
# congestion report and overflow (the router's log gives the wire length), and the worst slack by
# class of path on the global route's parasitics. Nothing is saved back into the stages.
source flow/settings.tcl
set ::clock_tree_built 1
load_corners 5_cts
set_routing_layers -signal $signal_layers
file mkdir $build/groute

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/groute/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# classes of path: the SRAM reads, the map window into the matcher, the fitter lanes, the ports and
# the rest, with their worst late and early slack
proc path_class {start end} {
    if {![string match */* $end]} {
        return port_out
    } elseif {![string match */* $start]} {
        return port_in
    } elseif {[string match *u_macro/* $start]} {
        return sram_read
    } elseif {[string match *u_macro/* $end]} {
        return sram_input
    } elseif {[string match u_map_* $start] && [string match u_matcher* $end]} {
        return map_to_matcher
    } elseif {[string match g_lane* $start] || [string match g_lane* $end]} {
        return fitter_lanes
    } elseif {[string match u_matcher* $start] || [string match u_matcher* $end]} {
        return matcher
    }
    return other
}
set out [open $build/groute/classes.txt w]
puts $out "# global route parasitics, propagated clocks, period [get_property [get_clocks clk] period] ns; slack in ns"
foreach side {max min} {
    set worst {}
    set misses {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 1e9] {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack eq "INF"} continue
        set to [get_full_name [get_property $end endpoint]]
        set from [get_full_name [get_property $end startpoint]]
        set class [path_class $from $to]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $from $to]
        }
        if {$slack < 0} {
            dict incr misses $class
        }
    }
    foreach class {sram_read sram_input map_to_matcher matcher fitter_lanes port_in port_out other} {
        if {![dict exists $worst $class]} continue
        lassign [dict get $worst $class] slack from to
        set count [expr {[dict exists $misses $class] ? [dict get $misses $class] : 0}]
        puts $out [format "%s %-15s %8.3f %5d missing  %s -> %s" $side $class $slack $count $from $to]
    }
}
close $out
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $build/groute/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/groute/hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/groute/electrical.rpt

