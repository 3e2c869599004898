source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set view [expr {$mode eq "func" ? "${corner}" : "${corner}_$mode"}]
set layout [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : "$build/eco"}]
set updated $build/kit_update
set handoff [expr {[info exists ::env(HANDOFF_DIR)] && $::env(HANDOFF_DIR) ne "" ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set constraints [expr {[info exists ::env(HANDOFF_WORK_DIR)] && $::env(HANDOFF_WORK_DIR) ne "" ? $::env(HANDOFF_WORK_DIR) : "$build/handoff_work"}]
set report [open $constraints/model_check_$view.rpt w]
set limit 0.010

set ports {
    pixel {pix_valid pix_last pix_data[0] pix_data[63] pix_ready}
    map {map_valid map_last map_data[0] map_data[63] map_ready}
    result {res_ready res_valid res_data[0] res_data[63]}
    APB {apb_psel apb_penable apb_paddr[2] apb_pwdata[0] apb_prdata[0] apb_pready apb_pslverr}
}
# In shift mode test_mode bypasses the reset synchronisers, so apb_pready follows presetn through
# gates alone and the model gives it an arc from presetn, not from a clock: it is left out there.
if {$mode eq "shift"} {
    dict set ports APB {apb_psel apb_penable apb_paddr[2] apb_pwdata[0] apb_prdata[0] apb_pslverr}
}

# block as the model was written from it
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $updated/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $kit/lib/${sram_master}_[dict get $sram_corners $corner].lib
read_db $layout/$top.odb
set ::clock_tree_built 1
set spef $handoff/${top}_$corner.spef
read_spef $spef
read_sdc $constraints/${top}_$mode.sdc
read_spef $spef

# model tables
set channel [open $handoff/${top}_$view.lib]
set model [read $channel]
close $channel
set templates {}
foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $model] {
    set axes {}
    foreach {all number variable} [regexp -all -inline {variable_(\d) : (\w+);} $body] {
        regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body -> values
        lappend axes $variable [split $values ,]
    }
    dict set templates $name $axes
}

proc between {points values at} {
    set last [expr {[llength $points] - 1}]
    if {$last == 0} {
        return [lindex $values 0]
    }
    for {set i 0} {$i < $last - 1 && $at > [lindex $points $i+1]} {incr i} {}
    lassign [lrange $points $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# A table's value at zero input slew and the given load, the operating point of the block's constraints.
proc table_value {template rows load} {
    global templates
    if {$template eq "scalar"} {
        return [lindex $rows 0 0]
    }
    set at {}
    set points {}
    foreach {variable values} [dict get $templates $template] {
        lappend at [expr {$variable eq "total_output_net_capacitance" ? $load : 0.0}]
        lappend points $values
    }
    if {[llength $points] == 1} {
        return [between [lindex $points 0] [lindex $rows 0] [lindex $at 0]]
    }
    set column [lmap row $rows { between [lindex $points 1] $row [lindex $at 1] }]
    between [lindex $points 0] $column [lindex $at 0]
}

# {kind value} for each table of the port: setup, hold, late and early clock-to-output
proc model_values {port load} {
    global model
    set start [string first "pin(\"$port\")" $model]
    if {$start < 0} {
        error "model_check: no pin $port in the model"
    }
    set end [string first "\n    pin(" $model $start+1]
    set text [string range $model $start [expr {$end < 0 ? "end" : $end}]]
    # The model's own pin capacitance is part of the load that the top puts on its arcs.
    regexp {capacitance : ([0-9.eE+-]+);} $text -> own
    set load [expr {$load + $own}]
    set found {}
    foreach group [lrange [split [regsub -all {timing\(\) \{} $text \x01] \x01] 1 end] {
        regexp {timing_type : (\w+);} $group -> type
        set kinds {setup_rising setup hold_rising hold rising_edge late min_clock_tree_path shortest
            max_clock_tree_path longest}
        if {![dict exists $kinds $type]} {
            continue
        }
        set kind [dict get $kinds $type]
        if {$kind eq "late" && [string match "*sdf_cond*" $group]} {
            set kind early
        }
        foreach {all table template values} [regexp -all -inline \
            {(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{\s*values\(([^;]*)\);} $group] {
            set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row \"] , }]
            lappend found $kind [table_value $template $rows $load]
        }
    }
    return $found
}

proc pick {kind values} {
    expr {$kind eq "early" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}

# Setup and hold count from the clock pin to the register, as the model's checks do, without the
# clock uncertainty, which the top applies itself.
proc block_values {port} {
    set found {}
    if {[get_property [get_ports $port] direction] eq "input"} {
        foreach {kind side} {setup max hold min} {
            foreach edge {-rise_from -fall_from} {
                set end [lindex [find_timing_paths $edge [get_ports $port] -path_delay $side] 0]
                if {$end eq ""} {
                    continue
                }
                set start [get_property [lindex [get_property $end points] 0] arrival]
                set data [expr {[$end data_arrival_time] * 1e9 - $start}]
                set clock [expr {[$end target_clk_delay] * 1e9}]
                set margin [expr {[$end margin] * 1e9}]
                lappend found $kind [expr {$kind eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
            }
        }
    } else {
        foreach {kind side} {late max early min} {
            foreach edge {-rise_to -fall_to} {
                set end [lindex [find_timing_paths $edge [get_ports $port] -path_delay $side] 0]
                if {$end ne ""} {
                    lappend found $kind [expr {[$end data_arrival_time] * 1e9}]
                }
            }
        }
    }
    return $found
}

set channel [open $handoff/${top}_$mode.sdc]
set written [read $channel]
close $channel
proc port_load {port} {
    global written
    set pattern "set_load -pin_load (\\S+) \\\[get_ports \\{[string map {[ \\[ ] \\]} $port]\\}\\\]"
    if {[regexp $pattern $written -> load]} {
        return $load
    }
    if {[get_property [get_ports $port] direction] eq "input"} {
        return 0.0
    }
    error "model_check: no set_load on $port in the written constraints"
}

# block figures
set insertion {}
foreach clock {clk pclk} {
    dict set insertion $clock [mean_clock_arrival $clock]
}
set resets {}
foreach port {rst_n presetn} {
    set end [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    set start [get_property [lindex [get_property $end points] 0] arrival]
    dict set resets $port [expr {[$end data_arrival_time] * 1e9 - $start + [$end margin] * 1e9}]
}
# The model's checks carry the constraints' derates, and its delay arcs carry none, because the top's
# derates apply to them as to any cell: clock-to-output is compared with the block timed without them.
set block {}
set outputs {}
dict for {interface names} $ports {
    foreach port $names {
        if {[get_property [get_ports $port] direction] eq "input"} {
            dict set block $port [block_values $port]
        } else {
            lappend outputs $port
        }
    }
}
unset_timing_derate
foreach port $outputs {
    dict set block $port [block_values $port]
}

# comparison
set over 0
set line [format "%-8s %-14s %-6s %9s %9s %9s" interface port kind model block "diff ps"]
foreach channel [list stdout $report] {
    puts $channel "model against block at the $corner corner in $mode mode (ns)"
    puts $channel $line
}
dict for {interface names} $ports {
    foreach port $names {
        set model_figures [model_values $port [port_load $port]]
        set block_figures [dict get $block $port]
        foreach kind {setup hold late early} {
            set modelled [lmap {key value} $model_figures { if {$key ne $kind} continue; set value }]
            set timed [lmap {key value} $block_figures { if {$key ne $kind} continue; set value }]
            if {![llength $modelled] && ![llength $timed]} {
                continue
            }
            if {![llength $modelled] || ![llength $timed]} {
                set text [format "%-8s %-14s %-6s %9s %9s %9s" $interface $port $kind \
                    [expr {[llength $modelled] ? [format %.4f [pick $kind $modelled]] : "none"}] \
                    [expr {[llength $timed] ? [format %.4f [pick $kind $timed]] : "none"}] missing]
                incr over
            } else {
                set difference [expr {[pick $kind $modelled] - [pick $kind $timed]}]
                if {abs($difference) > $limit} {
                    incr over
                }
                set text [format "%-8s %-14s %-6s %9.4f %9.4f %9.1f" $interface $port $kind [pick $kind $modelled] \
                    [pick $kind $timed] [expr {$difference * 1000}]]
            }
            foreach channel [list stdout $report] {
                puts $channel $text
            }
        }
    }
}
# clocks and resets, for the integration notes
foreach channel [list stdout $report] {
    puts $channel ""
    puts $channel [format "%-8s %12s %12s %12s" clock "mean arrival" "model least" "model most"]
    foreach clock {clk pclk} {
        set tree [model_values $clock 0.0]
        puts $channel [format "%-8s %12.4f %12.4f %12.4f" $clock [dict get $insertion $clock] \
            [pick early [lmap {key value} $tree { if {$key ne "shortest"} continue; set value }]] \
            [pick late [lmap {key value} $tree { if {$key ne "longest"} continue; set value }]]]
    }
    puts $channel ""
    puts $channel [format "%-8s %12s %12s" reset "block share" "model setup"]
    foreach port {rst_n presetn} {
        set setup [lmap {key value} [model_values $port 0.0] { if {$key ne "setup"} continue; set value }]
        puts $channel [format "%-8s %12.4f %12.4f" $port [dict get $resets $port] [pick late $setup]]
    }
    puts $channel ""
}
foreach channel [list stdout $report] {
    puts $channel "model_check: $over figures differ by more than [expr {$limit * 1000}] ps or are missing"
}
close $report
if {$over} {
    exit 1
}
