Lane bench: +test=steep_rate also renders, after a core reset, six tiles of one-span trapezoids in bursts behind short rectangles, each tile closed by a single row behind a one-span column and an empty trapezoid, and holds them to the full tile rate

--- a/tb/rast_lane_tb.sv
+++ b/tb/rast_lane_tb.sv
@@ -517,6 +517,13 @@
       "steep", "steep_rate": begin
         run_case("steep");
         report_period(1'b0, test_name == "steep_rate");
+        // repeat the rate check on bursts of one-span trapezoids
+        if (test_name == "steep_rate") begin
+          $display("core reset at cycle %0d, then tiles of short trapezoids in bursts", cycle);
+          core_reset(4, "burst");
+          run_case("burst", 1'b1);
+          report_period(1'b0, 1'b1);
+        end
       end
       "random_a", "random_b": begin
         ready_mode = READY_RANDOM;
--- a/model/gen_lane_cases.py
+++ b/model/gen_lane_cases.py
@@ -512,6 +512,36 @@
     write_case("steep", shifter, absorber, [apply_now(SKEWED)])
 
 
+# Build a full-rate tile of short trapezoids in bursts, ending in one row
+
+def burst_tile(lane, column, first_row):
+    # Eight one-span rows behind each rectangle are taken one a cycle, so the
+    # records that waited in the trimmer behind the rectangle must have
+    # closed up.
+    records = []
+    for block in range(7):
+        row = (first_row + 3 * block) % 30
+        records.append(rectangle(lane, column, row, 3, 0, model.TILE_PIXELS))
+        if block < 6:
+            records += [rectangle(lane, column, (row + 3 + k) % 32, 1, 4 * k, 1) for k in range(8)]
+
+    # A column of one span a row lets the walker take the last row at once.
+    # The empty trapezoid after it costs no cycle, because the walker still
+    # holds that row, and it puts the end-of-tile record behind the row's
+    # spans, which the record must join.
+    records.append(rectangle(lane, column, 0, 32, 12, 4))
+    records.append(rectangle(lane, column, 31, 1, 0, model.TILE_PIXELS))
+    records.append(model.trapezoid(lane, column, 200, 200, 0, 0, FULL_WIDTH, 0))
+    return records
+
+
+def burst_case():
+    lane = 1
+    shifter = layer_stream([burst_tile(lane, 0, 5 * k) for k in range(6)], lane)
+    absorber = layer_stream([burst_tile(lane, 0, 7 * k + 2) for k in range(6)], lane)
+    write_case("burst", shifter, absorber, [apply_now(GRAZING)])
+
+
 def replay_case():
     rng = random.Random(71)
     lane = 4
@@ -557,6 +587,7 @@
     sparse_case()
     steep_case()
     replay_case()
+    burst_case()
     tie_case()
     print("done", flush=True)
 
