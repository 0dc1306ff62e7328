Record FIFO macro wrapper: two 128 x 64 register files hold one layer's records

diff --git a/rtl/rast_rec_ram.sv b/rtl/rast_rec_ram.sv
new file mode 100644
index 0000000..212468b
--- /dev/null
+++ b/rtl/rast_rec_ram.sv
@@ -0,0 +1,47 @@
+// Record FIFO macro wrapper
+
+module rast_rec_ram #(
+  parameter int WIDTH = 109
+) (
+  input  logic             clk,
+  input  logic             write_enable,
+  input  logic [6:0]       write_address,
+  input  logic [WIDTH-1:0] write_data,
+  input  logic             read_enable,
+  input  logic [6:0]       read_address,
+  output logic [WIDTH-1:0] read_data
+);
+
+  logic [127:0] write_word;
+  logic [127:0] read_word;
+
+  // Pad the record to two macro words, because the macros write whole words
+  // under a mask tied high. A record holds at most 128 bits.
+  assign write_word = 128'(write_data);
+  assign read_data = read_word[WIDTH-1:0];
+
+  fakeregfile_128x64 u_low (
+    .rdata_out (read_word[63:0]),
+    .wdata_in  (write_word[63:0]),
+    .wmask_in  ({64{1'b1}}),
+    .raddr_in  (read_address),
+    .waddr_in  (write_address),
+    .wen_in    (write_enable),
+    .ren_in    (read_enable),
+    .wclk      (clk),
+    .rclk      (clk)
+  );
+
+  fakeregfile_128x64 u_high (
+    .rdata_out (read_word[127:64]),
+    .wdata_in  (write_word[127:64]),
+    .wmask_in  ({64{1'b1}}),
+    .raddr_in  (read_address),
+    .waddr_in  (write_address),
+    .wen_in    (write_enable),
+    .ren_in    (read_enable),
+    .wclk      (clk),
+    .rclk      (clk)
+  );
+
+endmodule
