source flow/settings.tcl
load_corners 4_place
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# chain ends
# The chains are ordered on the scan stage's untimed placement, and on the taller die the timed placement
# took some ends over 300 um from their scan_out pins. Each chain's member nearest its pin is moved to the
# end of the chain before the tree, so that hold repair sees the new links. Placement repair may have
# split a link with buffers or pairs of inverters, so the links are followed through both.
proc repeater_output {inst} {
    switch -glob [[$inst getMaster] getName] {
        sg13g2_buf_* - sg13g2_dlygate4sd* { return [$inst findITerm X] }
        sg13g2_inv_* { return [$inst findITerm Y] }
    }
    return ""
}

# the scan input that a net reaches through repeaters with its own polarity
proc scan_load {net {inverted 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
            return $iterm
        }
        set output [repeater_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
            set load [scan_load [$output getNet] [expr {$inverted ^ $flip}]]
            if {$load ne ""} {
                return $load
            }
        }
    }
    return ""
}

proc drives_port {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [repeater_output [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL" && [drives_port [$output getNet]]} {
            return 1
        }
    }
    return 0
}

# repeaters that drive nothing once a link is moved
proc prune {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[repeater_output $inst] eq ""} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc distance {inst x y} {
    set box [$inst getBBox]
    expr {hypot(([$box xMin] + [$box xMax]) / 2000.0 - $x, ([$box yMin] + [$box yMax]) / 2000.0 - $y)}
}

for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set load [scan_load $net]] ne ""} {
        lappend members [$load getInst]
        set net [[[$load getInst] findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [center [lindex [$port getBPins] 0]] pin_x pin_y
    set tail [lindex $members end]
    set nearest $tail
    foreach inst [lrange $members 0 end-1] {
        if {[regexp {\.meta(\[\d+\])?\$} [$inst getName]] || [drives_port [[$inst findITerm Q] getNet]]} continue
        if {[distance $inst $pin_x $pin_y] < [distance $nearest $pin_x $pin_y]} {
            set nearest $inst
        }
    }
    if {$nearest eq $tail} continue

    # the link after the nearest member closes up, and the member goes between the tail and the port
    set nearest_in [$nearest findITerm SCD]
    set nearest_out [[$nearest findITerm Q] getNet]
    set next_in [scan_load $nearest_out]
    set skipped [$next_in getNet]
    $next_in disconnect
    $next_in connect [$nearest_in getNet]
    $nearest_in disconnect
    $nearest_in connect [[$tail findITerm Q] getNet]
    prune $skipped

    set port_driver [lindex [lmap iterm [[$port getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[$port_driver getInst] eq $tail} {
        $port disconnect
        $port connect $nearest_out
    } else {
        set port_in [[$port_driver getInst] findITerm A]
        set skipped [$port_in getNet]
        $port_in disconnect
        $port_in connect $nearest_out
        prune $skipped
    }
    puts [format "cts: chain %d ends at %s, %.1f um from its pin, in place of %s at %.1f um" $chain [$nearest getName] \
        [distance $nearest $pin_x $pin_y] [$tail getName] [distance $tail $pin_x $pin_y]]
}

# The SRAM clock pins leave the tree and get a branch of their own once it is built.
set sram_groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    disconnect_pin clk $name/A_CLK
    if {[string match *edge_list* $name]} {
        dict lappend sram_groups edge $inst
    } elseif {[string match {*g_buffer\\\[0\\\]*} $name]} {
        dict lappend sram_groups map0 $inst
    } else {
        dict lappend sram_groups map1 $inst
    }
}

# trunk from the south port to the root at the middle of the core, in the hub below the corridor
set die [$block getDieArea]
set hub_x [expr {[$die xMax] / 2000.0}]
set hub_y [expr {[$die yMax] / 2000.0}]
lassign [center [lindex [[$block findBTerm clk] getBPins] 0]] port_x
set root [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets clk] -location [list $hub_x $hub_y] \
    -buffer_name clk_root -net_name clk_hub]
set trunk [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets clk] -location [list $port_x [expr {$hub_y / 2}]] \
    -buffer_name clk_trunk -net_name clk_trunk]
set_dont_touch [list [get_full_name $root] [get_full_name $trunk]]
set hub_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $root]/X]]]

# register trees
# Clock gates are not copied, so that the netlist keeps the gates that synthesis made.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_fanout \
    {*}[clock_tree_limits $clock_max_skew]

# SRAM branch
# The map pairs hang on a splitter in the corridor between their channels, and the edge-list pair on
# a relay at its channel's mouth, on the side that faces the hub. Each pair has a buffer of its own in
# its channel, between the two clock pins.
proc clock_buffer {name x y input} {
    make_instance $name sg13g2_buf_8
    place_inst -name $name -location [list $x $y]
    make_net ${name}_net
    connect_pin $input $name/A
    connect_pin ${name}_net $name/X
    return ${name}_net
}

set channels {}
dict for {group insts} $sram_groups {
    lassign [center [[lindex $insts 0] findITerm A_CLK]] x0 y0
    lassign [center [[lindex $insts 1] findITerm A_CLK]] x1 y1
    dict set channels $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
lassign [dict get $channels map0] map0_x map0_y
lassign [dict get $channels map1] map1_x map1_y
set split_x [expr {($map0_x + $map1_x) / 2}]
set map_split [clock_buffer clk_sram_map $split_x [expr {($map0_y + $map1_y) / 2}] $hub_net]
set edge_box [[lindex [dict get $sram_groups edge] 0] getBBox]
if {[$edge_box xMin] + [$edge_box xMax] > [$die xMax]} {
    set edge_x [expr {[$edge_box xMin] / 1000.0 - $macro_halo - 20}]
} else {
    set edge_x [expr {[$edge_box xMax] / 1000.0 + $macro_halo + 20}]
}
set edge_relay [clock_buffer clk_sram_relay $edge_x [lindex [dict get $channels edge] 1] $hub_net]
set parents [dict create map0 $map_split map1 $map_split edge $edge_relay]
dict for {group insts} $sram_groups {
    set net [clock_buffer clk_sram_$group {*}[dict get $channels $group] [dict get $parents $group]]
    foreach inst $insts {
        connect_pin $net [$inst getName]/A_CLK
    }
}
detailed_placement
estimate_parasitics -placement

# clock pin arrival at the slow corner, midway between early and late
proc arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "cts: no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] eq $::sram_master} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set sum [expr {$sum + [arrival $pin $clock]}]
        incr count
    }
    expr {$sum / $count}
}

# Buffers go ahead of each group buffer until its SRAMs come within 0.1 ns of the lead, and the
# group buffer then takes the size that brings them nearest.
set mean [register_mean clk]
set target [expr {$mean - $sram_clock_lead}]
dict for {group insts} $sram_groups {
    set pin [[lindex $insts 0] getName]/A_CLK
    lassign [dict get $channels $group] x y
    puts [format "cts: SRAM group %s on its own branch at %.3f ns, %.3f ns ahead of the registers' mean of %.3f ns" \
        $group [arrival $pin clk] [expr {$mean - [arrival $pin clk]}] $mean]
    set stages 0
    while {[arrival $pin clk] < $target - 0.1} {
        if {[incr stages] > 6} {
            error "cts: SRAM group $group stays early after six delay stages"
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list clk_sram_$group/A] \
            -location [list [expr {$x - 10 * $stages}] $y] -buffer_name clk_sram_${group}_delay
        estimate_parasitics -placement
    }
    set best {}
    foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        replace_cell clk_sram_$group $cell
        estimate_parasitics -placement
        set miss [expr {[arrival $pin clk] - $target}]
        if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
            set best [list $cell $miss]
        }
    }
    replace_cell clk_sram_$group [lindex $best 0]
    puts [format "cts: SRAM group %s behind %d delay stages on %s, %+.3f ns from the lead" $group $stages {*}$best]
}
# Every later step leaves the branch as it is. Typed as clocks, its nets read 0.2 ns faster
# once extracted than the estimate that sized it.
foreach inst [$block getInsts] {
    if {[string match clk_sram* [$inst getName]]} {
        set_dont_touch [$inst getName]
        set_dont_touch [[[$inst findITerm X] getNet] getName]
    }
}
detailed_placement

# a buffer under every clock gate that the tree builder left driving its flip-flops itself
if {$gate_leaf_buffer ne ""} {
    set leaves 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        set bare 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $gate_leaf_buffer \
            -buffer_name gate_leaf_$leaves -net_name gate_leaf_net_$leaves
        incr leaves
    }
    puts "cts: $leaves clock gates get a leaf buffer"
    detailed_placement
}

# port budgets now count from the built tree
set ::clock_tree_built 1
if {$timing_reference eq "signoff"} {
    estimate_parasitics -placement
}
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 3
if {$gate_leaf_buffer ne ""} {
    report_gating_checks $build/reports/5_cts_gating_tree.rpt
}

# repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
if {$spare_plan ne ""} {
    source flow/spares.tcl
}
detailed_placement
global_connect
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay
}
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $build/reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $build/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_cts_electrical.rpt
report_cts -out_file $build/reports/5_cts_tree.rpt
if {$gate_leaf_buffer ne ""} {
    report_gating_checks $build/reports/5_cts_gating.rpt
}

save_design 5_cts
