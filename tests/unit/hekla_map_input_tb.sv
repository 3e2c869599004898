module hekla_map_input_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PASS_WORDS = 1024;
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam int ERROR_LIMIT = 10;
  localparam int STALL_LIMIT = 5000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_enable = 1'b0;
  logic map_valid = 1'b0;
  logic [63:0] map_data = '0;
  logic [1:0] map_pass = '0;
  logic map_last = 1'b0;
  wire map_ready;
  wire [1:0] map_free;
  wire map_wr_valid;
  wire map_wr_buffer;
  wire [9:0] map_wr_word;
  wire [63:0] map_wr_data;
  wire map_begin;
  wire [1:0] map_begin_tag;
  wire map_end;
  wire map_end_fault;
  wire map_fault;
  wire [1:0] inc_map_frame;
  wire [1:0] inc_map_tag;

  hekla_map_input dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .map_valid(map_valid),
    .map_data(map_data),
    .map_pass(map_pass),
    .map_last(map_last),
    .map_ready(map_ready),
    .map_free(map_free),
    .map_wr_valid(map_wr_valid),
    .map_wr_buffer(map_wr_buffer),
    .map_wr_word(map_wr_word),
    .map_wr_data(map_wr_data),
    .map_begin(map_begin),
    .map_begin_tag(map_begin_tag),
    .map_end(map_end),
    .map_end_fault(map_end_fault),
    .map_fault(map_fault),
    .inc_map_frame(inc_map_frame),
    .inc_map_tag(inc_map_tag)
  );

  always #5.0 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // bench state
  int error_count = 0;
  int unsigned random_state = 32'h1b87_3593;
  string phase = "";
  bit compare_release_2_0 = 1'b0;
  int release_delay_max = 0;
  int progress_cycle = 0;
  int offered = 0;
  int accepted = 0;
  int compared_cycles = 0;
  int hazard_cycles = 0;
  int accept_cycle[$];

  task automatic finish_run();
    $display("%0d passes, %0d cycles compared with release 2.0, %0d cycles of phase %s with an opening beat at a held buffer marked free",
             accepted, compared_cycles, hazard_cycles, phase);
    if (error_count == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  endtask

  task automatic report_error(input string message);
    if (error_count == 0) $display("UNIT FAIL");
    error_count++;
    $error("%s: %s", phase, message);
    if (error_count >= ERROR_LIMIT) finish_run();
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // stream and buffers as the sequencer sees them
  // A buffer leaves FREE in the second cycle after its opening beat is accepted. The matcher frees buffers
  // in the order they were filled, at the earliest once the pass is full, so a buffer is FREE again no
  // earlier than the third cycle after its last word is accepted.
  bit opening;
  bit buffer;
  int pass_number;
  logic [1:0] begun;
  logic [1:0] taken;
  logic [1:0] held;
  int holder[2];
  int release_buffer[$];
  int release_cycle[$];
  logic reference;
  logic written;
  logic written_buffer;
  logic [1:0] free_before;

  assign map_free = ~taken;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opening <= 1'b1;
      buffer <= 1'b0;
      pass_number <= 0;
      begun <= 2'b00;
      taken <= 2'b00;
      held <= 2'b00;
      release_buffer.delete();
      release_cycle.delete();
      reference <= 1'b0;
      written <= 1'b0;
      free_before <= 2'b11;
    end else begin
      bit accept;
      bit opening_next;
      bit buffer_next;
      logic [1:0] taken_next;
      logic [1:0] held_next;
      accept = map_valid === 1'b1 && map_ready === 1'b1;

      // release 2.0's decision, for streams without one-word passes
      if (compare_release_2_0) begin
        compared_cycles++;
        if (map_ready !== reference)
          report_error($sformatf("map_ready is %b in cycle %0d, release 2.0 gives %b", map_ready, cycle, reference));
      end
      opening_next = accept ? map_last : opening;
      buffer_next = buffer ^ (accept & map_last);
      reference <= cfg_valid & (~opening_next | (cfg_enable & map_free[buffer_next]));

      // no opening beat into a buffer that a pass still holds
      if (map_valid === 1'b1 && opening && held[buffer]) begin
        if (free_before[buffer]) hazard_cycles++;
        if (map_ready !== 1'b0)
          report_error($sformatf("map_ready is %b in cycle %0d for an opening beat into buffer %0d, which pass %0d still holds",
                                 map_ready, cycle, buffer, holder[buffer]));
      end

      // writes follow the accepted words into the buffers in turn
      if (written !== map_wr_valid || (written && map_wr_buffer !== written_buffer))
        report_error($sformatf("write %b into buffer %b in cycle %0d, expected %b into %b", map_wr_valid, map_wr_buffer,
                               cycle, written, written_buffer));
      written <= accept;
      written_buffer <= buffer;
      free_before <= map_free;

      taken_next = taken | begun;
      held_next = held;
      if (accept && opening) begin
        held_next[buffer] = 1'b1;
        holder[buffer] <= pass_number;
        pass_number <= pass_number + 1;
      end
      begun <= {accept && opening && buffer, accept && opening && !buffer};
      if (release_cycle.size() > 0 && cycle >= release_cycle[0] && taken[release_buffer[0]]) begin
        taken_next[release_buffer[0]] = 1'b0;
        held_next[release_buffer[0]] = 1'b0;
        void'(release_buffer.pop_front());
        void'(release_cycle.pop_front());
      end
      if (accept && map_last) begin
        release_buffer.push_back(buffer);
        release_cycle.push_back(cycle + 2 + (release_delay_max > 0 ? next_random() % (release_delay_max + 1) : 0));
      end
      taken <= taken_next;
      held <= held_next;

      if (accept) begin
        opening <= map_last;
        buffer <= buffer ^ map_last;
      end
    end
  end

  // source
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic send_pass(input int words, input int gap_percent);
    bit taken_now;
    for (int w = 0; w < words; w++) begin
      if (gap_percent > 0 && chance(gap_percent)) begin
        map_valid = 1'b0;
        repeat (1 + next_random() % 3) next_cycle();
      end
      map_valid = 1'b1;
      map_data = {next_random(), next_random()};
      map_pass = 2'(offered);
      map_last = (w == words - 1);
      do begin
        @(posedge clk);
        taken_now = (map_ready === 1'b1);
        #(DRIVE_SKEW_NS);
        if (cycle - progress_cycle > STALL_LIMIT) begin
          report_error($sformatf("pass %0d waits %0d cycles at word %0d", offered, STALL_LIMIT, w));
          finish_run();
        end
      end while (!taken_now);
      progress_cycle = cycle;
      if (w == 0) accept_cycle.push_back(cycle);
    end
    offered++;
    accepted++;
  endtask

  task automatic start(input string name);
    phase = name;
    map_valid = 1'b0;
    map_last = 1'b0;
    cfg_valid = 1'b0;
    cfg_enable = 1'b0;
    rst_n = 1'b0;
    offered = 0;
    hazard_cycles = 0;
    accept_cycle.delete();
    repeat (3) next_cycle();
    rst_n = 1'b1;
    cfg_valid = 1'b1;
    cfg_enable = 1'b1;
    progress_cycle = cycle;
  endtask

  // enable dropped now and then, as a configuration that clears it would
  task automatic toggle_enable(input int percent);
    while (compare_release_2_0) begin
      next_cycle();
      if (chance(percent)) begin
        cfg_enable = 1'b0;
        repeat (1 + next_random() % 6) next_cycle();
        cfg_enable = 1'b1;
      end
    end
  endtask

  function automatic int short_length();
    int draw = next_random() % 100;
    if (draw < 60) return 1;
    if (draw < 85) return 2;
    return 3 + next_random() % 4;
  endfunction

  function automatic int long_length();
    int draw = next_random() % 100;
    if (draw < 40) return 2;
    if (draw < 95) return 3 + next_random() % 30;
    return PASS_WORDS;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) random_state = 1;

    // one-word passes back to back from a reset, with the fastest matcher
    start("one_word");
    release_delay_max = 0;
    repeat (6) send_pass(1, 0);
    if (accept_cycle[1] != accept_cycle[0] + 1) report_error("the second one-word pass is not accepted back to back");
    $display("one-word passes accepted in cycles %0d, %0d, %0d and %0d", accept_cycle[0] - accept_cycle[0],
             accept_cycle[1] - accept_cycle[0], accept_cycle[2] - accept_cycle[0], accept_cycle[3] - accept_cycle[0]);
    repeat (10) next_cycle();

    // passes of two words or more against release 2.0's decision
    start("two_or_more");
    release_delay_max = 40;
    compare_release_2_0 = 1'b1;
    fork
      toggle_enable(2);
    join_none
    for (int p = 0; p < 400; p++) send_pass(long_length(), (p % 3 == 0) ? 0 : 20);
    map_valid = 1'b0;
    repeat (50) next_cycle();
    compare_release_2_0 = 1'b0;
    repeat (10) next_cycle();

    // mostly one-word passes, back to back or with short gaps
    start("mixed");
    release_delay_max = 6;
    for (int p = 0; p < 3000; p++) send_pass(short_length(), (p % 4 == 0) ? 30 : 0);
    map_valid = 1'b0;
    repeat (50) next_cycle();
    if (hazard_cycles == 0) report_error("no opening beat met a held buffer that was still marked free");

    finish_run();
  end

endmodule
