# release 4.0, the long-tile derivative: release 3.0's rectangle and gating on the 1024 x 64 macros,
# at the mission's period
source flow/compact.tcl

# kit
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_lef $kit/lef/$sram_master.lef
set slow_libs [list $updated/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $updated/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/lib/${sram_master}_fast_1p32V_m55C.lib]

# floorplan
# pairs: the edge-list pair under the northeast map pair, its channel opening west into the hub;
# alt: the edge-list pair under the northwest map pair, its channel opening east into the hub
set macro_arrangement pairs
