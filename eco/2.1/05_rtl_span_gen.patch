Span generator: the row trimmer between the record FIFO and the walker

diff --git a/rtl/rast_span_gen.sv b/rtl/rast_span_gen.sv
index bf433f0..9b96b70 100644
--- a/rtl/rast_span_gen.sv
+++ b/rtl/rast_span_gen.sv
@@ -23,7 +23,7 @@ module rast_span_gen
 );
 
   // The FIFO keeps the end flag above the geometry fields.
-  localparam int ENTRY_W = REC_YBOT_HI + 2;
+  localparam int ENTRY_W = REC_GEOM_W;
   localparam int ENTRY_END = ENTRY_W - 1;
   localparam int CLIP_LATENCY = 2;
 
@@ -34,12 +34,13 @@ module rast_span_gen
   } edges_t;
 
   logic [ENTRY_W-1:0]          entry;
+  logic                        fifo_valid;
+  logic [ENTRY_W-1:0]          fifo_head;
+  logic                        fifo_pop;
   logic                        head_valid;
-  logic [ENTRY_W-1:0]          head;
+  trim_t                       head;
   logic                        head_pop;
   logic                        edge_load;
-  logic [3:0]                  load_last_subrow;
-  logic                        load_single;
   logic                        edge_step;
   logic                        step_last;
   logic                        edge_capture;
@@ -64,14 +65,25 @@ module rast_span_gen
   assign entry[REC_YBOT_HI:COL_W] = rec_data[REC_YBOT_HI:COL_W];
   assign entry[COL_W-1:0] = rec_data[REC_EOT] ? rec_data[REC_COL_HI:REC_COL_LO] : rec_data[COL_W-1:0];
 
+  // The trimmer returns the credits, because its stages hold records too.
   rast_rec_fifo #(
-    .WIDTH (ENTRY_W),
-    .DEPTH (REC_FIFO_DEPTH)
+    .WIDTH (ENTRY_W)
   ) u_fifo (
     .clk       (clk),
     .rst_n     (rst_n),
     .in_valid  (rec_valid),
     .in_data   (entry),
+    .out_valid (fifo_valid),
+    .out_data  (fifo_head),
+    .out_pop   (fifo_pop)
+  );
+
+  rast_row_trim u_trim (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .in_valid  (fifo_valid),
+    .in_data   (fifo_head),
+    .in_pop    (fifo_pop),
     .out_valid (head_valid),
     .out_data  (head),
     .out_pop   (head_pop),
@@ -85,14 +97,12 @@ module rast_span_gen
     .clk             (clk),
     .rst_n           (rst_n),
     .head_valid      (head_valid),
-    .head_end        (head[ENTRY_END]),
-    .head_column     (head[COL_W-1:0]),
-    .head_ybot       (head[REC_YBOT_HI:REC_YBOT_LO]),
-    .head_ytop       (head[REC_YTOP_HI:REC_YTOP_LO]),
+    .head_end        (head.tile_end),
+    .head_column     (head.right_slope[COL_W-1:0]),
+    .head_ybot       (head.ybot),
+    .head_ytop       (head.ytop),
     .head_pop        (head_pop),
     .edge_load       (edge_load),
-    .load_last_subrow (load_last_subrow),
-    .load_single     (load_single),
     .edge_step       (edge_step),
     .step_last       (step_last),
     .edge_capture    (edge_capture),
@@ -115,15 +125,16 @@ module rast_span_gen
   );
 
   rast_edge_eval u_edges (
-    .clk              (clk),
-    .load             (edge_load),
-    .load_subrow      (head[REC_YBOT_LO +: 4]),
-    .load_last_subrow (load_last_subrow),
-    .load_single      (load_single),
-    .load_left        (head[REC_XL_HI:REC_XL_LO]),
-    .load_left_slope  (head[REC_SL_HI:REC_SL_LO]),
-    .load_right       (head[REC_XR_HI:REC_XR_LO]),
-    .load_right_slope (head[REC_SR_HI:REC_SR_LO]),
+    .clk                    (clk),
+    .load                   (edge_load),
+    .load_left_base         (head.left_base),
+    .load_left_slope        (head.left_slope),
+    .load_left_last_offset  (head.left_last_offset),
+    .load_least_left        (head.least_left),
+    .load_right_base        (head.right_base),
+    .load_right_slope       (head.right_slope),
+    .load_right_last_offset (head.right_last_offset),
+    .load_greatest_right    (head.greatest_right),
     .step             (edge_step),
     .step_last        (step_last),
     .capture          (edge_capture),
