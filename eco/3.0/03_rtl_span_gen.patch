Span generator: the rows of a record decoded behind the FIFO's input register, in place of ytop and bit 9 of ybot

--- a/rtl/rast_span_gen.sv
+++ b/rtl/rast_span_gen.sv
@@ -22,9 +22,15 @@
   input  logic                 scan_en
 );
 
-  // The FIFO keeps the end flag above the geometry fields.
+  // The FIFO keeps the end flag above the geometry fields, and the rows of
+  // the record, decoded, in place of ytop and bit 9 of ybot.
   localparam int ENTRY_W = REC_YBOT_HI + 2;
   localparam int ENTRY_END = ENTRY_W - 1;
+  localparam int ENTRY_EMPTY = REC_YBOT_HI;
+  localparam int ENTRY_SINGLE = REC_YTOP_HI;
+  localparam int ENTRY_EXTENT_HI = REC_YTOP_HI - 1;
+  localparam int ENTRY_EXTENT_LO = REC_YTOP_LO + 4;
+  localparam int ENTRY_LAST_HI = REC_YTOP_LO + 3;
   localparam int CLIP_LATENCY = 2;
 
   typedef struct packed {
@@ -33,13 +39,28 @@
     logic [SUBROWS-1:0]      covered;
   } edges_t;
 
+  logic [Y_W-1:0]              rec_ybot;
+  logic [Y_W-1:0]              rec_ytop;
+  logic                        rec_empty;
+  logic                        rec_row_start;
+  logic [4:0]                  rec_propagate;
+  logic [4:0]                  rec_either;
+  logic                        rec_open_single;
+  logic [3:0]                  rec_subrows;
+  logic [4:0]                  rec_open_extent;
+  logic                        rec_last_row;
+  logic [3:0]                  rec_last;
+  logic                        rec_single;
+  logic [4:0]                  rec_extent;
   logic [ENTRY_W-1:0]          entry;
+  logic [ENTRY_W-1:0]          held;
+  logic [ENTRY_W-1:0]          stored;
   logic                        head_valid;
   logic [ENTRY_W-1:0]          head;
   logic                        head_pop;
   logic                        edge_load;
   logic [3:0]                  load_last_subrow;
-  logic                        load_single;
+  logic [3:0]                  load_far_count;
   logic                        edge_step;
   logic                        step_last;
   logic                        edge_capture;
@@ -58,12 +79,51 @@
   edges_t                      queue_edges;
   edges_t                      next_edges;
 
+  // Decode the rows of a record behind the FIFO's input register, before it
+  // is stored, which keeps the decode off both the record pins and the load
+  // of the edge evaluator. A record with ybot at or above ytop has no rows.
+  assign rec_ybot = held[REC_YBOT_HI:REC_YBOT_LO];
+  assign rec_ytop = held[REC_YTOP_HI:REC_YTOP_LO];
+  assign rec_empty = rec_ybot[9] || (!rec_ytop[9] && rec_ybot[8:0] >= rec_ytop[8:0]);
+
+  // The record lies in a single row when the row of ytop - 1 is that of
+  // ybot. When ytop opens a row, that is ytop's row + ~ybot's row == 0,
+  // which is tested without a carry chain: a sum bit is zero when its
+  // propagate equals the carry in, and the carry out is then the OR of the
+  // addend bits.
+  assign rec_row_start = rec_ytop[3:0] == 4'd0;
+  assign rec_propagate = rec_ytop[8:4] ^ ~rec_ybot[8:4];
+  assign rec_either = rec_ytop[8:4] | ~rec_ybot[8:4];
+  assign rec_open_single = rec_row_start ? rec_propagate == {rec_either[3:0], 1'b0}
+                                         : rec_ytop[8:4] == rec_ybot[8:4];
+
+  // In a single row the extent counts the subrows above ybot, -1 - ybot being
+  // the complement of ybot. Otherwise it is ytop's row.
+  assign rec_subrows = rec_ytop[3:0] + ~rec_ybot[3:0];
+  assign rec_open_extent = rec_open_single ? {1'b0, rec_subrows} : rec_ytop[8:4];
+
+  // Clamp ytop to the tile last, so that the clamp does not lead the sums.
+  // The last subrow of the tile is 511, and 512 opens row 0 modulo 32.
+  assign rec_last_row = &rec_ybot[8:4];
+  assign rec_last = rec_ytop[9] ? 4'd15 : rec_ytop[3:0] - 1'b1;
+  assign rec_single = rec_ytop[9] ? rec_last_row : rec_open_single;
+  assign rec_extent = !rec_ytop[9] ? rec_open_extent : rec_last_row ? {1'b0, ~rec_ybot[3:0]} : 5'd0;
+
   // An end-of-tile record carries its tile column in the sr field, which it
   // does not use otherwise.
   assign entry[ENTRY_END] = rec_data[REC_EOT];
   assign entry[REC_YBOT_HI:COL_W] = rec_data[REC_YBOT_HI:COL_W];
   assign entry[COL_W-1:0] = rec_data[REC_EOT] ? rec_data[REC_COL_HI:REC_COL_LO] : rec_data[COL_W-1:0];
 
+  // store the decoded rows in place of ytop and bit 9 of ybot
+  assign stored[ENTRY_END] = held[ENTRY_END];
+  assign stored[ENTRY_EMPTY] = rec_empty;
+  assign stored[REC_YBOT_HI-1:REC_YBOT_LO] = rec_ybot[8:0];
+  assign stored[ENTRY_SINGLE] = rec_single;
+  assign stored[ENTRY_EXTENT_HI:ENTRY_EXTENT_LO] = rec_extent;
+  assign stored[ENTRY_LAST_HI:REC_YTOP_LO] = rec_last;
+  assign stored[REC_XL_HI:0] = held[REC_XL_HI:0];
+
   rast_rec_fifo #(
     .WIDTH (ENTRY_W),
     .DEPTH (REC_FIFO_DEPTH)
@@ -72,6 +132,8 @@
     .rst_n     (rst_n),
     .in_valid  (rec_valid),
     .in_data   (entry),
+    .held_data (held),
+    .held_entry (stored),
     .out_valid (head_valid),
     .out_data  (head),
     .out_pop   (head_pop),
@@ -87,12 +149,15 @@
     .head_valid      (head_valid),
     .head_end        (head[ENTRY_END]),
     .head_column     (head[COL_W-1:0]),
-    .head_ybot       (head[REC_YBOT_HI:REC_YBOT_LO]),
-    .head_ytop       (head[REC_YTOP_HI:REC_YTOP_LO]),
+    .head_empty      (head[ENTRY_EMPTY]),
+    .head_ybot       (head[REC_YBOT_HI-1:REC_YBOT_LO]),
+    .head_single     (head[ENTRY_SINGLE]),
+    .head_extent     (head[ENTRY_EXTENT_HI:ENTRY_EXTENT_LO]),
+    .head_last       (head[ENTRY_LAST_HI:REC_YTOP_LO]),
     .head_pop        (head_pop),
     .edge_load       (edge_load),
     .load_last_subrow (load_last_subrow),
-    .load_single     (load_single),
+    .load_far_count  (load_far_count),
     .edge_step       (edge_step),
     .step_last       (step_last),
     .edge_capture    (edge_capture),
@@ -119,7 +184,7 @@
     .load             (edge_load),
     .load_subrow      (head[REC_YBOT_LO +: 4]),
     .load_last_subrow (load_last_subrow),
-    .load_single      (load_single),
+    .load_far_count   (load_far_count),
     .load_left        (head[REC_XL_HI:REC_XL_LO]),
     .load_left_slope  (head[REC_SL_HI:REC_SL_LO]),
     .load_right       (head[REC_XR_HI:REC_XR_LO]),
