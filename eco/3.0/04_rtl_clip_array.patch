Clip array: widths chosen by where the edges lie against the group, and a carry-save sum of the subrows split across the width register

--- a/rtl/rast_clip_array.sv
+++ b/rtl/rast_clip_array.sv
@@ -14,25 +14,39 @@
   output logic [COLUMNS*8-1:0]    coverage
 );
 
+  // A group of a power-of-two size starts at a multiple of its size, because
+  // groups never straddle a word.
+  localparam bit ALIGNED = (COLUMNS & (COLUMNS - 1)) == 0;
+  localparam int SHIFT = $clog2(COLUMNS);
+  localparam int TRIPLES = SUBROWS / 3;
+  localparam int WORDS = 6;
+  localparam int TERMS = WORDS + 2 * (WORDS - 2);
+
   logic [SUBROWS-1:0][9:0]              left;
   logic [SUBROWS-1:0][9:0]              right;
+  logic [SUBROWS-1:0][4:0]              left_rest;
+  logic [SUBROWS-1:0][3:0]              overlap;
+  logic [SUBROWS-1:0][4:0]              difference;
   logic [COLUMNS-1:0][5:0]              column;
   logic [COLUMNS-1:0]                   in_word;
-  logic [COLUMNS-1:0][SUBROWS-1:0][4:0] width_next;
   logic [COLUMNS-1:0][SUBROWS-1:0][4:0] width;
-  logic [COLUMNS-1:0][8:0]              total;
+  logic [COLUMNS-1:0][5:0]              low_next;
+  logic [COLUMNS-1:0][2:0][4:0]         middle_next;
+  logic [COLUMNS-1:0][1:0][4:0]         high_next;
+  logic [COLUMNS-1:0]                   full_next;
+  logic [COLUMNS-1:0][5:0]              low;
+  logic [COLUMNS-1:0][2:0][4:0]         middle;
+  logic [COLUMNS-1:0][1:0][4:0]         high;
+  logic [COLUMNS-1:0]                   full;
+  logic [COLUMNS-1:0][7:0]              total;
+
+  // bitwise sum and carry of three words
+  function automatic logic [4:0] save_sum(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c);
+    return a ^ b ^ c;
+  endfunction
 
-  // offset of an edge into a pixel column
-  function automatic logic [4:0] column_offset(input logic [9:0] position, input logic [5:0] pixel);
-    logic [4:0] offset;
-    if (position[9:4] < pixel) begin
-      offset = 5'd0;
-    end else if (position[9:4] == pixel) begin
-      offset = {1'b0, position[3:0]};
-    end else begin
-      offset = 5'd16;
-    end
-    return offset;
+  function automatic logic [4:0] save_carry(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c);
+    return a & b | a & c | b & c;
   endfunction
 
   // Hold the row edges. An uncovered subrow gets a right edge of 0, which
@@ -46,6 +60,13 @@
     end
   end
 
+  // prepare the widths that do not depend on the column
+  for (genvar i = 0; i < SUBROWS; i++) begin : g_part_width
+    assign left_rest[i] = 5'd16 - 5'(left[i][3:0]);
+    assign difference[i] = {1'b0, right[i][3:0]} - {1'b0, left[i][3:0]};
+    assign overlap[i] = difference[i][4] ? 4'd0 : difference[i][3:0];
+  end
+
   // number the columns of the group
   for (genvar j = 0; j < COLUMNS; j++) begin : g_column
     assign column[j] = 6'(group_start) + 6'(j);
@@ -58,36 +79,192 @@
     end
   end
 
-  // clip every subrow to every column
-  for (genvar j = 0; j < COLUMNS; j++) begin : g_clip_column
-    for (genvar i = 0; i < SUBROWS; i++) begin : g_clip_subrow
-      logic [4:0] low;
-      logic [4:0] high;
-
-      assign low = column_offset(left[i], column[j]);
-      assign high = column_offset(right[i], column[j]);
-      assign width_next[j][i] = in_word[j] && high > low ? high - low : 5'd0;
+  // Clip every subrow to every column. The width is chosen by where each
+  // edge lies against the column, so no subtraction waits for group_start.
+  // Synthesis must keep the placement flags and the carry-save words below
+  // as written, because it otherwise folds them into slower full-adder
+  // chains.
+  for (genvar i = 0; i < SUBROWS; i++) begin : g_clip_subrow
+    // An aligned group is compared with each edge once. Where the two edges
+    // lie against the group then chooses among widths that are prepared from
+    // the edges alone, and little logic follows group_start.
+    if (ALIGNED) begin : g_aligned
+      logic [SHIFT-1:0] left_column;
+      logic [SHIFT-1:0] right_column;
+      logic             left_group_before;
+      logic             left_group_at;
+      logic             right_group_at;
+      logic             right_group_after;
+      (* keep *) logic  crosses;
+      (* keep *) logic  ends_inside;
+      (* keep *) logic  starts_inside;
+      (* keep *) logic  both_inside;
+
+      assign left_column = left[i][4 +: SHIFT];
+      assign right_column = right[i][4 +: SHIFT];
+      assign left_group_before = left[i][9:4+SHIFT] < group_start[4:SHIFT];
+      assign left_group_at = left[i][9:4+SHIFT] == group_start[4:SHIFT];
+      assign right_group_at = right[i][9:4+SHIFT] == group_start[4:SHIFT];
+      assign right_group_after = right[i][9:4+SHIFT] > group_start[4:SHIFT];
+
+      assign crosses = left_group_before && right_group_after;
+      assign ends_inside = left_group_before && right_group_at;
+      assign starts_inside = left_group_at && right_group_after;
+      assign both_inside = left_group_at && right_group_at;
+
+      for (genvar j = 0; j < COLUMNS; j++) begin : g_clip_column
+        logic [4:0] end_width;
+        logic [4:0] start_width;
+        logic [4:0] inner_width;
+
+        assign end_width = right_column > SHIFT'(j) ? 5'd16
+                         : right_column == SHIFT'(j) ? {1'b0, right[i][3:0]}
+                         : 5'd0;
+        assign start_width = left_column < SHIFT'(j) ? 5'd16
+                           : left_column == SHIFT'(j) ? left_rest[i]
+                           : 5'd0;
+        assign inner_width = left_column > SHIFT'(j) || right_column < SHIFT'(j) ? 5'd0
+                           : left_column < SHIFT'(j) ? end_width
+                           : right_column > SHIFT'(j) ? left_rest[i]
+                           : {1'b0, overlap[i]};
+
+        assign width[j][i] = {crosses, 4'd0}
+                           | {5{ends_inside}} & end_width
+                           | {5{starts_inside}} & start_width
+                           | {5{both_inside}} & inner_width;
+      end
+    end else begin : g_unaligned
+      for (genvar j = 0; j < COLUMNS; j++) begin : g_clip_column
+        logic left_before;
+        logic left_at;
+        logic right_before;
+        logic right_at;
+        logic whole;
+        logic right_only;
+        logic left_only;
+        logic both;
+
+        assign left_before = left[i][9:4] < column[j];
+        assign left_at = left[i][9:4] == column[j];
+        assign right_before = right[i][9:4] < column[j];
+        assign right_at = right[i][9:4] == column[j];
+
+        assign whole = in_word[j] && left_before && !right_before && !right_at;
+        assign right_only = in_word[j] && left_before && right_at;
+        assign left_only = in_word[j] && left_at && !right_before && !right_at;
+        assign both = in_word[j] && left_at && right_at;
+
+        assign width[j][i] = {whole, 4'd0}
+                           | {5{right_only}} & {1'b0, right[i][3:0]}
+                           | {5{left_only}} & left_rest[i]
+                           | {5{both}} & {1'b0, overlap[i]};
+      end
+    end
+  end
+
+  // Reduce the 16 widths of a column to six words before the register, in
+  // three levels of carry-save adders. The words are kept apart by weight
+  // (low 1, middle 2, high 4) wherever that costs no level.
+  for (genvar j = 0; j < COLUMNS; j++) begin : g_first_half
+    (* keep *) logic [TRIPLES-1:0][4:0] first_sum;
+    (* keep *) logic [TRIPLES-1:0][4:0] first_carry;
+    (* keep *) logic [1:0][4:0]         second_low;
+    (* keep *) logic [2:0][4:0]         second_middle;
+    logic [5:0]                         third_a;
+    logic [5:0]                         third_b;
+    logic [5:0]                         third_c;
+
+    for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
+      assign first_sum[t] = save_sum(width[j][3*t], width[j][3*t+1], width[j][3*t+2]);
+      assign first_carry[t] = save_carry(width[j][3*t], width[j][3*t+1], width[j][3*t+2]);
+    end
+
+    assign second_low[0] = save_sum(first_sum[0], first_sum[1], first_sum[2]);
+    assign second_middle[0] = save_carry(first_sum[0], first_sum[1], first_sum[2]);
+    assign second_low[1] = save_sum(first_sum[3], first_sum[4], width[j][SUBROWS-1]);
+    assign second_middle[1] = save_carry(first_sum[3], first_sum[4], width[j][SUBROWS-1]);
+    assign second_middle[2] = save_sum(first_carry[0], first_carry[1], first_carry[2]);
+    assign high_next[j][0] = save_carry(first_carry[0], first_carry[1], first_carry[2]);
+
+    // add both low words and one middle word at their own weights
+    assign third_a = {1'b0, second_low[0]};
+    assign third_b = {1'b0, second_low[1]};
+    assign third_c = {second_middle[0], 1'b0};
+    assign low_next[j] = third_a ^ third_b ^ third_c;
+    assign middle_next[j][0] = 5'(third_a & third_b | third_a & third_c | third_b & third_c);
+
+    assign middle_next[j][1] = save_sum(second_middle[1], second_middle[2], first_carry[3]);
+    assign high_next[j][1] = save_carry(second_middle[1], second_middle[2], first_carry[3]);
+    assign middle_next[j][2] = first_carry[4];
+
+    // Only a full pixel reaches 256, so saturation needs every subrow at 16.
+    always_comb begin
+      full_next[j] = 1'b1;
+      for (int i = 0; i < SUBROWS; i++) begin
+        full_next[j] = full_next[j] & width[j][i][4];
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    width <= width_next;
+    low <= low_next;
+    middle <= middle_next;
+    high <= high_next;
+    full <= full_next;
   end
 
-  // sum the subrows and saturate
-  always_comb begin
-    for (int j = 0; j < COLUMNS; j++) begin
-      total[j] = '0;
-      for (int i = 0; i < SUBROWS; i++) begin
-        total[j] = total[j] + 9'(width[j][i]);
+  // Add the six words of each column in three more levels and a prefix
+  // carry network. The total is kept to 8 bits.
+  for (genvar j = 0; j < COLUMNS; j++) begin : g_second_half
+    (* keep *) logic [TERMS-1:0][7:0] term;
+    (* keep *) logic [3:0][7:0]       carry_out;
+    (* keep *) logic [3:0][7:0]       pass;
+
+    assign term[0] = 8'(low[j]);
+    assign term[1] = {2'd0, middle[j][0], 1'b0};
+    assign term[2] = {2'd0, middle[j][1], 1'b0};
+    assign term[3] = {2'd0, middle[j][2], 1'b0};
+    assign term[4] = {1'd0, high[j][0], 2'b0};
+    assign term[5] = {1'd0, high[j][1], 2'b0};
+
+    // take three words at a time and append their sum and carry
+    for (genvar k = 0; k < WORDS - 2; k++) begin : g_compress
+      logic [7:0] a;
+      logic [7:0] b;
+      logic [7:0] c;
+
+      assign a = term[3*k];
+      assign b = term[3*k+1];
+      assign c = term[3*k+2];
+      assign term[WORDS+2*k] = a ^ b ^ c;
+      assign term[WORDS+2*k+1] = {a[6:0] & b[6:0] | a[6:0] & c[6:0] | b[6:0] & c[6:0], 1'b0};
+    end
+
+    // add the last two words
+    assign carry_out[0] = term[TERMS-2] & term[TERMS-1];
+    assign pass[0] = term[TERMS-2] | term[TERMS-1];
+    for (genvar level = 1; level < 4; level++) begin : g_prefix
+      localparam int DISTANCE = 1 << (level - 1);
+
+      for (genvar position = 0; position < 8; position++) begin : g_bit
+        if (position < DISTANCE) begin : g_copy
+          assign carry_out[level][position] = carry_out[level-1][position];
+          assign pass[level][position] = pass[level-1][position];
+        end else begin : g_join
+          assign carry_out[level][position] = carry_out[level-1][position]
+                                            | pass[level-1][position] & carry_out[level-1][position-DISTANCE];
+          assign pass[level][position] = pass[level-1][position] & pass[level-1][position-DISTANCE];
+        end
       end
     end
+
+    assign total[j] = term[TERMS-2] ^ term[TERMS-1] ^ {carry_out[3][6:0], 1'b0};
   end
 
-  // Only a full pixel reaches 256, so bit 8 alone marks saturation.
+  // saturate a full pixel
   always_ff @(posedge clk) begin
     for (int j = 0; j < COLUMNS; j++) begin
-      coverage[8*j +: 8] <= total[j][8] ? 8'hFF : total[j][7:0];
+      coverage[8*j +: 8] <= full[j] ? 8'hFF : total[j];
     end
   end
 
