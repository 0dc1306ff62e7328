Span walker: the first row's subrow range no longer goes to the edge evaluator

diff --git a/rtl/rast_span_walker.sv b/rtl/rast_span_walker.sv
index 2b5d56c..8a9e404 100644
--- a/rtl/rast_span_walker.sv
+++ b/rtl/rast_span_walker.sv
@@ -15,8 +15,6 @@ module rast_span_walker
   input  logic [Y_W-1:0]   head_ytop,
   output logic             head_pop,
   output logic             edge_load,
-  output logic [3:0]       load_last_subrow,
-  output logic             load_single,
   output logic             edge_step,
   output logic             step_last,
   output logic             edge_capture,
@@ -185,8 +183,6 @@ module rast_span_walker
 
   // drive the edge evaluator
   assign edge_load = trap_take && !head_end;
-  assign load_last_subrow = head_last[3:0];
-  assign load_single = head_last[8:4] == head_ybot[8:4];
   assign edge_step = trap_advance && !trap_last_row;
   assign step_last = trap_rows_left == 5'd1;
   assign edge_capture = trap_emit && trap_spans;
