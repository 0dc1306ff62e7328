Model: round the blend's exact sums to even on ties

--- a/model/rast_model.py
+++ b/model/rast_model.py
@@ -148,13 +148,20 @@
     return max(-32768, min(32767, value))
 
 
-def blend(shifter, absorber, transmission):
+def round_even(value):
+    return (value + 127 + ((value >> 8) & 1)) >> 8
+
+
+def blend_sums(shifter, absorber, transmission):
     cs = shifter + (shifter >> 7)
     ca = absorber + (absorber >> 7)
     t = transmission
-    re = sat16(ONE + ((cs * (t.tsr - ONE) + ca * (t.tar - t.tsr) + 128) >> 8))
-    im = sat16((cs * t.tsi + ca * (t.tai - t.tsi) + 128) >> 8)
-    return re, im
+    return cs * (t.tsr - ONE) + ca * (t.tar - t.tsr), cs * t.tsi + ca * (t.tai - t.tsi)
+
+
+def blend(shifter, absorber, transmission):
+    total_re, total_im = blend_sums(shifter, absorber, transmission)
+    return sat16(ONE + round_even(total_re)), sat16(round_even(total_im))
 
 
 def pack_transmission(transmission):
--- a/model/README.rst
+++ b/model/README.rst
@@ -17,6 +17,8 @@
 ``unpack_record``          ``Record`` from a 128-bit value
 ``trapezoid_coverage``     1,024 pixel coverages of one trapezoid, 0 to 256
 ``tile_coverage``          saturating sum of a layer's trapezoids, 0 to 255
+``blend_sums``             exact sums ``(xre, xim)`` of one pixel's blend
+``round_even``             an exact sum divided by 256, ties to even
 ``blend``                  ``(re, im)`` of one pixel from both coverages
 ``pixel_words``            the 256 words of a tile, 128 bits each
 ``set_for_column``         transmission set in force for a tile column
