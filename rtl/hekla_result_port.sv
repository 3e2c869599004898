module hekla_result_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [61:0] result_data,
  output logic        result_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic [1:0]  inc_tiles
);

  logic        tail_valid;
  logic [63:0] tail_data;
  logic [1:0]  tile;
  logic        push;
  logic        pop;
  logic [63:0] entry;

  assign result_ready = ~tail_valid;
  assign push = result_valid & ~tail_valid;
  assign pop = res_valid & res_ready;
  assign entry = {tile, result_data};

  // two-entry queue, the head drives the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      tail_valid <= 1'b0;
      tile <= 2'd0;
      inc_tiles <= 2'd0;
    end else begin
      res_valid <= push | tail_valid | (res_valid & ~pop);
      tail_valid <= (tail_valid | (push & res_valid)) & ~pop;
      tile <= tile + {1'b0, push};
      inc_tiles <= {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (~res_valid | pop) begin
      res_data <= tail_valid ? tail_data : entry;
    end
    if (push) begin
      tail_data <= entry;
    end
  end

endmodule
