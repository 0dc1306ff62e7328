Top bench: the rounding ties in all six lanes after the workload and as a test of their own, cases read from the +cases folder, and the pixels of a mismatched word

--- a/model/gen_top_cases.py
+++ b/model/gen_top_cases.py
@@ -7,6 +7,7 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
+import gen_lane_cases as lane_cases
 import rast_model as model
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -243,11 +244,19 @@
     write_case("empty", empty, empty, columns, BASIC_SETS[:1], [("", False)])
 
 
+def tie_case():
+    tiles = lane_cases.tie_tiles(0)
+    shifter = [[tile[0] for tile in tiles] for _ in range(LANES)]
+    absorber = [[tile[1] for tile in tiles] for _ in range(LANES)]
+    write_case("tie", shifter, absorber, len(tiles), lane_cases.TIE_SETS, [("", False)])
+
+
 def main():
     print("writing top-level cases into %s" % CASES, flush=True)
     workload_case()
     basic_case()
     empty_case()
+    tie_case()
     print("done", flush=True)
 
 
--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -109,6 +109,7 @@
   // Case data
   string test_name = "workload";
   int seed = 1;
+  string case_root = "tests/cases";
   logic [31:0] case_size [0:2];
   logic [63:0] set_values [0:MAX_SETS-1];
   logic [127:0] tile_words [0:MAX_TILES*TILE_WORDS-1];
@@ -160,7 +161,7 @@
 
   task automatic load_case(input string name, input string order);
     string directory;
-    directory = {"tests/cases/top_", name, "/"};
+    directory = {case_root, "/top_", name, "/"};
     case_size[0] = '0;
     $readmemh({directory, "size.hex"}, case_size);
     $readmemh({directory, "sets.hex"}, set_values);
@@ -337,6 +338,15 @@
     lane_word = '{default: 0};
   endtask
 
+  // Print each pixel of a word that differs, in decimal
+  task automatic show_pixels(input logic [127:0] wanted, input logic [127:0] seen);
+    for (int j = 0; j < 4; j++)
+      for (int half = 0; half < 2; half++)
+        if (seen[32*j + 16*half +: 16] !== wanted[32*j + 16*half +: 16])
+          $display("  pixel %0d %s: expected %0d, got %0d", j, half ? "im" : "re",
+                   $signed(wanted[32*j + 16*half +: 16]), $signed(seen[32*j + 16*half +: 16]));
+  endtask
+
   // Compare one pixel word with every set that the tile may still use
   task automatic check_word(input int lane, input logic [127:0] data);
     int entry;
@@ -358,6 +368,7 @@
         remaining[s] = 1'b1;
     if (remaining == '0) begin
       expected = expected_word(lowest_set(lane_sets[lane]), lane, column, lane_word[lane]);
+      show_pixels(expected, data);
       fail($sformatf("pix%0d tile column %0d word %0d: expected %h (set %0d of %b), got %h",
                      lane, column, lane_word[lane], expected, lowest_set(lane_sets[lane]),
                      lane_sets[lane], data));
@@ -792,6 +803,12 @@
     $display("FIGURE steady_start_ns %0.1f", done_time[LANES] / 1ns);
     $display("FIGURE steady_end_ns %0.1f", done_time[9 * LANES] / 1ns);
     edge_rate();
+
+    // Round ties in every lane, after a core reset
+    core_reset_assert();
+    load_case("tie", "");
+    core_reset_release();
+    render_ties();
     finish_run();
   endtask
 
@@ -816,6 +833,26 @@
     end
   endtask
 
+  // Render each tile column of rounding ties with its own set, in all six lanes
+  task automatic render_ties();
+    for (int set = 0; set < int'(case_size[1]); set++) begin
+      program_set(set);
+      wait_set_taken();
+      expect_columns(set, set, MAX_SETS'(1) << set);
+      send_columns(set, set);
+      wait_sources(3000);
+      wait_tiles(3000);
+    end
+  endtask
+
+  task automatic test_tie();
+    load_case("tie", "");
+    start_up();
+    set_readies(READY_HIGH, 100);
+    render_ties();
+    finish_run();
+  endtask
+
   task automatic test_tile_order();
     longint first;
     load_case("workload", "tiles_");
@@ -1264,8 +1301,9 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    $display("test %s, seed %0d, clk period %0.4f ns, ring_clk period %0.1f ns", test_name, seed,
-             period_ns, RING_PERIOD_NS);
+    void'($value$plusargs("cases=%s", case_root));
+    $display("test %s, seed %0d, clk period %0.4f ns, ring_clk period %0.1f ns, cases in %s", test_name,
+             seed, period_ns, RING_PERIOD_NS, case_root);
     case (test_name)
       "workload": test_workload();
       "tile_order": test_tile_order();
@@ -1278,6 +1316,7 @@
       "commit_stall": test_commit_stall();
       "ring": test_ring();
       "stress": test_stress();
+      "tie": test_tie();
       default: fail({"unknown test ", test_name});
     endcase
   end
