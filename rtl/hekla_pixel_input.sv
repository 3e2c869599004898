module hekla_pixel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_threshold,
  input  logic [8:0]  cfg_gate,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic [1:0]  pix_pass,
  input  logic        pix_last,
  output logic        pix_ready,
  input  logic [1:0]  buffer_ready,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_threshold,
  output logic [9:0]  beat_count,
  output logic        beat_buffer,
  output logic        beat_generation,
  output logic        end_valid,
  output logic [1:0]  end_tag,
  output logic [8:0]  end_gate,
  output logic        end_fault,
  output logic        pix_fault,
  output logic        inc_pix_frame,
  output logic        inc_pix_tag
);

  // pass state
  logic        in_pass;
  logic [9:0]  count;
  logic [1:0]  expected_tag;
  logic [1:0]  current_tag;
  logic [7:0]  current_threshold;
  logic [8:0]  current_gate;
  logic        current_generation;
  logic        current_fault;
  logic [1:0]  generation;
  logic        deferred;

  // beat registers
  logic        main_valid;
  logic [63:0] main_data;
  logic [7:0]  main_threshold;
  logic [9:0]  main_count;
  logic        main_buffer;
  logic        main_generation;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_threshold;
  logic [9:0]  skid_count;
  logic        skid_buffer;
  logic        skid_generation;

  logic        accept;
  logic        first;
  logic [9:0]  index;
  logic        due_last;
  logic        ends;
  logic        frame_error;
  logic        tag_error;
  logic        beat_buffer_in;
  logic        beat_generation_in;
  logic [7:0]  beat_threshold_in;
  logic [1:0]  free;
  logic        fire_now;
  logic        fire_deferred;
  logic        main_load;
  logic        main_valid_next;
  logic        skid_valid_next;
  logic        in_pass_next;
  logic [9:0]  count_next;
  logic        buffer_next;
  logic        deferred_next;
  logic        start_ok;
  logic        last_ok;

  assign accept = pix_valid & pix_ready;
  assign first = !in_pass;
  assign index = first ? 10'd0 : count;
  assign due_last = index == 10'd1023;
  assign ends = pix_last | due_last;
  assign frame_error = pix_last ^ due_last;
  assign tag_error = first ? (pix_pass != expected_tag) : ((pix_pass != current_tag) & !current_fault);
  assign beat_buffer_in = first ? pix_pass[0] : current_tag[0];
  assign beat_generation_in = first ? generation[pix_pass[0]] : current_generation;
  assign beat_threshold_in = first ? cfg_threshold : current_threshold;

  // a pass end reaches the writer one cycle after it is registered here, so a buffer
  // whose end is still in that register is treated as taken.
  assign free[0] = buffer_ready[0] & !(end_valid & !end_tag[0]);
  assign free[1] = buffer_ready[1] & !(end_valid & end_tag[0]);

  assign fire_now = accept & ends & free[beat_buffer_in];
  assign fire_deferred = deferred & free[current_tag[0]];

  // pass counters and snapshots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pass <= 1'b0;
      count <= 10'd0;
      expected_tag <= 2'd0;
      current_tag <= 2'd0;
      current_threshold <= 8'd0;
      current_gate <= 9'd0;
      current_generation <= 1'b0;
      current_fault <= 1'b0;
      generation <= 2'b00;
      deferred <= 1'b0;
    end else begin
      if (accept) begin
        in_pass <= !ends;
        count <= index + 10'd1;
        if (first) begin
          current_tag <= pix_pass;
          current_threshold <= cfg_threshold;
          current_gate <= cfg_gate;
          current_generation <= generation[pix_pass[0]];
          generation[pix_pass[0]] <= !generation[pix_pass[0]];
          current_fault <= tag_error;
        end else if (tag_error) begin
          current_fault <= 1'b1;
        end
        if (ends) begin
          expected_tag <= expected_tag + 2'd1;
        end
      end
      deferred <= deferred_next;
    end
  end

  // pass end towards the writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_tag <= 2'd0;
      end_gate <= 9'd0;
      end_fault <= 1'b0;
    end else begin
      end_valid <= fire_now | fire_deferred;
      if (accept & ends) begin
        end_tag <= first ? pix_pass : current_tag;
        end_gate <= first ? cfg_gate : current_gate;
        end_fault <= frame_error | tag_error | (current_fault & !first);
      end
    end
  end

  // error events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_pix_frame <= 1'b0;
      inc_pix_tag <= 1'b0;
      pix_fault <= 1'b0;
    end else begin
      inc_pix_frame <= accept & ends & frame_error;
      inc_pix_tag <= accept & tag_error;
      pix_fault <= accept & ((ends & frame_error) | tag_error);
    end
  end

  // main and skid registers
  assign main_load = beat_ready | !main_valid;
  assign main_valid_next = skid_valid | accept | (main_valid & !beat_ready);
  assign skid_valid_next = main_valid & !beat_ready & (skid_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : pix_data;
      main_threshold <= skid_valid ? skid_threshold : beat_threshold_in;
      main_count <= skid_valid ? skid_count : index;
      main_buffer <= skid_valid ? skid_buffer : beat_buffer_in;
      main_generation <= skid_valid ? skid_generation : beat_generation_in;
    end
    if (!main_load & accept) begin
      skid_data <= pix_data;
      skid_threshold <= beat_threshold_in;
      skid_count <= index;
      skid_buffer <= beat_buffer_in;
      skid_generation <= beat_generation_in;
    end
  end

  assign beat_valid = main_valid;
  assign beat_data = main_data;
  assign beat_threshold = main_threshold;
  assign beat_count = main_count;
  assign beat_buffer = main_buffer;
  assign beat_generation = main_generation;

  // ready for the next cycle
  // the beat due as 1023 is refused while its buffer is taken. An early pix_last that
  // meets a taken buffer defers the pass end and closes the port until the buffer frees.
  assign in_pass_next = accept ? !ends : in_pass;
  assign count_next = accept ? index + 10'd1 : count;
  assign buffer_next = (accept & first) ? pix_pass[0] : current_tag[0];
  assign deferred_next = (accept & ends & !free[beat_buffer_in]) | (deferred & !fire_deferred);
  assign start_ok = in_pass_next | cfg_enable;
  assign last_ok = !in_pass_next | (count_next != 10'd1023) | free[buffer_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= cfg_valid & !skid_valid_next & !deferred_next & start_ok & last_ok;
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

  // a pass ends on a free buffer
  property end_on_free_buffer;
    @(posedge clk) disable iff (!checking)
      end_valid |-> buffer_ready[end_tag[0]];
  endproperty

  assert property (end_on_free_buffer);

  // the beat due as the last one waits for its buffer
  property due_last_on_free_buffer;
    @(posedge clk) disable iff (!checking)
      accept & !first & due_last |-> free[current_tag[0]];
  endproperty

  assert property (due_last_on_free_buffer);
`endif

endmodule
