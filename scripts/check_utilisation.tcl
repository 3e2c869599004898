foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
set layout $::env(LAYOUT_DEF)
read_def $layout

set block [ord::get_db_block]

# core of the rectangle or the L
# The outline is the die polygon with every edge moved in by the margin that the rows leave, so the
# core is the die bounding box less both margins, less the notch of an L.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]]
}
set corners [lsort -unique $corners]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set row_x0 $die_x1
set row_y0 $die_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [expr {min($row_x0, [ord::dbu_to_microns [$box xMin]])}]
    set row_y0 [expr {min($row_y0, [ord::dbu_to_microns [$box yMin]])}]
}
set margin_x [expr {$row_x0 - $die_x0}]
set margin_y [expr {$row_y0 - $die_y0}]
switch [llength $corners] {
    4 {
        set notch_area 0.0
    }
    6 {
        foreach corner [list [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x0 $die_y1] [list $die_x1 $die_y1]] {
            if {$corner ni $corners} { set outer $corner }
        }
        foreach corner $corners {
            lassign $corner x y
            if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} { set inner $corner }
        }
        set notch_area [expr {abs([lindex $outer 0] - [lindex $inner 0]) * abs([lindex $outer 1] - [lindex $inner 1])}]
    }
    default {
        error "check_utilisation: the die outline has [llength $corners] corners, neither the 4 of a rectangle nor the 6 of an L"
    }
}
set core_area [expr {($die_x1 - $die_x0 - 2 * $margin_x) * ($die_y1 - $die_y0 - 2 * $margin_y) - $notch_area}]

set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_*df* $name]} { incr flops }
        if {[string match sg13g2_sdf* $name]} { incr scan_flops }
    }
}
if {$core_area == 0 || $cell_area == 0} {
    error "check_utilisation: $layout has no rows or no cells"
}

set utilisation [expr {100 * ($cell_area + $macro_area) / $core_area}]
# the frozen design's band, or a grade's own
lassign [expr {[info exists ::env(UTILISATION_BAND)] && $::env(UTILISATION_BAND) ne "" ? $::env(UTILISATION_BAND) : {51 53}}] \
    lowest highest
puts [format "layout %s: die %.2f x %.2f um, notch %.0f um2, margins %.2f and %.2f um, core %.0f um2" \
    $layout [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $notch_area $margin_x $margin_y $core_area]
puts [format "cells %.0f um2 (%d flip-flops, %d of them scan), macros %.0f um2" \
    $cell_area $flops $scan_flops $macro_area]
puts [format "utilisation %.2f%%, band %g to %g%%" $utilisation $lowest $highest]
if {$scan_flops != $flops} {
    error "check_utilisation: [expr {$flops - $scan_flops}] flip-flops are not scan flip-flops yet"
}
if {$utilisation < $lowest || $utilisation > $highest} {
    error [format "check_utilisation: %.2f%% lies outside the band of %g to %g%%" $utilisation $lowest $highest]
}
puts "check_utilisation: passes"
