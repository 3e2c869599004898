set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set hold_share_limit 0.08

# views of the installed kit, or of the kit update for the ECO layout
proc view {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# release 4.0 names its 1024 x 64 macro
set sram [view CLOCK_SRAM RM_IHPSG13_1P_512x64_c2_bm_bist]

# The 140 MHz grade plans a larger lead and names its own window.
set lead_range [view CLOCK_LEAD_RANGE {0.6 0.8}]
set tech_lef [view CLOCK_TECH_LEF $platform/lef/sg13g2_tech.lef]
set rules [view CLOCK_RULES $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]

read_lef $tech_lef
read_lef [view CLOCK_CELL_LEF $platform/lef/sg13g2_stdcell.lef]
read_lef $platform/lef/$sram.lef
read_liberty [view CLOCK_CELL_LIB $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc constraints/hekla_erc_func.sdc
source $platform/setRC.tcl

# The extractor takes each cut's resistance from the database, where the LEF's RESISTANCE does not land.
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

# extracted wires once routed, estimated before
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $rules
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    set_routing_layers -signal Metal1-Metal5
    estimate_parasitics -placement
}

# rising arrival at a clock pin, midway between early and late
proc arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock report: no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc is_gate {cell} {
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            return 1
        }
    }
    return 0
}

set faults {}
foreach clock {clk pclk} {
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] eq $sram || [is_gate $cell]} continue
        lappend times [list [arrival $pin $clock] [get_full_name $pin]]
    }
    set times [lsort -real -index 0 $times]
    set values [lmap item $times { lindex $item 0 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [lindex $times 0] low first
    lassign [lindex $times end] high last
    dict set means $clock $mean
    puts [format "%-5s %d registers, insertion mean %.3f ns, spread %.3f (%.3f at %s to %.3f at %s)" \
        $clock [llength $values] $mean [expr {$high - $low}] $low $first $high $last]
}
report_clock_skew -digits 3

# SRAM clock pins against the registers' mean arrival
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend sram_pins [get_pins [$inst getName]/A_CLK]
    }
}
if {[llength $sram_pins] != 6} {
    lappend faults "[llength $sram_pins] SRAM clock pins, not 6"
}
foreach pin $sram_pins {
    set lead [expr {[dict get $means clk] - [arrival $pin clk]}]
    puts [format "sram  %-52s early by %.3f ns" [get_full_name $pin] $lead]
    if {$lead < [lindex $lead_range 0] || $lead > [lindex $lead_range 1]} {
        lappend faults [format "%s is early by %.3f ns, outside %.1f to %.1f" [get_full_name $pin] $lead {*}$lead_range]
    }
}

# gated branches: fanout and clock-pin slew under every inferred gate, and their arrival against the rest
set fanout_limit 8
set slew_limit 0.150
set gated_pins {}
set gated_nets 0
set worst_fanout 0
set worst_slew {0 -}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [string match *.u_gate [$inst getName]]} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        incr gated_nets
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
        if {[llength $loads] > $fanout_limit} {
            lappend faults "gated net [$net getName] drives [llength $loads] pins, over $fanout_limit"
        }
        foreach iterm $loads {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend gated_pins $pin
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst_slew 0]} {
                set worst_slew [list $slew [get_full_name $pin]]
            }
            if {$slew > $slew_limit} {
                lappend faults [format "clock pin %s has a slew of %.3f ns, over %.3f" [get_full_name $pin] $slew $slew_limit]
            }
        }
    }
}
if {[llength $gated_pins]} {
    set gated_names [dict create]
    foreach pin $gated_pins {
        dict set gated_names [get_full_name $pin] 1
    }
    set gated_times {}
    set free_times {}
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] eq $sram || [is_gate $cell]} continue
        if {[dict exists $gated_names [get_full_name $pin]]} {
            lappend gated_times [arrival $pin clk]
        } else {
            lappend free_times [arrival $pin clk]
        }
    }
    set gated_mean [expr {[tcl::mathop::+ {*}$gated_times] / [llength $gated_times]}]
    set free_mean [expr {[tcl::mathop::+ {*}$free_times] / [llength $free_times]}]
    puts [format "gated %d nets, %d clock pins, fanout up to %d (limit %d), slow-corner slew up to %.3f ns at %s (limit %.3f)" \
        $gated_nets [llength $gated_pins] $worst_fanout $fanout_limit {*}$worst_slew $slew_limit]
    puts [format "gated clk registers %d, mean %.3f ns, %.3f to %.3f; other clk registers %d, mean %.3f ns, %.3f to %.3f; gated less other %+.3f ns" \
        [llength $gated_times] $gated_mean [tcl::mathfunc::min {*}$gated_times] [tcl::mathfunc::max {*}$gated_times] \
        [llength $free_times] $free_mean [tcl::mathfunc::min {*}$free_times] [tcl::mathfunc::max {*}$free_times] \
        [expr {$gated_mean - $free_mean}]]
}

# hold buffers against the cell area, fill and macros aside
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {$hold_area / $cell_area}]
puts [format "hold  %d buffers, %.0f um2 of %.0f um2 cell area (%.2f%%)" $hold_count $hold_area $cell_area [expr {100 * $share}]]
if {$share >= $hold_share_limit} {
    lappend faults [format "hold buffers take %.2f%% of the cell area" [expr {100 * $share}]]
}

foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    error "clock report: [llength $faults] faults in $::env(LAYOUT_DEF)"
}
puts "clock report: $::env(LAYOUT_DEF) passes"
