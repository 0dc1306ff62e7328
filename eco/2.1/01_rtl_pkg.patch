Input FIFO depth of 42 records, the row trimmer's stages and its record type

diff --git a/rtl/rast_pkg.sv b/rtl/rast_pkg.sv
index fe017fb..c480635 100644
--- a/rtl/rast_pkg.sv
+++ b/rtl/rast_pkg.sv
@@ -28,6 +28,8 @@ package rast_pkg;
   localparam int X_W = 22;
   localparam int CFG_W = 64;
   localparam int PIX_W = 128;
+  localparam int X_PX = 4096;
+  localparam int POSITION_W = 32;
 
   // lane geometry
   localparam int LANES = 6;
@@ -36,8 +38,27 @@ package rast_pkg;
   localparam int WORDS = 128;
   localparam int WORD_PX = 8;
 
-  // input FIFO depth, equal to the dispatcher's credits
-  localparam int REC_FIFO_DEPTH = 8;
+  // A lane's input holds a whole tile's records at 6(T + 1) <= 256, so a
+  // lane that walks a large trapezoid never stops a stream. The row
+  // trimmer's stages are part of that depth.
+  localparam int REC_FIFO_DEPTH = 42;
+  localparam int TRIM_STAGES = 10;
+
+  // record geometry in the lane's FIFO
+  localparam int REC_GEOM_W = REC_YBOT_HI + 2;
+
+  // trimmed record, with the edges moved to its first subrow in the tile
+  typedef struct packed {
+    logic                         tile_end;
+    logic [Y_W-1:0]               ybot;
+    logic [Y_W-1:0]               ytop;
+    logic signed [POSITION_W-1:0] left;
+    logic signed [X_W-1:0]        left_slope;
+    logic signed [POSITION_W-1:0] right;
+    logic signed [X_W-1:0]        right_slope;
+  } trim_t;
+
+  localparam int TRIM_W = $bits(trim_t);
 
   // transmission 1.0
   localparam logic signed [15:0] T_ONE = 16'sh4000;
