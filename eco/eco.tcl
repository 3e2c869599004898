source flow/settings.tcl
set ::clock_tree_built 1
set shift_sdc constraints/hekla_erc_shift.sdc
set updated $build/kit_update
set eco $build/eco
set reports $eco/reports
file mkdir $reports

# withdrawn cells and what takes their place
set withdrawn {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}
set replacement {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}
# A delay cell becomes a chain of sg13g2_buf_2. Each length is the shortest chain that is no faster
# than the cell, rising and falling, at the fast and slow corners, over input slews of 0.02 to 0.2 ns
# and loads of 2 to 40 fF, with 3.8 fF between stages.
set delay_chains {sg13g2_dlygate4sd1_1 3 sg13g2_dlygate4sd2_1 4 sg13g2_dlygate4sd3_1 8}
set chain_cell sg13g2_buf_2

# updated views
set slow_libs [list $updated/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $updated/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/lib/${sram_master}_fast_1p32V_m55C.lib]
set tech_lef $updated/lef/sg13g2_tech.lef
set rules $updated/IHP_rcx_patterns.rules
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $eco/frozen.odb
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set scenes {}
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    lappend scenes ${mode}_slow ${mode}_fast
}
source $updated/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# The database keeps the technology it was routed with: give its metal the raised capacitance too.
set channel [open $tech_lef]
set layer ""
foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
        continue
    }
    if {[regexp {^\s+CAPACITANCE\s+CPERSQDIST\s+(\S+) ;} $line -> value]} {
        [$tech findLayer $layer] setCapacitance $value
    } elseif {[regexp {^\s+EDGECAPACITANCE\s+(\S+) ;} $line -> value]} {
        [$tech findLayer $layer] setEdgeCapacitance $value
    }
}
close $channel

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

    # Sign-off reads the slow corner with 12% more capacitance than the rules give and the fast one with
    # 12% less, so each corner gets its own copy with the unit scaled.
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

    # The port budgets count from the registers' mean clock arrival, which the constraints find only
    # once the parasitics are in, and their loads hold only once the parasitics are read again.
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
                set pin [get_full_name [get_property $end endpoint]]
                set slack [get_property $end slack]
                if {$slack < 0} {
                    lappend found [list $scene $kind $pin $slack]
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

proc save_step {name} {
    global eco
    write_db $eco/$name.odb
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

# Only nets whose pins changed or moved since the snapshot lose their wires and are routed again.
proc reroute {before} {
    global reports
    lassign $before insts nets
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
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
    puts "eco: $touched nets to route again"
    global_route -end_incremental
    if {$touched == 0} {
        return
    }
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/drc.rpt -verbose 1

    # Rerouted long nets, the map inputs above all, can break the antenna rule again.
    for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/antenna.rpt] > 0} {incr round} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_route -output_drc $reports/drc.rpt -verbose 1
    }
}

remove_fillers
set start [snapshot]
lassign $start frozen frozen_nets
set frozen_pins [pin_shapes]
proc outline {} {
    set block [ord::get_db_block]
    set shape {}
    foreach box [list [$block getDieArea] [$block getCoreArea]] {
        lappend shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $shape
}
set frozen_outline [outline]
set frozen_count [dict size $frozen]
puts "eco: frozen design has $frozen_count instances without fill"

global_route -start_incremental

# swaps
set swapped [dict create]
set chain_added [dict create]
set missing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $withdrawn $master] < 0} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $replacement $master]} {
        set target [dict get $replacement $master]
        set stages 1
    } else {
        set target $chain_cell
        set stages [dict get $delay_chains $master]
    }
    if {![$inst swapMaster [$db findMaster $target]]} {
        lappend missing $name
        continue
    }
    dict set swapped $name $master
    if {$stages == 1} {
        continue
    }

    # the chain continues to the right of the first stage, and legalisation finds its place
    set output [$inst findITerm X]
    set load_net [$output getNet]
    $output disconnect
    set previous $inst
    lassign [$inst getLocation] x y
    set width [[$db findMaster $target] getWidth]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set net [odb::dbNet_create $block ${name}_kit${stage}_in]
        [$previous findITerm X] connect $net
        set buffer [odb::dbInst_create $block [$db findMaster $target] ${name}_kit$stage]
        [$buffer findITerm A] connect $net
        $buffer setOrient [$inst getOrient]
        $buffer setLocation [expr {$x + $stage * $width}] $y
        $buffer setPlacementStatus PLACED
        dict set chain_added [$buffer getName] $name
        set previous $buffer
    }
    [$previous findITerm X] connect $load_net
}
if {[llength $missing]} {
    puts "eco: no swap for [llength $missing] instances, first [lindex $missing 0]"
    exit 1
}
puts "eco: swapped [dict size $swapped] instances, [dict size $chain_added] chain cells added"

# Only new and resized cells may move: the rest are locked while the rows are legalised.
proc legalise {} {
    global frozen block
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $frozen $name] && [dict get $frozen $name] eq [placement $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
# A wider cell keeps its old footprint and takes the free site to its right or left, so that it stays
# in place; legalisation moves only those that have no such room.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_span [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_span [$box yMin] [list [$box xMin] [$box xMax]]
}
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
        dict set occupied [$box yMin],$x [$inst getName]
    }
}
proc site_free {x y name} {
    global occupied row_span obstacles site
    if {![dict exists $row_span $y]} {
        return 0
    }
    lassign [dict get $row_span $y] low high
    if {$x < $low || $x + $site > $high} {
        return 0
    }
    if {[dict exists $occupied $y,$x] && [dict get $occupied $y,$x] ne $name} {
        return 0
    }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $site > $x0 && $y >= $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}
dict for {name master} $swapped {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set old_width [[$db findMaster $master] getWidth]
    set new_width [[$inst getMaster] getWidth]
    for {set offset 0} {$offset >= $old_width - $new_width} {incr offset -$site} {
        set fits 1
        for {set sx [expr {$x + $offset}]} {$sx < $x + $offset + $new_width} {incr sx $site} {
            if {![site_free $sx $y $name]} {
                set fits 0
                break
            }
        }
        if {$fits} {
            $inst setLocation [expr {$x + $offset}] $y
            for {set sx [expr {$x + $offset}]} {$sx < $x + $offset + $new_width} {incr sx $site} {
                dict set occupied $y,$sx $name
            }
            break
        }
    }
}

legalise
save_step 1_swap

# timing at the raised capacitance
extract_raised
report_scenes before

# repair
# Repair may size and buffer, but clones, pin swaps, removals and moves of cells are barred, so that
# the wires of untouched nets stay valid.
set repair_options [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}[fixed_placement_repair]]
# The repair sees each corner as sign-off does, within a few picoseconds, and keeps a little more
# than the frozen layout's hold slack.
set eco_hold_margin 0.04
repair_design -cap_margin 20 -slew_margin 15
if {[llength [lsearch -all -index 1 [misses] max]]} {
    repair_timing -setup {*}$repair_options
}
repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options
legalise
save_step 2_repair

reroute $start
save_step 3_route

# second round on the extracted routing
# Detours of rerouted nets, around new antenna cells above all, can break a load or slew limit.
extract_raised
set routed [snapshot]
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 15
if {[llength [lsearch -all -index 1 [misses] max]]} {
    repair_timing -setup {*}$repair_options
}
repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options
legalise
reroute $routed
save_step 4_reroute

filler_placement $fill_cells
global_connect
check_placement

# timing after repair
extract_raised
report_scenes after

# changes against the frozen database
set census [dict create added 0 removed 0 resized 0 moved 0 swapped_moved 0 swapped_shifted 0]
set macros_moved {}
set farthest 0.0
set far_moves {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $chain_added $name]} {
        continue
    }
    if {![dict exists $frozen $name]} {
        dict incr census added
        continue
    }
    lassign [dict get $frozen $name] master x y orient
    lassign [placement $inst] new_master new_x new_y new_orient
    set moved [expr {$x != $new_x || $y != $new_y || $orient ne $new_orient}]
    if {[[$inst getMaster] isBlock] && $moved} {
        lappend macros_moved $name
    }
    if {[dict exists $swapped $name]} {
        set old_width [[$db findMaster [dict get $swapped $name]] getWidth]
        set new_width [[$inst getMaster] getWidth]
        set covers [expr {$new_x <= $x && $new_x + $new_width >= $x + $old_width}]
        set inside [expr {$new_x >= $x && $new_x + $new_width <= $x + $old_width}]
        if {$y != $new_y || $orient ne $new_orient || !($covers || $inside)} {
            dict incr census swapped_moved
            set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
            lappend far_moves [list $distance $name $x $y $new_x $new_y]
            set farthest [expr {max($farthest, $distance)}]
        } elseif {$new_x != $x} {
            dict incr census swapped_shifted
        }
        continue
    }
    if {$master ne $new_master} {
        dict incr census resized
    } elseif {$moved} {
        dict incr census moved
    }
}
dict for {name entry} $frozen {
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
# Swapped cells that legalisation had to move are part of their swap, and counted apart.
set swap_moves [dict get $census swapped_moved]
set other [expr {[dict get $census added] + [dict get $census removed] + [dict get $census resized] \
    + [dict get $census moved]}]
set share [expr {100.0 * $other / $frozen_count}]
set pins_moved [expr {[pin_shapes] ne $frozen_pins}]
set outline_changed [expr {[outline] ne $frozen_outline}]

set summary [open $reports/changes.rpt w]
foreach channel [list stdout $summary] {
    puts $channel "frozen instances, fill aside      $frozen_count"
    puts $channel "swapped instances                 [dict size $swapped]"
    foreach master $withdrawn {
        set count [llength [lsearch -all -exact [dict values $swapped] $master]]
        puts $channel "  from $master[string repeat { } [expr {22 - [string length $master]}]]$count"
    }
    puts $channel "  chain cells added               [dict size $chain_added]"
    puts $channel "  widened to the left             [dict get $census swapped_shifted]"
    puts $channel "  moved by legalisation           $swap_moves (at most [format %.2f $farthest] um)"
    puts $channel "added                             [dict get $census added]"
    puts $channel "removed                           [dict get $census removed]"
    puts $channel "resized                           [dict get $census resized]"
    puts $channel "moved                             [dict get $census moved]"
    puts $channel "changed beyond swaps              $other ([format %.2f $share]% of $frozen_count, limit 6%)"
    puts $channel "withdrawn cells left              $remaining"
    puts $channel "macros moved                      [llength $macros_moved]"
    puts $channel "pins moved                        [expr {$pins_moved ? "yes" : "no"}]"
    puts $channel "outline changed                   [expr {$outline_changed ? "yes" : "no"}]"
}
close $summary

# swapped cells that legalisation moved, and the ten longest moves
# A row stretch counts as full when the frozen cells, fill aside, left no room for the wider cell.
proc row_fill {y low high} {
    global frozen db
    set used 0
    dict for {name entry} $frozen {
        lassign $entry master x row_y
        if {$row_y != $y} {
            continue
        }
        set width [[$db findMaster $master] getWidth]
        set overlap [expr {min($x + $width, $high) - max($x, $low)}]
        if {$overlap > 0} {
            incr used $overlap
        }
    }
    expr {double($used) / ($high - $low)}
}
proc worst_through {name scene kind} {
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set paths [find_timing_paths -through $pins -scenes $scene -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        return "-"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}
set far_moves [lsort -real -decreasing -index 0 $far_moves]
set moves [open $reports/moves.rpt w]
foreach limit {5 20 50} {
    set count 0
    foreach move $far_moves {
        if {[lindex $move 0] > $limit} {
            incr count
        }
    }
    puts $moves [format "moved more than %2d um                 %d" $limit $count]
}
puts $moves [format "moved at all                          %d" [llength $far_moves]]
puts $moves ""
puts $moves "instance, master, from and to (um), distance (um), frozen row fill within 20 um, setup slack at slow and hold slack at fast through its output (ns)"
foreach move [lrange $far_moves 0 9] {
    lassign $move distance name x y new_x new_y
    set inst [$block findInst $name]
    set fill [row_fill $y [expr {$x - 20000}] [expr {$x + 20000}]]
    puts $moves [format "%-40s %-16s (%.2f %.2f) to (%.2f %.2f) %6.2f %5.1f%% %s %s" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}] $distance \
        [expr {100 * $fill}] [worst_through $name func_slow max] [worst_through $name func_fast min]]
}
close $moves

write_def $eco/$top.def
write_verilog $eco/$top.v
write_db $eco/$top.odb

# conditions
set failures {}
if {$remaining} {
    lappend failures "$remaining withdrawn cells left"
}
if {$share > 6.0} {
    lappend failures "[format %.2f $share]% changed beyond swaps"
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
