# The hand-off and model-check scripts of the 512 x 64 layouts serve release 4.0 unchanged: each time
# they have read flow/settings.tcl, the macro's names are set again to the 1024 x 64's.
rename source source_file
proc source {args} {
    set code [catch {uplevel 1 [list source_file {*}$args]} result options]
    if {$code == 0 && [lindex $args end] eq "flow/settings.tcl"} {
        uplevel #0 {
            set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
            set sram_lef $kit/lef/$sram_master.lef
            set slow_libs [list [lindex $slow_libs 0] $kit/lib/${sram_master}_slow_1p08V_125C.lib]
            set fast_libs [list [lindex $fast_libs 0] $kit/lib/${sram_master}_fast_1p32V_m55C.lib]
        }
    }
    return -options $options $result
}
