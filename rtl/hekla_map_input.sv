module hekla_map_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic        map_valid,
  input  logic [63:0] map_data,
  input  logic [1:0]  map_pass,
  input  logic        map_last,
  output logic        map_ready,
  input  logic [1:0]  map_free,
  output logic        map_wr_valid,
  output logic        map_wr_buffer,
  output logic [9:0]  map_wr_word,
  output logic [63:0] map_wr_data,
  output logic        map_begin,
  output logic [1:0]  map_begin_tag,
  output logic        map_end,
  output logic        map_end_fault,
  output logic        map_fault,
  output logic [1:0]  inc_map_frame,
  output logic [1:0]  inc_map_tag
);

  logic        accept;
  logic        opening;
  logic        buffer;
  logic [9:0]  word;
  logic [1:0]  expected;
  logic [1:0]  first_tag;
  logic        pass_tag_error;
  logic        closing;
  logic        frame_error;
  logic        tag_error;
  logic        tag_error_so_far;
  logic        opening_next;
  logic        buffer_next;

  logic        held_valid;
  logic [63:0] held_data;
  logic [9:0]  held_word;
  logic        held_buffer;
  logic        held_first;
  logic        held_last;
  logic [1:0]  held_tag;
  logic        held_frame_error;
  logic        held_pass_tag_error;

  // beat at the port
  assign accept = map_valid & map_ready;
  assign closing = map_last | (word == 10'd1023);
  assign frame_error = map_last ^ (word == 10'd1023);
  assign tag_error = opening ? (map_pass != expected) : (map_pass != first_tag);
  assign tag_error_so_far = (pass_tag_error & ~opening) | tag_error;

  // ready for the next beat
  // A buffer is marked free while the matcher's last three reads of it are still to come. The
  // first write follows this decision by three cycles, so it lands after the last read.
  assign opening_next = accept ? closing : opening;
  assign buffer_next = buffer ^ (accept & closing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_ready <= 1'b0;
    end else begin
      map_ready <= cfg_valid & (~opening_next | (cfg_enable & map_free[buffer_next]));
    end
  end

  // pass framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opening <= 1'b1;
      buffer <= 1'b0;
      word <= 10'd0;
      expected <= 2'd0;
      first_tag <= 2'd0;
      pass_tag_error <= 1'b0;
    end else if (accept) begin
      opening <= closing;
      buffer <= buffer ^ closing;
      word <= closing ? 10'd0 : word + 10'd1;
      expected <= expected + {1'b0, closing};
      if (opening) begin
        first_tag <= map_pass;
      end
      pass_tag_error <= tag_error_so_far;
    end
  end

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    held_data <= map_data;
    held_word <= word;
    held_buffer <= buffer;
    held_first <= opening;
    held_last <= closing;
    held_tag <= map_pass;
    held_frame_error <= frame_error;
    held_pass_tag_error <= tag_error_so_far;
  end

  // write and pass events
  assign map_wr_valid = held_valid;
  assign map_wr_buffer = held_buffer;
  assign map_wr_word = held_word;
  assign map_wr_data = held_data;

  assign map_begin = held_valid & held_first;
  assign map_begin_tag = held_tag;
  assign map_end = held_valid & held_last;
  assign map_end_fault = held_frame_error | held_pass_tag_error;

  // errors count once a pass, at its last beat
  assign map_fault = map_end & map_end_fault;
  assign inc_map_frame = {1'b0, held_valid & held_frame_error};
  assign inc_map_tag = {1'b0, held_valid & held_last & held_pass_tag_error};

endmodule
