Span walker: the rows of a record come decoded from the FIFO, and the walker gives the edge evaluator the far subrow count of the first row

--- a/rtl/rast_span_walker.sv
+++ b/rtl/rast_span_walker.sv
@@ -11,12 +11,15 @@
   input  logic             head_valid,
   input  logic             head_end,
   input  logic [COL_W-1:0] head_column,
-  input  logic [Y_W-1:0]   head_ybot,
-  input  logic [Y_W-1:0]   head_ytop,
+  input  logic             head_empty,
+  input  logic [8:0]       head_ybot,
+  input  logic             head_single,
+  input  logic [4:0]       head_extent,
+  input  logic [3:0]       head_last,
   output logic             head_pop,
   output logic             edge_load,
   output logic [3:0]       load_last_subrow,
-  output logic             load_single,
+  output logic [3:0]       load_far_count,
   output logic             edge_step,
   output logic             step_last,
   output logic             edge_capture,
@@ -38,7 +41,6 @@
   output logic [COL_W-1:0] tile_end_column
 );
 
-  localparam int TILE_SUBROWS = TILE_PX * SUBROWS;
   localparam int SLOTS = (WORD_PX + COLUMNS - 1) / COLUMNS;
   localparam int GROUPS = (TILE_PX / WORD_PX) * SLOTS;
   localparam int GROUP_W = $clog2(GROUPS);
@@ -62,9 +64,7 @@
     logic [COL_W-1:0] column;
   } issue_t;
 
-  logic [Y_W-1:0]     head_top;
-  logic [8:0]         head_last;
-  logic               head_empty;
+  logic               head_skip;
   logic               head_merge;
 
   logic               trap_valid;
@@ -138,9 +138,7 @@
   endfunction
 
   // decode the FIFO head
-  assign head_top = head_ytop > Y_W'(TILE_SUBROWS) ? Y_W'(TILE_SUBROWS) : head_ytop;
-  assign head_last = 9'(head_top - 1'b1);
-  assign head_empty = head_valid && !head_end && head_ybot >= head_top;
+  assign head_skip = head_valid && !head_end && head_empty;
   assign head_merge = head_valid && head_end && trap_valid && !trap_rowless && !trap_end;
 
   // issue from the hold stage
@@ -180,13 +178,13 @@
   assign trap_emit = trap_advance && trap_slot;
   assign trap_done = trap_advance && trap_last_row;
   assign trap_open = !trap_valid || trap_done;
-  assign trap_take = trap_open && head_valid && !head_empty && !head_merge;
-  assign head_pop = head_merge || head_empty || trap_take;
+  assign trap_take = trap_open && head_valid && !head_skip && !head_merge;
+  assign head_pop = head_merge || head_skip || trap_take;
 
   // drive the edge evaluator
   assign edge_load = trap_take && !head_end;
-  assign load_last_subrow = head_last[3:0];
-  assign load_single = head_last[8:4] == head_ybot[8:4];
+  assign load_last_subrow = head_last;
+  assign load_far_count = head_single ? head_extent[3:0] : ~head_ybot[3:0];
   assign edge_step = trap_advance && !trap_last_row;
   assign step_last = trap_rows_left == 5'd1;
   assign edge_capture = trap_emit && trap_spans;
@@ -215,10 +213,10 @@
     if (trap_take) begin
       trap_column <= head_column;
       trap_row <= head_ybot[8:4];
-      trap_rows_left <= head_last[8:4] - head_ybot[8:4];
+      trap_rows_left <= head_single ? 5'd0 : head_extent - head_ybot[8:4] - 5'(head_last == 4'd15);
       trap_first <= 1'b1;
       trap_low <= head_ybot[3:0];
-      trap_high <= head_last[3:0];
+      trap_high <= head_last;
     end else begin
       if (head_merge) begin
         trap_column <= head_column;
