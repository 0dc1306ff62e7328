Blend: the weighted sum is formed to 26 bits, which holds every sum that weights from 16-bit transmissions give, and only bits 25:8 are registered

--- a/rtl/rast_blend.sv
+++ b/rtl/rast_blend.sv
@@ -19,8 +19,10 @@
 );
 
   // Adding 1.0 before the shift is exact, because 16384 << 8 has no bits below the shift.
-  localparam logic signed [27:0] RE_BIAS = 28'sd4194432;
-  localparam logic signed [27:0] IM_BIAS = 28'sd128;
+  // Weights formed from 16-bit transmissions keep the biased sum below 2^25
+  // in magnitude, so the sum is formed to 26 bits.
+  localparam logic signed [25:0] RE_BIAS = 26'sd4194432;
+  localparam logic signed [25:0] IM_BIAS = 26'sd128;
 
   // weight indices
   localparam int SHF_RE = 0;
@@ -36,25 +38,25 @@
   logic [COLUMNS-1:0]            abs_full;
   logic signed [16:0]            weight [4];
   logic signed [18:0]            triple [4];
-  logic [COLUMNS-1:0][27:0]      re_sum;
-  logic [COLUMNS-1:0][27:0]      im_sum;
+  logic [COLUMNS-1:0][25:8]      re_sum;
+  logic [COLUMNS-1:0][25:8]      im_sum;
 
   // Sum the base-4 rows of a scaled coverage times a weight. Each digit picks
   // 1, 2 or 3 times the weight, and the full coverage of 256 is a row of its own.
-  function automatic logic signed [27:0] weigh(
+  function automatic logic signed [25:0] weigh(
     input logic [3:0][3:1]    select,
     input logic               full,
     input logic signed [16:0] once,
     input logic signed [18:0] thrice
   );
-    logic signed [27:0] total;
+    logic signed [25:0] total;
     logic signed [18:0] row;
-    total = full ? 28'(once) <<< 8 : 28'sd0;
+    total = full ? 26'(once) <<< 8 : 26'sd0;
     for (int d = 0; d < 4; d++) begin
       row = ({19{select[d][1]}} & 19'(once))
           | ({19{select[d][2]}} & (19'(once) <<< 1))
           | ({19{select[d][3]}} & thrice);
-      total = total + (28'(row) <<< (2 * d));
+      total = total + (26'(row) <<< (2 * d));
     end
     return total;
   endfunction
@@ -126,22 +128,22 @@
   // exact sum's low byte is 0x80) leaves a biased sum whose low byte is zero
   // and whose upper part is the larger neighbour. Clearing bit 8 then gives
   // the even neighbour: an odd upper part drops by one, an even one stays.
-  function automatic logic [27:0] round_even(input logic [27:0] biased);
-    return {biased[27:9], biased[8] & |biased[7:0], biased[7:0]};
+  function automatic logic [25:8] round_even(input logic [25:0] biased);
+    return {biased[25:9], biased[8] & |biased[7:0]};
   endfunction
 
   // round and saturate
   always_comb begin
     for (int j = 0; j < COLUMNS; j++) begin
-      pixel_data[32*j +: 16] = saturate(re_sum[j][27:8]);
-      pixel_data[32*j + 16 +: 16] = saturate(im_sum[j][27:8]);
+      pixel_data[32*j +: 16] = saturate(re_sum[j]);
+      pixel_data[32*j + 16 +: 16] = saturate(im_sum[j]);
     end
   end
 
-  function automatic logic [15:0] saturate(input logic signed [19:0] value);
-    if (value > 20'sd32767) begin
+  function automatic logic [15:0] saturate(input logic signed [17:0] value);
+    if (value > 18'sd32767) begin
       return 16'h7FFF;
-    end else if (value < -20'sd32768) begin
+    end else if (value < -18'sd32768) begin
       return 16'h8000;
     end else begin
       return value[15:0];
