Dispatcher: credit counters wide enough for 84 records

diff --git a/rtl/rast_dispatch.sv b/rtl/rast_dispatch.sv
index ba9c430..70685b8 100644
--- a/rtl/rast_dispatch.sv
+++ b/rtl/rast_dispatch.sv
@@ -25,7 +25,7 @@ module rast_dispatch
 );
 
   localparam int STREAMS = 2;
-  localparam int CREDIT_W = 4;
+  localparam int CREDIT_W = $clog2(REC_FIFO_DEPTH + 1);
 
   logic [1:0][LANES-1:0][COL_W-1:0]    expected;
   logic [1:0][LANES-1:0][CREDIT_W-1:0] credits;
