Edge evaluator: load the trimmed record's 32-bit edge positions

diff --git a/rtl/rast_edge_eval.sv b/rtl/rast_edge_eval.sv
index 8d1b1cb..5a44098 100644
--- a/rtl/rast_edge_eval.sv
+++ b/rtl/rast_edge_eval.sv
@@ -8,9 +8,9 @@ module rast_edge_eval
   input  logic [3:0]                load_subrow,
   input  logic [3:0]                load_last_subrow,
   input  logic                      load_single,
-  input  logic signed [X_W-1:0]     load_left,
+  input  logic signed [POSITION_W-1:0] load_left,
   input  logic signed [X_W-1:0]     load_left_slope,
-  input  logic signed [X_W-1:0]     load_right,
+  input  logic signed [POSITION_W-1:0] load_right,
   input  logic signed [X_W-1:0]     load_right_slope,
   input  logic                      step,
   input  logic                      step_last,
@@ -26,7 +26,6 @@ module rast_edge_eval
 
   // Positions stay exact in 32 bits, because |x + s * (y - ybot)| stays below
   // 2^31 for 22-bit fields and at most 511 subrows.
-  localparam int POSITION_W = 32;
   localparam int OFFSET_W = X_W + 4;
 
   logic signed [POSITION_W-1:0]              left_base;
