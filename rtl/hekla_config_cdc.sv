module hekla_config_cdc (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic [17:0] image,
  input  logic        image_written,
  output logic        config_busy,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [7:0]  cfg_threshold,
  output logic [8:0]  cfg_gate
);

  logic        active;
  logic        request;
  logic        pending;
  logic [17:0] image_held;
  logic        acknowledge_seen;
  logic        valid_seen;
  logic        idle;
  logic        start;

  logic        request_seen;
  logic        acknowledge;

  // pclk side
  hekla_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  hekla_sync u_valid_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_valid),
    .q     (valid_seen)
  );

  assign idle = !request && !acknowledge_seen;
  assign start = active && idle && (pending || !valid_seen);

  // pending comes out of reset set, which sends the reset image after every apb reset. active keeps the
  // launch register still during the reset, while the clk side may still be sampling it
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      active  <= 1'b0;
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      active <= 1'b1;
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
      pending <= image_written || (pending && !start);
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      image_held <= image;
    end
  end

  assign config_busy = pending || request || acknowledge_seen || !valid_seen;

  // clk side
  hekla_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // image_held is stable while request is high, so it is sampled without a synchroniser
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge   <= 1'b0;
      cfg_valid     <= 1'b0;
      cfg_enable    <= 1'b0;
      cfg_threshold <= 8'd150;
      cfg_gate      <= 9'd128;
    end else begin
      acknowledge <= request_seen;
      if (request_seen && !acknowledge) begin
        cfg_valid     <= 1'b1;
        cfg_enable    <= image_held[17];
        cfg_threshold <= image_held[16:9];
        cfg_gate      <= image_held[8:0];
      end
    end
  end

  // crossing check
  image_held_stable_at_capture : assert property (
    @(posedge clk)
    request_seen && !acknowledge |-> $stable(image_held)
  );

endmodule
