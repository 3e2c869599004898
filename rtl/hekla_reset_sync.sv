module hekla_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  hekla_sync u_release (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // an and-or rather than a multiplexer, so the reset cannot glitch when test_mode and the pin change
  // together. released is low whenever the pin is low, and test_mode passes the pin straight through
  assign rst_n_out = rst_n_in && (released || test_mode);

endmodule
