module hekla_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_done,
  input  logic [1:0]  pass_tag,
  input  logic [10:0] pass_count,
  input  logic [8:0]  pass_gate,
  input  logic        pass_fault,
  input  logic        pix_fault,
  output logic [1:0]  el_free,
  input  logic        map_begin,
  input  logic [1:0]  map_begin_tag,
  input  logic        map_end,
  input  logic        map_end_fault,
  input  logic        map_wr_buffer,
  input  logic        map_fault,
  output logic [1:0]  map_free,
  output logic        el_pass_valid,
  output logic        el_pass_buffer,
  output logic [1:0]  el_pass_tag,
  output logic [10:0] el_pass_count,
  output logic [8:0]  el_pass_gate,
  output logic        el_pass_fault,
  input  logic        el_take,
  input  logic [1:0]  el_release,
  input  logic        next_valid,
  input  logic [1:0]  next_tag,
  input  logic        next_fault,
  output logic        pair_ok,
  output logic        pair_buffer,
  output logic        pair_invalid,
  input  logic        pass_start,
  input  logic [1:0]  map_release,
  output logic        sync_lost,
  output logic [1:0]  inc_unpaired
);

  typedef enum logic [1:0] {
    MAP_FREE,
    MAP_FILLING,
    MAP_FULL,
    MAP_MATCHING
  } map_state_t;

  // edge-list buffers
  logic [1:0]        el_full;
  logic [1:0]        el_reading;
  logic              el_older;
  logic              el_head;
  logic [1:0][1:0]   el_tag;
  logic [1:0][10:0]  el_count;
  logic [1:0][8:0]   el_gate;
  logic [1:0]        el_fault;

  // map buffers
  map_state_t        map_state [2];
  logic [1:0][1:0]   map_tag;
  logic [1:0]        map_faulty;
  logic              map_head;
  logic              head_full;
  logic              drop;

  logic              results_invalid;
  logic              unpaired;

  // edge-list passes in arrival order
  assign el_head = (el_full[0] & el_full[1]) ? el_older : el_full[1];
  assign el_free = ~(el_full | el_reading);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      el_full <= 2'b00;
      el_reading <= 2'b00;
      el_older <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (pass_done && pass_tag[0] == b[0]) begin
          el_full[b] <= 1'b1;
        end else if (el_take && el_head == b[0]) begin
          el_full[b] <= 1'b0;
        end

        if (el_take && el_head == b[0]) begin
          el_reading[b] <= 1'b1;
        end else if (el_release[b]) begin
          el_reading[b] <= 1'b0;
        end
      end

      if (pass_done) begin
        el_older <= el_full[~pass_tag[0]] ? ~pass_tag[0] : pass_tag[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_done) begin
      el_tag[pass_tag[0]] <= pass_tag;
      el_count[pass_tag[0]] <= pass_count;
      el_gate[pass_tag[0]] <= pass_gate;
      el_fault[pass_tag[0]] <= pass_fault;
    end
  end

  assign el_pass_valid = |el_full;
  assign el_pass_buffer = el_head;
  assign el_pass_tag = el_tag[el_head];
  assign el_pass_count = el_count[el_head];
  assign el_pass_gate = el_gate[el_head];
  assign el_pass_fault = el_fault[el_head];

  // map buffers, filled in turn and paired in the same order
  assign head_full = map_state[map_head] == MAP_FULL;
  assign pair_ok = next_valid & head_full & (map_tag[map_head] == next_tag);
  assign drop = next_valid & head_full & (map_tag[map_head] != next_tag);
  assign pair_buffer = map_head;
  assign pair_invalid = results_invalid | next_fault | map_faulty[map_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_state[0] <= MAP_FREE;
      map_state[1] <= MAP_FREE;
      map_head <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (map_begin && map_wr_buffer == b[0]) begin
          map_state[b] <= map_end ? MAP_FULL : MAP_FILLING;
        end else if (map_end && map_wr_buffer == b[0]) begin
          map_state[b] <= MAP_FULL;
        end else if (map_release[b] || (drop && map_head == b[0])) begin
          map_state[b] <= MAP_FREE;
        end else if (pass_start && map_head == b[0]) begin
          map_state[b] <= MAP_MATCHING;
        end
      end

      if (pass_start || drop) begin
        map_head <= ~map_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_begin) begin
      map_tag[map_wr_buffer] <= map_begin_tag;
    end
    if (map_end) begin
      map_faulty[map_wr_buffer] <= map_end_fault;
    end
  end

  assign map_free[0] = map_state[0] == MAP_FREE;
  assign map_free[1] = map_state[1] == MAP_FREE;

  // synchronisation faults
  // SYNC_LOST is set as a fault is seen. The invalid bit of a result follows the pass order
  // instead, so that it depends on the data alone and not on how far the streams run ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_lost <= 1'b0;
      results_invalid <= 1'b0;
      unpaired <= 1'b0;
    end else begin
      sync_lost <= sync_lost | pix_fault | map_fault | drop;
      results_invalid <= results_invalid | drop | (pass_start & pair_invalid);
      unpaired <= drop;
    end
  end

  assign inc_unpaired = {1'b0, unpaired};

  // buffer hand-over checks
  property done_into_free_buffer;
    @(posedge clk) disable iff (!rst_n)
      pass_done |-> el_free[pass_tag[0]];
  endproperty

  property map_into_free_buffer;
    @(posedge clk) disable iff (!rst_n)
      map_begin |-> map_free[map_wr_buffer];
  endproperty

  property take_only_full;
    @(posedge clk) disable iff (!rst_n)
      el_take |-> el_pass_valid;
  endproperty

  property release_only_held;
    @(posedge clk) disable iff (!rst_n)
      (el_reading | ~el_release) == 2'b11;
  endproperty

  // a short pass frees its map buffer as it starts
  property map_release_only_matching(logic b);
    @(posedge clk) disable iff (!rst_n)
      map_release[b] |-> map_state[b] == MAP_MATCHING || (pass_start && map_head == b);
  endproperty

  assert property (done_into_free_buffer);
  assert property (map_into_free_buffer);
  assert property (take_only_full);
  assert property (release_only_held);
  assert property (map_release_only_matching(1'b0));
  assert property (map_release_only_matching(1'b1));

endmodule
