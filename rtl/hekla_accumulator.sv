module hekla_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        edge_matched,
  input  logic        edge_last,
  input  logic        edge_column,
  input  logic        edge_invalid,
  input  logic [12:0] edge_u,
  input  logic [9:0]  edge_r,
  input  logic        solver_busy,
  output logic        copy_done,
  output logic        solver_start,
  output logic [10:0] row_n,
  output logic [22:0] row_su,
  output logic [34:0] row_suu,
  output logic [19:0] row_sr,
  output logic [31:0] row_sur,
  output logic        column_invalid,
  output logic [10:0] column_n,
  output logic [22:0] column_su,
  output logic [34:0] column_suu,
  output logic [19:0] column_sr,
  output logic [31:0] column_sur
);

  logic               product_matched;
  logic               product_last;
  logic               product_column;
  logic               product_invalid;
  logic signed [12:0] product_u;
  logic signed [9:0]  product_r;
  logic signed [25:0] product_uu;
  logic signed [22:0] product_ur;

  logic [35:0]        sum_n;
  logic [35:0]        sum_u;
  logic [35:0]        sum_uu;
  logic [35:0]        sum_r;
  logic [35:0]        sum_ur;
  logic [35:0]        term_u;
  logic [35:0]        term_uu;
  logic [35:0]        term_r;
  logic [35:0]        term_ur;

  logic               pending;
  logic               pending_column;
  logic               pending_invalid;
  logic               copy;

  // products, gated here so that each sum below is a plain add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_matched <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_matched <= edge_matched;
      product_last <= edge_last;
    end
  end

  always_ff @(posedge clk) begin
    product_column <= edge_column;
    product_invalid <= edge_invalid;
    product_u <= edge_matched ? $signed(edge_u) : 13'sd0;
    product_r <= edge_matched ? $signed(edge_r) : 10'sd0;
    product_uu <= edge_matched ? $signed(edge_u) * $signed(edge_u) : 26'sd0;
    product_ur <= edge_matched ? $signed(edge_u) * $signed(edge_r) : 23'sd0;
  end

  // terms, zero unless matched
  assign term_u = 36'(product_u);
  assign term_uu = 36'(product_uu);
  assign term_r = 36'(product_r);
  assign term_ur = 36'(product_ur);

  // A finished pass waits here until the solver is idle, and passes are started so that no edge
  // arrives behind it. The clear selects behind the adder to keep the copy off the carry chain.
  assign copy = pending & ~solver_busy;
  assign copy_done = copy;
  assign solver_start = copy & pending_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_n <= 36'd0;
      sum_u <= 36'd0;
      sum_uu <= 36'd0;
      sum_r <= 36'd0;
      sum_ur <= 36'd0;
    end else begin
      sum_n <= copy ? {35'd0, product_matched} : sum_n + {35'd0, product_matched};
      sum_u <= copy ? term_u : sum_u + term_u;
      sum_uu <= copy ? term_uu : sum_uu + term_uu;
      sum_r <= copy ? term_r : sum_r + term_r;
      sum_ur <= copy ? term_ur : sum_ur + term_ur;
    end
  end

  // pass end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_column <= 1'b0;
      pending_invalid <= 1'b0;
    end else begin
      pending <= product_last | (pending & ~copy);
      if (product_last) begin
        pending_column <= product_column;
        pending_invalid <= product_invalid;
      end
    end
  end

  // solver input sets, kept to the range of 1,024 edges
  // The row set stays until the next row pass, so a column pass without a row pass before it
  // is solved with the last row sums. It is empty (n = 0) after a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_n <= 11'd0;
    end else if (copy & ~pending_column) begin
      row_n <= sum_n[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (copy & ~pending_column) begin
      row_su <= sum_u[22:0];
      row_suu <= sum_uu[34:0];
      row_sr <= sum_r[19:0];
      row_sur <= sum_ur[31:0];
    end
    if (copy & pending_column) begin
      column_invalid <= pending_invalid;
      column_n <= sum_n[10:0];
      column_su <= sum_u[22:0];
      column_suu <= sum_uu[34:0];
      column_sr <= sum_r[19:0];
      column_sur <= sum_ur[31:0];
    end
  end

  // one edge a cycle: nothing arrives while a pass end waits
  property no_edge_behind_waiting_end;
    @(posedge clk) disable iff (!rst_n)
      pending && !copy |-> !product_matched && !product_last;
  endproperty

  assert property (no_edge_behind_waiting_end);

endmodule
