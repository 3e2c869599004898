source flow/settings.tcl
set ::clock_tree_built 1
set shift_sdc constraints/hekla_erc_shift.sdc
set updated $build/kit_update
set release $build/eco
set eco $build/min_edges/eco
set reports $eco/reports
file mkdir $reports

# updated views, as for release 1.0
set slow_libs [list $updated/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $updated/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/lib/${sram_master}_fast_1p32V_m55C.lib]
set tech_lef $updated/lef/sg13g2_tech.lef
set rules $updated/IHP_rcx_patterns.rules
set withdrawn {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $release/$top.odb
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set scenes {}
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    lappend scenes ${mode}_slow ${mode}_fast
}
source $updated/setRC.tcl
set_dont_use [concat $dont_use_cells $withdrawn]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# extraction at the raised capacitance, slow and fast as sign-off scales them
proc extract_raised {} {
    global tech_lef rules eco func_sdc shift_sdc
    set channel [open $tech_lef]
    set layer ""
    set cut 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^LAYER (\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    close $channel
    timing_extraction $rules
    write_spef $eco/nominal.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source [open $eco/nominal.spef]
        set copy [open $eco/$corner.spef w]
        set scaled 0
        while {!$scaled && [gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF} $line]} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            }
            puts $copy $line
        }
        fcopy $source $copy
        close $source
        close $copy
        if {!$scaled} {
            error "no *C_UNIT 1 PF line in $eco/nominal.spef"
        }
    }
    read_corner_parasitics

    # the port budgets count from the registers' mean clock arrival, known once the parasitics are in
    read_sdc -mode func $func_sdc
    read_sdc -mode shift $shift_sdc
    read_corner_parasitics
}

proc read_corner_parasitics {} {
    global eco
    foreach mode {func shift} {
        foreach corner {slow fast} {
            read_spef -corner ${mode}_$corner $eco/$corner.spef
        }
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
    report_tns -max -digits 3
    report_tns -min -digits 3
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

# Only new and resized cells may move: the rest are locked while the rows are legalised.
proc legalise {} {
    global release_cells block
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $release_cells $name] && [dict get $release_cells $name] eq [placement $inst]} {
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

remove_fillers
set start [snapshot]
lassign $start release_cells release_nets
set release_pins [pin_shapes]
set release_outline [outline]
set release_count [dict size $release_cells]
puts "eco: release 1.0 has $release_count instances without fill"

global_route -start_incremental

# the netlist patch
source $build/min_edges/patch.tcl
set new_cells $patch_cells
set flops {}
foreach inst $new_cells {
    if {[$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
    }
}
puts "eco: [llength $new_cells] cells added by the patch, [llength $flops] of them flip-flops"

# A copy's clock and scan input are its template's until the copy is placed: note the clock tree's
# leaf name, which gives the domain, and take both off.
set leaf_kind [dict create]
foreach inst $flops {
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {![regexp {^clknet_leaf_\d+_(.+)$} $clock -> kind]} {
        error "[$inst getName] copies a flip-flop on $clock, which is no leaf of the clock tree"
    }
    dict set leaf_kind [$inst getName] $kind
    [$inst findITerm CLK] disconnect
    [$inst findITerm SCD] disconnect
}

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
legalise
set displaced [dict create 5 0 20 0 50 0 100 0]
set farthest 0
foreach inst $new_cells {
    set reach [distance [dict get $target [$inst getName]] [$inst getLocation]]
    set farthest [expr {max($farthest, $reach)}]
    foreach limit [dict keys $displaced] {
        if {$reach > $limit * 1000} {
            dict incr displaced $limit
        }
    }
}

# clock: the copies hang on new leaf buffers of eight at most, each beside a leaf of the same tree
# whose parent net has room, so that the new sinks see the latency of their neighbours
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> kind]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    lappend leaves [list $kind $buffer $parent]
}
# the SRAMs' clock branch keeps its loads: no net on the way from the root to a macro takes a new leaf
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
puts "eco: [dict size $sram_branch] nets on the SRAMs' clock branch are left as they are"
set parent_load [dict create]
foreach leaf $leaves {
    set parent [lindex $leaf 2]
    dict set parent_load [$parent getName] [llength [$parent getITerms]]
}
set clock_buffers_added {}
# A leaf's flops lie within 100 um of the first, which keeps its slew within the limit; the copies
# that legalisation put far from the rest get leaves of their own.
set leaf_reach 100000
foreach kind [lsort -unique [dict values $leaf_kind]] {
    set pending {}
    foreach inst $flops {
        if {[dict get $leaf_kind [$inst getName]] eq $kind} {
            lappend pending $inst
        }
    }
    while {[llength $pending]} {
        # the leftmost flop and its seven nearest
        set seed [lindex [lsort -command {apply {{a b} {
            expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $pending] 0]
        set ranked {}
        foreach inst $pending {
            lappend ranked [list [distance [centre $seed] [centre $inst]] $inst]
        }
        set cluster {}
        foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$clock_fanout - 1}]] {
            if {[lindex $entry 0] <= $leaf_reach} {
                lappend cluster [lindex $entry 1]
            }
        }
        set rest {}
        foreach inst $pending {
            if {[lsearch -exact $cluster $inst] < 0} {
                lappend rest $inst
            }
        }
        set pending $rest
        set sum_x 0
        set sum_y 0
        foreach inst $cluster {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set point [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
        set best ""
        foreach leaf $leaves {
            lassign $leaf leaf_type buffer parent
            if {$leaf_type ne $kind || [dict get $parent_load [$parent getName]] >= $clock_fanout
                || [dict exists $sram_branch [$parent getName]]} {
                continue
            }
            set reach [distance $point [centre $buffer]]
            if {$best eq "" || $reach < [lindex $best 0]} {
                set best [list $reach $buffer $parent]
            }
        }
        # With no room left one level up, the new leaf hangs one level down, from a leaf net with room.
        set level "beside"
        if {$best eq ""} {
            set level "below"
            foreach leaf $leaves {
                lassign $leaf leaf_type buffer parent
                set net [[$buffer findITerm X] getNet]
                if {$leaf_type ne $kind || [llength [$net getITerms]] > $clock_fanout
                    || [dict exists $sram_branch [$net getName]]} {
                    continue
                }
                set reach [distance $point [centre $buffer]]
                if {$best eq "" || $reach < [lindex $best 0]} {
                    set best [list $reach $buffer $net]
                }
            }
        }
        if {$best eq ""} {
            error "no net of the $kind tree has room for another leaf"
        }
        lassign $best reach neighbour parent
        if {$level eq "beside"} {
            dict incr parent_load [$parent getName]
        }
        set index [llength $clock_buffers_added]
        set buffer [odb::dbInst_create $block [$neighbour getMaster] min_edges_clkbuf_$index]
        set net [odb::dbNet_create $block clknet_leaf_min_edges_${index}_$kind]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        foreach inst $cluster {
            [$inst findITerm CLK] connect $net
        }
        lappend clock_buffers_added $buffer
        puts [format "eco: clock leaf %d of %s, %d flops, %s %s at %.0f um" $index $kind [llength $cluster] \
            $level [$neighbour getName] [expr {$reach / 1000.0}]]
    }
}

# scan: the copies of each group go in a row, nearest first, ahead of the nearest flop of their own
# tree in the chains
set scan_flops {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL" || [lsearch -exact $flops $inst] >= 0} {
        continue
    }
    set net [$clock getNet]
    if {$net ne "NULL" && [regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> kind]} {
        lappend scan_flops [list $kind $inst]
    }
}
# The registers in front of the SRAMs keep their scan wires: a splice behind one shortens its output
# net, and the SRAMs' hold time leaves those paths little room.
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
set scan_groups [dict create]
foreach inst $flops {
    set name [$inst getName]
    set group [lindex [split $name .] 0]
    dict lappend scan_groups "$group [dict get $leaf_kind $name]" $inst
}
set chain_report {}
dict for {key members} $scan_groups {
    lassign $key group kind
    # order by nearest neighbour from the member farthest left
    set ordered {}
    set current [lindex [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $members] 0]
    set rest [lsearch -all -inline -not -exact $members $current]
    lappend ordered $current
    while {[llength $rest]} {
        set best ""
        foreach inst $rest {
            set reach [distance [centre $current] [centre $inst]]
            if {$best eq "" || $reach < [lindex $best 0]} {
                set best [list $reach $inst]
            }
        }
        set current [lindex $best 1]
        lappend ordered $current
        set rest [lsearch -all -inline -not -exact $rest $current]
    }
    set best ""
    foreach entry $scan_flops {
        lassign $entry scan_kind inst
        if {$scan_kind ne $kind || [dict exists $macro_drivers [source_flop [[$inst findITerm SCD] getNet]]]} {
            continue
        }
        set reach [distance [centre [lindex $ordered 0]] [centre $inst]]
        if {$best eq "" || $reach < [lindex $best 0]} {
            set best [list $reach $inst]
        }
    }
    set next [lindex $best 1]
    set input [$next findITerm SCD]
    set source [$input getNet]
    $input disconnect
    set previous $source
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    $input connect $previous
    lappend chain_report [list $group $kind [llength $ordered] [$next getName]]
    puts "eco: scan, $group ($kind) [llength $ordered] flops ahead of [$next getName]"
}

global_connect
legalise
write_db $eco/1_patch.odb

# timing at the raised capacitance
extract_raised
report_scenes before

# repair, as for release 1.0: sizes and buffers, no clones, pin swaps, removals or moves of cells
# Release 1.0's cells are locked through it too, since seating a buffer can shift a neighbour by a site.
set repair_options [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}[fixed_placement_repair]]
set eco_hold_margin 0.04
proc repair {} {
    global block release_cells repair_options eco_hold_margin
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $release_cells $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_design -cap_margin 20 -slew_margin 15
    if {[llength [lsearch -all -index 1 [misses] max]]} {
        repair_timing -setup {*}$repair_options
    }
    repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
repair
legalise
global_connect
write_db $eco/2_repair.odb

reroute $start
write_db $eco/3_route.odb

# second round on the extracted routing
extract_raised
set routed [snapshot]
global_route -start_incremental
repair
legalise
global_connect
reroute $routed
write_db $eco/4_reroute.odb

filler_placement $fill_cells
global_connect
check_placement

extract_raised
report_scenes after

# changes against release 1.0, by class
set census [dict create added 0 removed 0 resized 0 moved 0]
set macros_moved {}
set moved_cells {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $release_cells $name]} {
        dict incr census added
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
set remaining 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $withdrawn [[$inst getMaster] getName]] >= 0} {
        incr remaining
    }
}
set changed [expr {[dict get $census added] + [dict get $census removed] + [dict get $census resized] \
    + [dict get $census moved]}]
set share [expr {100.0 * $changed / $release_count}]
set pins_moved [expr {[pin_shapes] ne $release_pins}]
set outline_changed [expr {[outline] ne $release_outline}]
set patch_flops [llength $flops]
set patch_others [expr {[llength $new_cells] - $patch_flops}]

set summary [open $reports/changes.rpt w]
foreach channel [list stdout $summary] {
    puts $channel "release 1.0 instances, fill aside $release_count"
    puts $channel "added                             [dict get $census added]"
    puts $channel "  patch flip-flops                $patch_flops"
    puts $channel "  patch gates                     $patch_others"
    puts $channel "  clock leaf buffers              [llength $clock_buffers_added]"
    puts $channel "  repair and antenna cells        [expr {[dict get $census added] - [llength $new_cells] - [llength $clock_buffers_added]}]"
    puts $channel "removed                           [dict get $census removed]"
    puts $channel "resized                           [dict get $census resized]"
    puts $channel "moved                             [dict get $census moved]"
    puts $channel "changed                           $changed ([format %.2f $share]% of $release_count, limit 3%)"
    puts $channel "withdrawn cells left              $remaining"
    puts $channel "macros moved                      [llength $macros_moved]"
    puts $channel "pins moved                        [expr {$pins_moved ? "yes" : "no"}]"
    puts $channel "outline changed                   [expr {$outline_changed ? "yes" : "no"}]"
    puts $channel "new cells legalised away from the mean of their neighbours"
    dict for {limit count} $displaced {
        puts $channel "  more than $limit um[string repeat { } [expr {24 - [string length $limit]}]]$count"
    }
    puts $channel "  farthest                        [format %.1f [expr {$farthest / 1000.0}]] um"
    puts $channel "scan: group, clock tree, flip-flops, stitched ahead of"
    foreach entry $chain_report {
        puts $channel "  [join $entry {, }]"
    }
}
close $summary

set moves [open $reports/moves.rpt w]
puts $moves "release 1.0 cells that moved (legalisation of the new cells), from and to in um"
foreach name $moved_cells {
    set inst [$block findInst $name]
    lassign [dict get $release_cells $name] master x y
    lassign [$inst getLocation] new_x new_y
    puts $moves [format "%-48s %-16s (%.2f %.2f) to (%.2f %.2f)" $name $master [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}]]
}
close $moves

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
if {$remaining} {
    lappend failures "$remaining withdrawn cells left"
}
if {$share > 3.0} {
    lappend failures "[format %.2f $share]% of the instances changed"
}
if {[llength $macros_moved] || $pins_moved || $outline_changed} {
    lappend failures "macros, pins or outline changed"
}
set missed [misses]
if {[llength $missed]} {
    lappend failures "[llength $missed] endpoints miss at the raised capacitance, first [lindex $missed 0]"
}
if {[llength $failures]} {
    puts "eco: FAILED: [join $failures {, }]"
    exit 1
}
puts "eco: every condition met"
