Record input FIFO: the owner recodes a record between the input register and the store

--- a/rtl/rast_rec_fifo.sv
+++ b/rtl/rast_rec_fifo.sv
@@ -8,6 +8,8 @@
   input  logic             rst_n,
   input  logic             in_valid,
   input  logic [WIDTH-1:0] in_data,
+  output logic [WIDTH-1:0] held_data,
+  input  logic [WIDTH-1:0] held_entry,
   output logic             out_valid,
   output logic [WIDTH-1:0] out_data,
   input  logic             out_pop,
@@ -53,6 +55,9 @@
     in_data_q <= in_data;
   end
 
+  // The owner may recode a record between the input register and the store.
+  assign held_data = in_data_q;
+
   // choose the head source
   assign head_open = !out_valid || out_pop;
   assign store_read = head_open && count != '0;
@@ -75,14 +80,14 @@
     if (store_read) begin
       out_data <= store[read_pointer];
     end else if (bypass) begin
-      out_data <= in_data_q;
+      out_data <= held_entry;
     end
   end
 
   // write the store and move its pointers
   always_ff @(posedge clk) begin
     if (store_write) begin
-      store[write_pointer] <= in_data_q;
+      store[write_pointer] <= held_entry;
     end
   end
 
