# clock_tree_built is set to 1 by the flow once the tree exists, and by sign-off
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift: every flop takes its scan input, clock gates are open and resets bypass the synchronisers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports res_*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan chains 0 to 6 on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 8.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 8.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# scan chain 7 on pclk
set_input_delay {*}$apb -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# functional ports keep their budgets
set core_inputs [get_ports {pix_valid pix_data[*] pix_pass[*] pix_last map_valid map_data[*] map_pass[*] map_last res_ready}]
set core_outputs [get_ports {pix_ready map_ready res_valid res_data[*]}]
set_input_delay {*}$core -max 4.8 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 4.8 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# resets
# In test mode each reset drives its domain's clear pins, and apb_pready, straight from the port.
# The tester holds it released through the whole shift, so it gets a bound of one shift period and
# no removal check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

set clk_period [expr {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne "" ? $::env(CLK_PERIOD) : 8.695}]

# clk and pclk crossings
# Chains never cross domains, and the functional crossings keep the bound of functional mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
