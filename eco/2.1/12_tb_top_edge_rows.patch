Top bench: the edge tiles of +test=workload gain a sliver whose rows have no spans at the start of a group, counted as one span a row, and end in a one-span column and a single row, still held to the full tile rate

--- a/tb/gen_edge_case.py
+++ b/tb/gen_edge_case.py
@@ -49,16 +49,45 @@
     return (high - 1) // model.SUBROWS // top.COLUMNS - low // model.SUBROWS // top.COLUMNS + 1
 
 
+# A sliver between two edges in the same 1/16 pixel has rows without spans.
+# It starts a group, so that a span range from the left edge's group to the
+# group before the right edge would wrap around all eight groups.
+SLIVER_ROWS = range(11, 15)
+SLIVER_LEFT = 4 * PIXEL + 40
+
+
+def sliver(lane, column):
+    return model.trapezoid(lane, column, 16 * SLIVER_ROWS[0], 16 * (SLIVER_ROWS[-1] + 1),
+                           SLIVER_LEFT, 0, SLIVER_LEFT + 150, 0)
+
+
+# Close the tile with a column of one span a row and then a single row, so
+# that the walker takes the single row at once and meets the end-of-tile
+# record behind it in the same cycle.
+TAIL_ROWS = range(7, 31)
+
+
+def tail(lane, column):
+    narrow = model.trapezoid(lane, column, 16 * TAIL_ROWS[0], 16 * (TAIL_ROWS[-1] + 1),
+                             12 * PIXEL + 300, 0, 16 * PIXEL - 500, 0)
+    last = model.trapezoid(lane, column, 16 * 31 + 2, 16 * 32, -PIXEL, 0, top.FULL_WIDTH + PIXEL, 0)
+    return [narrow, last]
+
+
 def fill_row(rng, lane, column, row, first_group, last_group):
     return top.row_trapezoid(rng, lane, column, row, 1, first_group, last_group)
 
 
 def edge_layer(rng, lane, column):
-    """Edge shapes plus row trapezoids, 256 spans in all, as at full rate."""
+    """Edge shapes plus row trapezoids, 256 spans in all, as at full rate.
+
+    Each row of the sliver counts as one span, as the rate rule counts it.
+    """
     while True:
-        records = edge_shapes(lane, column)
-        spans = [sum(row_spans(record, row) for record in records)
-                 for row in range(model.TILE_PIXELS)]
+        records = edge_shapes(lane, column) + [sliver(lane, column)]
+        closing = tail(lane, column)
+        spans = [sum(row_spans(record, row) for record in records + closing)
+                 + (row in SLIVER_ROWS) for row in range(model.TILE_PIXELS)]
         for row in range(model.TILE_PIXELS):
             missing = top.GROUPS - spans[row]
             if missing <= 0:
@@ -69,10 +98,10 @@
                 records.append(fill_row(rng, lane, column, row, middle, top.GROUPS - 1))
             else:
                 records.append(fill_row(rng, lane, column, row, 0, missing - 1))
-        if (model.tile_spans(records, top.COLUMNS) == top.SPANS_PER_TILE
-                and len(records) <= top.FULL_RATE_TRAPEZOIDS):
+        if (model.tile_spans(records + closing, top.COLUMNS) + len(SLIVER_ROWS) == top.SPANS_PER_TILE
+                and len(records + closing) <= top.FULL_RATE_TRAPEZOIDS):
             rng.shuffle(records)
-            return records
+            return records + closing
 
 
 def main():
