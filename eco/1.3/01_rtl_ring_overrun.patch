Ring node: the sticky commit overrun flag in STATUS bit 4, cleared by a CONTROL write with bit 1 set

--- a/rtl/rast_ring_node.sv
+++ b/rtl/rast_ring_node.sv
@@ -47,6 +47,7 @@
   logic [15:0] committed_abs_re;
   logic [15:0] committed_abs_im;
   logic        committed_valid_q;
+  logic        overrun_q;
 
   logic [1:0]  byte_index;
   logic        own_packet;
@@ -61,7 +62,7 @@
   logic [15:0] write_data;
   logic [7:0]  forward_byte;
 
-  assign status = {12'h000, core_has_set, core_error, set_not_crossed, committed_valid_q};
+  assign status = {11'h000, overrun_q, core_has_set, core_error, set_not_crossed, committed_valid_q};
 
   // Select the register named by byte 1
   always_comb begin
@@ -179,6 +180,16 @@
     end
   end
 
+  // Flag a commit that replaces a set not yet crossed. The clear of the same
+  // write acts first, so a write of 0x0003 over such a set leaves it set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun_q <= 1'b0;
+    end else if (write_strobe && address == ADDR_CONTROL) begin
+      overrun_q <= (overrun_q && !write_data[1]) || (write_data[0] && set_not_crossed);
+    end
+  end
+
   assign commit = write_strobe && address == ADDR_CONTROL && write_data[0];
   assign committed_valid = committed_valid_q;
   assign committed_set = {committed_abs_im, committed_abs_re, committed_shf_im, committed_shf_re};
