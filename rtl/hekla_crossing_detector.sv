module hekla_crossing_detector #(
  parameter int LANES = 4,
  parameter int CREDITS = 42
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic [63:0]         beat_data,
  input  logic [7:0]          beat_threshold,
  input  logic [9:0]          beat_count,
  input  logic                beat_buffer,
  input  logic                beat_generation,
  input  logic [3:0]          credit_return,
  output logic [LANES-1:0]    run_valid,
  output logic [LANES*48-1:0] run_pixels,
  output logic [LANES*3-1:0]  run_offset,
  output logic [LANES-1:0]    run_polarity,
  output logic [7:0]          run_threshold,
  output logic [6:0]          run_line,
  output logic [6:0]          run_base,
  output logic                run_buffer,
  output logic                run_generation,
  output logic [1:0]          inc_line_drop
);

  // window register: pixel m of the 13 at bits 8m+7:8m, pixel 0 is p-2 of pair 0
  logic [103:0] window_pixels;
  logic [12:3]  window_high;
  logic [7:0]   remaining;
  logic [7:0]   window_threshold;
  logic [6:0]   window_line;
  logic [6:0]   window_base;
  logic         window_buffer;
  logic         window_generation;
  logic [5:0]   in_flight;

  // compare stage
  logic [3:0]   beat_index;
  logic [6:0]   beat_line;
  logic         line_first;
  logic         line_last;
  logic [7:0]   beat_high;
  logic [103:0] next_pixels;
  logic [12:2]  next_high;
  logic [7:0]   crossing;
  logic [1:0]   line_end;
  logic [7:0]   issue_mask;
  logic [1:0]   drop_count;
  logic         load;

  assign beat_index = beat_buffer ? {1'b0, beat_count[2:0]} : beat_count[3:0];
  assign beat_line = beat_buffer ? beat_count[9:3] : {1'b0, beat_count[9:4]};
  assign line_first = beat_index == 4'd0;
  assign line_last = beat_buffer ? (beat_count[2:0] == 3'd7) : (beat_count[3:0] == 4'd15);

  for (genvar k = 0; k < 8; k++) begin : g_compare
    assign beat_high[k] = beat_data[8*k +: 8] >= beat_threshold;
  end

  // the first five window pixels are the last five of the previous beat of the line
  assign next_pixels = {beat_data, window_pixels[103:64]};
  assign next_high = {beat_high, window_high[12:10]};

  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign crossing[i] = next_high[i+2] ^ next_high[i+3];
  end

  assign line_end[0] = next_high[10] ^ next_high[11];
  assign line_end[1] = next_high[11] ^ next_high[12];

  // pairs 0-2 of a first beat have no left pixel, 3 and 4 leave the line
  assign issue_mask = line_first ? (crossing & 8'b1110_0000) : crossing;

  always_comb begin
    drop_count = 2'd0;
    if (line_first) begin
      drop_count = {1'b0, crossing[3]} + {1'b0, crossing[4]};
    end else if (line_last) begin
      drop_count = {1'b0, line_end[0]} + {1'b0, line_end[1]};
    end
  end

  assign load = beat_valid & beat_ready;

  // issue stage
  logic [3:0][1:0]       pair_count;
  logic [1:0][2:0]       quad_count;
  logic [3:0]            pending;
  logic [7:0][2:0]       rank;
  logic [5:0]            available;
  logic [3:0]            limit;
  logic [3:0]            issued;
  logic [LANES-1:0]      allow;
  logic [LANES-1:0][7:0] choose;
  logic [7:0]            grant;
  logic [7:0]            remaining_next;

  // rank of a pair among the remaining ones, by a prefix count over pairs and quads
  for (genvar j = 0; j < 4; j++) begin : g_pair_count
    assign pair_count[j] = {1'b0, remaining[2*j]} + {1'b0, remaining[2*j+1]};
  end

  assign quad_count[0] = {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
  assign quad_count[1] = {1'b0, pair_count[2]} + {1'b0, pair_count[3]};
  assign pending = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};

  assign rank[0] = 3'd0;
  assign rank[1] = {2'b00, remaining[0]};
  assign rank[2] = {1'b0, pair_count[0]};
  assign rank[3] = {1'b0, pair_count[0]} + {2'b00, remaining[2]};
  assign rank[4] = quad_count[0];
  assign rank[5] = quad_count[0] + {2'b00, remaining[4]};
  assign rank[6] = quad_count[0] + {1'b0, pair_count[2]};
  assign rank[7] = quad_count[0] + {1'b0, pair_count[2]} + {2'b00, remaining[6]};

  // runs go out while the credits last, at most one a lane
  assign available = 6'(CREDITS) - in_flight;
  assign limit = (available < 6'(LANES)) ? available[3:0] : 4'(LANES);
  assign issued = (pending < limit) ? pending : limit;

  // lane k takes the k-th remaining pair, so it never sees a pair below k
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign allow[k] = limit > 4'(k);
    assign run_valid[k] = allow[k] & (pending > 4'(k));

    for (genvar i = 0; i < 8; i++) begin : g_choose
      if (i >= k) begin : g_reach
        assign choose[k][i] = remaining[i] & (rank[i] == 3'(k));
      end else begin : g_none
        assign choose[k][i] = 1'b0;
      end
    end

    always_comb begin
      run_pixels[k*48 +: 48] = '0;
      run_offset[k*3 +: 3] = '0;
      run_polarity[k] = 1'b0;
      for (int i = k; i < 8; i++) begin
        run_pixels[k*48 +: 48] = run_pixels[k*48 +: 48] | ({48{choose[k][i]}} & window_pixels[8*i +: 48]);
        run_offset[k*3 +: 3] = run_offset[k*3 +: 3] | ({3{choose[k][i]}} & 3'(i));
        run_polarity[k] = run_polarity[k] | (choose[k][i] & window_high[i+3]);
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int k = 0; k < LANES; k++) begin
      grant = grant | ({8{allow[k]}} & choose[k]);
    end
  end

  // the beat is done when every remaining pair goes out now
  assign remaining_next = remaining & ~grant;
  assign beat_ready = pending <= limit;

  assign run_threshold = window_threshold;
  assign run_line = window_line;
  assign run_base = window_base;
  assign run_buffer = window_buffer;
  assign run_generation = window_generation;

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 8'd0;
      in_flight <= 6'd0;
      inc_line_drop <= 2'd0;
    end else begin
      remaining <= load ? issue_mask : remaining_next;
      in_flight <= in_flight + {2'b00, issued} - {2'b00, credit_return};
      inc_line_drop <= load ? drop_count : 2'd0;
    end
  end

  // window data
  always_ff @(posedge clk) begin
    if (load) begin
      window_pixels <= next_pixels;
      window_high <= next_high[12:3];
      window_threshold <= beat_threshold;
      window_line <= beat_line;
      // column of window pixel 0, 8j - 5 modulo 128
      window_base <= {beat_index - 4'd1, 3'b011};
      window_buffer <= beat_buffer;
      window_generation <= beat_generation;
    end
  end

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // credits never run out or below zero
  property credits_in_range;
    @(posedge clk) disable iff (!checking)
      ({2'b00, credit_return} <= in_flight) && (in_flight + {2'b00, issued} <= 6'(CREDITS));
  endproperty

  assert property (credits_in_range);
`endif

endmodule
