# gatesyn tools/synth.tcl, run by make with SYNTH_* in the environment
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set kit $env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

set_thread_count $env(THREADS)

# slow corner, cells first so that they give the units
# A grade on the updated kit names its cell views in SYNTH_CELL_LIB, SYNTH_TECH_LEF and SYNTH_CELL_LEF.
proc view {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
read_liberty [view SYNTH_CELL_LIB $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty $kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech [view SYNTH_TECH_LEF $kit/lef/sg13g2_tech.lef]
read_lef -library [view SYNTH_CELL_LEF $kit/lef/sg13g2_stdcell.lef]

# Scan flops are barred here because the flow swaps every flop for its twin after the floorplan.
set_dont_use [concat {sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
    sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*} [view SYNTH_DONT_USE ""]]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers stay as written, in their own polarity, so that sign-off and the equivalence check
# can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set listing $env(SYNTH_FILELIST)
set base [file dirname [file normalize $listing]]
set sources {}
foreach line [split [read [set channel [open $listing]]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file exists $line]} {
        lappend sources [file normalize $line]
    } else {
        lappend sources [file join $base $line]
    }
}
close $channel
# the sizing runs set the lane count; the build takes the RTL's default
set parameters {}
if {[info exists env(SYNTH_LANES)]} {
    lappend parameters -parameter LANES=$env(SYNTH_LANES)
}
read_rtl -top $top {*}$parameters {*}$sources

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_checks -unconstrained -path_count 1 > $out/unconstrained.txt

write_netlist $out/$top.v
