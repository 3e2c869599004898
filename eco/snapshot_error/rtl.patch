--- a/rtl/hekla_apb_regs.sv
+++ b/rtl/hekla_apb_regs.sv
@@ -75,10 +75,11 @@
 
   // read data and error are registered from the address of the cycle before the access, which apb holds
   // stable. they have no reset and keep following the bus during an apb reset, because an access may
-  // complete in the first cycle after it
+  // complete in the first cycle after it. a SNAPSHOT write that sees SNAPSHOT_BUSY set in that cycle is
+  // ignored and answered with an error; the error register's value also drops the request below
   always_ff @(posedge pclk) begin
     read_data <= (psel && !pwrite && !error) ? read_value : '0;
-    pslverr   <= psel && error;
+    pslverr   <= psel && (error || (pwrite && word == SNAPSHOT && snapshot_busy));
   end
 
   assign prdata = {16'd0, read_data};
@@ -107,7 +108,10 @@
 
   assign image = {min_edges, enable, threshold, gate};
   assign image_written = write_access && (word <= GATE || word == MIN_EDGES);
-  assign snapshot_request = write_access && word == SNAPSHOT;
+  // a SNAPSHOT write starts a snapshot only if the error register, loaded in the cycle before the
+  // completing access cycle, holds no error: SNAPSHOT_BUSY may clear between the two, but never rises
+  // without a write
+  assign snapshot_request = write_access && word == SNAPSHOT && !pslverr;
 
   // snapshot read registers
   always_ff @(posedge pclk or negedge rst_n) begin
