source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $func_sdc
source $rc_setup

set db [ord::get_db]
set block [ord::get_db_block]
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# utilization's numerator: the cells, each flop counted as its scan twin, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilisation}]

# rectangle
# Two macro widths, their halos and the corridor fix the core's width; the utilization fixes its height.
set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / 1000.0}]
set sram_height [expr {[$sram getHeight] / 1000.0}]
set margin_x $core_margin
set margin_y [snap $core_margin $row_height]
set core_width [snap_down [expr {2 * ($sram_width + $macro_halo) + $map_corridor}] $site_width]
set core_height [snap [expr {$core_target / $core_width}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set core_area [expr {$core_width * $core_height}]

puts [format "floorplan: cells %.0f um2 (scan flops), macros %.0f um2, target core %.0f um2 at %.0f%%" \
    $cell_area $macro_area $core_target [expr {100 * $target_utilisation}]]
puts [format "floorplan: arrangement %s, die %.2f x %.2f um = %.0f um2, core %.2f x %.2f um = %.0f um2, utilisation %.2f%%" \
    $macro_arrangement $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $core_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
set map_macros {}
set edge_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {[string match *map_store* $name]} {
        lappend map_macros $name
    } elseif {[string match *edge_list* $name]} {
        lappend edge_macros $name
    }
}
if {[llength $map_macros] != 4 || [llength $edge_macros] != 2} {
    error "floorplan: expected four map and two edge-list macros, found $map_macros $edge_macros"
}
# dictionary order gives buffer 0 bank 0, buffer 0 bank 1, buffer 1 bank 0, buffer 1 bank 1
set map_macros [lsort -dictionary $map_macros]
set edge_macros [lsort -dictionary $edge_macros]

# Pins lie on the macro's bottom edge, so R0 faces them south and MX north. Each pair faces its
# channel, and pairs that meet stand back to back. Returns the lowest macro's bottom edge.
proc stack_macros {x top places} {
    global core_bottom row_height sram_height
    set y $top
    foreach {name gap orientation} $places {
        set y [expr {$core_bottom + [snap_down [expr {$y - $gap - $sram_height - $core_bottom}] $row_height]}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    }
    return $y
}

set west_x $core_left
set east_x [expr {$core_left + [snap_down [expr {$core_right - $sram_width - $core_left}] $site_width]}]
set map_pair0 [list [lindex $map_macros 1] 0 R0 [lindex $map_macros 0] $macro_channel MX]
set map_pair1 [list [lindex $map_macros 3] 0 R0 [lindex $map_macros 2] $macro_channel MX]
set edge_pair [list [lindex $edge_macros 1] 0 R0 [lindex $edge_macros 0] $macro_channel MX]
switch $macro_arrangement {
    pairs {
        set west_bottom [stack_macros $west_x $core_top $map_pair0]
        set east_bottom [stack_macros $east_x $core_top $map_pair1]
        set east_bottom [stack_macros $east_x [expr {$east_bottom - $macro_well_gap}] $edge_pair]
    }
    alt {
        set west_bottom [stack_macros $west_x $core_top $map_pair0]
        set west_bottom [stack_macros $west_x [expr {$west_bottom - $macro_well_gap}] $edge_pair]
        set east_bottom [stack_macros $east_x $core_top $map_pair1]
    }
    default {
        error "floorplan: no arrangement $macro_arrangement"
    }
}
foreach name [concat $map_macros $edge_macros] {
    [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the corridor between the west and east macros' halos
set corridor_left [expr {$west_x + $sram_width + $macro_halo}]
set corridor_right [expr {$east_x - $macro_halo}]
puts [format "floorplan: corridor %.2f to %.2f um (%.2f um), west macros down to %.2f um, east macros down to %.2f um" \
    $corridor_left $corridor_right [expr {$corridor_right - $corridor_left}] $west_bottom $east_bottom]

# pins
proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

proc pin_row {ports layer x y dx dy {size {}}} {
    foreach port $ports {
        if {$size eq ""} {
            place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
        }
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# map stream, north, centred over the corridor on every fifth Metal2 track
set map_ports [ports_like map_*]
set span [expr {([llength $map_ports] - 1) * $map_pin_pitch}]
set start [snap [expr {($corridor_left + $corridor_right - $span) / 2}] $site_width]
if {$start < $corridor_left || $start + $span > $corridor_right} {
    error "floorplan: the map pins need [format %.1f $span] um, more than the corridor holds"
}
pin_row $map_ports $vertical_pin_layer $start $die_height $map_pin_pitch 0
puts [format "floorplan: %d map pins from %.2f to %.2f um" [llength $map_ports] $start [expr {$start + $span}]]

# pixel stream, west, centred on the edge below the west macros
set pixel_ports [ports_like pix_*]
set start [snap [expr {($core_bottom + $west_bottom - $macro_halo) / 2 - [llength $pixel_ports] * $pin_pitch / 2}] $pin_pitch]
pin_row $pixel_ports $horizontal_pin_layer 0 $start 0 $pin_pitch

# result port, east, centred on the edge below the east macros
set result_ports [ports_like res_*]
set start [snap [expr {($core_bottom + $east_bottom - $macro_halo) / 2 - [llength $result_ports] * $pin_pitch / 2}] $pin_pitch]
pin_row $result_ports $horizontal_pin_layer $die_width $start 0 $pin_pitch

# south: apb west of the centre, clocks and resets at it, test east of it
set centre [snap [expr {$die_width / 2}] $pin_pitch]
set apb_ports [ports_like apb_*]
pin_row $apb_ports $vertical_pin_layer [expr {$centre - 30 - [llength $apb_ports] * $pin_pitch}] 0 $pin_pitch 0
pin_row {pclk presetn clk rst_n} $vertical_pin_layer [expr {$centre - 15}] 0 10 0
set test_ports [concat [ports_like scan_*] test_mode]
pin_row $test_ports $vertical_pin_layer [expr {$centre + 30}] 0 $pin_pitch 0

save_design 1_floorplan
