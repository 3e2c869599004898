module hekla_edge_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        el_wr_valid,
  input  logic        el_wr_buf,
  input  logic [8:0]  el_wr_addr,
  input  logic [63:0] el_wr_data,
  input  logic        el_rd_valid,
  input  logic        el_rd_buffer,
  input  logic [8:0]  el_rd_addr,
  output logic [63:0] el_rd_data
);

  logic [1:0]       men;
  logic [1:0]       wen;
  logic [1:0]       ren;
  logic [1:0][8:0]  addr;
  logic [1:0][63:0] din;
  logic [1:0][63:0] dout;
  logic [1:0][63:0] capture;
  logic [2:0]       read_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_hit;
    logic read_hit;

    assign write_hit = el_wr_valid & (el_wr_buf == b[0]);
    assign read_hit = el_rd_valid & (el_rd_buffer == b[0]);

    // macro inputs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men[b] <= 1'b0;
        wen[b] <= 1'b0;
        ren[b] <= 1'b0;
      end else begin
        men[b] <= write_hit | read_hit;
        wen[b] <= write_hit;
        ren[b] <= read_hit;
      end
    end

    always_ff @(posedge clk) begin
      addr[b] <= write_hit ? el_wr_addr : el_rd_addr;
      din[b] <= el_wr_data;
    end

    hekla_sram_512x64 u_sram (
      .clk  (clk),
      .men  (men[b]),
      .wen  (wen[b]),
      .ren  (ren[b]),
      .addr (addr[b]),
      .din  (din[b]),
      .dout (dout[b])
    );

    // read capture
    always_ff @(posedge clk) begin
      capture[b] <= dout[b];
    end
  end

  // buffer of the read now in the capture registers
  always_ff @(posedge clk) begin
    read_buffer <= {read_buffer[1:0], el_rd_buffer};
  end

  assign el_rd_data = read_buffer[2] ? capture[1] : capture[0];

  // a buffer is never written and read in one cycle
  property no_write_under_read;
    @(posedge clk) disable iff (!rst_n)
      el_wr_valid && el_rd_valid |-> el_wr_buf != el_rd_buffer;
  endproperty

  assert property (no_write_under_read);

endmodule
