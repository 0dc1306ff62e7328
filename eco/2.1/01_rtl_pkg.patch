Input FIFO depth of 84 records, two tiles' records, the row trimmer's stages, its record type and the shared edge clamp

diff --git a/rtl/rast_pkg.sv b/rtl/rast_pkg.sv
index fe017fb..92e4086 100644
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
@@ -36,10 +38,48 @@ package rast_pkg;
   localparam int WORDS = 128;
   localparam int WORD_PX = 8;
 
-  // input FIFO depth, equal to the dispatcher's credits
-  localparam int REC_FIFO_DEPTH = 8;
+  // A lane's input holds two tiles' records at 6(T + 1) <= 256, so a lane
+  // whose walker spends two tiles' cycles on two large trapezoids never
+  // stops a stream.
+  localparam int REC_FIFO_DEPTH = 84;
+  localparam int TRIM_STAGES = 11;
 
-  // transmission 1.0
-  localparam logic signed [15:0] T_ONE = 16'sh4000;
+  // record geometry in the lane's FIFO
+  localparam int REC_GEOM_W = REC_YBOT_HI + 2;
+
+  // Edge positions stay exact in 32 bits, because |x + s * (y - ybot)| stays
+  // below 2^31 for 22-bit fields and at most 511 subrows.
+  localparam int OFFSET_W = X_W + 4;
+
+  // trimmed record with its first row's edge state
+  typedef struct packed {
+    logic                         tile_end;
+    logic [Y_W-1:0]               ybot;
+    logic [Y_W-1:0]               ytop;
+    logic signed [X_W-1:0]        left_slope;
+    logic signed [X_W-1:0]        right_slope;
+    logic signed [POSITION_W-1:0] left_base;
+    logic signed [POSITION_W-1:0] right_base;
+    logic signed [OFFSET_W-1:0]   left_last_offset;
+    logic signed [OFFSET_W-1:0]   right_last_offset;
+    logic [9:0]                   least_left;
+    logic [9:0]                   greatest_right;
+  } trim_t;
+
+  localparam int TRIM_W = $bits(trim_t);
+
+  // Clamp a position to 0..512 in 1/16 pixel, which leaves every clipped
+  // width in the tile unchanged.
+  function automatic logic [9:0] tile_edge(input logic signed [POSITION_W-1:0] position);
+    logic [9:0] clamped;
+    if (position[POSITION_W-1]) begin
+      clamped = 10'd0;
+    end else if (|position[POSITION_W-2:17]) begin
+      clamped = 10'd512;
+    end else begin
+      clamped = {1'b0, position[16:8]};
+    end
+    return clamped;
+  endfunction
 
 endpackage
