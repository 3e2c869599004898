module hekla_fitter_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_valid,
  input  logic [47:0] run_pixels,
  input  logic [2:0]  run_offset,
  input  logic        run_polarity,
  input  logic [7:0]  run_threshold,
  input  logic [6:0]  run_line,
  input  logic [6:0]  run_base,
  input  logic        run_buffer,
  input  logic        run_generation,
  output logic        lane_done,
  output logic        lane_keep,
  output logic [20:0] lane_record,
  output logic        lane_buffer,
  output logic        lane_generation
);

  // stage valids, on the free-running clock
  logic       valid_run;
  logic       valid_sums;
  logic       valid_terms;
  logic       valid_integer;
  logic       valid_divide_1;
  logic       valid_divide_2;
  logic       gate_enable;
  logic       gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_run <= 1'b0;
      valid_sums <= 1'b0;
      valid_terms <= 1'b0;
      valid_integer <= 1'b0;
      valid_divide_1 <= 1'b0;
      valid_divide_2 <= 1'b0;
      lane_done <= 1'b0;
    end else begin
      valid_run <= run_valid;
      valid_sums <= valid_run;
      valid_terms <= valid_sums;
      valid_integer <= valid_terms;
      valid_divide_1 <= valid_integer;
      valid_divide_2 <= valid_divide_1;
      lane_done <= valid_divide_2;
    end
  end

  // lane_done is left out, as the output register needs no edge once loaded
  assign gate_enable = run_valid | valid_run | valid_sums | valid_terms | valid_integer | valid_divide_1 | valid_divide_2;

  hekla_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // run capture
  logic [7:0] pixel [6];
  logic [7:0] threshold_run;
  logic [2:0] offset_run;
  logic [6:0] base_run;
  logic [9:0] carried_run;

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 6; m++) begin
      pixel[m] <= run_pixels[8*m +: 8];
    end
    threshold_run <= run_threshold;
    offset_run <= run_offset;
    base_run <= run_base;
    carried_run <= {run_polarity, run_line, run_buffer, run_generation};
  end

  // sums b0 and b1
  logic [10:0] sum_0;
  logic [11:0] sum_1;
  logic [7:0]  threshold_sums;
  logic [6:0]  column_sums;
  logic [9:0]  carried_sums;

  always_ff @(posedge gated_clk) begin
    sum_0 <= 11'(pixel[0]) + 11'(pixel[1]) + 11'(pixel[2]) + 11'(pixel[3]) + 11'(pixel[4]) + 11'(pixel[5]);
    sum_1 <= 12'(pixel[1]) + 12'd2 * 12'(pixel[2]) + 12'd3 * 12'(pixel[3]) + 12'd4 * 12'(pixel[4]) + 12'd5 * 12'(pixel[5]);
    threshold_sums <= threshold_run;
    column_sums <= base_run + 7'(offset_run);
    carried_sums <= carried_run;
  end

  // numerator N, denominator D and its multiples 3D and 5D, each modulo its own width
  logic [16:0] numerator;
  logic [13:0] denominator;
  logic [15:0] triple;
  logic [16:0] quintuple;
  logic [6:0]  column_terms;
  logic [9:0]  carried_terms;

  always_ff @(posedge gated_clk) begin
    numerator <= 17'd105 * 17'(threshold_sums) + 17'd15 * 17'(sum_1) - 17'd55 * 17'(sum_0);
    denominator <= 14'd6 * 14'(sum_1) - 14'd15 * 14'(sum_0);
    triple <= 16'd18 * 16'(sum_1) - 16'd45 * 16'(sum_0);
    quintuple <= 17'd30 * 17'(sum_1) - 17'd75 * 17'(sum_0);
    column_terms <= column_sums;
    carried_terms <= carried_sums;
  end

  // range check and integer part
  // each compare runs in the direction of the sign of D, so that Nn - k Dn comes out
  // directly and no separate negation stage is needed.
  logic             negative;
  logic [17:0]      numerator_extended;
  logic [6:0][17:0] multiple;
  logic [6:0][17:0] difference;
  logic [6:0]       at_least;
  logic             keep;
  logic [2:0]       integer_part;
  logic [12:0]      remainder;
  logic [12:0]      magnitude;
  logic [6:0]       position;

  assign negative = denominator[13];
  assign numerator_extended = {numerator[16], numerator};
  assign multiple[0] = 18'd0;
  assign multiple[1] = {{4{denominator[13]}}, denominator};
  assign multiple[2] = {{3{denominator[13]}}, denominator, 1'b0};
  assign multiple[3] = {{2{triple[15]}}, triple};
  assign multiple[4] = {{2{denominator[13]}}, denominator, 2'b00};
  assign multiple[5] = {quintuple[16], quintuple};
  assign multiple[6] = {triple[15], triple, 1'b0};

  for (genvar k = 0; k < 7; k++) begin : g_multiple
    assign difference[k] = negative ? (multiple[k] - numerator_extended) : (numerator_extended - multiple[k]);
    assign at_least[k] = !difference[k][17];
  end

  assign keep = (denominator != 14'd0) & at_least[0] & !at_least[6];
  assign integer_part[2] = at_least[4];
  assign integer_part[1] = at_least[2] & !at_least[4];
  assign integer_part[0] = (at_least[1] & !at_least[2]) | (at_least[3] & !at_least[4]) | at_least[5];

  always_comb begin
    case (integer_part)
      3'd1: remainder = difference[1][12:0];
      3'd2: remainder = difference[2][12:0];
      3'd3: remainder = difference[3][12:0];
      3'd4: remainder = difference[4][12:0];
      3'd5: remainder = difference[5][12:0];
      default: remainder = difference[0][12:0];
    endcase
  end

  assign magnitude = negative ? 13'(-denominator) : denominator[12:0];
  assign position = column_terms + 7'(integer_part);

  logic [12:0] remainder_integer;
  logic [12:0] magnitude_integer;
  logic [17:0] side_integer;

  always_ff @(posedge gated_clk) begin
    remainder_integer <= remainder;
    magnitude_integer <= magnitude;
    side_integer <= {keep, position, carried_terms};
  end

  // fraction
  logic [5:0]  fraction;
  logic [17:0] side_out;

  hekla_fitter_divider #(
    .SIDE (18)
  ) u_divider (
    .clk       (gated_clk),
    .remainder (remainder_integer),
    .divisor   (magnitude_integer),
    .side_in   (side_integer),
    .fraction  (fraction),
    .side_out  (side_out)
  );

  assign lane_keep = side_out[17];
  assign lane_record = {side_out[9], side_out[8:2], side_out[16:10], fraction};
  assign lane_buffer = side_out[1];
  assign lane_generation = side_out[0];

endmodule
