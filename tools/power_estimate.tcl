# gatesyn tools/power_estimate.tcl NETLIST VCD OUT, run by make with POWER_* in the environment
lassign $argv netlist vcd out
file mkdir $out
set_thread_count $env(POWER_THREADS)

# activity window
# The estimator reads fewer clocks of a large design without a message, so every netlist is given the
# same first POWER_CLOCKS clocks of the dump and two netlists are compared on the same inputs.
set limit $env(POWER_CLOCKS)
set scope {}
set clock_id ""
set input [open $vcd]
set window [open $out/window.vcd w]
while {[gets $input line] >= 0} {
    puts $window $line
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        {$scope} { lappend scope [lindex $words 2] }
        {$upscope} { set scope [lrange $scope 0 end-1] }
        {$var} {
            if {[join $scope /] eq $env(POWER_SCOPE) && [lindex $words 4] eq $env(POWER_CLOCK)} {
                set clock_id [lindex $words 3]
            }
        }
    }
    if {[lindex $words 0] eq {$enddefinitions}} break
}
if {$clock_id eq ""} {
    error "no $env(POWER_CLOCK) in scope $env(POWER_SCOPE) of $vcd"
}

# Each time step is written whole, and the one that holds the first rising edge past the window is left out.
set edges 0
set level x
set step {}
set rising 0
set ended 1
while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "#"} {
        if {$edges + $rising > $limit} {
            set ended 0
            break
        }
        incr edges $rising
        puts -nonewline $window $step
        set step {}
        set rising 0
    }
    if {[string range $line 1 end] eq $clock_id} {
        set value [string index $line 0]
        if {$value eq "1" && $level ne "1"} {
            set rising 1
        }
        set level $value
    }
    append step $line\n
}
if {$ended && $edges + $rising <= $limit} {
    incr edges $rising
    puts -nonewline $window $step
}
close $input
close $window

# cells and netlist
set libraries $env(POWER_LIBS)
foreach library $libraries {
    read_liberty $library
}
set lefs $env(POWER_LEFS)
read_lef -tech [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
    read_lef -library $lef
}
read_verilog $netlist
read_activity -scope $env(POWER_SCOPE) -clock $env(POWER_CLOCK) $out/window.vcd
link_design -as_written $env(POWER_TOP)
read_sdc -read_dir /opt/signoff $env(POWER_SDC)

# Release 2.1's 35,577 cells were run for 11,075 clocks and a gated netlist's 30,281 for about 12,975,
# near 393 million cell-clocks each. The check stops at 380 million to keep a margin.
set cells [llength [get_cells *]]
if {$cells * $edges > 380000000} {
    error "$cells cells over $edges clocks is past what the estimator reads; lower POWER_CLOCKS"
}

# estimate
report_results -power > $out/results.txt
report_power -digits 6 > $out/power.txt

# clock ports
# Nets that a port drives are left out of the estimate, so the clock ports' own nets are added at
# their full rate. The nets behind clock gates are in the estimate already.
set channel [open [lindex $libraries 0]]
regexp {nom_voltage\s*:\s*([0-9.]+)} [read $channel 100000] -> voltage
close $channel
set clock_power 0.0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set capacitance [get_property [get_nets [get_full_name $source]] capacitance]
        set clock_power [expr {$clock_power + $capacitance * 1e-12 * $voltage ** 2 / ([get_property $clock period] * 1e-9)}]
    }
}

# summary in mW
set channel [open $out/power.txt]
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] in {registers others total}} {
        set class([lindex $words 0]) [expr {[lindex $words end] * 1e3}]
    }
}
close $channel
set summary [open $out/summary.txt w]
puts $summary [format "window_clocks %d" $edges]
puts $summary [format "cells %d" $cells]
puts $summary [format "registers_mw %.3f" $class(registers)]
puts $summary [format "others_mw %.3f" $class(others)]
puts $summary [format "estimate_mw %.3f" $class(total)]
puts $summary [format "clock_ports_mw %.3f" [expr {$clock_power * 1e3}]]
puts $summary [format "total_mw %.3f" [expr {$class(total) + $clock_power * 1e3}]]
close $summary
