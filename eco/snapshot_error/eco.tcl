source flow/settings.tcl
set ::clock_tree_built 1
set shift_sdc constraints/hekla_erc_shift.sdc
set base $build/low_power/final
set work $build/snapshot_error
set eco $work/eco
set reports $eco/reports
file mkdir $reports

# release 2.2's views, both corners and both modes, one scene a mode so that port references come
# from that corner's arrivals as sign-off takes them
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $base/$top.odb
set scenes {}
foreach mode {func shift} {
    set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    foreach corner {slow fast} {
        read_sdc -mode ${mode}_$corner $sdc
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [set ${corner}_libs]
        lappend scenes ${mode}_$corner
    }
}
source $rc_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Parasitics as sign-off extracts them. The port delays are set again from the clock arrivals on them,
# and the parasitics read once more, because reading the constraints drops them.
proc time_as_signoff {tag} {
    global eco scenes func_sdc shift_sdc tech_lef cell_lef sram_lef rcx_rules
    set folder $eco/parasitics/$tag
    file mkdir $folder
    write_def $folder/layout.def
    open_extraction $folder/layout.def $tech_lef $cell_lef $sram_lef $rcx_rules $folder
    foreach scene $scenes {
        read_spef -corner $scene $folder/[lindex [split $scene _] 1].spef
    }
    foreach scene $scenes {
        lassign [split $scene _] mode corner
        signoff_read_sdc $scene $scene [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    }
    foreach scene $scenes {
        read_spef -corner $scene $folder/[lindex [split $scene _] 1].spef
    }
}

proc worst {scene kind {through ""}} {
    set options [list -scenes $scene -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$through ne ""} {
        lappend options -through $through
    }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} {
        return ""
    }
    get_property [lindex $ends 0] slack
}

proc misses {} {
    global scenes
    set found {}
    foreach scene $scenes {
        foreach kind {max min} {
            foreach end [find_timing_paths -scenes $scene -path_delay $kind -slack_max 0 -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
                if {[get_property $end slack] < 0} {
                    lappend found [list $scene $kind [get_full_name [get_property $end endpoint]] [get_property $end slack]]
                }
            }
        }
    }
    return $found
}

# worst setup and hold in each scene, and the worst through the changed nets
proc report_scenes {tag nets} {
    global scenes reports
    set channel [open $reports/${tag}_timing.rpt w]
    foreach out [list stdout $channel] {
        puts $out "$tag: scene, worst setup and hold slack (ns), and through the changed nets"
    }
    foreach scene $scenes {
        set line [format "%s: %-11s %8.3f %8.3f" $tag $scene [worst $scene max] [worst $scene min]]
        if {[llength $nets]} {
            set pins [get_pins -of_objects [get_nets $nets]]
            append line [format " %8.3f %8.3f" [worst $scene max $pins] [worst $scene min $pins]]
        }
        foreach out [list stdout $channel] {
            puts $out $line
        }
    }
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.rpt
    if {[llength $nets]} {
        report_checks -through [get_nets $nets] -path_delay min_max -group_path_count 10 -digits 3 \
            -fields {fanout cap slew} > $reports/${tag}_changed_paths.rpt
    }
}

# state of the layout: every instance, fill included, and every signal net's pins and wires
proc placement {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}
proc snapshot {} {
    set insts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set insts [$inst getName] [placement $inst]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    list $insts $nets
}

# the net of an input port behind its input buffer, so that the port keeps its one load besides its
# antenna cell
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco: port $name does not enter through one input buffer"
    }
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lindex [split [$inst getName] \$] 0] eq $name && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] flip-flops for $name"
    }
    lindex $found 0
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no cell driver"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc expect {what condition} {
    if {![uplevel 1 [list expr $condition]]} {
        error "eco: release 2.2's netlist differs from the plan: $what"
    }
}

set start [snapshot]
lassign $start release_cells release_nets
set special_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        lappend special_before [$net getName] [llength [$net getSWires]]
    }
}
puts "eco: release 2.2 has [dict size $release_cells] instances, fill included"

# nets of release 2.2 that carry the terms
# The error register loads psel && error from an and2. The request's next state is
# nor2(acknowledge, a21oi(A1 set term, A2 SNAPSHOT decode, B1 request)), where the set term is the write
# access without the decode and the decode is a nor4 of the address bits alone.
set error_flop [register u_apb_regs.pslverr]
set request_flop [register u_counters.request]
set acknowledge_flop [register u_counters.u_acknowledge_sync.q]
set error_q [pin_net $error_flop Q]
set request_q [pin_net $request_flop Q]
set acknowledge_q [pin_net $acknowledge_flop Q]
set psel [port_net apb_psel]
set pwrite [port_net apb_pwrite]
set psel_error [pin_net $error_flop D]
set psel_error_gate [[driver $psel_error] getInst]
expect "the error register's data comes from an and2 of psel" \
    {[string match sg13g2_and2_* [[$psel_error_gate getMaster] getName]] && [pin_net $psel_error_gate A] eq $psel}
set request_next [[driver [pin_net $request_flop D]] getInst]
expect "the request's next state is a nor2 with the acknowledge" \
    {[[$request_next getMaster] getName] eq "sg13g2_nor2_1" && [pin_net $request_next A] eq $acknowledge_q}
set request_hold [[driver [pin_net $request_next B]] getInst]
expect "the request's set and hold terms meet in an a21oi" \
    {[[$request_hold getMaster] getName] eq "sg13g2_a21oi_1" && [pin_net $request_hold B1] eq $request_q}
set set_term [pin_net $request_hold A1]
set decode [pin_net $request_hold A2]
expect "the SNAPSHOT decode is a nor4 of the address" \
    {[[[[driver $decode] getInst] getMaster] getName] eq "sg13g2_nor4_1"}
set tapped [list $psel $pwrite $request_q $acknowledge_q $decode $psel_error $set_term $error_q]
set tap_roles {psel pwrite request acknowledge decode psel_error set_term error}
foreach role $tap_roles net $tapped {
    puts "eco: tapped $role net [$net getName]"
}

# spares from the two clusters nearest the two flip-flops: c11 beside the APB logic, c12 beside the
# pwrite input buffer
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no spare $name"
    }
    return $inst
}
set busy_n [odb::dbNet_create $block snapshot_busy_n]
set write_n [odb::dbNet_create $block snapshot_write_n]
set busy_write [odb::dbNet_create $block snapshot_busy_write]
set error_n [odb::dbNet_create $block snapshot_error_n]
set error_next [odb::dbNet_create $block snapshot_error_next]
set set_gated [odb::dbNet_create $block snapshot_set_gated]
set joins [list \
    spare_c11_nor2 [list A $acknowledge_q B $request_q Y $busy_n] \
    spare_c12_nand2 [list A $psel B $pwrite Y $write_n] \
    spare_c12_nor2 [list A $write_n B $busy_n Y $busy_write] \
    spare_c11_aoi21 [list A1 $busy_write A2 $decode B1 $psel_error Y $error_n] \
    spare_c11_inv [list A $error_n Y $error_next] \
    spare_c11_mux2 [list A0 $set_term S $error_q X $set_gated]]

global_route -start_incremental

# the used spares' tie wires cut and their pins joined; the mux keeps A1 on its tie cell, so that it
# passes the set term while the error register is low
set changes {}
set spare_cells {}
foreach {name pins} $joins {
    set inst [spare $name]
    lappend spare_cells $inst
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            expect "$name/$pin is tied low" {[string match spare_*_low_* [$old getName]]}
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $net
        lappend changes [list $name/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
    }
    $inst setDoNotTouch $marked
}
set tie_mux [[[spare spare_c11_mux2] findITerm A1] getNet]
expect "the mux's A1 stays tied low" {[string match spare_c11_low_* [$tie_mux getName]]}

# the two load pins moved to the new logic
foreach {inst pin net} [list $error_flop D $error_next $request_hold A1 $set_gated] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $marked
    lappend changes [list [$inst getName]/$pin [$old getName] [$net getName]]
}

# Nets whose pins changed are routed again, kept to Metal1 to Metal4 where the router can. A net that
# only gained a pin keeps its wires and gets a branch; one that lost a pin loses its wires, so that no
# stub is left on the pin. Every other net is held, so that its wires stay where they are.
set touched {}
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $release_nets $name]} {
        lappend touched $net
        continue
    }
    set before [dict get $release_nets $name]
    set now [net_pins $net]
    if {$before eq $now} {
        continue
    }
    lappend touched $net
    foreach pin $before {
        if {[lsearch -exact $now $pin] < 0} {
            lappend unwired $net
            break
        }
    }
}
set touched_names [lsort [lmap net $touched {$net getName}]]
puts "eco: [llength $touched] nets to route again: [join $touched_names {, }]"
puts "eco: wires taken off [llength $unwired] nets that lost a pin: [join [lsort [lmap net $unwired {$net getName}]] {, }]"
foreach net $unwired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $touched $net] < 0 && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set_net_routing -layers Metal1-Metal4 $touched_names
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bridge_antennas -verbose 1
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
set wiring_faults [check_wiring]
write_db $eco/1_route.odb

# the held nets are free again in the written layout, and the spares' tie nets marked again
foreach net $held {
    $net setDoNotTouch 0
}
foreach net $touched {
    if {[string match spare_*_low_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# timing on sign-off's parasitics, through the changed nets too
time_as_signoff final
report_scenes after $touched_names

# changes against release 2.2: every instance, fill included, must keep its master, place and orientation
set census [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_cells $name]} {
        dict incr census added
        continue
    }
    lassign [dict get $release_cells $name] master x y orient
    lassign [placement $inst] new_master new_x new_y new_orient
    if {$master ne $new_master} {
        dict incr census resized
    } elseif {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
        dict incr census moved
    }
}
dict for {name entry} $release_cells {
    if {[$block findInst $name] eq "NULL"} {
        dict incr census removed
    }
}
set special_after {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        lappend special_after [$net getName] [llength [$net getSWires]]
    }
}

# the connection list: every pin whose net changed, against release 2.2
set listed {}
dict for {name pins} $release_nets {
    set net [$block findNet $name]
    set now [expr {$net eq "NULL" ? {} : [net_pins $net]}]
    foreach pin $pins {
        if {[lsearch -exact $now $pin] < 0} {
            lappend listed "$pin leaves $name"
        }
    }
}
foreach net $touched {
    set name [$net getName]
    set before [expr {[dict exists $release_nets $name] ? [dict get $release_nets $name] : {}}]
    foreach pin [net_pins $net] {
        if {[lsearch -exact $before $pin] < 0} {
            lappend listed "$pin joins $name"
        }
    }
}

# distances from each used spare to the pins it now drives and reads, in um along x and y
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

set channel [open $reports/connections.rpt w]
foreach out [list stdout $channel] {
    puts $out "release 2.2 instances, fill included   [dict size $release_cells]"
    dict for {kind count} $census {
        puts $out [format "%-38s %d" "cells $kind" $count]
    }
    puts $out "power and ground wires unchanged        [expr {$special_before eq $special_after ? "yes" : "no"}]"
    puts $out "nets routed again                       [llength $touched]"
    puts $out "  of them without their old wires       [llength $unwired]"
    puts $out "other nets held in place                [llength $held]"
    puts $out "antenna violations                      $antenna_count"
    puts $out "wiring faults                           $wiring_faults"
    puts $out "tapped nets:"
    foreach role $tap_roles net $tapped {
        puts $out "  $role [$net getName]"
    }
    puts $out "used spares, their places (um) and the cells on their nets:"
    foreach inst $spare_cells {
        lassign [centre $inst] x y
        set far 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [string match spare_*_low_* [$net getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                lassign [centre [$other getInst]] ox oy
                set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
            }
        }
        puts $out [format "  %-18s %-16s (%7.2f, %7.2f) farthest pin on its nets %6.1f um" [$inst getName] \
            [[$inst getMaster] getName] $x $y $far]
    }
    puts $out "connections changed (pin, net before, net after):"
    foreach change $changes {
        puts $out "  [join $change {, }]"
    }
    puts $out "pins that left or joined a net, against release 2.2's netlist:"
    foreach line [lsort $listed] {
        puts $out "  $line"
    }
}
close $channel

# the spare list of the hand-off: the used cells dropped, their clusters marked as partly used
set used [lmap inst $spare_cells {$inst getName}]
set partly {}
foreach name $used {
    lappend partly [lindex [split $name _] 1]
}
set source [open $base/spares.csv]
gets $source
set list [open $eco/spares.csv w]
puts $list "cluster,instance,master,x_um,y_um,cluster_state"
while {[gets $source line] >= 0} {
    set fields [split $line ,]
    if {[lsearch -exact $used [lindex $fields 1]] >= 0} {
        continue
    }
    set state [expr {[lsearch -exact $partly [lindex $fields 0]] >= 0 ? "partly_used" : "complete"}]
    puts $list "$line,$state"
}
close $source
close $list

write_def $eco/$top.def
write_verilog $eco/$top.v
write_db $eco/$top.odb

set failures {}
if {[dict get $census added] || [dict get $census removed] || [dict get $census resized] || [dict get $census moved]} {
    lappend failures "cells changed: $census"
}
if {$special_before ne $special_after} {
    lappend failures "the power grid changed"
}
if {$antenna_count || $wiring_faults} {
    lappend failures "$antenna_count antenna violations, $wiring_faults wiring faults"
}
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
if {$open_nets} {
    lappend failures "$open_nets nets without wires"
}
set missed [misses]
if {[llength $missed]} {
    lappend failures "[llength $missed] endpoints miss on sign-off's parasitics, first [lindex $missed 0]"
}
if {[llength $failures]} {
    puts "eco: FAILED: [join $failures {, }]"
    exit 1
}
puts "eco: every condition met"
