source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
set layout $::env(LAYOUT_DEF)
read_def $layout
read_sdc $func_sdc

set block [ord::get_db_block]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT $text"
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}
proc box_of {object} {
    set box [$object getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# settings
if {$target_utilisation != 0.52} { fault "utilisation target is $target_utilisation, not 0.52" }
if {$signal_layers ne "Metal1-Metal5"} { fault "signal layers are $signal_layers, not Metal1-Metal5" }
if {$core_chains != 7} { fault "$core_chains chains on clk, not 7" }

# outline: an L whose notch is the northeast quarter of the bounding box
set channel [open $layout]
regexp {DIEAREA\s+([^;]*);} [read $channel] -> outline
close $channel
set corners [lmap {x y} [regsub -all {[()]} $outline ""] { list [expr {$x / 1000.0}] [expr {$y / 1000.0}] }]
set width [tcl::mathfunc::max {*}[lmap corner $corners { lindex $corner 0 }]]
set height [tcl::mathfunc::max {*}[lmap corner $corners { lindex $corner 1 }]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set notch [list $notch_x $notch_y $width $height]
if {[llength $corners] != 6} { fault "die outline has [llength $corners] corners, not 6" }
foreach corner [list [list $notch_x $notch_y] [list $notch_x $height] [list $width $notch_y]] {
    if {$corner ni $corners} { fault "die outline has no corner at $corner" }
}

# utilisation of the L core
set margin_y [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $margin_y) - $notch_x * $notch_y}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilisation [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilisation %.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2)" \
    [expr {100 * $utilisation}] $core_area $cell_area $macro_area]
# Placement adds port and repair buffers to the 52% of the floorplan, up to some 8 points.
if {$utilisation < 0.50 || $utilisation > 0.60} {
    fault [format "utilisation %.1f%% lies outside 50 to 60%%" [expr {100 * $utilisation}]]
}

# macros: orientation, quadrant, halos
set keep_outs {}
foreach inst $macros {
    set name [$inst getName]
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MX}} { fault "macro $name is [$inst getOrient], not R0 or MX" }
    if {[string match *map_store* $name] && ($x1 > $notch_x || $y0 < $notch_y - $core_margin - 40)} {
        fault "map macro $name lies outside the northwest quadrant"
    }
    if {[string match *edge_list* $name] && ($x0 < $notch_x || $y1 > $notch_y)} {
        fault "edge-list macro $name does not lie under the notch"
    }
    lappend keep_outs $name [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
if {[llength $macros] != 6} { fault "[llength $macros] macros, not 6" }

set intruders 0
foreach inst $cells {
    set box [box_of $inst]
    if {[overlaps $box $notch]} {
        fault "cell [$inst getName] lies in the notch"
    }
    foreach {name keep_out} $keep_outs {
        if {[overlaps $box $keep_out]} {
            incr intruders
            if {$intruders <= 5} { fault "cell [$inst getName] lies in the halo of $name" }
        }
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_of $row] $notch]} { fault "row [$row getName] enters the notch" }
}

# pins by edge
proc side {box} {
    global width height notch_x notch_y
    lassign $box x0 y0 x1 y1
    if {$x0 == 0} { return west }
    if {$x1 == $width} { return east }
    if {$y0 == 0} { return south }
    if {$x1 == $notch_x && $y0 >= $notch_y} { return notch }
    if {$y1 == $notch_y && $x0 >= $notch_x} { return notch }
    return inside
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [box_of $bterm]
    set side [side $box]
    switch -glob $name {
        pix_* { set wanted west }
        res_* { set wanted east }
        map_* { set wanted notch }
        default { set wanted south }
    }
    if {$side ne $wanted} { fault "pin $name is on the $side edge, not $wanted" }
    lassign $box x0 y0 x1 y1
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    if {$wanted eq "notch" && hypot($centre_x - $notch_x, $centre_y - $notch_y) > 400} {
        fault "pin $name lies over 400 um from the inner corner"
    }
    if {$name in {clk rst_n presetn} && abs($centre_x - $notch_x) > 100} {
        fault "pin $name is not below the inner corner"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fault "pin $name is on $layer" }
        }
    }
}

# scan chains
# Each chain is followed from scan_in through Q and SCD, across the buffers and inverter pairs
# that repair put in.
proc next_loads {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        lassign $nets net inverted
        set nets [lrange $nets 2 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]] && !$inverted} { lappend found port [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
                set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                set name [string map {\\ {}} [$inst getName]]
                set ::flop_inst($name) $inst
                lappend found flop $name
            }
        }
    }
    return $found
}

# DEF keeps names escaped, unless an ECO created them plain, and the timer does not
proc plain_to_db {name} { string map {[ \\[ ] \\]} $name }

set clk_flops [lmap cell [all_registers -clock clk -edge_triggered -cells] { get_full_name $cell }]
set pclk_flops [lmap cell [all_registers -clock pclk -edge_triggered -cells] { get_full_name $cell }]
array set chained {}
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
        if {![string match sg13g2_sdf* $master]} { fault "flop [$inst getName] is $master, no scan flop" }
        lappend scan_flops [string map {\\ {}} [$inst getName]]
    }
}
for {set chain 0} {$chain < $core_chains + 1} {incr chain} {
    set clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
    set members [expr {$clock eq "clk" ? $clk_flops : $pclk_flops}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set loads [next_loads $net]
        if {[llength $loads] != 2} {
            fault "chain $chain breaks after [expr {$last eq "" ? "scan_in" : $last}] with loads {$loads}"
            break
        }
        lassign $loads kind name
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} { fault "chain $chain ends on $name" }
            break
        }
        if {[info exists chained($name)]} {
            fault "flop $name stands in two chains"
            break
        }
        set chained($name) $chain
        if {$name ni $members} { fault "flop $name of chain $chain is not clocked by $clock" }
        incr length
        set last $name
        set net [[$flop_inst($name) findITerm Q] getNet]
    }
    if {[regexp {\.meta(\[\d+\])?\$} $last]} { fault "chain $chain ends on the synchroniser stage $last" }
    puts "chain $chain on $clock: $length flops, last $last"
}
# spare flip-flops
# A listed spare stays out of every chain until a metal-only change joins it to one, so it is counted
# apart. The list is read only when SPARE_LIST names it.
array set spares {}
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
    set channel [open $::env(SPARE_LIST)]
    gets $channel
    while {[gets $channel line] >= 0} {
        set name [lindex [split $line ,] 1]
        if {$name eq ""} continue
        set spares($name) 1
        if {[$block findInst $name] eq "NULL" && [$block findInst [plain_to_db $name]] eq "NULL"} {
            fault "listed spare $name is not in the layout"
        }
    }
    close $channel
}
set spare_flops 0
foreach name $scan_flops {
    if {![info exists spares($name)]} continue
    if {[info exists chained($name)]} {
        fault "spare flop $name stands in chain $chained($name)"
    } else {
        incr spare_flops
    }
}
if {[array size spares]} {
    puts "spare flops: $spare_flops listed in $::env(SPARE_LIST) and in no chain, accepted because a later\
        metal-only change joins them to a chain"
}
set counted [expr {[llength $scan_flops] - $spare_flops}]
if {[array size chained] != $counted} {
    fault "[array size chained] of $counted scan flops are in a chain"
}

# routing layers
# A placed stage has no wires. A routed one is read path by path, since a wire has no list of shapes.
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set high ""
    $paths begin $wire
    while {$high eq "" && [$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set layer [$piece cget -layer]
            if {![[$piece cget -shape] isVia] && [$layer getRoutingLevel] > $top_level} {
                set high [$layer getName]
                break
            }
        }
    }
    if {$high ne ""} { fault "net [$net getName] is routed on $high" }
}

if {[llength $faults]} {
    error "check_floorplan: [llength $faults] faults"
}
puts "check_floorplan: passes"
