diff -ru a/rtl/hekla_accumulator.sv b/rtl/hekla_accumulator.sv
--- a/rtl/hekla_accumulator.sv
+++ b/rtl/hekla_accumulator.sv
@@ -4,6 +4,7 @@
   input  logic        edge_matched,
   input  logic        edge_last,
   input  logic        edge_column,
+  input  logic [10:0] edge_min_edges,
   input  logic        edge_invalid,
   input  logic [12:0] edge_u,
   input  logic [9:0]  edge_r,
@@ -15,17 +16,20 @@
   output logic [34:0] row_suu,
   output logic [19:0] row_sr,
   output logic [31:0] row_sur,
+  output logic        row_sparse,
   output logic        column_invalid,
   output logic [10:0] column_n,
   output logic [22:0] column_su,
   output logic [34:0] column_suu,
   output logic [19:0] column_sr,
-  output logic [31:0] column_sur
+  output logic [31:0] column_sur,
+  output logic        column_sparse
 );
 
   logic               product_matched;
   logic               product_last;
   logic               product_column;
+  logic [10:0]        product_min_edges;
   logic               product_invalid;
   logic signed [12:0] product_u;
   logic signed [9:0]  product_r;
@@ -45,7 +49,9 @@
   logic               pending;
   logic               pending_column;
   logic               pending_invalid;
+  logic               pending_sparse;
   logic               copy;
+  logic [10:0]        final_n;
 
   // products, gated here so that each sum below is a plain add
   always_ff @(posedge clk or negedge rst_n) begin
@@ -60,6 +66,7 @@
 
   always_ff @(posedge clk) begin
     product_column <= edge_column;
+    product_min_edges <= edge_min_edges;
     product_invalid <= edge_invalid;
     product_u <= edge_matched ? $signed(edge_u) : 13'sd0;
     product_r <= edge_matched ? $signed(edge_r) : 10'sd0;
@@ -79,6 +86,10 @@
   assign copy_done = copy;
   assign solver_start = copy & pending_column;
 
+  // The pass's count is taken as sum_n loads it in this cycle, because the copy of the pass before
+  // can clear the sum in the cycle in which this end item arrives.
+  assign final_n = (copy ? 11'd0 : sum_n[10:0]) + {10'd0, product_matched};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sum_n <= 36'd0;
@@ -101,11 +112,13 @@
       pending <= 1'b0;
       pending_column <= 1'b0;
       pending_invalid <= 1'b0;
+      pending_sparse <= 1'b0;
     end else begin
       pending <= product_last | (pending & ~copy);
       if (product_last) begin
         pending_column <= product_column;
         pending_invalid <= product_invalid;
+        pending_sparse <= final_n < product_min_edges;
       end
     end
   end
@@ -116,8 +129,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       row_n <= 11'd0;
+      row_sparse <= 1'b0;
     end else if (copy & ~pending_column) begin
       row_n <= sum_n[10:0];
+      row_sparse <= pending_sparse;
     end
   end
 
@@ -131,6 +146,7 @@
     if (copy & pending_column) begin
       column_invalid <= pending_invalid;
       column_n <= sum_n[10:0];
+      column_sparse <= pending_sparse;
       column_su <= sum_u[22:0];
       column_suu <= sum_uu[34:0];
       column_sr <= sum_r[19:0];
diff -ru a/rtl/hekla_apb_regs.sv b/rtl/hekla_apb_regs.sv
--- a/rtl/hekla_apb_regs.sv
+++ b/rtl/hekla_apb_regs.sv
@@ -5,12 +5,12 @@
   input  logic             penable,
   input  logic             pwrite,
   input  logic [11:2]      paddr,
-  input  logic [8:0]       pwdata,
+  input  logic [10:0]      pwdata,
   output logic [31:0]      prdata,
   output logic             pready,
   output logic             pslverr,
 
-  output logic [17:0]      image,
+  output logic [28:0]      image,
   output logic             image_written,
   input  logic             config_busy,
 
@@ -27,11 +27,13 @@
   localparam logic [9:0] GATE      = 10'd2;
   localparam logic [9:0] STATUS    = 10'd3;
   localparam logic [9:0] SNAPSHOT  = 10'd4;
+  localparam logic [9:0] MIN_EDGES = 10'd5;
   localparam logic [9:0] COUNTER   = 10'd8;
 
   logic             enable;
   logic [7:0]       threshold;
   logic [8:0]       gate;
+  logic [10:0]      min_edges;
   logic [8:0][15:0] counts;
   logic             sync_lost;
   logic             configured;
@@ -50,8 +52,8 @@
   assign word = paddr;
   assign counter_offset = word - COUNTER;
   assign counter_hit = word >= COUNTER && counter_offset < 10'd9;
-  assign mapped = word <= SNAPSHOT || counter_hit;
-  assign writable = word <= GATE || word == SNAPSHOT;
+  assign mapped = word <= MIN_EDGES || counter_hit;
+  assign writable = word <= GATE || word == SNAPSHOT || word == MIN_EDGES;
   assign error = !mapped || (pwrite && !writable);
 
   always_comb begin
@@ -61,6 +63,7 @@
       THRESHOLD: read_value[7:0] = threshold;
       GATE:      read_value[8:0] = gate;
       STATUS:    read_value[3:0] = {configured, snapshot_busy, config_busy, sync_lost};
+      MIN_EDGES: read_value[10:0] = min_edges;
       default:   ;
     endcase
     for (int i = 0; i < 9; i++) begin
@@ -90,18 +93,20 @@
       enable    <= 1'b0;
       threshold <= 8'd150;
       gate      <= 9'd128;
+      min_edges <= 11'd1;
     end else if (write_access) begin
       case (word)
         CTRL:      enable <= pwdata[0];
         THRESHOLD: threshold <= pwdata[7:0];
         GATE:      gate <= pwdata[8:0];
+        MIN_EDGES: min_edges <= pwdata[10:0];
         default:   ;
       endcase
     end
   end
 
-  assign image = {enable, threshold, gate};
-  assign image_written = write_access && word <= GATE;
+  assign image = {min_edges, enable, threshold, gate};
+  assign image_written = write_access && (word <= GATE || word == MIN_EDGES);
   assign snapshot_request = write_access && word == SNAPSHOT;
 
   // snapshot read registers
diff -ru a/rtl/hekla_config_cdc.sv b/rtl/hekla_config_cdc.sv
--- a/rtl/hekla_config_cdc.sv
+++ b/rtl/hekla_config_cdc.sv
@@ -1,7 +1,7 @@
 module hekla_config_cdc (
   input  logic        pclk,
   input  logic        apb_rst_n,
-  input  logic [17:0] image,
+  input  logic [28:0] image,
   input  logic        image_written,
   output logic        config_busy,
 
@@ -10,13 +10,14 @@
   output logic        cfg_valid,
   output logic        cfg_enable,
   output logic [7:0]  cfg_threshold,
-  output logic [8:0]  cfg_gate
+  output logic [8:0]  cfg_gate,
+  output logic [10:0] cfg_min_edges
 );
 
   logic        active;
   logic        request;
   logic        pending;
-  logic [17:0] image_held;
+  logic [28:0] image_held;
   logic        acknowledge_seen;
   logic        valid_seen;
   logic        idle;
@@ -85,6 +86,7 @@
       cfg_enable    <= 1'b0;
       cfg_threshold <= 8'd150;
       cfg_gate      <= 9'd128;
+      cfg_min_edges <= 11'd1;
     end else begin
       acknowledge <= request_seen;
       if (request_seen && !acknowledge) begin
@@ -92,6 +94,7 @@
         cfg_enable    <= image_held[17];
         cfg_threshold <= image_held[16:9];
         cfg_gate      <= image_held[8:0];
+        cfg_min_edges <= image_held[28:18];
       end
     end
   end
diff -ru a/rtl/hekla_edge_writer.sv b/rtl/hekla_edge_writer.sv
--- a/rtl/hekla_edge_writer.sv
+++ b/rtl/hekla_edge_writer.sv
@@ -13,6 +13,7 @@
   input  logic                end_valid,
   input  logic [1:0]          end_tag,
   input  logic [8:0]          end_gate,
+  input  logic [10:0]         end_min_edges,
   input  logic                end_fault,
   input  logic [1:0]          el_free,
   output logic [1:0]          buffer_ready,
@@ -25,6 +26,7 @@
   output logic [1:0]          pass_tag,
   output logic [10:0]         pass_count,
   output logic [8:0]          pass_gate,
+  output logic [10:0]         pass_min_edges,
   output logic                pass_fault,
   output logic [2:0]          inc_fit,
   output logic [1:0]          inc_overflow
@@ -59,6 +61,7 @@
   logic [1:0][5:0]         timer;
   logic [1:0][1:0]         stored_tag;
   logic [1:0][8:0]         stored_gate;
+  logic [1:0][10:0]        stored_min_edges;
   logic [1:0]              stored_fault;
   logic [1:0][10:0]        written;
   logic [1:0]              owner;
@@ -249,6 +252,7 @@
       if (end_valid & (end_tag[0] == b[0])) begin
         stored_tag[b] <= end_tag;
         stored_gate[b] <= end_gate;
+        stored_min_edges[b] <= end_min_edges;
         stored_fault[b] <= end_fault;
       end
     end
@@ -261,6 +265,7 @@
       pass_tag <= 2'd0;
       pass_count <= 11'd0;
       pass_gate <= 9'd0;
+      pass_min_edges <= 11'd0;
       pass_fault <= 1'b0;
       credit_return <= 4'd0;
       inc_fit <= 3'd0;
@@ -271,6 +276,7 @@
         pass_tag <= stored_tag[fire[1]];
         pass_count <= written[fire[1]];
         pass_gate <= stored_gate[fire[1]];
+        pass_min_edges <= stored_min_edges[fire[1]];
         pass_fault <= stored_fault[fire[1]];
       end
       credit_return <= {2'b00, take} + {1'b0, drop_count};
diff -ru a/rtl/hekla_erc.sv b/rtl/hekla_erc.sv
--- a/rtl/hekla_erc.sv
+++ b/rtl/hekla_erc.sv
@@ -50,7 +50,8 @@
   logic        cfg_enable;
   logic [7:0]  cfg_threshold;
   logic [8:0]  cfg_gate;
-  logic [17:0] image;
+  logic [10:0] cfg_min_edges;
+  logic [28:0] image;
   logic        image_written;
   logic        config_busy;
 
@@ -74,6 +75,7 @@
   logic        end_valid;
   logic [1:0]  end_tag;
   logic [8:0]  end_gate;
+  logic [10:0] end_min_edges;
   logic        end_fault;
   logic        pix_fault;
   logic        inc_pix_frame;
@@ -115,6 +117,7 @@
   logic [1:0]  pass_tag;
   logic [10:0] pass_count;
   logic [8:0]  pass_gate;
+  logic [10:0] pass_min_edges;
   logic        pass_fault;
   logic [2:0]  inc_fit;
   logic [1:0]  inc_overflow;
@@ -145,6 +148,7 @@
   logic [1:0]  el_pass_tag;
   logic [10:0] el_pass_count;
   logic [8:0]  el_pass_gate;
+  logic [10:0] el_pass_min_edges;
   logic        el_pass_fault;
   logic        el_take;
   logic [1:0]  el_release;
@@ -165,6 +169,7 @@
   logic        edge_matched;
   logic        edge_last;
   logic        edge_column;
+  logic [10:0] edge_min_edges;
   logic        edge_invalid;
   logic [12:0] edge_u;
   logic [9:0]  edge_r;
@@ -178,12 +183,14 @@
   logic [34:0] row_suu;
   logic [19:0] row_sr;
   logic [31:0] row_sur;
+  logic        row_sparse;
   logic        column_invalid;
   logic [10:0] column_n;
   logic [22:0] column_su;
   logic [34:0] column_suu;
   logic [19:0] column_sr;
   logic [31:0] column_sur;
+  logic        column_sparse;
 
   // solver to result port
   logic        result_valid;
@@ -214,7 +221,7 @@
     .penable             (apb_penable),
     .pwrite              (apb_pwrite),
     .paddr               (apb_paddr[11:2]),
-    .pwdata              (apb_pwdata[8:0]),
+    .pwdata              (apb_pwdata[10:0]),
     .prdata              (apb_prdata),
     .pready              (apb_pready),
     .pslverr             (apb_pslverr),
@@ -240,7 +247,8 @@
     .cfg_valid     (cfg_valid),
     .cfg_enable    (cfg_enable),
     .cfg_threshold (cfg_threshold),
-    .cfg_gate      (cfg_gate)
+    .cfg_gate      (cfg_gate),
+    .cfg_min_edges (cfg_min_edges)
   );
 
   hekla_counters u_counters (
@@ -277,6 +285,7 @@
     .cfg_enable      (cfg_enable),
     .cfg_threshold   (cfg_threshold),
     .cfg_gate        (cfg_gate),
+    .cfg_min_edges   (cfg_min_edges),
     .pix_valid       (pix_valid),
     .pix_data        (pix_data),
     .pix_pass        (pix_pass),
@@ -293,6 +302,7 @@
     .end_valid       (end_valid),
     .end_tag         (end_tag),
     .end_gate        (end_gate),
+    .end_min_edges   (end_min_edges),
     .end_fault       (end_fault),
     .pix_fault       (pix_fault),
     .inc_pix_frame   (inc_pix_frame),
@@ -359,6 +369,7 @@
     .end_valid       (end_valid),
     .end_tag         (end_tag),
     .end_gate        (end_gate),
+    .end_min_edges   (end_min_edges),
     .end_fault       (end_fault),
     .el_free         (el_free),
     .buffer_ready    (buffer_ready),
@@ -371,6 +382,7 @@
     .pass_tag        (pass_tag),
     .pass_count      (pass_count),
     .pass_gate       (pass_gate),
+    .pass_min_edges  (pass_min_edges),
     .pass_fault      (pass_fault),
     .inc_fit         (inc_fit),
     .inc_overflow    (inc_overflow)
@@ -437,6 +449,7 @@
     .pass_tag       (pass_tag),
     .pass_count     (pass_count),
     .pass_gate      (pass_gate),
+    .pass_min_edges (pass_min_edges),
     .pass_fault     (pass_fault),
     .pix_fault      (pix_fault),
     .el_free        (el_free),
@@ -452,6 +465,7 @@
     .el_pass_tag    (el_pass_tag),
     .el_pass_count  (el_pass_count),
     .el_pass_gate   (el_pass_gate),
+    .el_pass_min_edges (el_pass_min_edges),
     .el_pass_fault  (el_pass_fault),
     .el_take        (el_take),
     .el_release     (el_release),
@@ -475,6 +489,7 @@
     .el_pass_tag      (el_pass_tag),
     .el_pass_count    (el_pass_count),
     .el_pass_gate     (el_pass_gate),
+    .el_pass_min_edges (el_pass_min_edges),
     .el_pass_fault    (el_pass_fault),
     .el_take          (el_take),
     .el_release       (el_release),
@@ -501,6 +516,7 @@
     .edge_matched     (edge_matched),
     .edge_last        (edge_last),
     .edge_column      (edge_column),
+    .edge_min_edges   (edge_min_edges),
     .edge_invalid     (edge_invalid),
     .edge_u           (edge_u),
     .edge_r           (edge_r),
@@ -515,6 +531,7 @@
     .edge_matched   (edge_matched),
     .edge_last      (edge_last),
     .edge_column    (edge_column),
+    .edge_min_edges (edge_min_edges),
     .edge_invalid   (edge_invalid),
     .edge_u         (edge_u),
     .edge_r         (edge_r),
@@ -526,12 +543,14 @@
     .row_suu        (row_suu),
     .row_sr         (row_sr),
     .row_sur        (row_sur),
+    .row_sparse     (row_sparse),
     .column_invalid (column_invalid),
     .column_n       (column_n),
     .column_su      (column_su),
     .column_suu     (column_suu),
     .column_sr      (column_sr),
-    .column_sur     (column_sur)
+    .column_sur     (column_sur),
+    .column_sparse  (column_sparse)
   );
 
   hekla_solver u_solver (
@@ -544,12 +563,14 @@
     .row_suu        (row_suu),
     .row_sr         (row_sr),
     .row_sur        (row_sur),
+    .row_sparse     (row_sparse),
     .column_invalid (column_invalid),
     .column_n       (column_n),
     .column_su      (column_su),
     .column_suu     (column_suu),
     .column_sr      (column_sr),
     .column_sur     (column_sur),
+    .column_sparse  (column_sparse),
     .solver_busy    (solver_busy),
     .result_valid   (result_valid),
     .result_data    (result_data),
diff -ru a/rtl/hekla_matcher.sv b/rtl/hekla_matcher.sv
--- a/rtl/hekla_matcher.sv
+++ b/rtl/hekla_matcher.sv
@@ -6,6 +6,7 @@
   input  logic [1:0]  el_pass_tag,
   input  logic [10:0] el_pass_count,
   input  logic [8:0]  el_pass_gate,
+  input  logic [10:0] el_pass_min_edges,
   input  logic        el_pass_fault,
   output logic        el_take,
   output logic [1:0]  el_release,
@@ -32,6 +33,7 @@
   output logic        edge_matched,
   output logic        edge_last,
   output logic        edge_column,
+  output logic [10:0] edge_min_edges,
   output logic        edge_invalid,
   output logic [12:0] edge_u,
   output logic [9:0]  edge_r,
@@ -111,6 +113,7 @@
   logic [1:0][1:0]      queue_tag;
   logic [1:0][10:0]     queue_count;
   logic [1:0][8:0]      queue_gate;
+  logic [1:0][10:0]     queue_min_edges;
   logic [1:0]           queue_fault;
 
   // issue
@@ -120,6 +123,7 @@
   logic                 pass_column;
   logic                 pass_invalid;
   logic [8:0]           pass_gate;
+  logic [10:0]          pass_min_edges;
   logic [1:0]           ends_open;
   logic                 copy_ok;
   logic                 start;
@@ -134,6 +138,7 @@
   logic [3:1]           stage_column;
   logic [3:1]           stage_invalid;
   logic [3:1][8:0]      stage_gate;
+  logic [3:1][10:0]     stage_min_edges;
   logic [3:1][12:0]     stage_position;
   logic [3:1]           stage_polarity;
   logic [3:1]           stage_odd;
@@ -167,6 +172,7 @@
   logic                 cand_column;
   logic                 cand_invalid;
   logic [8:0]           cand_gate;
+  logic [10:0]          cand_min_edges;
   logic [12:0]          cand_position;
   logic [8:0]           cand_present;
   logic [8:0][5:0]      cand_offset;
@@ -176,6 +182,7 @@
   logic                 side_column;
   logic                 side_invalid;
   logic [8:0]           side_gate;
+  logic [10:0]          side_min_edges;
   logic [12:0]          side_position;
   logic                 side_right_found;
   logic [2:0]           side_right_step;
@@ -189,6 +196,7 @@
   logic                 dist_column;
   logic                 dist_invalid;
   logic [8:0]           dist_gate;
+  logic [10:0]          dist_min_edges;
   logic [12:0]          dist_position;
   logic                 dist_right_found;
   logic                 dist_left_found;
@@ -338,12 +346,14 @@
       queue_tag[0] <= queue_tag[1];
       queue_count[0] <= queue_count[1];
       queue_gate[0] <= queue_gate[1];
+      queue_min_edges[0] <= queue_min_edges[1];
       queue_fault[0] <= queue_fault[1];
     end
     if (el_take) begin
       queue_tag[queue_kept[0]] <= el_pass_tag;
       queue_count[queue_kept[0]] <= el_pass_count;
       queue_gate[queue_kept[0]] <= el_pass_gate;
+      queue_min_edges[queue_kept[0]] <= el_pass_min_edges;
       queue_fault[queue_kept[0]] <= el_pass_fault;
     end
   end
@@ -391,6 +401,7 @@
       pass_column <= queue_tag[0][0];
       pass_invalid <= pair_invalid;
       pass_gate <= queue_gate[0];
+      pass_min_edges <= queue_min_edges[0];
     end
   end
 
@@ -409,6 +420,7 @@
     stage_column <= {stage_column[2:1], start ? queue_tag[0][0] : pass_column};
     stage_invalid <= {stage_invalid[2:1], start ? pair_invalid : pass_invalid};
     stage_gate <= {stage_gate[2:1], start ? queue_gate[0] : pass_gate};
+    stage_min_edges <= {stage_min_edges[2:1], start ? queue_min_edges[0] : pass_min_edges};
     stage_position <= {stage_position[2:1], head_position};
     stage_polarity <= {stage_polarity[2:1], head_polarity};
     stage_odd <= {stage_odd[2:1], head_odd};
@@ -457,6 +469,7 @@
     cand_column <= stage_column[3];
     cand_invalid <= stage_invalid[3];
     cand_gate <= stage_gate[3];
+    cand_min_edges <= stage_min_edges[3];
     cand_position <= stage_position[3];
     cand_present <= candidate_present;
     cand_offset <= candidate_offset;
@@ -503,6 +516,7 @@
     side_column <= cand_column;
     side_invalid <= cand_invalid;
     side_gate <= cand_gate;
+    side_min_edges <= cand_min_edges;
     side_position <= cand_position;
     side_right_found <= |right;
     side_right_step <= right_step;
@@ -530,6 +544,7 @@
     dist_column <= side_column;
     dist_invalid <= side_invalid;
     dist_gate <= side_gate;
+    dist_min_edges <= side_min_edges;
     dist_position <= side_position;
     dist_right_found <= side_right_found;
     dist_left_found <= side_left_found;
@@ -558,6 +573,7 @@
 
   always_ff @(posedge clk) begin
     edge_column <= dist_column;
+    edge_min_edges <= dist_min_edges;
     edge_invalid <= dist_invalid;
     if (dist_column) begin
       edge_u <= {{2{~dist_position[11]}}, dist_position[10:0]};
diff -ru a/rtl/hekla_pixel_input.sv b/rtl/hekla_pixel_input.sv
--- a/rtl/hekla_pixel_input.sv
+++ b/rtl/hekla_pixel_input.sv
@@ -5,6 +5,7 @@
   input  logic        cfg_enable,
   input  logic [7:0]  cfg_threshold,
   input  logic [8:0]  cfg_gate,
+  input  logic [10:0] cfg_min_edges,
   input  logic        pix_valid,
   input  logic [63:0] pix_data,
   input  logic [1:0]  pix_pass,
@@ -21,6 +22,7 @@
   output logic        end_valid,
   output logic [1:0]  end_tag,
   output logic [8:0]  end_gate,
+  output logic [10:0] end_min_edges,
   output logic        end_fault,
   output logic        pix_fault,
   output logic        inc_pix_frame,
@@ -34,6 +36,7 @@
   logic [1:0]  current_tag;
   logic [7:0]  current_threshold;
   logic [8:0]  current_gate;
+  logic [10:0] current_min_edges;
   logic        current_generation;
   logic        current_fault;
   logic [1:0]  generation;
@@ -104,6 +107,7 @@
       current_tag <= 2'd0;
       current_threshold <= 8'd0;
       current_gate <= 9'd0;
+      current_min_edges <= 11'd0;
       current_generation <= 1'b0;
       current_fault <= 1'b0;
       generation <= 2'b00;
@@ -116,6 +120,7 @@
           current_tag <= pix_pass;
           current_threshold <= cfg_threshold;
           current_gate <= cfg_gate;
+          current_min_edges <= cfg_min_edges;
           current_generation <= generation[pix_pass[0]];
           generation[pix_pass[0]] <= !generation[pix_pass[0]];
           current_fault <= tag_error;
@@ -136,12 +141,14 @@
       end_valid <= 1'b0;
       end_tag <= 2'd0;
       end_gate <= 9'd0;
+      end_min_edges <= 11'd0;
       end_fault <= 1'b0;
     end else begin
       end_valid <= fire_now | fire_deferred;
       if (accept & ends) begin
         end_tag <= first ? pix_pass : current_tag;
         end_gate <= first ? cfg_gate : current_gate;
+        end_min_edges <= first ? cfg_min_edges : current_min_edges;
         end_fault <= frame_error | tag_error | (current_fault & !first);
       end
     end
diff -ru a/rtl/hekla_sequencer.sv b/rtl/hekla_sequencer.sv
--- a/rtl/hekla_sequencer.sv
+++ b/rtl/hekla_sequencer.sv
@@ -5,6 +5,7 @@
   input  logic [1:0]  pass_tag,
   input  logic [10:0] pass_count,
   input  logic [8:0]  pass_gate,
+  input  logic [10:0] pass_min_edges,
   input  logic        pass_fault,
   input  logic        pix_fault,
   output logic [1:0]  el_free,
@@ -20,6 +21,7 @@
   output logic [1:0]  el_pass_tag,
   output logic [10:0] el_pass_count,
   output logic [8:0]  el_pass_gate,
+  output logic [10:0] el_pass_min_edges,
   output logic        el_pass_fault,
   input  logic        el_take,
   input  logic [1:0]  el_release,
@@ -50,6 +52,7 @@
   logic [1:0][1:0]   el_tag;
   logic [1:0][10:0]  el_count;
   logic [1:0][8:0]   el_gate;
+  logic [1:0][10:0]  el_min_edges;
   logic [1:0]        el_fault;
 
   // map buffers
@@ -98,6 +101,7 @@
       el_tag[pass_tag[0]] <= pass_tag;
       el_count[pass_tag[0]] <= pass_count;
       el_gate[pass_tag[0]] <= pass_gate;
+      el_min_edges[pass_tag[0]] <= pass_min_edges;
       el_fault[pass_tag[0]] <= pass_fault;
     end
   end
@@ -107,6 +111,7 @@
   assign el_pass_tag = el_tag[el_head];
   assign el_pass_count = el_count[el_head];
   assign el_pass_gate = el_gate[el_head];
+  assign el_pass_min_edges = el_min_edges[el_head];
   assign el_pass_fault = el_fault[el_head];
 
   // map buffers, filled in turn and paired in the same order
diff -ru a/rtl/hekla_solver.sv b/rtl/hekla_solver.sv
--- a/rtl/hekla_solver.sv
+++ b/rtl/hekla_solver.sv
@@ -8,12 +8,14 @@
   input  logic [34:0] row_suu,
   input  logic [19:0] row_sr,
   input  logic [31:0] row_sur,
+  input  logic        row_sparse,
   input  logic        column_invalid,
   input  logic [10:0] column_n,
   input  logic [22:0] column_su,
   input  logic [34:0] column_suu,
   input  logic [19:0] column_sr,
   input  logic [31:0] column_sur,
+  input  logic        column_sparse,
   output logic        solver_busy,
   output logic        result_valid,
   output logic [61:0] result_data,
@@ -202,8 +204,8 @@
     endcase
   end
 
-  // degenerate tile: an empty pass, or den <= 0 when it is saved at step 7
-  assign give_up = (op == 5'd0 && step == 5'd0 && (row_n == 11'd0 || column_n == 11'd0))
+  // degenerate tile: an empty or sparse pass, or den <= 0 when it is saved at step 7
+  assign give_up = (op == 5'd0 && step == 5'd0 && (row_n == 11'd0 || column_n == 11'd0 || row_sparse || column_sparse))
                  || (op == 5'd7 && step == 5'd0 && (acc[57] || acc == 58'd0));
 
   always_comb begin
