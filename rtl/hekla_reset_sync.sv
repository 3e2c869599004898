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

  // test bypass
  // The pin reaches the registers only through the synchroniser outside test mode, so that
  // functional mode has no path from the raw reset past it. test_mode is static in every mode.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
