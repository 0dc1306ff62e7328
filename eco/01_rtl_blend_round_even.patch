Blend: round ties to even in the registered sum

--- a/rtl/rast_blend.sv
+++ b/rtl/rast_blend.sv
@@ -113,15 +113,23 @@
   // weigh both layers and add
   always_ff @(posedge clk) begin
     for (int j = 0; j < COLUMNS; j++) begin
-      re_sum[j] <= weigh(shf_select[j], shf_full[j], weight[SHF_RE], triple[SHF_RE])
-                 + weigh(abs_select[j], abs_full[j], weight[ABS_RE], triple[ABS_RE])
-                 + RE_BIAS;
-      im_sum[j] <= weigh(shf_select[j], shf_full[j], weight[SHF_IM], triple[SHF_IM])
-                 + weigh(abs_select[j], abs_full[j], weight[ABS_IM], triple[ABS_IM])
-                 + IM_BIAS;
+      re_sum[j] <= round_even(weigh(shf_select[j], shf_full[j], weight[SHF_RE], triple[SHF_RE])
+                            + weigh(abs_select[j], abs_full[j], weight[ABS_RE], triple[ABS_RE])
+                            + RE_BIAS);
+      im_sum[j] <= round_even(weigh(shf_select[j], shf_full[j], weight[SHF_IM], triple[SHF_IM])
+                            + weigh(abs_select[j], abs_full[j], weight[ABS_IM], triple[ABS_IM])
+                            + IM_BIAS);
     end
   end
 
+  // Round ties to even. Both biases add 0x80 below the shift, so a tie (the
+  // exact sum's low byte is 0x80) leaves a biased sum whose low byte is zero
+  // and whose upper part is the larger neighbour. Clearing bit 8 then gives
+  // the even neighbour: an odd upper part drops by one, an even one stays.
+  function automatic logic [27:0] round_even(input logic [27:0] biased);
+    return {biased[27:9], biased[8] & |biased[7:0], biased[7:0]};
+  endfunction
+
   // round and saturate
   always_comb begin
     for (int j = 0; j < COLUMNS; j++) begin
