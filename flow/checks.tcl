source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set sdc $::env(CHECK_SDC)
set block_checks [expr {$sdc eq $func_sdc}]
set faults {}

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/$stage.odb

# constraints that match nothing
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
    if {[regexp {not found|does nothing|matches nothing|empty} $line]} {
        lappend faults "$sdc: $line"
    }
}
source $rc_setup
estimate_parasitics -placement

# unconstrained endpoints and other gaps
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
    if {[regexp {^Warning|^\[WARNING} $line]} {
        lappend faults "check_setup: $line"
    }
}

if {$block_checks} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # macros: inside the die, on the grid, upright or mirrored in x, and apart
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            lappend faults "macro $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "macro $name has orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "macro $name lies outside the die"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} {
            lappend faults "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # placement and supplies
    sta::redirect_string_begin
    set placed [catch {check_placement -verbose} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$placed} {
        lappend faults "check_placement: $result"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} result]} {
            lappend faults "supply $net: $result"
        }
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAULT $fault"
    }
    error "checks: [llength $faults] faults in $stage with $sdc"
}
puts "checks: $stage passes with $sdc"
