module hekla_fitter_divider #(
  parameter int SIDE = 18
) (
  input  logic            clk,
  input  logic [12:0]     remainder,
  input  logic [12:0]     divisor,
  input  logic [SIDE-1:0] side_in,
  output logic [5:0]      fraction,
  output logic [SIDE-1:0] side_out
);

  // one restoring step doubles the remainder and takes the divisor out where it fits.
  // the doubled remainder stays below twice the divisor, so bit 13 of the difference
  // is the borrow.
  function automatic logic [13:0] step(input logic [12:0] value, input logic [12:0] divide_by);
    logic [13:0] difference;

    difference = {value, 1'b0} - {1'b0, divide_by};
    step = difference[13] ? {1'b0, value[11:0], 1'b0} : {1'b1, difference[12:0]};
  endfunction

  function automatic logic fits(input logic [12:0] value, input logic [12:0] divide_by);
    fits = {value, 1'b0} >= {1'b0, divide_by};
  endfunction

  logic [13:0]     first_a;
  logic [13:0]     first_b;
  logic [12:0]     remainder_1;
  logic [12:0]     divisor_1;
  logic [1:0]      quotient_1;
  logic [SIDE-1:0] side_1;

  logic [13:0]     second_a;
  logic [13:0]     second_b;
  logic [12:0]     remainder_2;
  logic [12:0]     divisor_2;
  logic [3:0]      quotient_2;
  logic [SIDE-1:0] side_2;

  logic [13:0]     third_a;

  // quotient bits 5 and 4
  assign first_a = step(remainder, divisor);
  assign first_b = step(first_a[12:0], divisor);

  always_ff @(posedge clk) begin
    remainder_1 <= first_b[12:0];
    divisor_1 <= divisor;
    quotient_1 <= {first_a[13], first_b[13]};
    side_1 <= side_in;
  end

  // quotient bits 3 and 2
  assign second_a = step(remainder_1, divisor_1);
  assign second_b = step(second_a[12:0], divisor_1);

  always_ff @(posedge clk) begin
    remainder_2 <= second_b[12:0];
    divisor_2 <= divisor_1;
    quotient_2 <= {quotient_1, second_a[13], second_b[13]};
    side_2 <= side_1;
  end

  // quotient bits 1 and 0
  assign third_a = step(remainder_2, divisor_2);

  always_ff @(posedge clk) begin
    fraction <= {quotient_2, third_a[13], fits(third_a[12:0], divisor_2)};
    side_out <= side_2;
  end

endmodule
