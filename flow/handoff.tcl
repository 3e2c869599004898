source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set updated $build/kit_update
# the released layout: release 1.1 unless the caller names another
set layout [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : "$build/eco"}]
set released $layout/$top.odb
set handoff [expr {[info exists ::env(HANDOFF_DIR)] && $::env(HANDOFF_DIR) ne "" ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set constraints [expr {[info exists ::env(HANDOFF_WORK_DIR)] && $::env(HANDOFF_WORK_DIR) ne "" ? $::env(HANDOFF_WORK_DIR) : "$build/handoff_work"}]

# nominal extraction of the released layout with the updated rules
# This step runs in the open OpenROAD, as sign-off's extraction does, from the DEF and the updated views,
# so that each SPEF holds the parasitics that sign-off times. Extraction prices each cut by the database,
# which does not take the LEF's RESISTANCE: set it from there.
if {$corner eq "nominal"} {
    read_lef $updated/lef/sg13g2_tech.lef
    read_lef $updated/lef/sg13g2_stdcell.lef
    read_lef $sram_lef
    read_def $layout/$top.def
    set channel [open $updated/lef/sg13g2_tech.lef]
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
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $updated/IHP_rcx_patterns.rules
    write_spef $handoff/${top}_typ.spef
} else {
    # liberty of the corner
    # Each session loads one corner only, because with several loaded the model of the fast corner takes
    # the slow delays.
    set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    if {![dict exists $cell_corners $corner] || $mode ni {func shift}} {
        error "handoff: unknown corner $corner or mode $mode"
    }
    read_liberty $updated/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    read_liberty $kit/lib/${sram_master}_[dict get $sram_corners $corner].lib

    # released layout and its parasitics
    # The port budgets count from the registers' mean clock arrival, which the constraints find only with
    # the parasitics in, and a set_load is timed only once the parasitics are read again after it.
    read_db $released
    set ::clock_tree_built 1
    set spef $handoff/${top}_$corner.spef
    read_spef $spef
    read_sdc $constraints/${top}_$mode.sdc
    read_spef $spef

    # views
    if {$mode eq "func"} {
        write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib
    } else {
        write_timing_model -library_name ${top}_${corner}_$mode $handoff/${top}_${corner}_$mode.lib
    }
    if {$corner eq "slow"} {
        write_sdc -no_timestamp -digits 6 $handoff/${top}_$mode.sdc
    }
    if {$corner eq "slow" && $mode eq "func"} {
        write_verilog $handoff/$top.v
        write_abstract_lef $handoff/$top.lef
    }
}

# abstract over the notch
# The abstract closes every layer over the whole bounding box, the notch too, which lies outside the
# die and is the chip's, and into which the map pins face. Its obstructions are cut back to the die,
# and the die's outline goes in as an OVERLAP shape, so that the chip can place and route in the notch.
if {$corner eq "slow" && $mode eq "func"} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set outline [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {$value / $units} } }]
    set box [$block getDieArea]
    set edges_x [list [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]]
    set edges_y [list [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}]]
    set inner [lsearch -all -inline -exact -real -index 0 -not $outline [lindex $edges_x 0]]
    set inner [lsearch -all -inline -exact -real -index 0 -not $inner [lindex $edges_x 1]]
    set inner [lsearch -all -inline -exact -real -index 1 -not $inner [lindex $edges_y 0]]
    set inner [lsearch -all -inline -exact -real -index 1 -not $inner [lindex $edges_y 1]]
    set corners {}
    foreach x $edges_x {
        foreach y $edges_y {
            if {[lsearch -exact $outline [list $x $y]] < 0} {
                lappend corners [list $x $y]
            }
        }
    }
    if {[llength $outline] != 6 || [llength $inner] != 1 || [llength $corners] != 1} {
        error "handoff: the die is not an L with one notch: $outline"
    }
    lassign [concat {*}$inner {*}$corners] inner_x inner_y corner_x corner_y
    set notch [list [expr {min($inner_x, $corner_x)}] [expr {min($inner_y, $corner_y)}] \
        [expr {max($inner_x, $corner_x)}] [expr {max($inner_y, $corner_y)}]]
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

    set channel [open $handoff/$top.lef]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set within 0
    set layer ""
    foreach line $lines {
        if {!$within} {
            lappend kept $line
            set within [expr {[string trim $line] eq "OBS"}]
        } elseif {[regexp {^\s*LAYER \S+ ;} $line]} {
            set layer $line
        } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            if {$x1 <= $notch_x0 || $x0 >= $notch_x1 || $y1 <= $notch_y0 || $y0 >= $notch_y1} {
                set pieces [list [list $x0 $y0 $x1 $y1]]
            } else {
                set middle_x0 [expr {max($x0, $notch_x0)}]
                set middle_x1 [expr {min($x1, $notch_x1)}]
                set pieces [list [list $x0 $y0 $notch_x0 $y1] [list $notch_x1 $y0 $x1 $y1] \
                    [list $middle_x0 $y0 $middle_x1 $notch_y0] [list $middle_x0 $notch_y1 $middle_x1 $y1]]
            }
            foreach piece $pieces {
                lassign $piece x0 y0 x1 y1
                if {$x1 - $x0 < 0.001 || $y1 - $y0 < 0.001} {
                    continue
                }
                if {$layer ne ""} {
                    lappend kept $layer
                    set layer ""
                }
                set numbers [lmap value $piece { regsub {\.?0+$} [format %.3f $value] {} }]
                lappend kept "     RECT  [join $numbers] ;"
            }
        } elseif {[string trim $line] eq "END"} {
            set points [lmap value [concat {*}$outline] { regsub {\.?0+$} [format %.3f $value] {} }]
            lappend kept "    LAYER OVERLAP ;" "     POLYGON  [join $points] ;" $line
            set within 0
        } else {
            error "handoff: unexpected line among the abstract's obstructions: $line"
        }
    }
    set channel [open $handoff/$top.lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
