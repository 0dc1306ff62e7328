Edge evaluator: load the first row's edges as the row trimmer prepared them

diff --git a/rtl/rast_edge_eval.sv b/rtl/rast_edge_eval.sv
index 8d1b1cb..dd742ef 100644
--- a/rtl/rast_edge_eval.sv
+++ b/rtl/rast_edge_eval.sv
@@ -5,13 +5,14 @@ module rast_edge_eval
 (
   input  logic                      clk,
   input  logic                      load,
-  input  logic [3:0]                load_subrow,
-  input  logic [3:0]                load_last_subrow,
-  input  logic                      load_single,
-  input  logic signed [X_W-1:0]     load_left,
+  input  logic signed [POSITION_W-1:0] load_left_base,
   input  logic signed [X_W-1:0]     load_left_slope,
-  input  logic signed [X_W-1:0]     load_right,
+  input  logic signed [OFFSET_W-1:0] load_left_last_offset,
+  input  logic [9:0]                load_least_left,
+  input  logic signed [POSITION_W-1:0] load_right_base,
   input  logic signed [X_W-1:0]     load_right_slope,
+  input  logic signed [OFFSET_W-1:0] load_right_last_offset,
+  input  logic [9:0]                load_greatest_right,
   input  logic                      step,
   input  logic                      step_last,
   input  logic                      capture,
@@ -24,26 +25,12 @@ module rast_edge_eval
   output logic [9:0]                greatest_right
 );
 
-  // Positions stay exact in 32 bits, because |x + s * (y - ybot)| stays below
-  // 2^31 for 22-bit fields and at most 511 subrows.
-  localparam int POSITION_W = 32;
-  localparam int OFFSET_W = X_W + 4;
-
   logic signed [POSITION_W-1:0]              left_base;
   logic signed [POSITION_W-1:0]              right_base;
   logic signed [OFFSET_W-1:0]                left_last_offset;
   logic signed [OFFSET_W-1:0]                right_last_offset;
   logic signed [X_W-1:0]                     left_slope;
   logic signed [X_W-1:0]                     right_slope;
-  logic signed [4:0]                         load_low;
-  logic signed [4:0]                         load_high;
-  logic signed [4:0]                         load_last;
-  logic signed [POSITION_W-1:0]              left_far_row;
-  logic signed [POSITION_W-1:0]              right_far_row;
-  logic signed [POSITION_W-1:0]              left_far_last;
-  logic signed [POSITION_W-1:0]              right_far_last;
-  logic [9:0]                                left_load_least;
-  logic [9:0]                                right_load_greatest;
   logic signed [POSITION_W-1:0]              left_base_next;
   logic signed [POSITION_W-1:0]              right_base_next;
   logic signed [POSITION_W-1:0]              left_far_next;
@@ -56,56 +43,6 @@ module rast_edge_eval
   logic signed [SUBROWS-1:0][POSITION_W-1:0] right_position;
   logic [SUBROWS-1:0]                        covered;
 
-  // Clamp a position to 0..512 in 1/16 pixel, which leaves every clipped
-  // width in the tile unchanged.
-  function automatic logic [9:0] tile_edge(input logic signed [POSITION_W-1:0] position);
-    logic [9:0] clamped;
-    if (position[POSITION_W-1]) begin
-      clamped = 10'd0;
-    end else if (|position[POSITION_W-2:17]) begin
-      clamped = 10'd512;
-    end else begin
-      clamped = {1'b0, position[16:8]};
-    end
-    return clamped;
-  endfunction
-
-  // subrow offsets in the first row
-  assign load_low = $signed({1'b0, load_subrow});
-  assign load_high = $signed({1'b0, 4'd15 - load_subrow});
-  assign load_last = $signed({1'b0, load_last_subrow});
-
-  // The far subrow of the first row is subrow 15, or the subrow below ytop
-  // in a single row. Each is one sum of the record's fields rather than the
-  // row base plus an offset, which would put two carries in a row.
-  assign left_far_row = POSITION_W'(load_left) + load_left_slope * load_high;
-  assign right_far_row = POSITION_W'(load_right) + load_right_slope * load_high;
-  assign left_far_last = POSITION_W'(load_left) + load_left_slope * load_last - load_left_slope * load_low;
-  assign right_far_last = POSITION_W'(load_right) + load_right_slope * load_last - load_right_slope * load_low;
-
-  // An edge is monotonic in y, so its least and greatest positions in a row
-  // lie at the near or far covered subrow, and the near one of the first
-  // row is ybot itself.
-  always_comb begin
-    if (load_left_slope >= 0) begin
-      left_load_least = tile_edge(POSITION_W'(load_left));
-    end else if (load_single) begin
-      left_load_least = tile_edge(left_far_last);
-    end else begin
-      left_load_least = tile_edge(left_far_row);
-    end
-  end
-
-  always_comb begin
-    if (load_right_slope < 0) begin
-      right_load_greatest = tile_edge(POSITION_W'(load_right));
-    end else if (load_single) begin
-      right_load_greatest = tile_edge(right_far_last);
-    end else begin
-      right_load_greatest = tile_edge(right_far_row);
-    end
-  end
-
   // The far subrow of a later row is subrow 15, or in the last row the
   // subrow below ytop.
   assign left_base_next = left_base + (POSITION_W'(left_slope) <<< 4);
@@ -138,10 +75,10 @@ module rast_edge_eval
   // step the row base
   always_ff @(posedge clk) begin
     if (load) begin
-      left_base <= POSITION_W'(load_left) - load_left_slope * load_low;
-      right_base <= POSITION_W'(load_right) - load_right_slope * load_low;
-      left_last_offset <= load_left_slope * load_last;
-      right_last_offset <= load_right_slope * load_last;
+      left_base <= load_left_base;
+      right_base <= load_right_base;
+      left_last_offset <= load_left_last_offset;
+      right_last_offset <= load_right_last_offset;
       left_slope <= load_left_slope;
       right_slope <= load_right_slope;
     end else if (step) begin
@@ -153,8 +90,8 @@ module rast_edge_eval
   // keep the row's least left and greatest right edge
   always_ff @(posedge clk) begin
     if (load) begin
-      least_left <= left_load_least;
-      greatest_right <= right_load_greatest;
+      least_left <= load_least_left;
+      greatest_right <= load_greatest_right;
     end else if (step) begin
       least_left <= left_step_least;
       greatest_right <= right_step_greatest;
