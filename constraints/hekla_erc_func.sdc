# clock_tree_built is set to 1 by the flow once the tree exists, and by sign-off
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clocks
# The core period is 8.695 ns, and CLK_PERIOD sets that of a faster grade.
set clk_period [expr {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne "" ? $::env(CLK_PERIOD) : 8.695}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# pixel stream
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_pass[*] pix_last}]
set_input_delay {*}$core -max 3.5 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 3.5 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# map stream
set map_inputs [get_ports {map_valid map_data[*] map_pass[*] map_last}]
set_input_delay {*}$core -max 3.1 $map_inputs
set_input_delay {*}$core -min 0.0 $map_inputs
set_output_delay {*}$core -max 3.1 [get_ports map_ready]
set_output_delay {*}$core -min 0.0 [get_ports map_ready]

# result port
set_input_delay {*}$core -max 4.8 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 4.8 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan ports
# They carry no functional data, but keep the shift budgets so that no endpoint is left open.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# resets
# Each reset is asserted asynchronously and reaches only its own two-stage synchroniser, so the
# port gets a plain bound of one period of its clock and no removal check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
# Synthesis with inferred clock gates keeps an enable on its multiplexer wherever the register's clear
# lies behind a timing exception, so that run times the resets as plain inputs (constraints/hekla_erc_gating.sdc).
if {![info exists ::gating_synthesis]} {
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
    set_false_path -hold -from [get_ports presetn]
}

# clk and pclk crossings
# Configuration, counter snapshot and handshake bits cross through two-stage synchronisers whose
# data is held stable for the whole handshake, so each way is bounded by one clk period and has no
# hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
