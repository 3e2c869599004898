module hekla_erc #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic [1:0]  pix_pass,
  input  logic        pix_last,
  output logic        pix_ready,

  input  logic        map_valid,
  input  logic [63:0] map_data,
  input  logic [1:0]  map_pass,
  input  logic        map_last,
  output logic        map_ready,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  // configuration
  logic        cfg_valid;
  logic        cfg_enable;
  logic [7:0]  cfg_threshold;
  logic [8:0]  cfg_gate;
  logic [17:0] image;
  logic        image_written;
  logic        config_busy;

  // snapshot
  logic             snapshot_request;
  logic             snapshot_busy;
  logic             snapshot_load;
  logic [8:0][15:0] snapshot_counts;
  logic             snapshot_sync_lost;
  logic             snapshot_configured;

  // pixel input to detector
  logic [1:0]  buffer_ready;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [7:0]  beat_threshold;
  logic [9:0]  beat_count;
  logic        beat_buffer;
  logic        beat_generation;
  logic        end_valid;
  logic [1:0]  end_tag;
  logic [8:0]  end_gate;
  logic        end_fault;
  logic        pix_fault;
  logic        inc_pix_frame;
  logic        inc_pix_tag;

  // detector to lanes
  logic [3:0]          credit_return;
  logic [LANES-1:0]    run_valid;
  logic [LANES*48-1:0] run_pixels;
  logic [LANES*3-1:0]  run_offset;
  logic [LANES-1:0]    run_polarity;
  logic [7:0]          run_threshold;
  logic [6:0]          run_line;
  logic [6:0]          run_base;
  logic                run_buffer;
  logic                run_generation;
  logic [1:0]          inc_line_drop;

  // lanes to writer
  logic [LANES-1:0]    lane_done;
  logic [LANES-1:0]    lane_keep;
  logic [LANES*21-1:0] lane_record;
  logic [LANES-1:0]    lane_buffer;
  logic [LANES-1:0]    lane_generation;

  // edge list
  logic [1:0]  el_free;
  logic        el_wr_valid;
  logic        el_wr_buf;
  logic [8:0]  el_wr_addr;
  logic [63:0] el_wr_data;
  logic        el_rd_valid;
  logic        el_rd_buffer;
  logic [8:0]  el_rd_addr;
  logic [63:0] el_rd_data;

  // pass hand-over
  logic        pass_done;
  logic [1:0]  pass_tag;
  logic [10:0] pass_count;
  logic [8:0]  pass_gate;
  logic        pass_fault;
  logic [2:0]  inc_fit;
  logic [1:0]  inc_overflow;

  // map path
  logic [1:0]  map_free;
  logic        map_wr_valid;
  logic        map_wr_buffer;
  logic [9:0]  map_wr_word;
  logic [63:0] map_wr_data;
  logic        map_begin;
  logic [1:0]  map_begin_tag;
  logic        map_end;
  logic        map_end_fault;
  logic        map_fault;
  logic [1:0]  inc_map_frame;
  logic [1:0]  inc_map_tag;
  logic        map_rd_valid;
  logic        map_rd_buffer;
  logic [8:0]  map_rd_addr_even;
  logic [8:0]  map_rd_addr_odd;
  logic [63:0] map_rd_even;
  logic [63:0] map_rd_odd;

  // sequencer and matcher
  logic        el_pass_valid;
  logic        el_pass_buffer;
  logic [1:0]  el_pass_tag;
  logic [10:0] el_pass_count;
  logic [8:0]  el_pass_gate;
  logic        el_pass_fault;
  logic        el_take;
  logic [1:0]  el_release;
  logic        next_valid;
  logic [1:0]  next_tag;
  logic        next_fault;
  logic        pair_ok;
  logic        pair_buffer;
  logic        pair_invalid;
  logic        pass_start;
  logic [1:0]  map_release;
  logic        sync_lost;
  logic [1:0]  inc_unpaired;
  logic [1:0]  inc_unmatched;
  logic [1:0]  inc_outlier;

  // matcher to accumulator
  logic        edge_matched;
  logic        edge_last;
  logic        edge_column;
  logic        edge_invalid;
  logic [12:0] edge_u;
  logic [9:0]  edge_r;

  // accumulator to solver
  logic        copy_done;
  logic        solver_start;
  logic        solver_busy;
  logic [10:0] row_n;
  logic [22:0] row_su;
  logic [34:0] row_suu;
  logic [19:0] row_sr;
  logic [31:0] row_sur;
  logic        column_invalid;
  logic [10:0] column_n;
  logic [22:0] column_su;
  logic [34:0] column_suu;
  logic [19:0] column_sr;
  logic [31:0] column_sur;

  // solver to result port
  logic        result_valid;
  logic [61:0] result_data;
  logic        result_ready;
  logic [1:0]  inc_tiles;

  // reset synchronisers
  hekla_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  hekla_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // apb registers
  hekla_apb_regs u_apb_regs (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .paddr               (apb_paddr[11:2]),
    .pwdata              (apb_pwdata[8:0]),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .image               (image),
    .image_written       (image_written),
    .config_busy         (config_busy),
    .snapshot_request    (snapshot_request),
    .snapshot_busy       (snapshot_busy),
    .snapshot_load       (snapshot_load),
    .snapshot_counts     (snapshot_counts),
    .snapshot_sync_lost  (snapshot_sync_lost),
    .snapshot_configured (snapshot_configured)
  );

  hekla_config_cdc u_config_cdc (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .image         (image),
    .image_written (image_written),
    .config_busy   (config_busy),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .cfg_gate      (cfg_gate)
  );

  hekla_counters u_counters (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .inc_tiles           (inc_tiles),
    .inc_line_drop       (inc_line_drop),
    .inc_fit             (inc_fit),
    .inc_overflow        (inc_overflow),
    .inc_pix_frame       ({1'b0, inc_pix_frame}),
    .inc_map_frame       (inc_map_frame),
    .inc_pix_tag         ({1'b0, inc_pix_tag}),
    .inc_map_tag         (inc_map_tag),
    .inc_unpaired        (inc_unpaired),
    .inc_unmatched       (inc_unmatched),
    .inc_outlier         (inc_outlier),
    .sync_lost           (sync_lost),
    .cfg_valid           (cfg_valid),
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .snapshot_request    (snapshot_request),
    .snapshot_busy       (snapshot_busy),
    .snapshot_load       (snapshot_load),
    .snapshot_counts     (snapshot_counts),
    .snapshot_sync_lost  (snapshot_sync_lost),
    .snapshot_configured (snapshot_configured)
  );

  // pixel path
  hekla_pixel_input u_pixel_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_threshold   (cfg_threshold),
    .cfg_gate        (cfg_gate),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_pass        (pix_pass),
    .pix_last        (pix_last),
    .pix_ready       (pix_ready),
    .buffer_ready    (buffer_ready),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_threshold  (beat_threshold),
    .beat_count      (beat_count),
    .beat_buffer     (beat_buffer),
    .beat_generation (beat_generation),
    .end_valid       (end_valid),
    .end_tag         (end_tag),
    .end_gate        (end_gate),
    .end_fault       (end_fault),
    .pix_fault       (pix_fault),
    .inc_pix_frame   (inc_pix_frame),
    .inc_pix_tag     (inc_pix_tag)
  );

  hekla_crossing_detector #(
    .LANES (LANES)
  ) u_crossing_detector (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_threshold  (beat_threshold),
    .beat_count      (beat_count),
    .beat_buffer     (beat_buffer),
    .beat_generation (beat_generation),
    .credit_return   (credit_return),
    .run_valid       (run_valid),
    .run_pixels      (run_pixels),
    .run_offset      (run_offset),
    .run_polarity    (run_polarity),
    .run_threshold   (run_threshold),
    .run_line        (run_line),
    .run_base        (run_base),
    .run_buffer      (run_buffer),
    .run_generation  (run_generation),
    .inc_line_drop   (inc_line_drop)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    hekla_fitter_lane u_fitter_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .run_valid       (run_valid[i]),
      .run_pixels      (run_pixels[i*48 +: 48]),
      .run_offset      (run_offset[i*3 +: 3]),
      .run_polarity    (run_polarity[i]),
      .run_threshold   (run_threshold),
      .run_line        (run_line),
      .run_base        (run_base),
      .run_buffer      (run_buffer),
      .run_generation  (run_generation),
      .lane_done       (lane_done[i]),
      .lane_keep       (lane_keep[i]),
      .lane_record     (lane_record[i*21 +: 21]),
      .lane_buffer     (lane_buffer[i]),
      .lane_generation (lane_generation[i])
    );
  end

  hekla_edge_writer #(
    .LANES (LANES)
  ) u_edge_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_done       (lane_done),
    .lane_keep       (lane_keep),
    .lane_record     (lane_record),
    .lane_buffer     (lane_buffer),
    .lane_generation (lane_generation),
    .end_valid       (end_valid),
    .end_tag         (end_tag),
    .end_gate        (end_gate),
    .end_fault       (end_fault),
    .el_free         (el_free),
    .buffer_ready    (buffer_ready),
    .credit_return   (credit_return),
    .el_wr_valid     (el_wr_valid),
    .el_wr_buf       (el_wr_buf),
    .el_wr_addr      (el_wr_addr),
    .el_wr_data      (el_wr_data),
    .pass_done       (pass_done),
    .pass_tag        (pass_tag),
    .pass_count      (pass_count),
    .pass_gate       (pass_gate),
    .pass_fault      (pass_fault),
    .inc_fit         (inc_fit),
    .inc_overflow    (inc_overflow)
  );

  hekla_edge_list u_edge_list (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .el_wr_valid  (el_wr_valid),
    .el_wr_buf    (el_wr_buf),
    .el_wr_addr   (el_wr_addr),
    .el_wr_data   (el_wr_data),
    .el_rd_valid  (el_rd_valid),
    .el_rd_buffer (el_rd_buffer),
    .el_rd_addr   (el_rd_addr),
    .el_rd_data   (el_rd_data)
  );

  // map path
  hekla_map_input u_map_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .map_valid     (map_valid),
    .map_data      (map_data),
    .map_pass      (map_pass),
    .map_last      (map_last),
    .map_ready     (map_ready),
    .map_free      (map_free),
    .map_wr_valid  (map_wr_valid),
    .map_wr_buffer (map_wr_buffer),
    .map_wr_word   (map_wr_word),
    .map_wr_data   (map_wr_data),
    .map_begin     (map_begin),
    .map_begin_tag (map_begin_tag),
    .map_end       (map_end),
    .map_end_fault (map_end_fault),
    .map_fault     (map_fault),
    .inc_map_frame (inc_map_frame),
    .inc_map_tag   (inc_map_tag)
  );

  hekla_map_store u_map_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .map_wr_valid     (map_wr_valid),
    .map_wr_buffer    (map_wr_buffer),
    .map_wr_word      (map_wr_word),
    .map_wr_data      (map_wr_data),
    .map_rd_valid     (map_rd_valid),
    .map_rd_buffer    (map_rd_buffer),
    .map_rd_addr_even (map_rd_addr_even),
    .map_rd_addr_odd  (map_rd_addr_odd),
    .map_rd_even      (map_rd_even),
    .map_rd_odd       (map_rd_odd)
  );

  // pass pairing and matching
  hekla_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pass_done      (pass_done),
    .pass_tag       (pass_tag),
    .pass_count     (pass_count),
    .pass_gate      (pass_gate),
    .pass_fault     (pass_fault),
    .pix_fault      (pix_fault),
    .el_free        (el_free),
    .map_begin      (map_begin),
    .map_begin_tag  (map_begin_tag),
    .map_end        (map_end),
    .map_end_fault  (map_end_fault),
    .map_wr_buffer  (map_wr_buffer),
    .map_fault      (map_fault),
    .map_free       (map_free),
    .el_pass_valid  (el_pass_valid),
    .el_pass_buffer (el_pass_buffer),
    .el_pass_tag    (el_pass_tag),
    .el_pass_count  (el_pass_count),
    .el_pass_gate   (el_pass_gate),
    .el_pass_fault  (el_pass_fault),
    .el_take        (el_take),
    .el_release     (el_release),
    .next_valid     (next_valid),
    .next_tag       (next_tag),
    .next_fault     (next_fault),
    .pair_ok        (pair_ok),
    .pair_buffer    (pair_buffer),
    .pair_invalid   (pair_invalid),
    .pass_start     (pass_start),
    .map_release    (map_release),
    .sync_lost      (sync_lost),
    .inc_unpaired   (inc_unpaired)
  );

  hekla_matcher u_matcher (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .el_pass_valid    (el_pass_valid),
    .el_pass_buffer   (el_pass_buffer),
    .el_pass_tag      (el_pass_tag),
    .el_pass_count    (el_pass_count),
    .el_pass_gate     (el_pass_gate),
    .el_pass_fault    (el_pass_fault),
    .el_take          (el_take),
    .el_release       (el_release),
    .el_rd_valid      (el_rd_valid),
    .el_rd_buffer     (el_rd_buffer),
    .el_rd_addr       (el_rd_addr),
    .el_rd_data       (el_rd_data),
    .next_valid       (next_valid),
    .next_tag         (next_tag),
    .next_fault       (next_fault),
    .pair_ok          (pair_ok),
    .pair_buffer      (pair_buffer),
    .pair_invalid     (pair_invalid),
    .pass_start       (pass_start),
    .map_release      (map_release),
    .map_rd_valid     (map_rd_valid),
    .map_rd_buffer    (map_rd_buffer),
    .map_rd_addr_even (map_rd_addr_even),
    .map_rd_addr_odd  (map_rd_addr_odd),
    .map_rd_even      (map_rd_even),
    .map_rd_odd       (map_rd_odd),
    .copy_done        (copy_done),
    .solver_busy      (solver_busy),
    .edge_matched     (edge_matched),
    .edge_last        (edge_last),
    .edge_column      (edge_column),
    .edge_invalid     (edge_invalid),
    .edge_u           (edge_u),
    .edge_r           (edge_r),
    .inc_unmatched    (inc_unmatched),
    .inc_outlier      (inc_outlier)
  );

  // sums, solver and results
  hekla_accumulator u_accumulator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .edge_matched   (edge_matched),
    .edge_last      (edge_last),
    .edge_column    (edge_column),
    .edge_invalid   (edge_invalid),
    .edge_u         (edge_u),
    .edge_r         (edge_r),
    .solver_busy    (solver_busy),
    .copy_done      (copy_done),
    .solver_start   (solver_start),
    .row_n          (row_n),
    .row_su         (row_su),
    .row_suu        (row_suu),
    .row_sr         (row_sr),
    .row_sur        (row_sur),
    .column_invalid (column_invalid),
    .column_n       (column_n),
    .column_su      (column_su),
    .column_suu     (column_suu),
    .column_sr      (column_sr),
    .column_sur     (column_sur)
  );

  hekla_solver u_solver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .solver_start   (solver_start),
    .row_n          (row_n),
    .row_su         (row_su),
    .row_suu        (row_suu),
    .row_sr         (row_sr),
    .row_sur        (row_sur),
    .column_invalid (column_invalid),
    .column_n       (column_n),
    .column_su      (column_su),
    .column_suu     (column_suu),
    .column_sr      (column_sr),
    .column_sur     (column_sur),
    .solver_busy    (solver_busy),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready)
  );

  hekla_result_port u_result_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .inc_tiles    (inc_tiles)
  );

  // the scan chains are stitched in layout, which rewires these outputs
  assign scan_out = '0;

  lanes_in_range : assert property (
    @(posedge clk)
    LANES >= 3 && LANES <= 6
  );

endmodule
