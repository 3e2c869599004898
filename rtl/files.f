rtl/hekla_sync.sv
rtl/hekla_reset_sync.sv
rtl/hekla_clock_gate.sv
rtl/hekla_sram_512x64.sv
rtl/hekla_apb_regs.sv
rtl/hekla_config_cdc.sv
rtl/hekla_counters.sv
rtl/hekla_pixel_input.sv
rtl/hekla_crossing_detector.sv
rtl/hekla_fitter_divider.sv
rtl/hekla_fitter_lane.sv
rtl/hekla_edge_writer.sv
rtl/hekla_edge_list.sv
rtl/hekla_map_input.sv
rtl/hekla_map_store.sv
rtl/hekla_sequencer.sv
rtl/hekla_matcher.sv
rtl/hekla_accumulator.sv
rtl/hekla_solver.sv
rtl/hekla_result_port.sv
rtl/hekla_erc.sv
