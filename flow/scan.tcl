source flow/settings.tcl
load_design 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# The twins have two more pins, so each flop is made anew under its own name rather than swapped.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# every clock gate open while the chains shift
set joined 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
        incr joined
    }
}
puts "scan: $joined clock gates joined to scan_en"

# first placement, for the order of the chains
global_placement -density $place_density

# chains by clock
set apb_flops [lmap cell [all_registers -clock pclk -cells] { get_full_name $cell }]
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
    set name [get_full_name $cell]
    if {[[[$block findInst $name] getMaster] isBlock]} continue
    if {$name ni $apb_flops} {
        lappend core_flops $name
    }
}

# Flops are ordered along a serpentine over bands of scan_bin, so that each chain stays compact.
proc serpentine {names} {
    global scan_bin
    set keyed {}
    foreach name $names {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set band [expr {int([ord::dbu_to_microns [$box yMin]] / $scan_bin)}]
        set x [ord::dbu_to_microns [$box xMin]]
        lappend keyed [list [expr {$band * 1e6 + ($band % 2 ? -$x : $x)}] $name]
    }
    lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }
}

proc pin_place {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_place {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
}

# Radial order: rings of scan_bin around the pin from the outside in, each ring walked in the other
# sense from the one before, so that the chain ends at the flop nearest its pin.
proc radial {names pin} {
    global scan_bin
    lassign [pin_place $pin] pin_x pin_y
    set keyed {}
    foreach name $names {
        lassign [flop_place $name] x y
        set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
        set ring [expr {int($distance / $scan_bin)}]
        set angle [expr {atan2($y - $pin_y, $x - $pin_x)}]
        lappend keyed [list [expr {-$ring * 10.0 + ($ring % 2 ? $angle : -$angle)}] $name]
    }
    lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }
}

set chains {}
if {$scan_order eq "radial"} {
    # Sectors around the scan pins with equal counts, the westmost sector on the westmost pin.
    lassign [pin_place "scan_out\[0\]"] centre_x centre_y
    set keyed {}
    foreach name $core_flops {
        lassign [flop_place $name] x y
        lappend keyed [list [expr {atan2($y - $centre_y, $x - $centre_x)}] $name]
    }
    set ordered [lmap item [lsort -real -decreasing -index 0 $keyed] { lindex $item 1 }]
    set count [llength $ordered]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        lappend chains [radial [lrange $ordered $first $last] "scan_out\[$chain\]"]
    }
    lappend chains [radial $apb_flops "scan_out\[$core_chains\]"]
} else {
    set ordered [serpentine $core_flops]
    set count [llength $ordered]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        lappend chains [lrange $ordered $first $last]
    }
    lappend chains [serpentine $apb_flops]
}

# A chain must not end on a synchroniser's first stage, nor on a flop that drives a port.
proc unfit_end {name} {
    set block [ord::get_db_block]
    set net [[[$block findInst $name] findITerm Q] getNet]
    expr {[regexp {\.meta(\[\d+\])?\$} $name] || ($net ne "NULL" && [llength [$net getBTerms]] > 0)}
}

proc q_net {name} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $name] findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        $iterm connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    set fit $end
    while {$fit > 0 && [unfit_end [lindex $chain $fit]]} {
        incr fit -1
    }
    if {$fit != $end} {
        set chain [concat [lreplace $chain $fit $fit] [list [lindex $chain $fit]]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach name $chain {
        [[$block findInst $name] findITerm SCD] connect $net
        set net [q_net $name]
    }

    # the port's tie-off goes, and the last flop drives it
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL"} {
        lappend tie_nets $tie_net
    }
    puts "scan: chain $index of [llength $chain] flops, last [lindex $chain end]"
    incr index
}

# drop the tie-off drivers that now drive nothing
set removed 0
set more 1
while {$more} {
    set more 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {![llength $outputs]} continue
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set used 1
            }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        set more 1
    }
}
puts "scan: $removed tie-off cells removed"

save_design 2_scan
