# release 2.0, the 140 MHz grade: a new layout of release 1.1 on the updated kit

# updated kit
# The cells without the withdrawn ones, and Metal1 to Metal5 at the raised capacitance, as sign-off
# reads them. The SRAM's views are unchanged.
set updated $::env(KIT_VIEWS)
set tech_lef $updated/lef/sg13g2_tech.lef
set cell_lef $updated/lef/sg13g2_stdcell.lef
set slow_libs [list $updated/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $updated/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/lib/${sram_master}_fast_1p32V_m55C.lib]
set rc_setup $updated/setRC.tcl
set rcx_rules $updated/IHP_rcx_patterns.rules
lappend dont_use_cells sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1

# scan
# At 7.142 ns a scan_out pin has 2.9 ns from its last flop, so every chain ends beside its pin.
set scan_order radial

# clock tree
# The read of an SRAM needs its clock 0.51 ns ahead of the capture registers at 7.142 ns. The branch
# aims at 0.95 ns, which lands at 0.8 to 1.0 ns once extracted.
set sram_clock_lead 0.95

# routed steps close on sign-off's parasitics and port references
set timing_reference signoff
