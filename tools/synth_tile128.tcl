# gatesyn tools/synth_tile128.tcl: the script named in SYNTH_BASE_SCRIPT (synth.tcl or synth_gating.tcl)
# with the 1024 x 64 macro's view read in place of the 512 x 64's
rename read_liberty read_liberty_kit
proc read_liberty {args} {
    read_liberty_kit {*}[string map {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} $args]
}

source [file join [file dirname [info script]] $::env(SYNTH_BASE_SCRIPT)]
