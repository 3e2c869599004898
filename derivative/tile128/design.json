{
  "top": "hekla_erc",
  "files": [
    "build/tile128/src/rtl/hekla_sync.sv",
    "build/tile128/src/rtl/hekla_reset_sync.sv",
    "build/tile128/src/rtl/hekla_clock_gate.sv",
    "build/tile128/src/rtl/hekla_sram_1024x64.sv",
    "build/tile128/src/rtl/hekla_apb_regs.sv",
    "build/tile128/src/rtl/hekla_config_cdc.sv",
    "build/tile128/src/rtl/hekla_counters.sv",
    "build/tile128/src/rtl/hekla_pixel_input.sv",
    "build/tile128/src/rtl/hekla_crossing_detector.sv",
    "build/tile128/src/rtl/hekla_fitter_divider.sv",
    "build/tile128/src/rtl/hekla_fitter_lane.sv",
    "build/tile128/src/rtl/hekla_edge_writer.sv",
    "build/tile128/src/rtl/hekla_edge_list.sv",
    "build/tile128/src/rtl/hekla_map_input.sv",
    "build/tile128/src/rtl/hekla_map_store.sv",
    "build/tile128/src/rtl/hekla_sequencer.sv",
    "build/tile128/src/rtl/hekla_matcher.sv",
    "build/tile128/src/rtl/hekla_accumulator.sv",
    "build/tile128/src/rtl/hekla_solver.sv",
    "build/tile128/src/rtl/hekla_result_port.sv",
    "build/tile128/src/rtl/hekla_erc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hekla_erc_tb",
    "files": [
      "build/tile128/src/tb/hekla_erc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_tile128"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dense_end",
      "+test=clustered",
      "+test=config_change",
      "+test=drops",
      "+test=framing",
      "+test=one_beat",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_cdc +verilator+rand+reset+2 +verilator+seed+7",
      "+test=apb",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hekla_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hekla_erc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design Space Exploration for High-Accuracy 1-Dimensional Edge Detection"
    ]
  }
}
