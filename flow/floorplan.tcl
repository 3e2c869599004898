source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build/synth/$top.v
link_design $top
read_sdc $func_sdc
source $rc_setup

set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# cell area, each flop counted as its scan twin
set db [ord::get_db]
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

# L outline
# The die is a square with its northeast quarter cut out. The core keeps the margin on every edge,
# the notch's edges included, so its area is (D - 2m)^2 - D^2/4 for a die of side D.
set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / 1000.0}]
set sram_height [expr {[$sram getHeight] / 1000.0}]
set margin_x $core_margin
set margin_y [snap $core_margin $row_height]
set side [expr {(2 * ($margin_x + $margin_y) + sqrt(pow(2 * ($margin_x + $margin_y), 2) + 3 * $core_target - 12 * $margin_x * $margin_y)) / 1.5}]

# the map pairs and their corridor must fit the northwest quadrant
set least_width [expr {2 * ($sram_width + $map_corridor + 2 * $margin_x)}]
set least_height [expr {2 * (4 * $sram_height + 2 * $macro_channel + $macro_halo + 2 * $margin_y)}]
set die_width [expr {max($side, $least_width)}]
set die_height [expr {($core_target + 2 * $margin_y * ($die_width - 2 * $margin_x)) / (0.75 * $die_width - 2 * $margin_x)}]
set die_height [expr {max($die_height, $least_height)}]
set die_width [snap $die_width [expr {2 * $site_width}]]
set die_height [snap $die_height [expr {2 * $row_height}]]

# outline fixed at RTL freeze
if {[info exists frozen_die]} {
    puts [format "floorplan: sized from the cells %.2f x %.2f um, frozen outline %.2f x %.2f um" \
        $die_width $die_height {*}$frozen_die]
    lassign $frozen_die die_width die_height
}

set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set corner_x [expr {$notch_x - $margin_x}]
set corner_y [expr {$notch_y - $margin_y}]
set core_outline [list $core_left $core_bottom $core_right $core_bottom $core_right $corner_y \
    $corner_x $corner_y $corner_x $core_top $core_left $core_top]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $corner_x) * ($core_top - $corner_y)}]

puts [format "floorplan: cells %.0f um2 (scan flops), macros %.0f um2, target core %.0f um2" $cell_area $macro_area $core_target]
puts [format "floorplan: die %.2f x %.2f um, notch from (%.2f, %.2f), core %.0f um2, utilisation %.1f%%" \
    $die_width $die_height $notch_x $notch_y $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site CoreSite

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

# Pins lie on the macro's bottom edge, so R0 faces them south and MX north. Each pair faces
# its channel, and the map pairs stand back to back.
proc stack_macros {x top places} {
    global core_bottom row_height sram_height
    set y $top
    foreach {name gap orientation} $places {
        set y [expr {$core_bottom + [snap_down [expr {$y - $gap - $sram_height - $core_bottom}] $row_height]}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    }
}

stack_macros $core_left $core_top [list \
    [lindex $map_macros 3] 0 R0 \
    [lindex $map_macros 2] $macro_channel MX \
    [lindex $map_macros 1] $macro_well_gap R0 \
    [lindex $map_macros 0] $macro_channel MX]

set edge_x [expr {$core_left + [snap_down [expr {$core_right - $sram_width - $core_left}] $site_width]}]
stack_macros $edge_x $corner_y [list \
    [lindex $edge_macros 1] 0 R0 \
    [lindex $edge_macros 0] $macro_channel MX]
foreach name [concat $map_macros $edge_macros] {
    [$block findInst $name] setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# notch
# The rasterizer owns the notch, so every layer is blocked there, whatever the die's outline lets through.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]
}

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

# pixel stream, west, across the southwest quadrant
set pixel_ports [ports_like pix_*]
set start [expr {$notch_y / 2 - [llength $pixel_ports] * $pin_pitch / 2}]
pin_row $pixel_ports $horizontal_pin_layer 0 $start 0 $pin_pitch

# map stream, on both notch edges next to the inner corner
set map_ports [ports_like map_*]
set half [expr {[llength $map_ports] / 2}]
pin_row [lrange $map_ports 0 $half-1] $horizontal_pin_layer [expr {$notch_x - 0.6}] [expr {$notch_y + 2 * $pin_pitch}] \
    0 $pin_pitch {1.2 0.3}
pin_row [lrange $map_ports $half end] $vertical_pin_layer [expr {$notch_x + 2 * $pin_pitch}] [expr {$notch_y - 0.6}] \
    $pin_pitch 0 {0.3 1.2}

# result port, east, under the edge-list pair
set result_ports [ports_like res_*]
set free_top [expr {$corner_y - 2 * $sram_height - $macro_channel - $macro_halo}]
set start [expr {$free_top / 2 - [llength $result_ports] * $pin_pitch / 2}]
pin_row $result_ports $horizontal_pin_layer $die_width $start 0 $pin_pitch

# south: apb west of the inner corner, clocks and resets below it, test east of it
set apb_ports [ports_like apb_*]
set start [expr {$notch_x - 30 - [llength $apb_ports] * $pin_pitch}]
pin_row $apb_ports $vertical_pin_layer $start 0 $pin_pitch 0
pin_row {pclk presetn clk rst_n} $vertical_pin_layer [expr {$notch_x - 15}] 0 10 0
set test_ports [concat [ports_like scan_*] test_mode]
pin_row $test_ports $vertical_pin_layer [expr {$notch_x + 30}] 0 $pin_pitch 0

save_design 1_floorplan
