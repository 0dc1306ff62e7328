Top bench: release 2.0's crossing as +test=crossing, also run at the end of +test=ring (three commits over stalled outputs, a fourth that sets the flag, a host that waits for bit 1), each reset alone with sets waiting in the lanes, the core and the node, and the earlier cases that the rule changes

--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -116,6 +116,7 @@
   int seed = 1;
   string case_root = "tests/cases";
   string overrun_case = "";
+  string crossing_case = "";
   logic [31:0] case_size [0:2];
   logic [63:0] set_values [0:MAX_SETS-1];
   logic [127:0] tile_words [0:MAX_TILES*TILE_WORDS-1];
@@ -338,6 +339,11 @@
     end
   endtask
 
+  // First tile column not yet sent since the last core reset
+  function automatic int next_column();
+    return expect_count == 0 ? 0 : expect_column[expect_count - 1] + 1;
+  endfunction
+
   task automatic clear_expectations();
     expect_count = 0;
     lane_entry = '{default: 0};
@@ -1155,13 +1161,14 @@
     wait_tiles(3000);
     check_status(STATUS_PENDING, 1'b0);
 
-    // Commit twice in one core reset. The first set crosses when the reset
-    // ends and renders tile column 0, and the second follows it.
+    // Commit twice in one core reset. From release 2.0 the core discards a
+    // set whose transfer began during the reset, so set 3, the newer one,
+    // renders from tile column 0.
     core_reset_assert();
     commit_set(2);
     stage_set(3);
     commit_set(3);
-    expect_columns(0, 0, 4'b0100);
+    expect_columns(0, 0, 4'b1000);
     send_columns(0, 0);
     core_reset_release();
     wait_sources(3000);
@@ -1172,6 +1179,7 @@
     send_columns(1, 1);
     wait_sources(3000);
     wait_tiles(3000);
+    reset_with_sets_waiting(1'b1);
     finish_run();
   endtask
 
@@ -1217,6 +1225,7 @@
     commit_set(1);
     wait_sources(3000);
     wait_tiles(3000);
+    reset_with_sets_waiting(1'b0);
     finish_run();
   endtask
 
@@ -1371,6 +1380,7 @@
     wait_sources(3000);
     wait_tiles(3000);
     overrun_cases();
+    crossing_cases();
     finish_run();
   endtask
 
@@ -1440,11 +1450,21 @@
   endtask
 
   task automatic overrun_crossed();
+    int column;
     stage_set(2);
     commit_set(2);
     wait_status(STATUS_PENDING, 1'b0, 40);
     commit_set(2);
     check_overrun(1'b0, "after a commit that found STATUS bit 1 clear");
+
+    // Send the next tile column before waiting for bit 1. From release 2.0 the
+    // second set stays in the node while the first waits in the core for a
+    // column that the lanes have not started.
+    column = next_column();
+    expect_columns(column, column, 4'b0110);
+    send_columns(column, column);
+    wait_sources(3000);
+    wait_tiles(3000);
     wait_status(STATUS_PENDING, 1'b0, 40);
     check_overrun(1'b0, "once the second set has crossed");
   endtask
@@ -1614,11 +1634,282 @@
     finish_run();
   endtask
 
+  // Configuration crossing
+
+  // Start from a core reset that takes set 0, with the flag clear and the outputs stalled
+  task automatic crossing_start();
+    write_control(CONTROL_CLEAR);
+    stage_set(0);
+    core_reset_assert();
+    commit_set(0);
+    core_reset_release();
+    wait_set_taken();
+    last_set = 0;
+    set_readies(READY_LOW, 0);
+  endtask
+
+  // Fill both tile buffers of every lane with set 0, give the lanes set 1
+  // for tile column 2 and send that column, then let set 2 cross into the
+  // core, where it waits for the lanes.
+  task automatic hold_two_sets();
+    expect_columns(0, 1, 4'b0001);
+    expect_columns(2, 2, 4'b0010);
+    send_columns(0, 1);
+    wait_sources(3000);
+    repeat (100) @(posedge clk);
+    program_set(1);
+    wait_status(STATUS_PENDING, 1'b0, 40);
+    send_columns(2, 2);
+    program_set(2);
+    wait_status(STATUS_PENDING, 1'b0, 40);
+  endtask
+
+  // Release the outputs and send tile column 3 once set 2 is in the lanes,
+  // then columns 4 and 5 once set 3 is
+  task automatic release_two_sets();
+    $display("[%0d] raising the pixel readies", cycle);
+    set_readies(READY_HIGH, 100);
+    wait_words(2, 1, 3000);
+    wait_status(STATUS_PENDING, 1'b0, 40);
+    repeat (64) @(posedge clk);
+    send_columns(3, 3);
+    wait_words(3, 1, 3000);
+    repeat (64) @(posedge clk);
+    send_columns(4, 5);
+    wait_sources(3000);
+    wait_tiles(3000);
+  endtask
+
+  // Commit three sets, each once bit 1 has cleared, while the lanes cannot
+  // apply set 1. Set 2 must not be replaced by set 3.
+  task automatic crossing_three();
+    logic [15:0] status;
+    hold_two_sets();
+    expect_columns(3, 3, 4'b0100);
+    expect_columns(4, 5, 4'b1000);
+    program_set(3);
+    repeat (20) @(negedge ring_clk);
+    read_status(status);
+    $display("[%0d] STATUS %h after the third commit", cycle, status);
+    release_two_sets();
+    check_overrun(1'b0, "after three commits that each found STATUS bit 1 clear");
+
+    // Judge bit 1 after the pixels, so that a replaced set shows as a pixel first
+    if (status[STATUS_PENDING] !== 1'b1)
+      fail($sformatf("STATUS bit 1 after the third commit, with set 2 waiting in the core: expected 1, got %b (read %h)",
+                     status[STATUS_PENDING], status));
+  endtask
+
+  // A fourth commit while the third set waits in the node replaces it and sets the flag
+  task automatic crossing_fourth();
+    logic [63:0] replaced;
+    hold_two_sets();
+    expect_columns(3, 3, 4'b0100);
+    expect_columns(4, 5, 4'b1000);
+
+    // Commit values that no set of the case has, which must never render
+    replaced = ~set_values[3];
+    for (int s = 0; s < MAX_SETS; s++)
+      if (replaced == set_values[s])
+        fail($sformatf("the replaced values %h equal set %0d of the case", replaced, s));
+    stage_values(replaced);
+    $display("[%0d] committing values %h that the next commit replaces", cycle, replaced);
+    write_control(CONTROL_COMMIT);
+    repeat (20) @(negedge ring_clk);
+    check_status(STATUS_PENDING, 1'b1);
+    check_overrun(1'b0, "after a third commit that found STATUS bit 1 clear");
+
+    stage_set(3);
+    commit_set(3);
+    check_overrun(1'b1, "after a fourth commit with STATUS bit 1 set");
+    check_committed(set_values[3], "after the fourth commit");
+    check_status(STATUS_PENDING, 1'b1);
+
+    release_two_sets();
+    check_overrun(1'b1, "once every set has rendered");
+    write_control(CONTROL_CLEAR);
+    check_overrun(1'b0, "after a write of 0002");
+  endtask
+
+  // Commit while the lanes hold set 1 for a tile column that is not sent, as
+  // a host does that waits for bit 1 before sending the column
+  task automatic crossing_deadlock();
+    logic [15:0] status;
+    set_readies(READY_HIGH, 100);
+    expect_columns(0, 3, 4'b0001);
+    send_columns(0, 3);
+    wait_sources(3000);
+    wait_tiles(3000);
+    program_set(1);
+    wait_status(STATUS_PENDING, 1'b0, 40);
+    stage_set(2);
+    commit_set(2);
+
+    $display("[%0d] waiting for STATUS bit 1 before sending tile column 4", cycle);
+    for (int k = 0; k < 40; k++) begin
+      read_status(status);
+      if (status[STATUS_PENDING] === 1'b0)
+        break;
+    end
+    if (status[STATUS_PENDING] !== 1'b0)
+      fail($sformatf("STATUS bit 1 still set after 40 reads (last %h): set 2 did not cross while the lanes hold set 1 for tile column 4, which the host sends only once bit 1 clears",
+                     status));
+
+    expect_columns(4, 4, 4'b0010);
+    send_columns(4, 4);
+    wait_words(4, 1, 3000);
+    repeat (64) @(posedge clk);
+    expect_columns(5, 6, 4'b0100);
+    send_columns(5, 6);
+    wait_sources(3000);
+    wait_tiles(3000);
+  endtask
+
+  // Send a STATUS read whose first byte the node samples at the next rising ring_clk edge
+  task automatic read_status_next_edge(output logic [15:0] status);
+    int responses_before;
+    int waited;
+    ring_acquire();
+    responses_before = ring_responses;
+    if (ring_clk)
+      @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_data = 8'h00;
+    ring_send_byte({1'b0, ADDRESS_STATUS}, 0);
+    ring_send_byte(8'h00, 0);
+    ring_send_byte(8'h00, 0);
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    waited = 0;
+    while (ring_responses == responses_before) begin
+      @(negedge ring_clk);
+      waited++;
+      if (waited > 8)
+        fail("no response to the STATUS read after the core reset");
+    end
+    status = ring_response;
+    ring_busy = 1'b0;
+  endtask
+
+  // Reset one domain alone while set 1 waits in the lanes, set 2 in the core
+  // and set 3 in the node, with pixels trickling out and records waiting
+  task automatic reset_with_sets_waiting(input logic core);
+    logic [15:0] status;
+    $display("[%0d] %s reset with sets waiting in the lanes, the core and the node", cycle,
+             core ? "core" : "ring");
+    watchdog_cycles = cycle + 40000;
+    crossing_start();
+    set_readies(READY_RANDOM, 4);
+    hold_two_sets();
+    send_columns(3, 3);
+    program_set(3);
+    repeat (20) @(negedge ring_clk);
+    check_status(STATUS_PENDING, 1'b1);
+    check_overrun(1'b0, "after three commits that each found STATUS bit 1 clear");
+    $display("[%0d] words of tile column 0 delivered %0d %0d %0d %0d %0d %0d, streams at records %0d and %0d of %0d and %0d",
+             cycle, lane_word[0], lane_word[1], lane_word[2], lane_word[3], lane_word[4], lane_word[5],
+             source_next[0], source_next[1], source_stop[0], source_stop[1]);
+
+    if (core) begin
+      // The core drops sets 1 and 2, and set 3 stays in the node
+      core_reset_assert();
+      check_status(STATUS_VALID, 1'b1);
+      check_status(STATUS_PENDING, 1'b1);
+      check_status(STATUS_HOLDS_SET, 1'b0);
+
+      // Offer column 0 and a ring access in the first cycle after the reset
+      expect_columns(0, 2, 4'b1000);
+      send_columns(0, 2);
+      core_reset_release();
+      read_status_next_edge(status);
+      $display("[%0d] STATUS %h at the first ring edge after the core reset", cycle, status);
+      set_readies(READY_HIGH, 100);
+      wait_sources(3000);
+      wait_tiles(3000);
+      check_status(STATUS_PENDING, 1'b0);
+      check_status(STATUS_HOLDS_SET, 1'b1);
+      check_overrun(1'b0, "once set 3 has rendered");
+      check_committed(set_values[3], "after the core reset");
+      return;
+    end
+
+    // The node loses set 3, and the core keeps rendering with sets 1 and 2
+    ring_reset_assert();
+    $display("[%0d] ring reset asserted", cycle);
+    repeat (3) begin
+      @(negedge ring_clk);
+      ring_in_valid = 1'b1;
+      ring_in_data = 8'h00;
+    end
+    ring_reset_release();
+    check_status(STATUS_VALID, 1'b0);
+    check_status(STATUS_PENDING, 1'b0);
+    check_status(STATUS_HOLDS_SET, 1'b1);
+    check_overrun(1'b0, "after a ring reset");
+    check_committed('0, "after a ring reset");
+
+    // Set 2 is tagged with column 3 or 4, whichever the dispatcher has not started
+    expect_columns(3, 3, 4'b0110);
+    expect_columns(4, 4, 4'b0100);
+    set_readies(READY_HIGH, 100);
+    wait_words(2, 1, 3000);
+    repeat (64) @(posedge clk);
+    send_columns(4, 4);
+
+    // Commit again, and render tile column 5 with it
+    program_set(3);
+    wait_status(STATUS_PENDING, 1'b0, 40);
+    wait_words(4, 1, 3000);
+    repeat (64) @(posedge clk);
+    expect_columns(5, 5, 4'b1000);
+    send_columns(5, 5);
+    wait_sources(3000);
+    wait_tiles(3000);
+  endtask
+
+  // Run every case in order, or the one that +crossing_case names
+  task automatic crossing_cases();
+    int ran;
+    watchdog_cycles = cycle + 60000;
+    ran = 0;
+    for (int index = 0; index < 3; index++) begin
+      string name;
+      case (index)
+        0: name = "three";
+        1: name = "fourth";
+        default: name = "deadlock";
+      endcase
+      if (crossing_case != "" && crossing_case != name)
+        continue;
+      $display("[%0d] crossing case %s", cycle, name);
+      crossing_start();
+      case (index)
+        0: crossing_three();
+        1: crossing_fourth();
+        default: crossing_deadlock();
+      endcase
+      $display("[%0d] crossing case %s passed", cycle, name);
+      ran++;
+    end
+    if (ran == 0)
+      fail({"unknown crossing case ", crossing_case});
+  endtask
+
+  task automatic test_crossing();
+    load_case("basic", "");
+    start_up();
+    program_set(0);
+    wait_set_taken();
+    crossing_cases();
+    finish_run();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("overrun_case=%s", overrun_case));
+    void'($value$plusargs("crossing_case=%s", crossing_case));
     $display("test %s, seed %0d, clk period %0.4f ns, ring_clk period %0.1f ns, cases in %s", test_name,
              seed, period_ns, RING_PERIOD_NS, case_root);
     case (test_name)
@@ -1635,6 +1926,7 @@
       "stress": test_stress();
       "tie": test_tie();
       "overrun": test_overrun();
+      "crossing": test_crossing();
       default: fail({"unknown test ", test_name});
     endcase
   end
