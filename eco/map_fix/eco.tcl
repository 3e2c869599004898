source flow/settings.tcl
set ::clock_tree_built 1
set shift_sdc constraints/hekla_erc_shift.sdc
set grade $build/grade140/final
set work $build/map_fix
set eco $work/eco
set reports $eco/reports
file mkdir $reports

# the grade's views, both corners and both modes, one scene a mode so that port references come
# from that corner's arrivals as sign-off takes them
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $grade/$top.odb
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

set db [ord::get_db]
set block [ord::get_db_block]

# parasitics as sign-off extracts them, and the port delays set again from their arrivals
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

proc misses {} {
    global scenes
    set found {}
    foreach scene $scenes {
        foreach kind {max min} {
            set ends [find_timing_paths -scenes $scene -path_delay $kind -slack_max 0 -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach end $ends {
                set slack [get_property $end slack]
                if {$slack < 0} {
                    lappend found [list $scene $kind [get_full_name [get_property $end endpoint]] $slack]
                }
            }
        }
    }
    return $found
}

proc worst {scene kind} {
    set ends [find_timing_paths -scenes $scene -path_delay $kind -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    get_property [lindex $ends 0] slack
}

proc report_scenes {tag} {
    global scenes reports
    puts "$tag: scene, worst setup and hold slack (ns)"
    foreach scene $scenes {
        puts [format "%s: %-11s %8.3f %8.3f" $tag $scene [worst $scene max] [worst $scene min]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.rpt
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/${tag}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${tag}_hold.rpt
}

# state of the layout
proc is_fill {inst} {
    global fill_cells
    expr {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0}
}
proc placement {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc pin_shapes {} {
    set shapes {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shapes
}
proc outline {} {
    set block [ord::get_db_block]
    set shape {}
    foreach box [list [$block getDieArea] [$block getCoreArea]] {
        lappend shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $shape
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lsort $pins
}
proc snapshot {} {
    set insts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst]} {
            dict set insts [$inst getName] [placement $inst]
        }
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    list $insts $nets
}

# Only nets whose pins changed or moved since the snapshot lose their wires and are routed again.
proc reroute {before} {
    global reports
    lassign $before insts nets
    set touched 0
    set unwired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
        # repair may take the wires off a net that it tried and then left as it was
        if {!$changed && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set changed 1
            incr unwired
        }
        foreach iterm [$net getITerms] {
            if {$changed} {
                break
            }
            set inst [$iterm getInst]
            set changed [expr {![dict exists $insts [$inst getName]] || [dict get $insts [$inst getName]] ne [placement $inst]}]
        }
        if {$changed} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "eco: $touched nets to route again, $unwired of them unchanged but without wires"
    global_route -end_incremental
    if {$touched == 0} {
        return
    }
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/antenna.rpt] > 0} {incr round} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_route -output_drc $reports/drc.rpt -verbose 1
    }
}

# Only cells that are neither release 2.0's nor held in place may move while the rows are legalised.
proc legalise {held} {
    global release_cells block
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {([dict exists $release_cells $name] && [dict get $release_cells $name] eq [placement $inst])
            || [dict exists $held $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A port that enters through an input buffer is read behind it, so that the port keeps its one load
# besides its antenna diode.
proc map_fix_port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

remove_fillers
set start [snapshot]
lassign $start release_cells release_nets
set release_pins [pin_shapes]
set release_outline [outline]
set release_count [dict size $release_cells]
puts "eco: release 2.0 has $release_count instances without fill"

global_route -start_incremental

# the netlist patch: the copied cones, the new flip-flops and the moved D pins
source $work/patch.tcl
set new_cells $patch_cells
puts "eco: [llength $new_cells] cells added by the patch, [llength $patch_flops] of them flip-flops"

# the old cones: gates left without a load are removed, back to the registers
set swept {}
set pending {}
foreach entry $patch_moved_pins {
    lappend pending [lindex $entry 1]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getBTerms] ne "" || [$net isSpecial]} {
        continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded || $driver eq "" || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend swept [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
}
puts "eco: [llength $swept] gates of the old cones swept"

# placement next to the cone: the mean of the placed cells on each signal net, at most 24 pins a net
set unplaced $new_cells
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
    set waiting {}
    set found [dict create]
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set others [$net getITerms]
            if {[llength $others] > 24} {
                continue
            }
            foreach other $others {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" || [[$neighbour getMaster] isBlock]} {
                    continue
                }
                lassign [centre $neighbour] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} {
            lappend waiting $inst
        } else {
            dict set found $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    dict for {inst point} $found {
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "[llength $unplaced] new cells have no placed neighbour, first [[lindex $unplaced 0] getName]"
}
set target [dict create]
foreach inst $new_cells {
    dict set target [$inst getName] [$inst getLocation]
}
legalise {}
set farthest 0
foreach inst $new_cells {
    set farthest [expr {max($farthest, [distance [dict get $target [$inst getName]] [$inst getLocation]])}]
}
puts [format "eco: new cells legalised up to %.1f um from the mean of their neighbours" [expr {$farthest / 1000.0}]]

# clock: the new flip-flops hang on a new leaf buffer beside a leaf of the changed registers' own tree,
# on a parent net with room and off the SRAMs' branch
set template [[lindex [lindex $patch_moved_pins 0] 0] getInst]
set template_clock [[$template findITerm CLK] getNet]
if {![regexp {^clknet_leaf_\d+_(.+)$} [$template_clock getName] -> kind]} {
    error "[$template getName] is clocked by [$template_clock getName], which is no leaf of the tree"
}
set sram_branch [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm A_CLK] getNet]
    while {$net ne "NULL" && ![dict exists $sram_branch [$net getName]]} {
        dict set sram_branch [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set sum_x 0
set sum_y 0
foreach inst $patch_flops {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set point [list [expr {$sum_x / [llength $patch_flops]}] [expr {$sum_y / [llength $patch_flops]}]]
set best ""
foreach net [$block getNets] {
    if {![regexp "^clknet_leaf_\\d+_$kind\$" [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    if {[llength [$parent getITerms]] > $clock_fanout || [dict exists $sram_branch [$parent getName]]} {
        continue
    }
    set reach [distance $point [centre $buffer]]
    if {$best eq "" || $reach < [lindex $best 0]} {
        set best [list $reach $buffer $parent]
    }
}
if {$best eq ""} {
    error "no parent net of the $kind tree has room for another leaf"
}
lassign $best reach neighbour parent
set clock_buffer [odb::dbInst_create $block [$neighbour getMaster] map_fix_clkbuf_0]
set clock_net [odb::dbNet_create $block clknet_leaf_map_fix_0_$kind]
$clock_net setSigType CLOCK
[$clock_buffer findITerm A] connect $parent
[$clock_buffer findITerm X] connect $clock_net
$clock_buffer setLocation {*}$point
$clock_buffer setPlacementStatus PLACED
foreach inst $patch_flops {
    [$inst findITerm CLK] connect $clock_net
}
puts [format "eco: clock leaf for %d flops beside %s at %.0f um, on %s" [llength $patch_flops] [$neighbour getName] \
    [expr {$reach / 1000.0}] [$parent getName]]

# scan: the chains as they stand, followed from each scan input
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
                set output [output_net $inst]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return ""
}
set chains [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set members {}
    set inst [scan_successor [$bterm getNet]]
    while {$inst ne ""} {
        lappend members $inst
        set inst [scan_successor [[$inst findITerm Q] getNet]]
    }
    dict set chains $chain $members
}
set lengths {}
dict for {chain members} $chains {
    lappend lengths "$chain:[llength $members]"
}
puts "eco: chains before the splice [join $lengths { }]"

# The registers in front of the SRAMs keep their scan wires: a splice behind one shortens its output
# net, and the grade's closest hold is on one of those nets.
proc source_flop {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return [$inst getName]
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set macro_drivers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set flop [source_flop [$iterm getNet]]
            if {$flop ne ""} {
                dict set macro_drivers $flop 1
            }
        }
    }
}
puts "eco: [dict size $macro_drivers] registers drive the SRAMs and keep their scan wires"

# one new flip-flop to a chain, each into the nearest of the shortest chains not yet taken
set shortest [tcl::mathfunc::min {*}[lmap {chain members} $chains {
    expr {[string match *pclk* [[[[lindex $members 0] findITerm CLK] getNet] getName]] ? 1000000 : [llength $members]}}]]
set taken {}
set splices {}
foreach inst $patch_flops {
    set best ""
    dict for {chain members} $chains {
        if {[llength $members] != $shortest || $chain in $taken} {
            continue
        }
        foreach next $members {
            if {[dict exists $macro_drivers [source_flop [[$next findITerm SCD] getNet]]]} {
                continue
            }
            set reach [distance [centre $inst] [centre $next]]
            if {$best eq "" || $reach < [lindex $best 0]} {
                set best [list $reach $chain $next]
            }
        }
    }
    if {$best eq ""} {
        error "no chain of $shortest flip-flops is left for [$inst getName]"
    }
    lassign $best reach chain next
    lappend taken $chain
    set input [$next findITerm SCD]
    set source [$input getNet]
    $input disconnect
    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
    $input connect [[$inst findITerm Q] getNet]
    lappend splices [list [$inst getName] $chain [expr {[llength [dict get $chains $chain]] + 1}] [$next getName] \
        [format %.0f [expr {$reach / 1000.0}]]]
    puts [format "eco: scan, %s into chain %s ahead of %s, %.0f um" [$inst getName] $chain [$next getName] \
        [expr {$reach / 1000.0}]]
}

global_connect
set fix_cells [dict create]
foreach inst [concat $new_cells [list $clock_buffer]] {
    dict set fix_cells [$inst getName] 1
}
legalise {}
write_db $eco/1_patch.odb

# spares: clusters at the planned places, in the sites that the fill left, inputs tied low through
# tie cells of at most six loads, outputs open, clocks tied, outside every chain
set spare_kinds {
    inv sg13g2_inv_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1 mux2 sg13g2_mux2_1
    buf {sg13g2_buf_2 sg13g2_buf_4} flop sg13g2_sdfrbpq_1
}
set tie_loads 6
set plan [open $work/spare_plan.csv]
gets $plan
set clusters {}
while {[gets $plan line] >= 0} {
    lappend clusters [split $line ,]
}
close $plan
set site_width [expr {round($site_width * 1000)}]
set row_height [expr {round($row_height * 1000)}]
set core [$block getCoreArea]
set spares [dict create]
set spare_cells {}
foreach cluster $clusters {
    lassign $cluster name cluster_kind x y
    set index [string range $name 1 end]
    set members {}
    foreach {kind masters} $spare_kinds {
        set master [lindex $masters [expr {[scan $index %d] % [llength $masters]}]]
        lappend members [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$kind]
    }
    set inputs {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set ties [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${name}_tielo_$tie]
        set net [odb::dbNet_create $block spare_${name}_low_$tie]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $tie_loads}] [expr {($tie + 1) * $tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend members $inst
    }
    # side by side in the row of the planned place, then legalised into the free sites near it
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set row_y [expr {[$core yMin] + round((round($y * 1000) - [$core yMin]) / double($row_height)) * $row_height}]
    set left [expr {round($x * 1000) - $width / 2}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
    foreach inst $members {
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr left [[$inst getMaster] getWidth]
        dict set spares [$inst getName] [list $name [[$inst getMaster] getName]]
        lappend spare_cells $inst
    }
}
puts "eco: [dict size $spares] spare cells in [llength $clusters] clusters"
global_connect
set planned [dict create]
foreach inst $spare_cells {
    dict set planned [$inst getName] [$inst getLocation]
}
legalise $fix_cells
set spare_farthest 0
foreach inst $spare_cells {
    set spare_farthest [expr {max($spare_farthest, [distance [dict get $planned [$inst getName]] [$inst getLocation]])}]
}
puts [format "eco: spares legalised up to %.1f um from their planned places" [expr {$spare_farthest / 1000.0}]]
set held $fix_cells
foreach inst $spare_cells {
    dict set held [$inst getName] 1
}

# release 2.0's cells keep their sizes through every repair, as the spares do
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
write_db $eco/2_spares.odb

# timing on sign-off's parasitics
time_as_signoff patch
report_scenes before

# repair only where sign-off's limits are missed: release 2.0 closed with its own margins, and a
# margin here pads the SRAM input nets, whose hold of +0.036 ns at the fast corner is the grade's own
set repair_options [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}[fixed_placement_repair]]
set eco_hold_margin 0.0
proc repair {} {
    global block held repair_options eco_hold_margin release_cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && ([dict exists $release_cells $name] || [dict exists $held $name])} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_design
    set missed [misses]
    if {[llength [lsearch -all -index 1 $missed max]]} {
        repair_timing -setup {*}$repair_options
    }
    if {[llength [lsearch -all -index 1 $missed min]]} {
        repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
repair
legalise $held
global_connect
write_db $eco/3_repair.odb

reroute $start
write_db $eco/4_route.odb

# second round on the routed and extracted layout
time_as_signoff routed
set routed [snapshot]
global_route -start_incremental
repair
legalise $held
global_connect
reroute $routed
write_db $eco/5_reroute.odb

filler_placement $fill_cells
global_connect
check_placement

time_as_signoff final
report_scenes after

# release 2.0's cells are free again in the written layout; the spares stay marked
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# changes against release 2.0, by class, the spares apart
set census [dict create added 0 removed 0 resized 0 moved 0]
set macros_moved {}
set moved_cells {}
set repair_cells 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $release_cells $name]} {
        if {![dict exists $spares $name]} {
            dict incr census added
            if {![dict exists $fix_cells $name]} {
                incr repair_cells
            }
        }
        continue
    }
    lassign [dict get $release_cells $name] master x y orient
    lassign [placement $inst] new_master new_x new_y new_orient
    set moved [expr {$x != $new_x || $y != $new_y || $orient ne $new_orient}]
    if {[[$inst getMaster] isBlock] && $moved} {
        lappend macros_moved $name
    }
    if {$master ne $new_master} {
        dict incr census resized
    } elseif {$moved} {
        dict incr census moved
        lappend moved_cells $name
    }
}
dict for {name entry} $release_cells {
    if {[$block findInst $name] eq "NULL"} {
        dict incr census removed
    }
}
set changed [expr {[dict get $census added] + [dict get $census removed] + [dict get $census resized] \
    + [dict get $census moved]}]
set share [expr {100.0 * $changed / $release_count}]
set logic 0
foreach entry [dict values $release_cells] {
    if {![regexp {^sg13g2_(fill|antenna|tie|buf|inv|dlygate)} [lindex $entry 0]] && ![string match RM_* [lindex $entry 0]]} {
        incr logic
    }
}
set spare_logic 0
foreach entry [dict values $spares] {
    if {![string match *tielo* [lindex $entry 1]]} {
        incr spare_logic
    }
}
set pins_moved [expr {[pin_shapes] ne $release_pins}]
set outline_changed [expr {[outline] ne $release_outline}]

set summary [open $reports/changes.rpt w]
foreach channel [list stdout $summary] {
    puts $channel "release 2.0 instances, fill aside  $release_count"
    puts $channel "added                              [dict get $census added]"
    puts $channel "  patch flip-flops                 [llength $patch_flops]"
    puts $channel "  patch gates                      [expr {[llength $new_cells] - [llength $patch_flops]}]"
    puts $channel "  clock leaf buffers               1"
    puts $channel "  repair and antenna cells         $repair_cells"
    puts $channel "removed (old cone)                 [dict get $census removed]"
    puts $channel "resized                            [dict get $census resized]"
    puts $channel "moved                              [dict get $census moved]"
    puts $channel "changed                            $changed ([format %.3f $share]% of $release_count, limit 0.5%)"
    puts $channel "spares                             [dict size $spares] in [llength $clusters] clusters"
    puts $channel "  logic spares                     $spare_logic ([format %.2f [expr {100.0 * $spare_logic / $logic}]]% of $logic logic cells)"
    puts $channel "  tie cells                        [expr {[dict size $spares] - $spare_logic}]"
    puts $channel "macros moved                       [llength $macros_moved]"
    puts $channel "pins moved                         [expr {$pins_moved ? "yes" : "no"}]"
    puts $channel "outline changed                    [expr {$outline_changed ? "yes" : "no"}]"
    puts $channel "new cells legalised up to          [format %.1f [expr {$farthest / 1000.0}]] um from their neighbours' mean"
    puts $channel "spares legalised up to             [format %.1f [expr {$spare_farthest / 1000.0}]] um from their planned places"
    puts $channel "old cone swept: [join [lmap entry $swept {lindex $entry 1}] { }]"
    puts $channel "scan: flip-flop, chain, new length, spliced ahead of, distance in um"
    foreach entry $splices {
        puts $channel "  [join $entry {, }]"
    }
}
close $summary

# the spare list of the hand-off
set list [open $eco/spares.csv w]
puts $list "cluster,instance,master,x_um,y_um"
foreach inst $spare_cells {
    lassign [dict get $spares [$inst getName]] cluster master
    lassign [$inst getLocation] x y
    puts $list [format "%s,%s,%s,%.2f,%.2f" $cluster [$inst getName] $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $list

write_def $eco/$top.def
write_verilog $eco/$top.v
write_db $eco/$top.odb

set failures {}
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
if {$open_nets} {
    lappend failures "$open_nets nets without wires"
}
if {$share > 0.5} {
    lappend failures "[format %.3f $share]% of the instances changed"
}
if {[dict get $census resized] || [dict get $census moved]} {
    lappend failures "release 2.0 cells resized or moved"
}
if {[llength $macros_moved] || $pins_moved || $outline_changed} {
    lappend failures "macros, pins or outline changed"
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
