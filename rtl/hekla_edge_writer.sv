module hekla_edge_writer #(
  parameter int LANES = 4,
  parameter int CREDITS = 42,
  parameter int HANDOVER = 34
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    lane_done,
  input  logic [LANES-1:0]    lane_keep,
  input  logic [LANES*21-1:0] lane_record,
  input  logic [LANES-1:0]    lane_buffer,
  input  logic [LANES-1:0]    lane_generation,
  input  logic                end_valid,
  input  logic [1:0]          end_tag,
  input  logic [8:0]          end_gate,
  input  logic                end_fault,
  input  logic [1:0]          el_free,
  output logic [1:0]          buffer_ready,
  output logic [3:0]          credit_return,
  output logic                el_wr_valid,
  output logic                el_wr_buf,
  output logic [8:0]          el_wr_addr,
  output logic [63:0]         el_wr_data,
  output logic                pass_done,
  output logic [1:0]          pass_tag,
  output logic [10:0]         pass_count,
  output logic [8:0]          pass_gate,
  output logic                pass_fault,
  output logic [2:0]          inc_fit,
  output logic [1:0]          inc_overflow
);

  function automatic int width_of(input int count);
    int width;

    width = 1;
    while ((1 << width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  // the queue is split into one bank per lane, filled and emptied in turn, so that
  // every bank takes at most one record a cycle.
  localparam int DEPTH = (CREDITS + LANES - 1) / LANES;
  localparam int POINTER = width_of(DEPTH);
  localparam int BANK = width_of(LANES);

  // queue entry: generation, buffer, record
  logic [22:0]             bank_entry [LANES][DEPTH];
  logic [POINTER-1:0]      bank_tail [LANES];
  logic [POINTER-1:0]      bank_head [LANES];
  logic [BANK-1:0]         tail_bank;
  logic [BANK-1:0]         head_bank;
  logic [5:0]              queued;

  // per buffer
  logic [1:0]              outstanding;
  logic [1:0][5:0]         timer;
  logic [1:0][1:0]         stored_tag;
  logic [1:0][8:0]         stored_gate;
  logic [1:0]              stored_fault;
  logic [1:0][10:0]        written;
  logic [1:0]              owner;
  logic [20:0]             carry;

  // enqueue
  logic [LANES-1:0]        enter;
  logic [LANES-1:0]        drop_lane;
  logic [LANES-1:0][BANK:0] enter_target;
  logic [LANES-1:0][LANES-1:0] bank_select;
  logic [LANES-1:0]        bank_write;
  logic [LANES-1:0][22:0]  bank_data;
  logic [2:0]              enter_count;
  logic [2:0]              drop_count;

  assign enter = lane_done & lane_keep;
  assign drop_lane = lane_done & ~lane_keep;

  always_comb begin
    enter_count = 3'd0;
    drop_count = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      enter_target[k] = (BANK+1)'(tail_bank) + (BANK+1)'(enter_count);
      if (enter_target[k] >= (BANK+1)'(LANES)) begin
        enter_target[k] = enter_target[k] - (BANK+1)'(LANES);
      end
      enter_count = enter_count + {2'b00, enter[k]};
      drop_count = drop_count + {2'b00, drop_lane[k]};
    end
  end

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      bank_data[m] = '0;
      for (int k = 0; k < LANES; k++) begin
        bank_select[m][k] = enter[k] & (enter_target[k] == (BANK+1)'(m));
        bank_data[m] = bank_data[m] | ({23{bank_select[m][k]}} & {lane_generation[k], lane_buffer[k], lane_record[21*k +: 21]});
      end
      bank_write[m] = |bank_select[m];
    end
  end

  // head pair
  logic [BANK-1:0]         next_bank;
  logic [22:0]             first;
  logic [22:0]             second;
  logic                    have_first;
  logic                    have_second;
  logic                    first_buffer;
  logic [10:0]             first_written;
  logic                    go;
  logic                    full;
  logic                    odd;
  logic                    pair;
  logic [1:0]              take;
  logic                    write;
  logic [1:0]              fire;
  logic [LANES-1:0][22:0]  bank_out;

  // bank outputs, an and-or select over the entries that exist
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      bank_out[m] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        bank_out[m] = bank_out[m] | ({23{bank_head[m] == POINTER'(e)}} & bank_entry[m][e]);
      end
    end
  end

  assign next_bank = (head_bank == BANK'(LANES - 1)) ? '0 : head_bank + 1'b1;
  assign first = bank_out[head_bank];
  assign second = bank_out[next_bank];
  assign have_first = queued != 6'd0;
  assign have_second = queued > 6'd1;
  assign first_buffer = first[21];
  assign first_written = written[first_buffer];

  // records of a pass go out only while its buffer is free and owned by that pass
  assign go = have_first & el_free[first_buffer] & (first[22] == owner[first_buffer]);
  assign full = first_written[10];
  assign odd = first_written[0];
  assign pair = have_second & (second[22:21] == first[22:21]);
  assign take = !go ? 2'd0 : ((pair & (full | !odd)) ? 2'd2 : 2'd1);
  assign write = go & !full;

  // queue pointers
  logic [BANK:0]           tail_sum;
  logic [BANK-1:0]         tail_next;
  logic [BANK-1:0]         head_next;

  assign tail_sum = (BANK+1)'(tail_bank) + (BANK+1)'(enter_count);
  assign tail_next = (tail_sum >= (BANK+1)'(LANES)) ? BANK'(tail_sum - (BANK+1)'(LANES)) : BANK'(tail_sum);

  always_comb begin
    head_next = head_bank;
    if (take == 2'd1) begin
      head_next = next_bank;
    end else if (take == 2'd2) begin
      head_next = (next_bank == BANK'(LANES - 1)) ? '0 : next_bank + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < LANES; m++) begin
        bank_tail[m] <= '0;
        bank_head[m] <= '0;
      end
      tail_bank <= '0;
      head_bank <= '0;
      queued <= 6'd0;
    end else begin
      for (int m = 0; m < LANES; m++) begin
        if (bank_write[m]) begin
          bank_tail[m] <= (bank_tail[m] == POINTER'(DEPTH - 1)) ? '0 : bank_tail[m] + 1'b1;
        end
        if (((take != 2'd0) & (head_bank == BANK'(m))) | ((take == 2'd2) & (next_bank == BANK'(m)))) begin
          bank_head[m] <= (bank_head[m] == POINTER'(DEPTH - 1)) ? '0 : bank_head[m] + 1'b1;
        end
      end
      tail_bank <= tail_next;
      head_bank <= head_next;
      queued <= queued + {3'b000, enter_count} - {4'b0000, take};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < LANES; m++) begin
      if (bank_write[m]) begin
        bank_entry[m][bank_tail[m]] <= bank_data[m];
      end
    end
  end

  // edge-list word: a lone even record is written at once and again with its partner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      el_wr_valid <= 1'b0;
    end else begin
      el_wr_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    el_wr_buf <= first_buffer;
    el_wr_addr <= first_written[9:1];
    el_wr_data[31:0] <= {11'd0, odd ? carry : first[20:0]};
    el_wr_data[63:32] <= {11'd0, odd ? first[20:0] : second[20:0]};
    if (write & !odd) begin
      carry <= first[20:0];
    end
  end

  // hand-over timers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic done_here;

    assign done_here = pass_done & (pass_tag[0] == b[0]);
    assign fire[b] = outstanding[b] & (timer[b] == 6'd0) & !done_here;
    assign buffer_ready[b] = el_free[b] & !outstanding[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding[b] <= 1'b0;
        timer[b] <= 6'd0;
        owner[b] <= 1'b0;
        written[b] <= 11'd0;
      end else begin
        if (end_valid & (end_tag[0] == b[0])) begin
          outstanding[b] <= 1'b1;
          timer[b] <= 6'(HANDOVER - 3);
        end else if (done_here) begin
          outstanding[b] <= 1'b0;
        end else if (timer[b] != 6'd0) begin
          timer[b] <= timer[b] - 6'd1;
        end

        if (done_here) begin
          owner[b] <= !owner[b];
          written[b] <= 11'd0;
        end else if (write & (first_buffer == b[0])) begin
          written[b] <= written[b] + ((take == 2'd2) ? 11'd2 : 11'd1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (end_valid & (end_tag[0] == b[0])) begin
        stored_tag[b] <= end_tag;
        stored_gate[b] <= end_gate;
        stored_fault[b] <= end_fault;
      end
    end
  end

  // hand-over and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      pass_tag <= 2'd0;
      pass_count <= 11'd0;
      pass_gate <= 9'd0;
      pass_fault <= 1'b0;
      credit_return <= 4'd0;
      inc_fit <= 3'd0;
      inc_overflow <= 2'd0;
    end else begin
      pass_done <= |fire;
      if (|fire) begin
        pass_tag <= stored_tag[fire[1]];
        pass_count <= written[fire[1]];
        pass_gate <= stored_gate[fire[1]];
        pass_fault <= stored_fault[fire[1]];
      end
      credit_return <= {2'b00, take} + {1'b0, drop_count};
      inc_fit <= drop_count;
      inc_overflow <= (go & full) ? take : 2'd0;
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

  // the queue holds what the credits allow
  property queue_within_credits;
    @(posedge clk) disable iff (!checking)
      queued <= 6'(CREDITS);
  endproperty

  assert property (queue_within_credits);

  // the sequencer takes a handed buffer away in the next cycle
  property buffer_taken_after_hand_over;
    @(posedge clk) disable iff (!checking)
      pass_done |=> !el_free[$past(pass_tag[0])];
  endproperty

  assert property (buffer_taken_after_hand_over);

  // every record of an ended pass goes out before the hand-over
  logic [1:0] handed;
  logic [1:0] handed_generation;
  logic [1:0] late_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handed <= 2'b00;
      handed_generation <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (pass_done & (pass_tag[0] == b[0])) begin
          handed[b] <= 1'b1;
          handed_generation[b] <= owner[b];
        end else if (end_valid & (end_tag[0] == b[0])) begin
          handed[b] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    late_record = 2'b00;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < LANES; k++) begin
        late_record[b] = late_record[b] | (lane_done[k] & (lane_buffer[k] == b[0]) & (lane_generation[k] == handed_generation[b]) & handed[b]);
      end
      late_record[b] = late_record[b] | (have_first & (first[21] == b[0]) & (first[22] == handed_generation[b]) & handed[b]);
    end
  end

  property hand_over_finds_pass_written;
    @(posedge clk) disable iff (!checking)
      late_record == 2'b00;
  endproperty

  assert property (hand_over_finds_pass_written);

  // the last record of an ended pass is presented at most HANDOVER - 1 cycles after its last beat
  property record_within_bound;
    @(posedge clk) disable iff (!checking)
      go & outstanding[first_buffer] |-> timer[first_buffer] != 6'd0;
  endproperty

  assert property (record_within_bound);

  property no_write_at_hand_over;
    @(posedge clk) disable iff (!checking)
      pass_done |-> !(go & (first_buffer == pass_tag[0]) & (first[22] == owner[pass_tag[0]]));
  endproperty

  assert property (no_write_at_hand_over);
`endif

endmodule
