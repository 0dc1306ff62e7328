Configuration crossing: a set is taken only while none waits for the lanes, a synchronized room level gates the start of each transfer, and a transfer under way across a core reset is answered without a capture

--- a/rtl/rast_cfg_cross.sv
+++ b/rtl/rast_cfg_cross.sv
@@ -27,10 +27,12 @@
   logic             pending;
   logic [CFG_W-1:0] hold_set;
   logic             acknowledge;
+  logic             room;
   logic             reload;
   logic             got_set;
   logic             request_core;
   logic             acknowledge_ring;
+  logic             room_ring;
   logic             reload_ring;
   logic             start;
   logic             capture;
@@ -38,18 +40,20 @@
   logic [CFG_W-1:0] set_data_q;
 
   // Synchronize the handshake and status
+  // Keep the request synchronizer out of the core reset, so that a request
+  // raised before the reset ended is seen in the first cycle after it.
   rast_sync #(.WIDTH(1)) u_request_sync (
     .clk  (clk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d    (request),
     .q    (request_core)
   );
 
-  rast_sync #(.WIDTH(2)) u_ring_sync (
+  rast_sync #(.WIDTH(3)) u_ring_sync (
     .clk  (ring_clk),
     .rst_n(ring_rst_n),
-    .d    ({reload, acknowledge}),
-    .q    ({reload_ring, acknowledge_ring})
+    .d    ({room, reload, acknowledge}),
+    .q    ({room_ring, reload_ring, acknowledge_ring})
   );
 
   rast_sync #(.WIDTH(2)) u_status_sync (
@@ -59,8 +63,8 @@
     .q    ({ring_core_has_set, ring_core_error})
   );
 
-  // Start a transfer once the previous handshake has closed
-  assign start = !request && !acknowledge_ring && committed_valid && (pending || reload_ring);
+  // Start a transfer once the previous handshake has closed and the core has room
+  assign start = !request && !acknowledge_ring && room_ring && committed_valid && (pending || reload_ring);
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -85,23 +89,34 @@
 
   assign set_not_crossed = pending || request;
 
-  // Capture the set and answer
-  assign capture = request_core && !acknowledge;
+  // Capture the set only while none waits for the lanes
+  assign capture = request_core && room;
 
-  // Ask for the reload only once the core reset has ended, so that a commit made during the reset is the set that the ring side sends
+  // Answer every request that arrives while no set waits. Room stays low
+  // after a core reset until a request raised before the reset has dropped,
+  // so that request is answered without a capture.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       acknowledge <= 1'b0;
+      room <= 1'b0;
+    end else begin
+      acknowledge <= request_core && (acknowledge || !set_waiting_q);
+      if (capture) begin
+        room <= 1'b0;
+      end else if (!request_core && (set_taken || !set_waiting_q)) begin
+        room <= 1'b1;
+      end
+    end
+  end
+
+  // Ask for the reload only once the core reset has ended, so that a commit made during the reset is the set that the ring side sends
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       reload <= 1'b0;
       got_set <= 1'b0;
       set_waiting_q <= 1'b0;
     end else begin
       if (capture) begin
-        acknowledge <= 1'b1;
-      end else if (!request_core) begin
-        acknowledge <= 1'b0;
-      end
-      if (capture) begin
         got_set <= 1'b1;
       end
       reload <= !got_set && !capture;
