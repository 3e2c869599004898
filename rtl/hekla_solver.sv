module hekla_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        solver_start,
  input  logic [10:0] row_n,
  input  logic [22:0] row_su,
  input  logic [34:0] row_suu,
  input  logic [19:0] row_sr,
  input  logic [31:0] row_sur,
  input  logic        column_invalid,
  input  logic [10:0] column_n,
  input  logic [22:0] column_su,
  input  logic [34:0] column_suu,
  input  logic [19:0] column_sr,
  input  logic [31:0] column_sur,
  output logic        solver_busy,
  output logic        result_valid,
  output logic [61:0] result_data,
  input  logic        result_ready
);

  // steps, multiply-accumulate unless named
  //   0  A = n_x n_y                      13 |num|
  //   1  Su_x Su_x                        14 divide, m
  //   2  -n_y Su_x Su_x                   15 m = sat20
  //   3  Su_y Su_y                        16 Sr_x 2^24 - m Su_x
  //   4  den partial - n_x Su_y Su_y      17 absolute value
  //   5  + A Suu_x                        18 divide by n_x
  //   6  + A Suu_y, den                   19 sx = sat20
  //   7  Sr_x Su_x                        20 Sr_y 2^24 - m Su_y
  //   8  -n_y Sr_x Su_x                   21 absolute value
  //   9  Sr_y Su_y                        22 divide by n_y
  //  10  num partial - n_x Sr_y Su_y      23 sy = sat20
  //  11  + A Sur_x                        24 result
  //  12  + A Sur_y, num
  localparam logic [4:0] OP_RESULT = 5'd24;

  typedef enum logic [2:0] {
    KIND_MAC,
    KIND_ABS,
    KIND_DIVIDE,
    KIND_SATURATE,
    KIND_RESULT
  } kind_t;

  typedef enum logic [2:0] {
    BASE_ZERO,
    BASE_ACC,
    BASE_PARTIAL,
    BASE_SR_ROW,
    BASE_SR_COLUMN
  } base_t;

  // control, on the free clock
  logic        busy;
  logic [4:0]  op;
  logic [4:0]  step;
  kind_t       kind;
  logic        op_done;
  logic        give_up;
  logic        gclk;

  // datapath, on the gated clock
  logic [57:0] acc;
  logic [57:0] addend;
  logic        carry;
  logic [57:0] multiplicand;
  logic [24:0] multiplier;
  logic [57:0] divisor;
  logic [57:0] partial;
  logic [19:0] quotient;
  logic [20:0] area;
  logic [19:0] m;
  logic [19:0] sx;
  logic [19:0] sy;
  logic        negative;
  logic        overflow;
  logic        degenerate;

  // step decode
  base_t       base_select;
  logic [57:0] base_value;
  logic [57:0] multiplicand_value;
  logic [23:0] multiplier_value;
  logic        subtract;
  logic [10:0] divide_n;
  logic [57:0] adder_a;
  logic        carry_in;
  logic [57:0] sum;
  logic        sum_negative;
  logic [2:0]  digit;
  logic        digit_one;
  logic        digit_two;
  logic        digit_negative;
  logic [57:0] digit_magnitude;
  logic [19:0] saturated;

  always_comb begin
    case (op)
      5'd13, 5'd17, 5'd21: kind = KIND_ABS;
      5'd14, 5'd18, 5'd22: kind = KIND_DIVIDE;
      5'd15, 5'd19, 5'd23: kind = KIND_SATURATE;
      OP_RESULT: kind = KIND_RESULT;
      default: kind = KIND_MAC;
    endcase
  end

  always_comb begin
    base_select = BASE_ZERO;
    multiplicand_value = 58'd0;
    multiplier_value = 24'd0;
    subtract = 1'b0;
    case (op)
      5'd0: begin
        multiplicand_value = 58'(column_n);
        multiplier_value = 24'(row_n);
      end
      5'd1: begin
        multiplicand_value = 58'($signed(row_su));
        multiplier_value = 24'($signed(row_su));
      end
      5'd2: begin
        multiplicand_value = acc;
        multiplier_value = 24'(column_n);
        subtract = 1'b1;
      end
      5'd3: begin
        multiplicand_value = 58'($signed(column_su));
        multiplier_value = 24'($signed(column_su));
      end
      5'd4: begin
        base_select = BASE_PARTIAL;
        multiplicand_value = acc;
        multiplier_value = 24'(row_n);
        subtract = 1'b1;
      end
      5'd5: begin
        base_select = BASE_ACC;
        multiplicand_value = 58'(row_suu);
        multiplier_value = 24'(area);
      end
      5'd6: begin
        base_select = BASE_ACC;
        multiplicand_value = 58'(column_suu);
        multiplier_value = 24'(area);
      end
      5'd7: begin
        multiplicand_value = 58'($signed(row_su));
        multiplier_value = 24'($signed(row_sr));
      end
      5'd8: begin
        multiplicand_value = acc;
        multiplier_value = 24'(column_n);
        subtract = 1'b1;
      end
      5'd9: begin
        multiplicand_value = 58'($signed(column_su));
        multiplier_value = 24'($signed(column_sr));
      end
      5'd10: begin
        base_select = BASE_PARTIAL;
        multiplicand_value = acc;
        multiplier_value = 24'(row_n);
        subtract = 1'b1;
      end
      5'd11: begin
        base_select = BASE_ACC;
        multiplicand_value = 58'($signed(row_sur));
        multiplier_value = 24'(area);
      end
      5'd12: begin
        base_select = BASE_ACC;
        multiplicand_value = 58'($signed(column_sur));
        multiplier_value = 24'(area);
      end
      5'd16: begin
        base_select = BASE_SR_ROW;
        multiplicand_value = 58'($signed(row_su));
        multiplier_value = 24'($signed(m));
        subtract = 1'b1;
      end
      5'd20: begin
        base_select = BASE_SR_COLUMN;
        multiplicand_value = 58'($signed(column_su));
        multiplier_value = 24'($signed(m));
        subtract = 1'b1;
      end
      default: begin
        base_select = BASE_ZERO;
      end
    endcase
  end

  always_comb begin
    case (base_select)
      BASE_ACC: base_value = acc;
      BASE_PARTIAL: base_value = partial;
      BASE_SR_ROW: base_value = {34'($signed(row_sr)), 24'd0};
      BASE_SR_COLUMN: base_value = {34'($signed(column_sr)), 24'd0};
      default: base_value = 58'd0;
    endcase
  end

  // degenerate tile: an empty pass, or den <= 0 when it is saved at step 7
  assign give_up = (op == 5'd0 && step == 5'd0 && (row_n == 11'd0 || column_n == 11'd0))
                 || (op == 5'd7 && step == 5'd0 && (acc[57] || acc == 58'd0));

  always_comb begin
    case (kind)
      KIND_MAC: op_done = step == 5'd13;
      KIND_ABS: op_done = step == 5'd1;
      KIND_DIVIDE: op_done = step == 5'd21;
      KIND_SATURATE: op_done = 1'b1;
      default: op_done = result_ready;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      op <= 5'd0;
      step <= 5'd0;
    end else if (!busy) begin
      busy <= solver_start;
      op <= 5'd0;
      step <= 5'd0;
    end else if (give_up) begin
      op <= OP_RESULT;
      step <= 5'd0;
    end else if (op_done) begin
      busy <= op != OP_RESULT;
      op <= op + 5'd1;
      step <= 5'd0;
    end else begin
      step <= step + 5'd1;
    end
  end

  assign solver_busy = busy;

  hekla_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // shared adder
  always_comb begin
    case (kind)
      KIND_ABS: adder_a = 58'd0;
      KIND_DIVIDE: adder_a = (step >= 5'd2) ? {acc[56:0], quotient[19]} : acc;
      default: adder_a = acc;
    endcase
  end

  assign carry_in = (kind == KIND_MAC) ? carry : 1'b1;
  assign sum = adder_a + addend + 58'(carry_in);
  assign sum_negative = sum[57];

  // radix-4 Booth digit of the multiplier
  assign digit = multiplier[2:0];
  assign digit_one = digit[0] ^ digit[1];
  assign digit_two = (digit == 3'b011) || (digit == 3'b100);
  assign digit_negative = digit[2] ^ subtract;

  always_comb begin
    if (digit_two) begin
      digit_magnitude = {multiplicand[56:0], 1'b0};
    end else if (digit_one) begin
      digit_magnitude = multiplicand;
    end else begin
      digit_magnitude = 58'd0;
    end
  end

  // divisor of sx and sy
  assign divide_n = (op == 5'd18) ? row_n : column_n;

  // sat20 of the signed quotient
  always_comb begin
    if (overflow || quotient[19]) begin
      saturated = negative ? 20'h80000 : 20'h7ffff;
    end else if (negative) begin
      saturated = 20'd0 - quotient;
    end else begin
      saturated = quotient;
    end
  end

  always_ff @(posedge gclk) begin
    case (kind)
      KIND_MAC: begin
        if (step == 5'd0) begin
          case (op)
            5'd1: area <= acc[20:0];
            5'd3: partial <= acc;
            5'd7: divisor <= acc;
            5'd9: partial <= acc;
            default: begin
            end
          endcase
          if (op == 5'd0) begin
            degenerate <= give_up;
          end else if (give_up) begin
            degenerate <= 1'b1;
          end
          acc <= base_value;
          multiplicand <= multiplicand_value;
          multiplier <= {multiplier_value, 1'b0};
          addend <= 58'd0;
          carry <= 1'b0;
        end else begin
          acc <= sum;
          multiplicand <= {multiplicand[55:0], 2'b00};
          multiplier <= {{2{multiplier[24]}}, multiplier[24:2]};
          addend <= digit_negative ? ~digit_magnitude : digit_magnitude;
          carry <= digit_negative;
        end
      end

      KIND_ABS: begin
        if (step == 5'd0) begin
          negative <= acc[57];
          addend <= ~acc;
        end else if (negative) begin
          acc <= sum;
        end
      end

      KIND_DIVIDE: begin
        if (step == 5'd0) begin
          if (op == 5'd14) begin
            acc <= {acc[53:0], 4'd0};
            quotient <= 20'd0;
            addend <= ~divisor;
          end else begin
            acc <= 58'(acc[57:40]);
            quotient <= acc[39:20];
            addend <= ~58'(divide_n);
          end
        end else if (step == 5'd1) begin
          overflow <= ~sum_negative;
        end else begin
          acc <= sum_negative ? adder_a : sum;
          quotient <= {quotient[18:0], ~sum_negative};
        end
      end

      KIND_SATURATE: begin
        case (op)
          5'd15: m <= saturated;
          5'd19: sx <= saturated;
          default: sy <= saturated;
        endcase
      end

      default: begin
      end
    endcase
  end

  // result, zero for a degenerate tile
  assign result_valid = busy & (kind == KIND_RESULT);
  assign result_data = {column_invalid, degenerate, degenerate ? 60'd0 : {m, sy, sx}};

  // release check
  // Both input sets go within 1,000 cycles of the column copy unless the result queue is full.
  // The counter feeds only this check, so synthesis removes it.
  logic [9:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 10'd0;
    end else if (!busy) begin
      elapsed <= 10'd0;
    end else if (elapsed != 10'd1023) begin
      elapsed <= elapsed + 10'd1;
    end
  end

  property release_in_time;
    @(posedge clk) disable iff (!rst_n)
      busy && !result_valid |-> elapsed < 10'd999;
  endproperty

  assert property (release_in_time);

endmodule
