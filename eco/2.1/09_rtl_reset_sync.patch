Reset synchronizer: assert synchronously, so that the domain sees one timed reset

diff --git a/rtl/rast_reset_sync.sv b/rtl/rast_reset_sync.sv
index eb56088..cfe0680 100644
--- a/rtl/rast_reset_sync.sv
+++ b/rtl/rast_reset_sync.sv
@@ -6,18 +6,15 @@ module rast_reset_sync (
   output logic rst_n_out
 );
 
-  // Assert at once, release on the second clock edge after the input rises.
+  // Assert and release at the second clock edge after the input changes.
+  // Only the first stage samples the pin, so every other register of the
+  // domain sees its reset at one timed edge.
   logic reset_stage1;
   logic reset_stage2;
 
-  always_ff @(posedge clk or negedge rst_n_in) begin
-    if (!rst_n_in) begin
-      reset_stage1 <= 1'b0;
-      reset_stage2 <= 1'b0;
-    end else begin
-      reset_stage1 <= 1'b1;
-      reset_stage2 <= reset_stage1;
-    end
+  always_ff @(posedge clk) begin
+    reset_stage1 <= rst_n_in;
+    reset_stage2 <= reset_stage1;
   end
 
   assign rst_n_out = reset_stage2;
