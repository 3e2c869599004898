--- a/rtl/hekla_map_input.sv
+++ b/rtl/hekla_map_input.sv
@@ -35,6 +35,7 @@
   logic        tag_error_so_far;
   logic        opening_next;
   logic        buffer_next;
+  logic [1:0]  claimed;
 
   logic        held_valid;
   logic [63:0] held_data;
@@ -59,11 +60,25 @@
   assign opening_next = accept ? closing : opening;
   assign buffer_next = buffer ^ (accept & closing);
 
+  // A pass opened at the port reaches the sequencer one cycle later, and its buffer leaves FREE one
+  // cycle after that, so map_free still shows the buffer free for two cycles after its opening beat.
+  // The claim bit covers those cycles: it is set as the opening beat is accepted into its buffer and
+  // cleared once the sequencer shows the buffer as not free. Only one-word passes on consecutive
+  // cycles decide on a buffer within those two cycles; for longer passes map_free has already fallen.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      claimed <= 2'b00;
+    end else begin
+      claimed[0] <= (accept & opening & ~buffer) | (claimed[0] & map_free[0]);
+      claimed[1] <= (accept & opening & buffer) | (claimed[1] & map_free[1]);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       map_ready <= 1'b0;
     end else begin
-      map_ready <= cfg_valid & (~opening_next | (cfg_enable & map_free[buffer_next]));
+      map_ready <= cfg_valid & (~opening_next | (cfg_enable & map_free[buffer_next] & ~claimed[buffer_next]));
     end
   end
 
