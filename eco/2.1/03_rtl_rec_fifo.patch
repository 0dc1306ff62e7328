Record FIFO in the macro pair, whose output register is the head, and without its credit output, which the row trimmer now returns

diff --git a/rtl/rast_rec_fifo.sv b/rtl/rast_rec_fifo.sv
index 42c612c..a39aa42 100644
--- a/rtl/rast_rec_fifo.sv
+++ b/rtl/rast_rec_fifo.sv
@@ -1,8 +1,7 @@
 // Record input FIFO
 
 module rast_rec_fifo #(
-  parameter int WIDTH = 109,
-  parameter int DEPTH = 8
+  parameter int WIDTH = 109
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -10,35 +9,19 @@ module rast_rec_fifo #(
   input  logic [WIDTH-1:0] in_data,
   output logic             out_valid,
   output logic [WIDTH-1:0] out_data,
-  input  logic             out_pop,
-  output logic             credit
+  input  logic             out_pop
 );
 
-  // The head register is one of the DEPTH entries, so the store holds one fewer.
-  localparam int STORE = DEPTH - 1;
-  localparam int POINTER_W = STORE > 1 ? $clog2(STORE) : 1;
-  localparam int COUNT_W = $clog2(STORE + 1);
+  // The store is one 128-word macro pair. The sender's credits keep it from
+  // filling, so a write never needs to wait and is never refused.
+  localparam int POINTER_W = 7;
 
-  logic                        in_valid_q;
-  logic [WIDTH-1:0]            in_data_q;
-  logic [STORE-1:0][WIDTH-1:0] store;
-  logic [POINTER_W-1:0]        write_pointer;
-  logic [POINTER_W-1:0]        read_pointer;
-  logic [COUNT_W-1:0]          count;
-  logic                        head_open;
-  logic                        store_read;
-  logic                        bypass;
-  logic                        store_write;
-
-  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
-    logic [POINTER_W-1:0] next;
-    if (pointer == POINTER_W'(STORE - 1)) begin
-      next = '0;
-    end else begin
-      next = pointer + 1'b1;
-    end
-    return next;
-  endfunction
+  logic                 in_valid_q;
+  logic [WIDTH-1:0]     in_data_q;
+  logic [POINTER_W-1:0] write_pointer;
+  logic [POINTER_W-1:0] read_pointer;
+  logic [POINTER_W:0]   count;
+  logic                 store_read;
 
   // register the input
   always_ff @(posedge clk) begin
@@ -53,61 +36,34 @@ module rast_rec_fifo #(
     in_data_q <= in_data;
   end
 
-  // choose the head source
-  assign head_open = !out_valid || out_pop;
-  assign store_read = head_open && count != '0;
-  assign bypass = head_open && count == '0 && in_valid_q;
-
-  // A record sent to a full store is lost, because only a sender that breaks
-  // the credit rule can fill it.
-  assign store_write = in_valid_q && !bypass && (count != COUNT_W'(STORE) || store_read);
-
-  // load the head
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      out_valid <= 1'b0;
-    end else if (head_open) begin
-      out_valid <= count != '0 || in_valid_q;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (store_read) begin
-      out_data <= store[read_pointer];
-    end else if (bypass) begin
-      out_data <= in_data_q;
-    end
-  end
+  // Read the next record whenever the head is free or taken. The macro's
+  // output register is the head and keeps its word while no read is made.
+  assign store_read = count != '0 && (!out_valid || out_pop);
 
-  // write the store and move its pointers
-  always_ff @(posedge clk) begin
-    if (store_write) begin
-      store[write_pointer] <= in_data_q;
-    end
-  end
+  rast_rec_ram #(
+    .WIDTH (WIDTH)
+  ) u_ram (
+    .clk           (clk),
+    .write_enable  (in_valid_q),
+    .write_address (write_pointer),
+    .write_data    (in_data_q),
+    .read_enable   (store_read),
+    .read_address  (read_pointer),
+    .read_data     (out_data)
+  );
 
+  // move the pointers and the head
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_pointer <= '0;
       read_pointer <= '0;
       count <= '0;
+      out_valid <= 1'b0;
     end else begin
-      if (store_write) begin
-        write_pointer <= next_pointer(write_pointer);
-      end
-      if (store_read) begin
-        read_pointer <= next_pointer(read_pointer);
-      end
-      count <= count + COUNT_W'(store_write) - COUNT_W'(store_read);
-    end
-  end
-
-  // return a credit for every record taken from the head
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      credit <= 1'b0;
-    end else begin
-      credit <= out_valid && out_pop;
+      write_pointer <= write_pointer + POINTER_W'(in_valid_q);
+      read_pointer <= read_pointer + POINTER_W'(store_read);
+      count <= count + (POINTER_W + 1)'(in_valid_q) - (POINTER_W + 1)'(store_read);
+      out_valid <= store_read || (out_valid && !out_pop);
     end
   end
 
