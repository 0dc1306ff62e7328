Lane bench: directed rounding ties in a case of their own, cases read from the +cases folder, and the pixels of a mismatched word

--- a/model/gen_lane_cases.py
+++ b/model/gen_lane_cases.py
@@ -232,6 +232,127 @@
     ]
 
 
+# Build the rounding tie tiles
+
+# Between them these sets give every class of TIE_CLASSES and NEAR_CLASSES.
+# Ties next to the saturation limits are rare, and each such class has a
+# single pair of coverages in one set.
+TIE_SETS = [
+    model.Transmission(32640, 128, -32640, -32642),
+    model.Transmission(-256, 128, 32640, 32767),
+    model.Transmission(32640, -32640, -32768, 256),
+    model.Transmission(-32639, -32638, 256, -32768),
+]
+TIE_LIMITS = (32765, 32766, 32767, 32768, -32767, -32768, -32769, -32770)
+TIE_CLASSES = [(part, sign, parity) for part in ("re", "im") for sign in ("positive", "negative")
+               for parity in ("even", "odd")]
+TIE_CLASSES += [(part, "limit", lower) for part in ("re", "im") for lower in TIE_LIMITS]
+
+# Sums one set bit above a tie, and multiples of 256, that round to an odd
+# value. Each keeps a different bit of the low byte in the tie test, so a
+# tie test that misses that bit gives an even result.
+NEAR_BYTES = tuple((0x80 + (1 << k)) & 0xFF for k in range(8))
+NEAR_CLASSES = [(part, "near", low) for part in ("re", "im") for low in NEAR_BYTES]
+SUM_CLASSES = TIE_CLASSES + NEAR_CLASSES
+
+
+def sum_class(part, total):
+    lower = (model.ONE if part == "re" else 0) + (total >> 8)
+    low = total & 0xFF
+    if low == 0x80 and lower in TIE_LIMITS:
+        return part, "limit", lower
+    if not -32767 < lower < 32765:
+        return None
+    if low == 0x80:
+        return part, "positive" if total > 0 else "negative", "odd" if lower & 1 else "even"
+    if low in NEAR_BYTES and model.round_even(total) & 1:
+        return part, "near", low
+    return None
+
+
+def sum_pairs(transmission):
+    pairs = {}
+    for shifter in range(model.COVERAGE_MAX + 1):
+        for absorber in range(model.COVERAGE_MAX + 1):
+            totals = model.blend_sums(shifter, absorber, transmission)
+            for part, total in zip(("re", "im"), totals):
+                found = sum_class(part, total)
+                if found:
+                    pairs.setdefault(found, []).append((shifter, absorber))
+    return pairs
+
+
+def pixel_records(lane, column, pixel, coverage):
+    row, x = divmod(pixel, model.TILE_PIXELS)
+    full, part = divmod(coverage, model.SUBROWS)
+    records = []
+    if full:
+        records.append(model.trapezoid(lane, column, 16 * row, 16 * row + full,
+                                       x * PIXEL, 0, (x + 1) * PIXEL, 0))
+    if part:
+        records.append(model.trapezoid(lane, column, 16 * row + full, 16 * row + full + 1,
+                                       x * PIXEL, 0, x * PIXEL + part * PIXEL // 16, 0))
+    return records
+
+
+def tie_tile(lane, column, set_index, classes, pairs):
+    shifter = []
+    absorber = []
+    placed = []
+
+    # Give each class its own word, in all four pixels, and spread the words
+    # over rows and column groups
+    for found in classes:
+        candidates = pairs.get(found)
+        if not candidates:
+            continue
+        word = 6 * SUM_CLASSES.index(found) + set_index + 1
+        chosen = [candidates[j * len(candidates) // model.PIXELS_PER_WORD]
+                  for j in range(model.PIXELS_PER_WORD)]
+        for j, (shifter_coverage, absorber_coverage) in enumerate(chosen):
+            pixel = model.PIXELS_PER_WORD * word + j
+            shifter += pixel_records(lane, column, pixel, shifter_coverage)
+            absorber += pixel_records(lane, column, pixel, absorber_coverage)
+        placed.append((found, word, chosen))
+
+    # Check the coverage that the records give
+    shifter_coverage = model.tile_coverage(shifter)
+    absorber_coverage = model.tile_coverage(absorber)
+    for found, word, chosen in placed:
+        for j, pair in enumerate(chosen):
+            pixel = model.PIXELS_PER_WORD * word + j
+            if (shifter_coverage[pixel], absorber_coverage[pixel]) != pair:
+                raise ValueError("tie pixel %d does not get coverage %s" % (pixel, pair))
+    return shifter, absorber, placed
+
+
+def tie_tiles(lane):
+    tiles = []
+    missing = set(SUM_CLASSES)
+    for set_index, transmission in enumerate(TIE_SETS):
+        # place every tie class that the set gives, and each near class once
+        classes = TIE_CLASSES + [found for found in NEAR_CLASSES if found in missing]
+        tile = tie_tile(lane, 0, set_index, classes, sum_pairs(transmission))
+        missing -= {found for found, _, _ in tile[2]}
+        tiles.append(tile)
+    if missing:
+        raise ValueError("no tie set gives the classes %s" % sorted(missing, key=str))
+    return tiles
+
+
+def describe_ties(tiles):
+    for set_index, (_, _, placed) in enumerate(tiles):
+        for (part, kind, detail), word, chosen in placed:
+            if kind == "limit":
+                name = "%s tie between %d and %d" % (part, detail, detail + 1)
+            elif kind == "near":
+                name = "%s sum with low byte 0x%02x, odd result" % (part, detail)
+            else:
+                name = "%s %s tie, %s below" % (part, kind, detail)
+            pairs = " ".join("%d/%d" % pair for pair in chosen)
+            print("  set %d word %3d: %s, coverages %s" % (set_index, word, name, pairs), flush=True)
+
+
 # Write one case
 
 def with_column(records, column):
@@ -403,6 +524,18 @@
     write_case("replay", shifter, absorber, [apply_now(ROTATED), waiting])
 
 
+def tie_case():
+    lane = 5
+    tiles = tie_tiles(lane)
+    shifter = layer_stream([tile[0] for tile in tiles], lane)
+    absorber = layer_stream([tile[1] for tile in tiles], lane)
+    events = [apply_now(TIE_SETS[0])]
+    events += [apply_now(transmission, shifter, column)
+               for column, transmission in enumerate(TIE_SETS) if column > 0]
+    write_case("tie", shifter, absorber, events)
+    describe_ties(tiles)
+
+
 def sparse_case():
     lane = 0
     pairs = sparse_tiles(lane)
@@ -424,6 +557,7 @@
     sparse_case()
     steep_case()
     replay_case()
+    tie_case()
     print("done", flush=True)
 
 
--- a/tb/rast_lane_tb.sv
+++ b/tb/rast_lane_tb.sv
@@ -81,6 +81,7 @@
   logic [127:0] expected [WORDS_MAX];
   logic [31:0] sizes [4];
   string case_name;
+  string case_root;
   int shifter_count;
   int absorber_count;
   int set_count;
@@ -134,7 +135,7 @@
   // Load a case
   task automatic load_case(string name);
     string directory;
-    directory = {"tests/cases/lane_", name, "/"};
+    directory = {case_root, "/lane_", name, "/"};
     case_name = name;
     foreach (sizes[k])
       sizes[k] = '0;
@@ -183,6 +184,15 @@
     return 16'(column - tag) < 16'h8000;
   endfunction
 
+  // Print each pixel of a word that differs, in decimal
+  task automatic show_pixels(logic [127:0] wanted, logic [127:0] seen);
+    for (int j = 0; j < 4; j++)
+      for (int half = 0; half < 2; half++)
+        if (seen[32*j + 16*half +: 16] !== wanted[32*j + 16*half +: 16])
+          $display("  pixel %0d %s: expected %0d, got %0d", j, half ? "im" : "re",
+                   $signed(wanted[32*j + 16*half +: 16]), $signed(seen[32*j + 16*half +: 16]));
+  endtask
+
   // Check the outputs
   task automatic check_outputs();
     if (judging && in_reset) begin
@@ -222,10 +232,12 @@
       if (pix_valid === 1'b1 && pix_ready) begin
         if (words_seen >= word_count)
           fail($sformatf("extra word %032x", pix_data));
-        else if (pix_data !== expected[words_seen])
+        else if (pix_data !== expected[words_seen]) begin
           fail($sformatf("tile %0d word %0d: expected %032x, got %032x",
                          words_seen / WORDS_PER_TILE, words_seen % WORDS_PER_TILE,
                          expected[words_seen], pix_data));
+          show_pixels(expected[words_seen], pix_data);
+        end
 
         // compare with the first pass
         if (timing_mode == TIMING_RECORD)
@@ -464,9 +476,11 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($urandom(seed));
-    $display("run %s, seed %0d, clock %0.4f ns", test_name, seed, period_ns);
+    $display("run %s, seed %0d, clock %0.4f ns, cases in %s", test_name, seed, period_ns, case_root);
 
     ready_mode = READY_HIGH;
     gap_pct = 0;
@@ -497,6 +511,9 @@
         run_case("workload");
         report_period(1'b1, 1'b1);
       end
+      "tie": begin
+        run_case("tie");
+      end
       "steep", "steep_rate": begin
         run_case("steep");
         report_period(1'b0, test_name == "steep_rate");
