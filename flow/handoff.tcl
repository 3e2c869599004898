source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set handoff $build/handoff

# liberty of the corner
# Each session loads one corner only, because with several loaded the model of the fast corner takes
# the slow delays.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
    error "handoff: unknown corner $corner, expected one of [dict keys $cell_corners]"
}
read_liberty $kit/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $kit/lib/${sram_master}_[dict get $sram_corners $corner].lib

# final layout
read_db $build/final/$top.odb
set ::clock_tree_built 1
read_sdc $handoff/${top}_func.sdc
source $rc_setup

# parasitics
extract_for_timing
write_spef $handoff/${top}_$corner.spef

# timing model
write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib

# views that do not depend on the corner
if {$corner eq "slow"} {
    write_abstract_lef $handoff/$top.lef
    write_verilog $handoff/$top.v
    write_sdc $handoff/$top.sdc
}
