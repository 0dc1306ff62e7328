Record FIFO without its credit output, which the row trimmer now returns

diff --git a/rtl/rast_rec_fifo.sv b/rtl/rast_rec_fifo.sv
index 42c612c..c9580b9 100644
--- a/rtl/rast_rec_fifo.sv
+++ b/rtl/rast_rec_fifo.sv
@@ -10,8 +10,7 @@ module rast_rec_fifo #(
   input  logic [WIDTH-1:0] in_data,
   output logic             out_valid,
   output logic [WIDTH-1:0] out_data,
-  input  logic             out_pop,
-  output logic             credit
+  input  logic             out_pop
 );
 
   // The head register is one of the DEPTH entries, so the store holds one fewer.
@@ -102,13 +101,4 @@ module rast_rec_fifo #(
     end
   end
 
-  // return a credit for every record taken from the head
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      credit <= 1'b0;
-    end else begin
-      credit <= out_valid && out_pop;
-    end
-  end
-
 endmodule
