# Timing as sign-off reads it, for the steps that close on the flow's own timer.
#
# Two differences were found between the flow's timer and sign-off's on release 1.1's routed layout
# (runs/timing-correlation.rst):
#
# - Parasitics. The router's own extraction gives a few percent more wire capacitance than the open
#   extractor that sign-off runs, which cost 0.07 ns on the matcher's worst register path. The routed
#   steps that select it take the open extractor's SPEF instead, scaled for the slow and fast corners
#   as sign-off scales it (open_extraction below).
# - Port references. A port delay given against a reference pin counts, in sign-off's timer, from
#   that pin's late arrival on late checks and its early arrival on early checks, with no
#   reconvergence credit between the launch and the reference. The flow's timer takes the capture
#   side of the reference at the other extreme and credits the common path, which read 0.17 to
#   0.24 ns more pessimistic at the slow corner on every output. With port_reference set to
#   "signoff", each such delay is set as a plain number on its clock, from the reference pin's
#   arrival in the session's one scene for that mode.
#
# Both are off unless a stage's settings select them, so that earlier layouts rebuild unchanged.

namespace eval ::signoff_timing {
    variable scenes {}
    variable converted 0
}

# {early late} clock arrival at a register clock pin, in the scene given (or the only one)
proc ::signoff_timing::arrival {pin clock edge scene} {
    set scene_args [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text [list report_arrival {*}$scene_args -digits 6 $pin]
    set mark [expr {$edge eq "fall" ? "v" : "^"}]
    set head "($clock $mark) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "signoff_timing: no $edge arrival of clock $clock at [get_full_name $pin] in scene '$scene': $text"
    }
    list $early $late
}

# Replaces set_input_delay and set_output_delay while a constraint file is read: a delay against a
# reference pin becomes one on the clock alone, shifted by the pin's arrival.
proc ::signoff_timing::port_delay {kind real args} {
    set given $args
    set reference ""
    set clock ""
    set sides {}
    set edge rise
    set kept {}
    while {[llength $args]} {
        set word [lindex $args 0]
        switch -- $word {
            -reference_pin { set reference [lindex $args 1]; set args [lrange $args 2 end] }
            -clock { set clock [lindex $args 1]; lappend kept -clock $clock; set args [lrange $args 2 end] }
            -max - -min { lappend sides [string range $word 1 end]; set args [lrange $args 1 end] }
            -clock_fall { set edge fall; lappend kept $word; set args [lrange $args 1 end] }
            -rise - -fall - -add_delay - -source_latency_included - -network_latency_included {
                lappend kept $word
                set args [lrange $args 1 end]
            }
            default { break }
        }
    }
    if {$reference eq "" || [llength $args] != 2} {
        return [$real {*}$given]
    }
    if {$clock eq ""} {
        error "signoff_timing: $kind with a reference pin and no clock: $given"
    }
    lassign $args delay ports
    set mode [sta::cmd_mode_name]
    set scene [dict get $::signoff_timing::scenes $mode]
    set pin [get_pins $reference]
    lassign [arrival $pin [get_name [get_clocks $clock]] $edge $scene] early late
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        set shift [expr {$side eq "max" ? $late : $early}]
        set value [expr {$kind eq "input" ? $delay + $shift : $delay - $shift}]
        $real {*}$kept -$side $value $ports
    }
    incr ::signoff_timing::converted
}

# Reads a constraint file into a mode with port delays as sign-off times them. The mode must have
# exactly one scene, whose corner the reference arrivals come from; scenes maps modes to scenes.
proc signoff_read_sdc {mode scene file} {
    dict set ::signoff_timing::scenes $mode $scene
    foreach kind {input output} {
        set command ::set_${kind}_delay
        rename $command ::signoff_timing::real_${kind}_delay
        interp alias {} $command {} ::signoff_timing::port_delay $kind ::signoff_timing::real_${kind}_delay
    }
    set failed [catch {read_sdc -mode $mode $file} message options]
    foreach kind {input output} {
        rename ::set_${kind}_delay {}
        rename ::signoff_timing::real_${kind}_delay ::set_${kind}_delay
    }
    if {$failed} {
        return -options $options $message
    }
}

# The open extractor on a layout's DEF, in a session of its own, as sign-off runs it: a nominal SPEF
# and its slow and fast copies with the capacitance scaled by 1.12 and 0.88. Returns the folder.
proc open_extraction {def tech_lef cell_lef sram_lef rules folder} {
    file mkdir $folder
    set log $folder/extract.log
    exec env LAYOUT_DEF=$def EXTRACT_LEFS=[list $tech_lef $cell_lef $sram_lef] EXTRACT_RULES=$rules \
        EXTRACT_SPEF=$folder/nominal.spef openroad -exit -no_splash scripts/open_extract.tcl >& $log
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source [open $folder/nominal.spef]
        set copy [open $folder/$corner.spef w]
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
            error "open_extraction: no *C_UNIT 1 PF line in $folder/nominal.spef"
        }
    }
    return $folder
}
