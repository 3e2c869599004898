# worst late and early slack of a stage by class of path, and the paths that the grade's budgets name
# Environment: CLASS_STAGE (a saved stage, such as 4_place), CLASS_OUT, and the flow's own.
source flow/settings.tcl
set stage $::env(CLASS_STAGE)
if {[string match 4_* $stage] || [string match 3_* $stage]} {
    load_design $stage
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
    set clocks "ideal clocks, placement estimate"
} else {
    set ::clock_tree_built 1
    load_corners $stage
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
    read_constraints
    estimate_parasitics -placement
    set clocks "propagated clocks, placement estimate"
}

proc path_class {end start} {
    if {![string match */* $end]} {
        return output
    } elseif {![string match */* $start]} {
        return input
    } elseif {[string match */RESET_B $end]} {
        return reset
    } elseif {[string match *u_macro/* $start]} {
        return sram_read
    } elseif {[string match *u_macro/* $end]} {
        return sram_input
    }
    return register
}

set out [open $::env(CLASS_OUT) w]
puts $out "# $stage, $clocks, period [get_property [get_clocks clk] period] ns; slack in ns"
foreach side {max min} {
    set worst {}
    set misses {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 1e9] {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack eq "INF"} continue
        set to [get_full_name [get_property $end endpoint]]
        set from [get_full_name [get_property $end startpoint]]
        set class [path_class $to $from]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $from $to]
        }
        if {$slack < 0} {
            dict incr misses $class
        }
    }
    foreach class {register sram_read sram_input input output reset} {
        if {![dict exists $worst $class]} continue
        lassign [dict get $worst $class] slack from to
        set count [expr {[dict exists $misses $class] ? [dict get $misses $class] : 0}]
        puts $out [format "%s %-10s %8.3f %5d missing  %s -> %s" $side $class $slack $count $from $to]
    }
}

# the register paths that the budgets of the grade name
foreach {from to} {
    u_matcher.fifo_read* u_matcher.head_addr_even*
    *remainder_integer* *remainder_1\[*
    u_solver.op* u_solver.acc*
} {
    set starts [get_cells -quiet $from]
    set finishes [get_cells -quiet $to]
    if {![llength $starts] || ![llength $finishes]} {
        error "timing_classes: no register matches $from or $to"
    }
    set ends [find_timing_paths -path_delay max -from $starts -to $finishes -group_path_count 1]
    if {![llength $ends]} {
        puts $out "named $from -> $to: no path"
        continue
    }
    set end [lindex $ends 0]
    puts $out [format "named %-30s -> %-32s %8.3f  %s -> %s" $from $to [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $out
puts "timing_classes: wrote $::env(CLASS_OUT)"
