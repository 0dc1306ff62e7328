Edge evaluator: subrow multiples of the slope as two or three shifted copies of it in carry-save form, the first row's far subrow from one count, and the clamp to the tile chosen by the carry out of bit 16

--- a/rtl/rast_edge_eval.sv
+++ b/rtl/rast_edge_eval.sv
@@ -7,7 +7,7 @@
   input  logic                      load,
   input  logic [3:0]                load_subrow,
   input  logic [3:0]                load_last_subrow,
-  input  logic                      load_single,
+  input  logic [3:0]                load_far_count,
   input  logic signed [X_W-1:0]     load_left,
   input  logic signed [X_W-1:0]     load_left_slope,
   input  logic signed [X_W-1:0]     load_right,
@@ -29,119 +29,170 @@
   localparam int POSITION_W = 32;
   localparam int OFFSET_W = X_W + 4;
 
+  typedef logic [POSITION_W-1:0] word_t;
+
+  // an addend pair in carry-save form
+  typedef struct packed {
+    word_t sum;
+    word_t carry;
+  } pair_t;
+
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
+  word_t                                     load_left_wide;
+  word_t                                     load_right_wide;
+  word_t                                     load_left_slope_wide;
+  word_t                                     load_right_slope_wide;
+  logic [3:0]                                left_far_count;
+  logic [3:0]                                right_far_count;
   logic [9:0]                                left_load_least;
   logic [9:0]                                right_load_greatest;
-  logic signed [POSITION_W-1:0]              left_base_next;
-  logic signed [POSITION_W-1:0]              right_base_next;
-  logic signed [POSITION_W-1:0]              left_far_next;
-  logic signed [POSITION_W-1:0]              right_far_next;
-  logic signed [POSITION_W-1:0]              left_far_next_last;
-  logic signed [POSITION_W-1:0]              right_far_next_last;
+  word_t                                     left_load_base;
+  word_t                                     right_load_base;
+  logic [OFFSET_W-1:0]                       left_load_offset;
+  logic [OFFSET_W-1:0]                       right_load_offset;
+  word_t                                     left_slope_wide;
+  word_t                                     right_slope_wide;
+  logic                                      left_far;
+  logic                                      right_far;
+  word_t                                     left_step_shifted;
+  word_t                                     right_step_shifted;
+  word_t                                     left_step_extra;
+  word_t                                     right_step_extra;
   logic [9:0]                                left_step_least;
   logic [9:0]                                right_step_greatest;
-  logic signed [SUBROWS-1:0][POSITION_W-1:0] left_position;
-  logic signed [SUBROWS-1:0][POSITION_W-1:0] right_position;
+  word_t                                     left_base_next;
+  word_t                                     right_base_next;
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
+  function automatic word_t sum_of(input pair_t pair);
+    return pair.sum + pair.carry;
   endfunction
 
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
+  // Reduce three addends to two. Bit 0 of the carry word is free and takes
+  // the one that completes a negated addend.
+  function automatic pair_t compress(input word_t a, input word_t b, input word_t c, input logic one);
+    pair_t pair;
+    pair.sum = a ^ b ^ c;
+    pair.carry = {(a[POSITION_W-2:0] & b[POSITION_W-2:0]) | (a[POSITION_W-2:0] & c[POSITION_W-2:0])
+                  | (b[POSITION_W-2:0] & c[POSITION_W-2:0]), one};
+    return pair;
+  endfunction
 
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
+  function automatic pair_t pair_of(input word_t a, input word_t b);
+    pair_t pair;
+    pair.sum = a;
+    pair.carry = b;
+    return pair;
+  endfunction
 
-  always_comb begin
-    if (load_right_slope < 0) begin
-      right_load_greatest = tile_edge(POSITION_W'(load_right));
-    end else if (load_single) begin
-      right_load_greatest = tile_edge(right_far_last);
-    end else begin
-      right_load_greatest = tile_edge(right_far_row);
-    end
-  end
+  // Clamp a sum to 0..512 in 1/16 pixel, which leaves every clipped width in
+  // the tile unchanged. Bits 31:17 are summed with and without the carry out
+  // of bit 16 beside the low sum, so that only a select waits for that carry.
+  function automatic logic [9:0] tile_edge(input pair_t pair);
+    logic [17:0] low;
+    logic [14:0] high_without;
+    logic [14:0] high_with;
+    logic        in_tile;
+    logic        negative;
+    low = {1'b0, pair.sum[16:0]} + {1'b0, pair.carry[16:0]};
+    high_without = pair.sum[31:17] + pair.carry[31:17];
+    high_with = pair.sum[31:17] + pair.carry[31:17] + 1'b1;
+    in_tile = low[17] ? high_with == '0 : high_without == '0;
+    negative = low[17] ? high_with[14] : high_without[14];
+    return {!in_tile && !negative, in_tile ? low[16:8] : 9'd0};
+  endfunction
 
-  // The far subrow of a later row is subrow 15, or in the last row the
-  // subrow below ytop.
-  assign left_base_next = left_base + (POSITION_W'(left_slope) <<< 4);
-  assign right_base_next = right_base + (POSITION_W'(right_slope) <<< 4);
-  assign left_far_next = left_base + left_slope * POSITION_W'(31);
-  assign right_far_next = right_base + right_slope * POSITION_W'(31);
-  assign left_far_next_last = left_base + (POSITION_W'(left_slope) <<< 4) + POSITION_W'(left_last_offset);
-  assign right_far_next_last = right_base + (POSITION_W'(right_slope) <<< 4) + POSITION_W'(right_last_offset);
-
-  always_comb begin
-    if (left_slope >= 0) begin
-      left_step_least = tile_edge(left_base_next);
-    end else if (step_last) begin
-      left_step_least = tile_edge(left_far_next_last);
-    end else begin
-      left_step_least = tile_edge(left_far_next);
-    end
-  end
+  // Add the subrow's multiple of the slope as shifted copies, a negative one
+  // complemented. Only subrows 11 and 13 need three copies.
+  function automatic pair_t subrow_position(input word_t base, input word_t slope, input int subrow);
+    pair_t pair;
+    case (subrow)
+      0:       pair = pair_of(base, '0);
+      1:       pair = pair_of(base, slope);
+      2:       pair = pair_of(base, slope << 1);
+      3:       pair = compress(base, slope << 1, slope, 1'b0);
+      4:       pair = pair_of(base, slope << 2);
+      5:       pair = compress(base, slope << 2, slope, 1'b0);
+      6:       pair = compress(base, slope << 2, slope << 1, 1'b0);
+      7:       pair = compress(base, slope << 3, ~slope, 1'b1);
+      8:       pair = pair_of(base, slope << 3);
+      9:       pair = compress(base, slope << 3, slope, 1'b0);
+      10:      pair = compress(base, slope << 3, slope << 1, 1'b0);
+      11: begin
+        pair = compress(base, slope << 3, slope << 1, 1'b0);
+        pair = compress(pair.sum, pair.carry, slope, 1'b0);
+      end
+      12:      pair = compress(base, slope << 3, slope << 2, 1'b0);
+      13: begin
+        pair = compress(base, slope << 3, slope << 2, 1'b0);
+        pair = compress(pair.sum, pair.carry, slope, 1'b0);
+      end
+      14:      pair = compress(base, slope << 4, ~(slope << 1), 1'b1);
+      default: pair = compress(base, slope << 4, ~slope, 1'b1);
+    endcase
+    return pair;
+  endfunction
 
-  always_comb begin
-    if (right_slope < 0) begin
-      right_step_greatest = tile_edge(right_base_next);
-    end else if (step_last) begin
-      right_step_greatest = tile_edge(right_far_next_last);
-    end else begin
-      right_step_greatest = tile_edge(right_far_next);
-    end
-  end
+  // Reduce x + s * count for a 4-bit count to a pair
+  function automatic pair_t scaled(input word_t x, input word_t slope, input logic [3:0] count);
+    pair_t pair;
+    pair = compress(x, count[0] ? slope : '0, count[1] ? slope << 1 : '0, 1'b0);
+    pair = compress(pair.sum, pair.carry, count[2] ? slope << 2 : '0, 1'b0);
+    pair = compress(pair.sum, pair.carry, count[3] ? slope << 3 : '0, 1'b0);
+    return pair;
+  endfunction
+
+  // widen the record fields
+  assign load_left_wide = POSITION_W'(load_left);
+  assign load_right_wide = POSITION_W'(load_right);
+  assign load_left_slope_wide = POSITION_W'(load_left_slope);
+  assign load_right_slope_wide = POSITION_W'(load_right_slope);
+
+  // An edge is monotonic in y, so its least and greatest positions in a row
+  // lie at the near or far covered subrow, and the near one of the first
+  // row is ybot itself. The far one lies load_far_count subrows above ybot.
+  assign left_far_count = load_left_slope < 0 ? load_far_count : 4'd0;
+  assign right_far_count = load_right_slope >= 0 ? load_far_count : 4'd0;
+  assign left_load_least = tile_edge(scaled(load_left_wide, load_left_slope_wide, left_far_count));
+  assign right_load_greatest = tile_edge(scaled(load_right_wide, load_right_slope_wide, right_far_count));
+
+  // Form x - s * ybot as the complement of ~x + s * ybot, which needs no
+  // negated addends.
+  assign left_load_base = ~sum_of(scaled(~load_left_wide, load_left_slope_wide, load_subrow));
+  assign right_load_base = ~sum_of(scaled(~load_right_wide, load_right_slope_wide, load_subrow));
+
+  // offset of the last subrow from its row base
+  assign left_load_offset = OFFSET_W'(sum_of(scaled('0, load_left_slope_wide, load_last_subrow)));
+  assign right_load_offset = OFFSET_W'(sum_of(scaled('0, load_right_slope_wide, load_last_subrow)));
+
+  // The far subrow of a later row is subrow 15 (base + 32s - s), or in the
+  // last row the subrow below ytop (base + 16s + offset).
+  assign left_slope_wide = POSITION_W'(left_slope);
+  assign right_slope_wide = POSITION_W'(right_slope);
+  assign left_far = left_slope < 0;
+  assign right_far = right_slope >= 0;
+  assign left_step_shifted = left_far && !step_last ? left_slope_wide << 5 : left_slope_wide << 4;
+  assign right_step_shifted = right_far && !step_last ? right_slope_wide << 5 : right_slope_wide << 4;
+  assign left_step_extra = !left_far ? '0 : step_last ? POSITION_W'(left_last_offset) : ~left_slope_wide;
+  assign right_step_extra = !right_far ? '0 : step_last ? POSITION_W'(right_last_offset) : ~right_slope_wide;
+  assign left_step_least = tile_edge(compress(left_base, left_step_shifted, left_step_extra, left_far && !step_last));
+  assign right_step_greatest = tile_edge(compress(right_base, right_step_shifted, right_step_extra,
+                                                 right_far && !step_last));
+  assign left_base_next = left_base + (left_slope_wide << 4);
+  assign right_base_next = right_base + (right_slope_wide << 4);
 
   // step the row base
   always_ff @(posedge clk) begin
     if (load) begin
-      left_base <= POSITION_W'(load_left) - load_left_slope * load_low;
-      right_base <= POSITION_W'(load_right) - load_right_slope * load_low;
-      left_last_offset <= load_left_slope * load_last;
-      right_last_offset <= load_right_slope * load_last;
+      left_base <= left_load_base;
+      right_base <= right_load_base;
+      left_last_offset <= left_load_offset;
+      right_last_offset <= right_load_offset;
       left_slope <= load_left_slope;
       right_slope <= load_right_slope;
     end else if (step) begin
@@ -161,12 +212,7 @@
     end
   end
 
-  // add the slope for every subrow
   for (genvar i = 0; i < SUBROWS; i++) begin : g_subrow
-    localparam int SUBROW = i;
-
-    assign left_position[i] = left_base + left_slope * SUBROW;
-    assign right_position[i] = right_base + right_slope * SUBROW;
     assign covered[i] = 4'(i) >= subrow_low && 4'(i) <= subrow_high;
   end
 
@@ -176,8 +222,8 @@
     if (capture) begin
       row_covered <= covered;
       for (int i = 0; i < SUBROWS; i++) begin
-        left_edge[i] <= tile_edge(left_position[i]);
-        right_edge[i] <= tile_edge(right_position[i]);
+        left_edge[i] <= tile_edge(subrow_position(left_base, left_slope_wide, i));
+        right_edge[i] <= tile_edge(subrow_position(right_base, right_slope_wide, i));
       end
     end
   end
