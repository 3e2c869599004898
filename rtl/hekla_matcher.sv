module hekla_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        el_pass_valid,
  input  logic        el_pass_buffer,
  input  logic [1:0]  el_pass_tag,
  input  logic [10:0] el_pass_count,
  input  logic [8:0]  el_pass_gate,
  input  logic        el_pass_fault,
  output logic        el_take,
  output logic [1:0]  el_release,
  output logic        el_rd_valid,
  output logic        el_rd_buffer,
  output logic [8:0]  el_rd_addr,
  input  logic [63:0] el_rd_data,
  output logic        next_valid,
  output logic [1:0]  next_tag,
  output logic        next_fault,
  input  logic        pair_ok,
  input  logic        pair_buffer,
  input  logic        pair_invalid,
  output logic        pass_start,
  output logic [1:0]  map_release,
  output logic        map_rd_valid,
  output logic        map_rd_buffer,
  output logic [8:0]  map_rd_addr_even,
  output logic [8:0]  map_rd_addr_odd,
  input  logic [63:0] map_rd_even,
  input  logic [63:0] map_rd_odd,
  input  logic        copy_done,
  input  logic        solver_busy,
  output logic        edge_matched,
  output logic        edge_last,
  output logic        edge_column,
  output logic        edge_invalid,
  output logic [12:0] edge_u,
  output logic [9:0]  edge_r,
  output logic [1:0]  inc_unmatched,
  output logic [1:0]  inc_outlier
);

  // Prefetch depth in records. A buffer is freed DEPTH - 1 cycles before its last map read, and
  // the first map read comes 8 cycles after pass_done. At the sustained rate DEPTH must be at
  // least H - L + 7 for the hand-over point H = 34 and the shortest beat-to-writer latency
  // L = 9. Two entries are spare.
  localparam int DEPTH = 34;

  localparam int INDEX = $clog2(DEPTH);
  localparam int LEVEL = $clog2(DEPTH + 1);

  // prefetch entry: polarity, position, window start word, second window word in the line
  localparam int ENTRY = 25;

  function automatic logic [ENTRY-1:0] entry_of(input logic [20:0] record, input logic column);
    logic [4:0] start_group;
    logic [3:0] start_beat;
    logic [9:0] start_word;
    logic       second_in_line;

    // floor((floor(P/64) - 4) / 8), clamped at 0
    start_group = {1'b0, record[12:9]} - {4'd0, ~record[8]};
    start_beat = start_group[4] ? 4'd0 : start_group[3:0];
    if (column) begin
      start_word = {record[19:13], start_beat[2:0]};
      second_in_line = start_beat[2:0] != 3'd7;
    end else begin
      start_word = {record[18:13], start_beat};
      second_in_line = start_beat != 4'd15;
    end
    return {record[20], record[12:0], start_word, second_in_line};
  endfunction

  // record reader
  logic                 reader_active;
  logic                 reader_buffer;
  logic                 reader_column;
  logic                 reader_odd;
  logic [8:0]           reader_word;
  logic [8:0]           reader_end;
  logic [LEVEL-1:0]     space;
  logic                 read;
  logic                 read_last;
  logic [2:0]           fetch_valid;
  logic [2:0]           fetch_column;
  logic [2:0]           fetch_single;

  // prefetch queue
  logic [ENTRY-1:0]     fifo [DEPTH];
  logic [INDEX-1:0]     fifo_write;
  logic [INDEX-1:0]     fifo_second;
  logic [INDEX-1:0]     fifo_read;
  logic [LEVEL-1:0]     fifo_count;
  logic                 push_low;
  logic                 push_high;
  logic                 pop;
  logic [ENTRY-1:0]     fifo_out;
  logic [9:0]           out_word;

  // issue register
  logic                 head_full;
  logic                 head_polarity;
  logic [12:0]          head_position;
  logic [8:0]           head_addr_even;
  logic [8:0]           head_addr_odd;
  logic                 head_odd;
  logic                 head_second;

  // passes taken but not started
  logic [1:0]           queue_used;
  logic [1:0]           queue_kept;
  logic [1:0][1:0]      queue_tag;
  logic [1:0][10:0]     queue_count;
  logic [1:0][8:0]      queue_gate;
  logic [1:0]           queue_fault;

  // issue
  logic                 in_pass;
  logic [10:0]          remaining;
  logic                 pass_buffer;
  logic                 pass_column;
  logic                 pass_invalid;
  logic [8:0]           pass_gate;
  logic [1:0]           ends_open;
  logic                 copy_ok;
  logic                 start;
  logic                 issue;
  logic                 closing;
  logic                 release_now;
  logic                 read_buffer;

  // stages from the issue to the map capture
  logic [3:1]           stage_record;
  logic [3:1]           stage_last;
  logic [3:1]           stage_column;
  logic [3:1]           stage_invalid;
  logic [3:1][8:0]      stage_gate;
  logic [3:1][12:0]     stage_position;
  logic [3:1]           stage_polarity;
  logic [3:1]           stage_odd;
  logic [3:1]           stage_second;
  logic [3:0]           stage_shift;

  // candidate stages
  logic [63:0]          low_word;
  logic [63:0]          high_word;
  logic [23:0]          window_present;
  logic [23:0][5:0]     window_offset;
  logic [8:0]           candidate_present;
  logic [8:0][5:0]      candidate_offset;
  logic [4:0]           right;
  logic [4:0]           left;
  logic                 above_first;
  logic                 above_centre;
  logic                 below_last;
  logic [2:0]           right_step;
  logic [5:0]           right_offset;
  logic [2:0]           left_step;
  logic [5:0]           left_offset;
  logic [8:0]           distance_right;
  logic [8:0]           distance_left;
  logic                 take_left;
  logic                 found;
  logic                 beyond;

  logic                 cand_record;
  logic                 cand_last;
  logic                 cand_column;
  logic                 cand_invalid;
  logic [8:0]           cand_gate;
  logic [12:0]          cand_position;
  logic [8:0]           cand_present;
  logic [8:0][5:0]      cand_offset;

  logic                 side_record;
  logic                 side_last;
  logic                 side_column;
  logic                 side_invalid;
  logic [8:0]           side_gate;
  logic [12:0]          side_position;
  logic                 side_right_found;
  logic [2:0]           side_right_step;
  logic [5:0]           side_right_offset;
  logic                 side_left_found;
  logic [2:0]           side_left_step;
  logic [5:0]           side_left_offset;

  logic                 dist_record;
  logic                 dist_last;
  logic                 dist_column;
  logic                 dist_invalid;
  logic [8:0]           dist_gate;
  logic [12:0]          dist_position;
  logic                 dist_right_found;
  logic                 dist_left_found;
  logic [8:0]           dist_right;
  logic [8:0]           dist_left;

  // record reader
  assign read = reader_active & (space >= LEVEL'(2));
  assign read_last = read & (reader_word == reader_end);
  assign el_take = el_pass_valid & ~queue_used[1] & (~reader_active | read_last);

  assign el_rd_valid = read;
  assign el_rd_buffer = reader_buffer;
  assign el_rd_addr = reader_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_word <= 9'd0;
    end else if (el_take) begin
      reader_active <= el_pass_count != 11'd0;
      reader_word <= 9'd0;
    end else if (read) begin
      reader_active <= ~read_last;
      reader_word <= reader_word + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (el_take) begin
      reader_buffer <= el_pass_buffer;
      reader_column <= el_pass_tag[0];
      reader_odd <= el_pass_count[0];
      reader_end <= 9'(el_pass_count[10:1] - {9'd0, ~el_pass_count[0]});
    end
  end

  // Release a buffer one cycle after its last read reaches the macro. The earliest write then
  // lands two cycles later, after the read data are captured.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      el_release <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        el_release[b] <= (read_last & (reader_buffer == b[0])) | (el_take & (el_pass_count == 11'd0) & (el_pass_buffer == b[0]));
      end
    end
  end

  // words in flight through the edge list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 3'b000;
    end else begin
      fetch_valid <= {fetch_valid[1:0], read};
    end
  end

  always_ff @(posedge clk) begin
    fetch_column <= {fetch_column[1:0], reader_column};
    fetch_single <= {fetch_single[1:0], read_last & reader_odd};
  end

  // prefetch queue
  assign push_low = fetch_valid[2];
  assign push_high = fetch_valid[2] & ~fetch_single[2];
  assign pop = (fifo_count != '0) & (~head_full | issue);

  assign fifo_second = (fifo_write == INDEX'(DEPTH - 1)) ? '0 : fifo_write + 1'b1;

  always_ff @(posedge clk) begin
    if (push_low) begin
      fifo[fifo_write] <= entry_of(el_rd_data[20:0], fetch_column[2]);
    end
    if (push_high) begin
      fifo[fifo_second] <= entry_of(el_rd_data[52:32], fetch_column[2]);
    end
  end

  // a read reserves two entries, and a word with one record gives one back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      space <= LEVEL'(DEPTH);
    end else begin
      if (push_high) begin
        fifo_write <= (fifo_second == INDEX'(DEPTH - 1)) ? '0 : fifo_second + 1'b1;
      end else if (push_low) begin
        fifo_write <= fifo_second;
      end
      if (pop) begin
        fifo_read <= (fifo_read == INDEX'(DEPTH - 1)) ? '0 : fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + LEVEL'(push_low) + LEVEL'(push_high) - LEVEL'(pop);
      space <= space - LEVEL'({read, 1'b0}) + LEVEL'(pop) + LEVEL'(push_low & fetch_single[2]);
    end
  end

  // issue register, with the bank addresses of the window
  always_comb begin
    fifo_out = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (fifo_read == INDEX'(k)) begin
        fifo_out = fifo[k];
      end
    end
  end
  assign out_word = fifo_out[10:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
    end else begin
      head_full <= pop | (head_full & ~issue);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_polarity <= fifo_out[24];
      head_position <= fifo_out[23:11];
      head_addr_even <= out_word[9:1] + {8'd0, out_word[0]};
      head_addr_odd <= out_word[9:1];
      head_odd <= out_word[0];
      head_second <= fifo_out[0];
    end
  end

  // passes taken but not started, head in entry 0
  assign queue_kept = start ? {1'b0, queue_used[1]} : queue_used;
  assign next_valid = queue_used[0];
  assign next_tag = queue_tag[0];
  assign next_fault = queue_fault[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_used <= 2'b00;
    end else begin
      queue_used <= el_take ? {queue_kept[0], 1'b1} : queue_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      queue_tag[0] <= queue_tag[1];
      queue_count[0] <= queue_count[1];
      queue_gate[0] <= queue_gate[1];
      queue_fault[0] <= queue_fault[1];
    end
    if (el_take) begin
      queue_tag[queue_kept[0]] <= el_pass_tag;
      queue_count[queue_kept[0]] <= el_pass_count;
      queue_gate[queue_kept[0]] <= el_pass_gate;
      queue_fault[queue_kept[0]] <= el_pass_fault;
    end
  end

  // issue
  // A pass starts only when every pass end still on its way to the accumulator can be copied
  // on arrival, because nothing stalls once issued. A copy waits only while the solver is busy.
  assign copy_ok = (ends_open == 2'd0) | ((ends_open == 2'd1) & ~solver_busy);
  assign start = ~in_pass & queue_used[0] & pair_ok & copy_ok & ((queue_count[0] == 11'd0) | head_full);
  assign issue = (in_pass & head_full) | (start & (queue_count[0] != 11'd0));
  assign closing = start ? (queue_count[0] <= 11'd1) : (issue & (remaining == 11'd1));
  assign pass_start = start;

  // The map buffer is freed while its last three reads are still to come. A new map pass
  // reaches the macros three cycles after that, in the cycle after the last read.
  assign release_now = start ? (queue_count[0] <= 11'd3) : (issue & (remaining == 11'd3));
  assign read_buffer = start ? pair_buffer : pass_buffer;
  assign map_release = {release_now & read_buffer, release_now & ~read_buffer};

  assign map_rd_valid = issue;
  assign map_rd_buffer = read_buffer;
  assign map_rd_addr_even = head_addr_even;
  assign map_rd_addr_odd = head_addr_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pass <= 1'b0;
      remaining <= 11'd0;
      ends_open <= 2'd0;
    end else begin
      if (start) begin
        in_pass <= queue_count[0] > 11'd1;
        remaining <= queue_count[0] - 11'd1;
      end else if (issue) begin
        in_pass <= remaining != 11'd1;
        remaining <= remaining - 11'd1;
      end
      ends_open <= ends_open + {1'b0, closing} - {1'b0, copy_done};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_buffer <= pair_buffer;
      pass_column <= queue_tag[0][0];
      pass_invalid <= pair_invalid;
      pass_gate <= queue_gate[0];
    end
  end

  // stages to the map capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_record <= 3'b000;
      stage_last <= 3'b000;
    end else begin
      stage_record <= {stage_record[2:1], issue};
      stage_last <= {stage_last[2:1], closing};
    end
  end

  always_ff @(posedge clk) begin
    stage_column <= {stage_column[2:1], start ? queue_tag[0][0] : pass_column};
    stage_invalid <= {stage_invalid[2:1], start ? pair_invalid : pass_invalid};
    stage_gate <= {stage_gate[2:1], start ? queue_gate[0] : pass_gate};
    stage_position <= {stage_position[2:1], head_position};
    stage_polarity <= {stage_polarity[2:1], head_polarity};
    stage_odd <= {stage_odd[2:1], head_odd};
    stage_second <= {stage_second[2:1], head_second};
  end

  // window position of candidate 0, four lanes of padding below pixel 0
  always_ff @(posedge clk) begin
    if (stage_position[2][12:8] == 5'd0) begin
      stage_shift <= {2'd0, stage_position[2][7:6]};
    end else begin
      stage_shift <= {1'b0, stage_position[2][8:6] ^ 3'b100} + 4'd4;
    end
  end

  // window and nine candidates
  assign low_word = stage_odd[3] ? map_rd_odd : map_rd_even;
  assign high_word = stage_odd[3] ? map_rd_even : map_rd_odd;

  always_comb begin
    window_present = 24'd0;
    window_offset = '0;
    for (int j = 0; j < 8; j++) begin
      window_present[4 + j] = low_word[8 * j + 7] & (low_word[8 * j + 6] == stage_polarity[3]);
      window_offset[4 + j] = low_word[8 * j +: 6];
      window_present[12 + j] = stage_second[3] & high_word[8 * j + 7] & (high_word[8 * j + 6] == stage_polarity[3]);
      window_offset[12 + j] = high_word[8 * j +: 6];
    end
    for (int i = 0; i < 9; i++) begin
      candidate_present[i] = window_present[5'(stage_shift) + 5'(i)];
      candidate_offset[i] = window_offset[5'(stage_shift) + 5'(i)];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_record <= 1'b0;
      cand_last <= 1'b0;
    end else begin
      cand_record <= stage_record[3];
      cand_last <= stage_last[3];
    end
  end

  always_ff @(posedge clk) begin
    cand_column <= stage_column[3];
    cand_invalid <= stage_invalid[3];
    cand_gate <= stage_gate[3];
    cand_position <= stage_position[3];
    cand_present <= candidate_present;
    cand_offset <= candidate_offset;
  end

  // nearest candidate on each side
  // E = 64q + offset rises with q, so the nearest edge at or right of P is the lowest counting
  // candidate there and the nearest left of P is the highest. Only candidates 0, 4 and 8 need
  // their offset compared with the fraction of P to know their side and range.
  assign above_first = cand_offset[0] >= cand_position[5:0];
  assign above_centre = cand_offset[4] >= cand_position[5:0];
  assign below_last = cand_offset[8] <= cand_position[5:0];
  assign right = {cand_present[8] & below_last, cand_present[7:5], cand_present[4] & above_centre};
  assign left = {cand_present[0] & above_first, cand_present[1], cand_present[2], cand_present[3], cand_present[4] & ~above_centre};

  always_comb begin
    right_step = 3'd0;
    right_offset = cand_offset[4];
    left_step = 3'd0;
    left_offset = cand_offset[4];
    for (int k = 4; k >= 0; k--) begin
      if (right[k]) begin
        right_step = 3'(k);
        right_offset = cand_offset[4 + k];
      end
      if (left[k]) begin
        left_step = 3'(k);
        left_offset = cand_offset[4 - k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_record <= 1'b0;
      side_last <= 1'b0;
    end else begin
      side_record <= cand_record;
      side_last <= cand_last;
    end
  end

  always_ff @(posedge clk) begin
    side_column <= cand_column;
    side_invalid <= cand_invalid;
    side_gate <= cand_gate;
    side_position <= cand_position;
    side_right_found <= |right;
    side_right_step <= right_step;
    side_right_offset <= right_offset;
    side_left_found <= |left;
    side_left_step <= left_step;
    side_left_offset <= left_offset;
  end

  // distances, 64 k + offset - fraction and 64 k + fraction - offset
  assign distance_right = {side_right_step, side_right_offset} - {3'd0, side_position[5:0]};
  assign distance_left = {side_left_step, side_position[5:0]} - {3'd0, side_left_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_record <= 1'b0;
      dist_last <= 1'b0;
    end else begin
      dist_record <= side_record;
      dist_last <= side_last;
    end
  end

  always_ff @(posedge clk) begin
    dist_column <= side_column;
    dist_invalid <= side_invalid;
    dist_gate <= side_gate;
    dist_position <= side_position;
    dist_right_found <= side_right_found;
    dist_left_found <= side_left_found;
    dist_right <= distance_right;
    dist_left <= distance_left;
  end

  // winner, lower q on a tie, and outlier gate
  assign take_left = dist_left_found & (~dist_right_found | (dist_left <= dist_right));
  assign found = dist_left_found | dist_right_found;
  assign beyond = take_left ? (dist_left > dist_gate) : (dist_right > dist_gate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_matched <= 1'b0;
      edge_last <= 1'b0;
      inc_unmatched <= 2'd0;
      inc_outlier <= 2'd0;
    end else begin
      edge_matched <= dist_record & found & ~beyond;
      edge_last <= dist_last;
      inc_unmatched <= {1'b0, dist_record & ~found};
      inc_outlier <= {1'b0, dist_record & found & beyond};
    end
  end

  always_ff @(posedge clk) begin
    edge_column <= dist_column;
    edge_invalid <= dist_invalid;
    if (dist_column) begin
      edge_u <= {{2{~dist_position[11]}}, dist_position[10:0]};
    end else begin
      edge_u <= {~dist_position[12], dist_position[11:0]};
    end
    if (take_left) begin
      edge_r <= 10'd0 - {1'b0, dist_left};
    end else begin
      edge_r <= {1'b0, dist_right};
    end
  end

  // one record a cycle within a pass
  property back_to_back;
    @(posedge clk) disable iff (!rst_n)
      in_pass |-> head_full;
  endproperty

  property queue_bounds;
    @(posedge clk) disable iff (!rst_n)
      fifo_count <= LEVEL'(DEPTH) && space <= LEVEL'(DEPTH) && ends_open != 2'd3;
  endproperty

  // the writer leaves bits 31:21 of a record zero
  property records_well_formed;
    @(posedge clk) disable iff (!rst_n)
      push_low |-> el_rd_data[31:21] == 11'd0 && (!push_high || el_rd_data[63:53] == 11'd0);
  endproperty

  assert property (back_to_back);
  assert property (records_well_formed);
  assert property (queue_bounds);

endmodule
