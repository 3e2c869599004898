module hekla_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        inc_tiles,
  input  logic [1:0]        inc_line_drop,
  input  logic [2:0]        inc_fit,
  input  logic [1:0]        inc_overflow,
  input  logic [1:0]        inc_pix_frame,
  input  logic [1:0]        inc_map_frame,
  input  logic [1:0]        inc_pix_tag,
  input  logic [1:0]        inc_map_tag,
  input  logic [1:0]        inc_unpaired,
  input  logic [1:0]        inc_unmatched,
  input  logic [1:0]        inc_outlier,
  input  logic              sync_lost,
  input  logic              cfg_valid,

  input  logic              pclk,
  input  logic              apb_rst_n,
  input  logic              snapshot_request,
  output logic              snapshot_busy,
  output logic              snapshot_load,
  output logic [8:0][15:0]  snapshot_counts,
  output logic              snapshot_sync_lost,
  output logic              snapshot_configured
);

  logic [8:0][2:0]  increment;
  logic [8:0][15:0] count;
  logic [8:0][16:0] sum;

  logic             request;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             acknowledge;
  logic             capture;

  // increments a cycle
  assign increment[0] = {1'b0, inc_tiles};
  assign increment[1] = {1'b0, inc_line_drop};
  assign increment[2] = inc_fit;
  assign increment[3] = {1'b0, inc_overflow};
  assign increment[4] = {1'b0, inc_pix_frame} + {1'b0, inc_map_frame};
  assign increment[5] = {1'b0, inc_pix_tag} + {1'b0, inc_map_tag};
  assign increment[6] = {1'b0, inc_unpaired};
  assign increment[7] = {1'b0, inc_unmatched};
  assign increment[8] = {1'b0, inc_outlier};

  // saturating counters
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      sum[i] = {1'b0, count[i]} + {14'd0, increment[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        count[i] <= sum[i][16] ? 16'hffff : sum[i][15:0];
      end
    end
  end

  // snapshot request, pclk side
  hekla_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign snapshot_busy = request || acknowledge_seen;
  assign snapshot_load = request && acknowledge_seen;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end else if (snapshot_request && !request) begin
      request <= 1'b1;
    end
  end

  // snapshot capture, clk side
  hekla_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // no reset on the held copy: a core reset must not change it while the pclk side may be loading it
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot_counts     <= count;
      snapshot_sync_lost  <= sync_lost;
      snapshot_configured <= cfg_valid;
    end
  end

  // crossing check
  held_stable_at_load : assert property (
    @(posedge pclk)
    snapshot_load |-> $stable(snapshot_counts) && $stable(snapshot_sync_lost) && $stable(snapshot_configured)
  );

endmodule
