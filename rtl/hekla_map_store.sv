module hekla_map_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        map_wr_valid,
  input  logic        map_wr_buffer,
  input  logic [9:0]  map_wr_word,
  input  logic [63:0] map_wr_data,
  input  logic        map_rd_valid,
  input  logic        map_rd_buffer,
  input  logic [8:0]  map_rd_addr_even,
  input  logic [8:0]  map_rd_addr_odd,
  output logic [63:0] map_rd_even,
  output logic [63:0] map_rd_odd
);

  // macro 2b+k holds bank k (words w with w mod 2 = k) of buffer b
  logic [3:0]       men;
  logic [3:0]       wen;
  logic [3:0]       ren;
  logic [3:0][8:0]  addr;
  logic [1:0][63:0] din;
  logic [3:0][63:0] dout;
  logic [3:0][63:0] capture;
  logic [2:0]       read_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic read_hit;

    assign read_hit = map_rd_valid & (map_rd_buffer == b[0]);

    always_ff @(posedge clk) begin
      din[b] <= map_wr_data;
    end

    for (genvar k = 0; k < 2; k++) begin : g_bank
      localparam int I = 2 * b + k;
      logic       write_hit;
      logic [8:0] read_addr;

      assign write_hit = map_wr_valid & (map_wr_buffer == b[0]) & (map_wr_word[0] == k[0]);
      assign read_addr = (k == 0) ? map_rd_addr_even : map_rd_addr_odd;

      // macro inputs
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          men[I] <= 1'b0;
          wen[I] <= 1'b0;
          ren[I] <= 1'b0;
        end else begin
          men[I] <= write_hit | read_hit;
          wen[I] <= write_hit;
          ren[I] <= read_hit;
        end
      end

      always_ff @(posedge clk) begin
        addr[I] <= write_hit ? map_wr_word[9:1] : read_addr;
      end

      hekla_sram_512x64 u_sram (
        .clk  (clk),
        .men  (men[I]),
        .wen  (wen[I]),
        .ren  (ren[I]),
        .addr (addr[I]),
        .din  (din[b]),
        .dout (dout[I])
      );

      // read capture
      always_ff @(posedge clk) begin
        capture[I] <= dout[I];
      end
    end
  end

  // buffer of the read now in the capture registers
  always_ff @(posedge clk) begin
    read_buffer <= {read_buffer[1:0], map_rd_buffer};
  end

  assign map_rd_even = read_buffer[2] ? capture[2] : capture[0];
  assign map_rd_odd = read_buffer[2] ? capture[3] : capture[1];

  // a buffer is never written and read in one cycle
  property no_write_under_read;
    @(posedge clk) disable iff (!rst_n)
      map_wr_valid && map_rd_valid |-> map_wr_buffer != map_rd_buffer;
  endproperty

  assert property (no_write_under_read);

endmodule
