Row trimmer: each trapezoid starts and ends at its run of subrows that can cover the tile, with its first row's edges prepared

diff --git a/rtl/rast_row_trim.sv b/rtl/rast_row_trim.sv
new file mode 100644
index 0000000..593a43b
--- /dev/null
+++ b/rtl/rast_row_trim.sv
@@ -0,0 +1,315 @@
+// Record row trimmer
+
+module rast_row_trim
+  import rast_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  rst_n,
+  input  logic                  in_valid,
+  input  logic [REC_GEOM_W-1:0] in_data,
+  output logic                  in_pop,
+  output logic                  out_valid,
+  output trim_t                 out_data,
+  input  logic                  out_pop,
+  output logic                  credit
+);
+
+  // Ten stages take one step each of two binary searches over the tile's
+  // 512 subrows, from 2^9 subrows down to one, and the last prepares the
+  // edges of the first row.
+  localparam int STAGES = TRIM_STAGES;
+  localparam int SEARCH_STAGES = STAGES - 1;
+
+  // A left edge at the tile's right side covers nothing, and neither does a
+  // right edge short of the first 1/16 pixel, where the evaluator clamps.
+  localparam logic signed [POSITION_W-1:0] RIGHT_LIMIT = POSITION_W'(TILE_PX * X_PX);
+  localparam logic signed [POSITION_W-1:0] LEFT_LIMIT = POSITION_W'(X_PX / 16);
+
+  typedef struct packed {
+    logic                         tile_end;
+    logic [Y_W-1:0]               ybot;
+    logic [Y_W-1:0]               ytop;
+    logic signed [X_W-1:0]        left;
+    logic signed [X_W-1:0]        left_slope;
+    logic signed [X_W-1:0]        right;
+    logic signed [X_W-1:0]        right_slope;
+  } record_t;
+
+  typedef struct packed {
+    logic                         tile_end;
+    logic [Y_W-1:0]               ybot;
+    logic [Y_W-1:0]               ytop;
+    logic signed [POSITION_W-1:0] left;
+    logic signed [X_W-1:0]        left_slope;
+    logic signed [POSITION_W-1:0] right;
+    logic signed [X_W-1:0]        right_slope;
+  } trimmed_t;
+
+  // Each search keeps the count of leading subrows that pass its test and
+  // both edges at the last of them.
+  typedef struct packed {
+    logic [Y_W-1:0]               count;
+    logic signed [POSITION_W-1:0] left;
+    logic signed [POSITION_W-1:0] right;
+  } search_t;
+
+  typedef struct packed {
+    record_t                      record;
+    logic [Y_W-1:0]               subrows;
+    logic                         left_rises;
+    logic                         right_falls;
+    logic                         width_grows;
+    search_t                      low;
+    search_t                      high;
+  } stage_t;
+
+  record_t                        head;
+  logic [Y_W-1:0]                 head_top;
+  logic [Y_W-1:0]                 head_subrows;
+  search_t                        head_start;
+  stage_t                         first;
+  stage_t                         stage [SEARCH_STAGES-1];
+  stage_t                         step [SEARCH_STAGES];
+  trimmed_t                       trimmed;
+  logic [STAGES-1:0]              valid;
+  logic [STAGES-1:0]              open;
+  logic [STAGES-1:0]              bubble_from;
+  stage_t                         last_stage;
+  stage_t                         last_step;
+  logic                           low_counted;
+  logic                           high_counted;
+  logic signed [POSITION_W-1:0]   left_once;
+  logic signed [POSITION_W-1:0]   left_twice;
+  logic signed [POSITION_W-1:0]   right_once;
+  logic signed [POSITION_W-1:0]   right_twice;
+  logic [Y_W-1:0]                 low_start;
+  logic [Y_W-1:0]                 high_start;
+  logic [Y_W-1:0]                 first_top;
+  logic [8:0]                     first_last;
+  logic                           first_single;
+  logic signed [4:0]              first_low;
+  logic signed [4:0]              first_high;
+  logic signed [4:0]              first_end;
+  logic signed [POSITION_W-1:0]   left_far_row;
+  logic signed [POSITION_W-1:0]   right_far_row;
+  logic signed [POSITION_W-1:0]   left_far_last;
+  logic signed [POSITION_W-1:0]   right_far_last;
+  logic [9:0]                     first_least;
+  logic [9:0]                     first_greatest;
+
+  // Test one subrow. The low search counts subrows before the trapezoid
+  // enters the tile, which fail a test that later subrows pass; the high
+  // search counts subrows that pass every test that later subrows fail.
+  function automatic logic before_entry(input stage_t entry, input logic signed [POSITION_W-1:0] left,
+                                        input logic signed [POSITION_W-1:0] right);
+    logic past_right;
+    logic short_of_left;
+    logic closed;
+    past_right = left >= RIGHT_LIMIT;
+    short_of_left = right < LEFT_LIMIT;
+    closed = right <= left;
+    return (entry.left_rises && past_right) || (entry.right_falls && short_of_left) || (entry.width_grows && closed);
+  endfunction
+
+  function automatic logic before_exit(input stage_t entry, input logic signed [POSITION_W-1:0] left,
+                                       input logic signed [POSITION_W-1:0] right);
+    logic past_right;
+    logic short_of_left;
+    logic closed;
+    past_right = left >= RIGHT_LIMIT;
+    short_of_left = right < LEFT_LIMIT;
+    closed = right <= left;
+    return !((!entry.left_rises && past_right) || (!entry.right_falls && short_of_left) || (!entry.width_grows && closed));
+  endfunction
+
+  // Try 2^k more subrows in both searches
+  function automatic stage_t search_step(input stage_t entry, input int k);
+    stage_t                       result;
+    logic [Y_W:0]                 low_try;
+    logic [Y_W:0]                 high_try;
+    logic signed [POSITION_W-1:0] left_move;
+    logic signed [POSITION_W-1:0] right_move;
+    logic signed [POSITION_W-1:0] low_left;
+    logic signed [POSITION_W-1:0] low_right;
+    logic signed [POSITION_W-1:0] high_left;
+    logic signed [POSITION_W-1:0] high_right;
+    result = entry;
+    left_move = POSITION_W'(entry.record.left_slope) <<< k;
+    right_move = POSITION_W'(entry.record.right_slope) <<< k;
+    low_try = {1'b0, entry.low.count} + (Y_W + 1)'(1 << k);
+    high_try = {1'b0, entry.high.count} + (Y_W + 1)'(1 << k);
+    low_left = entry.low.left + left_move;
+    low_right = entry.low.right + right_move;
+    high_left = entry.high.left + left_move;
+    high_right = entry.high.right + right_move;
+    if (low_try <= {1'b0, entry.subrows} && before_entry(entry, low_left, low_right)) begin
+      result.low.count = low_try[Y_W-1:0];
+      result.low.left = low_left;
+      result.low.right = low_right;
+    end
+    if (high_try <= {1'b0, entry.subrows} && before_exit(entry, high_left, high_right)) begin
+      result.high.count = high_try[Y_W-1:0];
+      result.high.left = high_left;
+      result.high.right = high_right;
+    end
+    return result;
+  endfunction
+
+  // decode the FIFO head
+  assign head = in_data;
+  assign head_top = head.ytop > Y_W'(TILE_PX * SUBROWS) ? Y_W'(TILE_PX * SUBROWS) : head.ytop;
+  assign head_subrows = head.ybot < head_top ? head_top - head.ybot : '0;
+
+  // Both searches start one subrow above ybot, where no subrow has been counted.
+  assign head_start.count = '0;
+  assign head_start.left = POSITION_W'(head.left) - POSITION_W'(head.left_slope);
+  assign head_start.right = POSITION_W'(head.right) - POSITION_W'(head.right_slope);
+
+  assign first.record = head;
+  assign first.subrows = head_subrows;
+  assign first.left_rises = head.left_slope < 0;
+  assign first.right_falls = head.right_slope > 0;
+  assign first.width_grows = head.right_slope > head.left_slope;
+  assign first.low = head_start;
+  assign first.high = head_start;
+
+  // search steps
+  assign step[0] = search_step(first, SEARCH_STAGES - 1);
+  for (genvar s = 1; s < SEARCH_STAGES; s++) begin : g_step
+    assign step[s] = search_step(stage[s-1], SEARCH_STAGES - 1 - s);
+  end
+
+  // A stage moves on while any stage from it to the output is empty or the
+  // walker takes the output, so bubbles close up and every stage holds a
+  // record that the credits count.
+  always_comb begin
+    bubble_from[STAGES-1] = !valid[STAGES-1];
+    for (int s = STAGES - 2; s >= 0; s--) begin
+      bubble_from[s] = !valid[s] || bubble_from[s+1];
+    end
+  end
+
+  assign open = bubble_from | {STAGES{out_pop}};
+  assign in_pop = open[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      valid <= '0;
+    end else begin
+      if (open[0]) begin
+        valid[0] <= in_valid;
+      end
+      for (int s = 1; s < STAGES; s++) begin
+        if (open[s]) begin
+          valid[s] <= valid[s-1];
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (open[0]) begin
+      stage[0] <= step[0];
+    end
+    for (int s = 1; s < SEARCH_STAGES - 1; s++) begin
+      if (open[s]) begin
+        stage[s] <= step[s];
+      end
+    end
+  end
+
+  // Start the trapezoid at its first subrow in the tile and end it after its
+  // last. The last step is folded in: its edges move one subrow past the
+  // last subrow counted, or two when the step counts one more, and both sums
+  // are formed beside the step to keep them off its compare.
+  assign last_stage = stage[SEARCH_STAGES-2];
+  assign last_step = step[SEARCH_STAGES-1];
+  assign low_counted = last_step.low.count != last_stage.low.count;
+  assign left_once = last_stage.low.left + POSITION_W'(last_stage.record.left_slope);
+  assign left_twice = last_stage.low.left + (POSITION_W'(last_stage.record.left_slope) <<< 1);
+  assign right_once = last_stage.low.right + POSITION_W'(last_stage.record.right_slope);
+  assign right_twice = last_stage.low.right + (POSITION_W'(last_stage.record.right_slope) <<< 1);
+  assign low_start = last_stage.record.ybot + last_stage.low.count;
+  assign high_start = last_stage.record.ybot + last_stage.high.count;
+  assign high_counted = last_step.high.count != last_stage.high.count;
+
+  always_ff @(posedge clk) begin
+    if (open[SEARCH_STAGES-1]) begin
+      trimmed.tile_end <= last_stage.record.tile_end;
+      trimmed.ybot <= low_counted ? low_start + 1'b1 : low_start;
+      trimmed.ytop <= high_counted ? high_start + 1'b1 : high_start;
+      trimmed.left <= low_counted ? left_twice : left_once;
+      trimmed.left_slope <= last_stage.record.left_slope;
+      trimmed.right <= low_counted ? right_twice : right_once;
+      trimmed.right_slope <= last_stage.record.right_slope;
+    end
+  end
+
+  // subrow offsets in the first row
+  assign first_top = trimmed.ytop > Y_W'(TILE_PX * SUBROWS) ? Y_W'(TILE_PX * SUBROWS) : trimmed.ytop;
+  assign first_last = 9'(first_top - 1'b1);
+  assign first_single = first_last[8:4] == trimmed.ybot[8:4];
+  assign first_low = $signed({1'b0, trimmed.ybot[3:0]});
+  assign first_high = $signed({1'b0, 4'd15 - trimmed.ybot[3:0]});
+  assign first_end = $signed({1'b0, first_last[3:0]});
+
+  // The far subrow of the first row is subrow 15, or the subrow below ytop
+  // in a single row. Each is one sum of the record's fields rather than the
+  // row base plus an offset, which would put two carries in a row.
+  assign left_far_row = trimmed.left + trimmed.left_slope * first_high;
+  assign right_far_row = trimmed.right + trimmed.right_slope * first_high;
+  assign left_far_last = trimmed.left + trimmed.left_slope * first_end - trimmed.left_slope * first_low;
+  assign right_far_last = trimmed.right + trimmed.right_slope * first_end - trimmed.right_slope * first_low;
+
+  // An edge is monotonic in y, so its least and greatest positions in a row
+  // lie at the near or far covered subrow, and the near one of the first
+  // row is ybot itself.
+  always_comb begin
+    if (trimmed.left_slope >= 0) begin
+      first_least = tile_edge(trimmed.left);
+    end else if (first_single) begin
+      first_least = tile_edge(left_far_last);
+    end else begin
+      first_least = tile_edge(left_far_row);
+    end
+  end
+
+  always_comb begin
+    if (trimmed.right_slope < 0) begin
+      first_greatest = tile_edge(trimmed.right);
+    end else if (first_single) begin
+      first_greatest = tile_edge(right_far_last);
+    end else begin
+      first_greatest = tile_edge(right_far_row);
+    end
+  end
+
+  // prepare the first row
+  always_ff @(posedge clk) begin
+    if (open[STAGES-1]) begin
+      out_data.tile_end <= trimmed.tile_end;
+      out_data.ybot <= trimmed.ybot;
+      out_data.ytop <= trimmed.ytop;
+      out_data.left_slope <= trimmed.left_slope;
+      out_data.right_slope <= trimmed.right_slope;
+      out_data.left_base <= trimmed.left - trimmed.left_slope * first_low;
+      out_data.right_base <= trimmed.right - trimmed.right_slope * first_low;
+      out_data.left_last_offset <= trimmed.left_slope * first_end;
+      out_data.right_last_offset <= trimmed.right_slope * first_end;
+      out_data.least_left <= first_least;
+      out_data.greatest_right <= first_greatest;
+    end
+  end
+
+  assign out_valid = valid[STAGES-1];
+
+  // return a credit for every record taken from the output
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit <= 1'b0;
+    end else begin
+      credit <= out_valid && out_pop;
+    end
+  end
+
+endmodule
