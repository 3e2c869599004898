# The flow's timing of a routed layout at one corner, set beside sign-off's on the same layout.
# It reads the layout from its DEF, the open extractor's SPEF of the corner, and the constraints with
# port delays as sign-off times them (flow/signoff_timing.tcl), then takes every endpoint's worst late
# and early slack and compares them, endpoint by endpoint and by class, with the slack table that
# sign-off wrote for the same mode and corner. It only reads sign-off's table; it checks nothing
# that sign-off checks, and fails only where its own inputs are missing or unreadable.
#
# Environment: LAYOUT_DEF, COMPARE_LEFS, COMPARE_LIBS, COMPARE_SPEF, COMPARE_SDC, COMPARE_MODE,
# COMPARE_CORNER, COMPARE_PORTS (signoff or flow), SIGNOFF_TABLE, COMPARE_OUT, and the flow's own.
source flow/settings.tcl
source flow/signoff_timing.tcl
set ::clock_tree_built 1

foreach name {LAYOUT_DEF COMPARE_LEFS COMPARE_LIBS COMPARE_SPEF COMPARE_SDC COMPARE_MODE COMPARE_CORNER COMPARE_PORTS
        SIGNOFF_TABLE COMPARE_OUT} {
    if {![info exists ::env($name)]} {
        error "timing_compare: $name is not set"
    }
}
set inputs [concat $::env(COMPARE_LEFS) $::env(COMPARE_LIBS) $::env(LAYOUT_DEF) $::env(COMPARE_SDC) $::env(SIGNOFF_TABLE)]
if {![info exists ::env(COMPARE_EXTRACTION)] || $::env(COMPARE_EXTRACTION) ne "router"} {
    lappend inputs $::env(COMPARE_SPEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        error "timing_compare: cannot read $file"
    }
}

foreach lef $::env(COMPARE_LEFS) {
    read_lef $lef
}
foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set mode $::env(COMPARE_MODE)
set spef $::env(COMPARE_SPEF)

# The router's own extraction, as the ECO steps of releases 1.0 and 1.1 use it, goes through a SPEF
# with sign-off's scaling of the capacitance for the corner.
if {[info exists ::env(COMPARE_EXTRACTION)] && $::env(COMPARE_EXTRACTION) eq "router"} {
    set tech_lef [lindex $::env(COMPARE_LEFS) 0]
    set rcx_rules $::env(COMPARE_RULES)
    extract_for_timing
    set nominal [file rootname $spef].nominal.spef
    write_spef $nominal
    set scale [dict get {slow 1.12 fast 0.88 typ 1} $::env(COMPARE_CORNER)]
    set source [open $nominal]
    set copy [open $spef w]
    set scaled 0
    while {!$scaled && [gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF} $line]} {
            set line "*C_UNIT $scale PF"
            set scaled 1
        }
        puts $copy $line
    }
    fcopy $source $copy
    close $source
    close $copy
    if {!$scaled} {
        error "timing_compare: no *C_UNIT 1 PF line in $nominal"
    }
}
read_spef $spef
if {$::env(COMPARE_PORTS) eq "signoff"} {
    signoff_read_sdc $mode "" $::env(COMPARE_SDC)
} else {
    read_sdc -mode $mode $::env(COMPARE_SDC)
}
read_spef $spef

# class of a path by its ends, as both tables name them
proc path_class {end start} {
    if {![string match */* $end]} {
        return output
    } elseif {![string match */* $start]} {
        return input
    } elseif {[string match */RESET_B $end]} {
        return reset
    } elseif {[string match *u_macro/* $start]} {
        return sram_read
    } elseif {[string match *u_macro/* $end]} {
        return sram_input
    }
    return register
}

# the flow's worst path to each endpoint
set flow {}
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 1e9]
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack eq "INF"} continue
        set to [get_full_name [get_property $end endpoint]]
        set from [get_full_name [get_property $end startpoint]]
        set key [list $side $to]
        if {![dict exists $flow $key] || $slack < [lindex [dict get $flow $key] 0]} {
            dict set flow $key [list $slack $from]
        }
    }
}

# sign-off's table: slack SIDE CHECK PORT SLACK END START
set signoff {}
set channel [open $::env(SIGNOFF_TABLE)]
set rows 0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        error "timing_compare: unreadable slack row in $::env(SIGNOFF_TABLE): $line"
    }
    lassign $fields - side check port slack to from
    incr rows
    set key [list $side $to]
    if {![dict exists $signoff $key] || $slack < [lindex [dict get $signoff $key] 0]} {
        dict set signoff $key [list $slack $from]
    }
}
close $channel
if {!$rows} {
    error "timing_compare: no slack rows in $::env(SIGNOFF_TABLE)"
}

# by class: the worst of each table, and the differences on the endpoints that both time
set out [open $::env(COMPARE_OUT) w]
set extraction [expr {[info exists ::env(COMPARE_EXTRACTION)] ? $::env(COMPARE_EXTRACTION) : "open"}]
puts $out "# flow against sign-off, $mode mode, $::env(COMPARE_CORNER) corner, $extraction extraction, port delays as '$::env(COMPARE_PORTS)'"
puts $out "# layout $::env(LAYOUT_DEF)"
puts $out "# slack in ns; difference = flow - sign-off on the same endpoint"
puts $out [format "%-4s %-10s %9s %9s %8s %8s %8s %6s" side class flow signoff worst_ep max_diff mean_diff ends]
set classes {register sram_read sram_input input output reset}
set only_flow 0
set only_signoff 0
foreach side {max min} {
    foreach class $classes {
        set worst_flow ""
        set worst_signoff ""
        set worst_key ""
        set differences {}
        dict for {key value} $flow {
            lassign $key key_side to
            if {$key_side ne $side} continue
            lassign $value slack from
            if {[path_class $to $from] ne $class} continue
            if {$worst_flow eq "" || $slack < $worst_flow} {
                set worst_flow $slack
                set worst_key $key
            }
            if {[dict exists $signoff $key]} {
                lappend differences [expr {$slack - [lindex [dict get $signoff $key] 0]}]
            } else {
                incr only_flow
            }
        }
        dict for {key value} $signoff {
            lassign $key key_side to
            if {$key_side ne $side} continue
            lassign $value slack from
            if {[path_class $to $from] ne $class} continue
            if {$worst_signoff eq "" || $slack < $worst_signoff} {
                set worst_signoff $slack
            }
            if {![dict exists $flow $key]} {
                incr only_signoff
            }
        }
        if {$worst_flow eq "" && $worst_signoff eq ""} continue
        set largest [expr {[llength $differences] ? [tcl::mathfunc::max {*}[lmap d $differences { expr {abs($d)} }]] : 0}]
        set mean [expr {[llength $differences] ? [tcl::mathop::+ {*}$differences] / [llength $differences] : 0}]
        set at_worst [expr {[dict exists $signoff $worst_key] ? [format %.3f [lindex [dict get $signoff $worst_key] 0]] : "-"}]
        puts $out [format "%-4s %-10s %9s %9s %8s %8.3f %+8.3f %6d" $side $class \
            [expr {$worst_flow eq "" ? "-" : [format %.3f $worst_flow]}] \
            [expr {$worst_signoff eq "" ? "-" : [format %.3f $worst_signoff]}] $at_worst $largest $mean [llength $differences]]
    }
}
puts $out "# worst_ep: sign-off's slack on the flow's worst endpoint of the class"
puts $out "# endpoints timed by the flow only: $only_flow, by sign-off only: $only_signoff"

# the worst path of each class as the flow reads it
foreach side {max min} {
    foreach class $classes {
        set worst ""
        dict for {key value} $flow {
            lassign $key key_side to
            if {$key_side ne $side || [path_class $to [lindex $value 1]] ne $class} continue
            if {$worst eq "" || [lindex $value 0] < [lindex [dict get $flow $worst] 0]} {
                set worst $key
            }
        }
        if {$worst eq ""} continue
        lassign [dict get $flow $worst] slack from
        set signoff_slack [expr {[dict exists $signoff $worst] ? [format %.4f [lindex [dict get $signoff $worst] 0]] : "-"}]
        puts $out [format "worst %s %-10s %s -> %s: flow %.4f, sign-off %s" $side $class $from [lindex $worst 1] $slack $signoff_slack]
    }
}

# the endpoints where the two differ most
set differences {}
dict for {key value} $flow {
    if {[dict exists $signoff $key]} {
        lappend differences [list [expr {[lindex $value 0] - [lindex [dict get $signoff $key] 0]}] $key [lindex $value 1] \
            [lindex [dict get $signoff $key] 1]]
    }
}
set differences [lsort -real -decreasing -index 0 [lmap entry $differences { lreplace $entry 0 0 [expr {abs([lindex $entry 0])}] [lindex $entry 0] }]]
foreach entry [lrange $differences 0 9] {
    lassign $entry size difference key from signoff_from
    puts $out [format "differs %+.4f %s %s from %s (sign-off's worst from %s)" $difference {*}$key $from $signoff_from]
}
close $out
puts "timing_compare: wrote $::env(COMPARE_OUT)"
