Top bench: the commit overrun flag in STATUS bit 4 and its clear in CONTROL bit 1, as +test=overrun and at the end of +test=ring, with the ring shadow predicting the flag

--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -28,6 +28,11 @@
   localparam int STATUS_PENDING = 1;
   localparam int STATUS_ERROR = 2;
   localparam int STATUS_HOLDS_SET = 3;
+  localparam int STATUS_OVERRUN = 4;
+
+  // CONTROL bits
+  localparam logic [15:0] CONTROL_COMMIT = 16'h0001;
+  localparam logic [15:0] CONTROL_CLEAR = 16'h0002;
 
   // Pixel ready patterns
   localparam int READY_LOW = 0;
@@ -110,6 +115,7 @@
   string test_name = "workload";
   int seed = 1;
   string case_root = "tests/cases";
+  string overrun_case = "";
   logic [31:0] case_size [0:2];
   logic [63:0] set_values [0:MAX_SETS-1];
   logic [127:0] tile_words [0:MAX_TILES*TILE_WORDS-1];
@@ -521,13 +527,23 @@
   logic [15:0] ring_response = '0;
   logic ring_busy = 1'b0;
 
+  // Commit overrun prediction
+  logic overrun_known = 1'b1;
+  logic overrun_flag = 1'b0;
+  logic crossed_known = 1'b0;
+  int crossed_releases = 0;
+  int reset_commit_releases = -1;
+  int core_releases = 0;
+  logic status_settled = 1'b0;
+  int status_releases = 0;
+
   function automatic logic [15:0] shadow_read(input logic [6:0] address, output logic [15:0] mask);
     mask = 16'hFFFF;
     case (address)
       ADDRESS_ID: return BLOCK_ID;
       ADDRESS_STATUS: begin
-        mask = 16'hFFF1;
-        return {15'b0, committed_valid};
+        mask = overrun_known ? 16'hFFF1 : 16'hFFE1;
+        return {11'b0, overrun_flag, 3'b0, committed_valid};
       end
       7'h04, 7'h05, 7'h06, 7'h07: return staged[address - 7'h04];
       7'h08, 7'h09, 7'h0A, 7'h0B: return committed[address - 7'h08];
@@ -535,12 +551,49 @@
     endcase
   endfunction
 
+  // Tell whether STATUS bit 1 is set at a commit, where the bench can know it
+  function automatic void pending_at_commit(output logic known, output logic pending);
+    known = 1'b1;
+    pending = 1'b0;
+    if (!committed_valid)
+      return;
+
+    // A set committed during this core reset cannot cross before it ends
+    pending = 1'b1;
+    if (!rst_n && reset_commit_releases == core_releases)
+      return;
+
+    // A read showed the bit clear, and neither a commit nor the reload after a core reset came since
+    pending = 1'b0;
+    if (crossed_known && crossed_releases == core_releases)
+      return;
+    known = 1'b0;
+  endfunction
+
   function automatic void shadow_write(input logic [6:0] address, input logic [15:0] data);
+    logic known;
+    logic pending;
     if (address >= 7'h04 && address <= 7'h07)
       staged[address - 7'h04] = data;
+
+    // The clear acts before the commit of the same write
+    if (address == ADDRESS_CONTROL && data[1]) begin
+      overrun_known = 1'b1;
+      overrun_flag = 1'b0;
+    end
     if (address == ADDRESS_CONTROL && data[0]) begin
+      pending_at_commit(known, pending);
+      if (known && pending) begin
+        overrun_known = 1'b1;
+        overrun_flag = 1'b1;
+      end else if (!overrun_flag) begin
+        overrun_known = overrun_known && known;
+      end
       committed = staged;
       committed_valid = 1'b1;
+      crossed_known = 1'b0;
+      if (!rst_n)
+        reset_commit_releases = core_releases;
     end
   endfunction
 
@@ -554,6 +607,9 @@
       staged = '{default: '0};
       committed = '{default: '0};
       committed_valid = 1'b0;
+      overrun_known = 1'b1;
+      overrun_flag = 1'b0;
+      crossed_known = 1'b0;
     end else if (ring_edges < 100) begin
       ring_edges++;
     end
@@ -571,6 +627,9 @@
           packet_command = data;
           ring_expected = data;
           packet_read = shadow_read(data[6:0], packet_read_mask);
+          // Trust bit 3 only well after a core reset, since it lags by up to three ring cycles
+          status_settled = rst_n && release_edges >= 100;
+          status_releases = core_releases;
         end
         2: begin
           packet_low = data;
@@ -589,14 +648,29 @@
 
   // Compare what the node forwarded
   always @(negedge ring_clk) begin
+    logic status_low;
+    status_low = ring_taken && packet_byte == 2 && packet_hop == 8'h00 &&
+                 packet_command == {1'b0, ADDRESS_STATUS};
     if (judge_ring) begin
       if (ring_out_valid !== ring_taken)
         fail($sformatf("ring_out_valid %b, expected %b (packet byte %0d)", ring_out_valid,
                        ring_taken, packet_byte));
+      if (status_low && ring_expected_mask[STATUS_OVERRUN] &&
+          ring_out_data[STATUS_OVERRUN] !== ring_expected[STATUS_OVERRUN])
+        fail($sformatf("STATUS bit 4 (commit overrun): expected %b, got %b (STATUS low byte %h)",
+                       ring_expected[STATUS_OVERRUN], ring_out_data[STATUS_OVERRUN], ring_out_data));
       if (ring_taken && (ring_out_data & ring_expected_mask) !== (ring_expected & ring_expected_mask))
         fail($sformatf("ring byte %0d of packet hop %h command %h: expected %h, got %h",
                        packet_byte, packet_hop, packet_command, ring_expected, ring_out_data));
     end
+
+    // Learn that no set waits to cross, once the core has held a set since its last reset
+    if (status_low && status_settled && status_releases == core_releases &&
+        ring_out_data[STATUS_PENDING] === 1'b0 && ring_out_data[STATUS_HOLDS_SET] === 1'b1) begin
+      crossed_known = 1'b1;
+      crossed_releases = status_releases;
+    end
+
     if (ring_taken) begin
       if (packet_byte == 2)
         ring_response[7:0] = ring_out_data;
@@ -745,6 +819,7 @@
     @(posedge clk);
     #(period_ns / 4.0 * 1ns);
     rst_n = 1'b1;
+    core_releases++;
     $display("[%0d] core reset released", cycle);
   endtask
 
@@ -1295,6 +1370,247 @@
     send_columns(3, 4);
     wait_sources(3000);
     wait_tiles(3000);
+    overrun_cases();
+    finish_run();
+  endtask
+
+  // Commit overrun
+
+  task automatic write_control(input logic [15:0] data);
+    $display("[%0d] writing %h to CONTROL", cycle, data);
+    ring_write(ADDRESS_CONTROL, data);
+  endtask
+
+  task automatic check_overrun(input logic value, input string when);
+    logic [15:0] status;
+    read_status(status);
+    $display("[%0d] STATUS %h %s", cycle, status, when);
+    if (status[STATUS_OVERRUN] !== value)
+      fail($sformatf("STATUS bit 4 %s: expected %b, got %b (read %h)", when, value,
+                     status[STATUS_OVERRUN], status));
+  endtask
+
+  task automatic read_committed(output logic [63:0] set);
+    logic [15:0] value;
+    for (int k = 0; k < 4; k++) begin
+      ring_read(ADDRESS_CS_RE + 7'(k), value);
+      set[16*k +: 16] = value;
+    end
+  endtask
+
+  task automatic check_committed(input logic [63:0] wanted, input string when);
+    logic [63:0] seen;
+    read_committed(seen);
+    if (seen !== wanted)
+      fail($sformatf("committed set %s: expected %h, got %h", when, wanted, seen));
+  endtask
+
+  // Start with the flag clear, no set waiting to cross and a set in the core
+  task automatic overrun_start();
+    write_control(CONTROL_CLEAR);
+    wait_set_taken();
+    check_overrun(1'b0, "at the start of the case");
+  endtask
+
+  // Commit during a core reset, so that the set cannot cross before the reset ends
+  task automatic commit_held(input int set);
+    core_reset_assert();
+    stage_set(set);
+    commit_set(set);
+    check_status(STATUS_PENDING, 1'b1);
+  endtask
+
+  task automatic release_core();
+    core_reset_release();
+    wait_set_taken();
+  endtask
+
+  task automatic overrun_quick();
+    commit_held(1);
+    check_overrun(1'b0, "after a commit that found STATUS bit 1 clear");
+    commit_set(1);
+    check_overrun(1'b1, "after a second commit in the same core reset");
+    release_core();
+    check_overrun(1'b1, "once the set has crossed");
+
+    // A later commit leaves the flag set
+    commit_set(1);
+    wait_status(STATUS_PENDING, 1'b0, 40);
+    check_overrun(1'b1, "after a commit over a crossed set");
+  endtask
+
+  task automatic overrun_crossed();
+    stage_set(2);
+    commit_set(2);
+    wait_status(STATUS_PENDING, 1'b0, 40);
+    commit_set(2);
+    check_overrun(1'b0, "after a commit that found STATUS bit 1 clear");
+    wait_status(STATUS_PENDING, 1'b0, 40);
+    check_overrun(1'b0, "once the second set has crossed");
+  endtask
+
+  task automatic overrun_clear();
+    commit_held(1);
+    commit_set(1);
+    check_overrun(1'b1, "after a second commit in the same core reset");
+    release_core();
+    write_control(CONTROL_CLEAR);
+    check_overrun(1'b0, "after a write of 0002");
+
+    // Clear while a set still waits to cross, which must not count as a commit
+    commit_held(1);
+    commit_set(1);
+    check_overrun(1'b1, "after a second commit in the same core reset");
+    write_control(CONTROL_CLEAR);
+    check_overrun(1'b0, "after a write of 0002 with a set not crossed");
+    check_status(STATUS_PENDING, 1'b1);
+    release_core();
+    check_overrun(1'b0, "once the set has crossed");
+  endtask
+
+  task automatic overrun_both();
+    logic [15:0] value;
+    commit_held(1);
+    stage_set(2);
+    write_control(CONTROL_CLEAR | CONTROL_COMMIT);
+    ring_read(ADDRESS_CONTROL, value);
+    check_overrun(1'b1, "after a write of 0003 over a set not crossed");
+    check_committed(set_values[2], "after a write of 0003");
+    stage_set(3);
+    write_control(CONTROL_CLEAR | CONTROL_COMMIT);
+    check_overrun(1'b1, "after a second write of 0003 over a set not crossed");
+    check_committed(set_values[3], "after a second write of 0003");
+    check_status(STATUS_VALID, 1'b1);
+    release_core();
+
+    // Render tile column 0 with the last set committed
+    repeat (64) @(posedge clk);
+    expect_columns(0, 0, 4'b1000);
+    send_columns(0, 0);
+    wait_sources(3000);
+    wait_tiles(3000);
+
+    // Write 0003 over a crossed set
+    stage_set(0);
+    write_control(CONTROL_CLEAR | CONTROL_COMMIT);
+    check_overrun(1'b0, "after a write of 0003 over a crossed set");
+    check_committed(set_values[0], "after a write of 0003 over a crossed set");
+    wait_set_taken();
+  endtask
+
+  task automatic stage_values(input logic [63:0] values);
+    for (int k = 0; k < 4; k++)
+      ring_write(ADDRESS_TS_RE + 7'(k), values[16*k +: 16]);
+  endtask
+
+  task automatic overrun_clear_only();
+    logic [63:0] kept;
+    logic [63:0] other;
+    read_committed(kept);
+    other = ~kept;
+    stage_values(other);
+
+    // Hold the core in reset, so that a stray commit would show in STATUS bit 1
+    core_reset_assert();
+    write_control(CONTROL_CLEAR);
+    check_status(STATUS_PENDING, 1'b0);
+    check_status(STATUS_VALID, 1'b1);
+    check_overrun(1'b0, "after a write of 0002 with the flag clear");
+    check_committed(kept, "after a write of 0002 with the flag clear");
+
+    // Again with the flag set
+    write_control(CONTROL_COMMIT);
+    write_control(CONTROL_COMMIT);
+    check_overrun(1'b1, "after a second commit in the same core reset");
+    stage_values(kept);
+    write_control(CONTROL_CLEAR);
+    check_overrun(1'b0, "after a write of 0002 with the flag set");
+    check_committed(other, "after a write of 0002 with the flag set");
+    check_status(STATUS_VALID, 1'b1);
+    release_core();
+
+    // After a ring reset no set is committed, and a clear must not commit one
+    ring_reset_assert();
+    $display("[%0d] ring reset asserted", cycle);
+    repeat (3) @(negedge ring_clk);
+    ring_reset_release();
+    stage_set(1);
+    write_control(CONTROL_CLEAR);
+    check_status(STATUS_VALID, 1'b0);
+    check_status(STATUS_PENDING, 1'b0);
+    check_committed('0, "after a write of 0002 with no set committed");
+    program_set(1);
+    wait_set_taken();
+  endtask
+
+  task automatic overrun_resets();
+    commit_held(1);
+    commit_set(1);
+    check_overrun(1'b1, "after a second commit in the same core reset");
+    core_reset_release();
+    check_overrun(1'b1, "just after the core reset");
+    wait_set_taken();
+
+    // A core reset alone keeps the flag
+    core_reset_assert();
+    check_overrun(1'b1, "during a core reset");
+    core_reset_release();
+    check_overrun(1'b1, "just after a core reset");
+    wait_set_taken();
+
+    // A ring reset clears it
+    ring_reset_assert();
+    $display("[%0d] ring reset asserted", cycle);
+    repeat (3) @(negedge ring_clk);
+    ring_reset_release();
+    check_overrun(1'b0, "after a ring reset");
+    check_status(STATUS_VALID, 1'b0);
+    program_set(1);
+    wait_set_taken();
+    check_overrun(1'b0, "after a commit that followed the ring reset");
+  endtask
+
+  // Run every case in order, or the one that +overrun_case names
+  task automatic overrun_cases();
+    int ran;
+    ran = 0;
+    watchdog_cycles = cycle + 60000;
+    set_readies(READY_HIGH, 100);
+    for (int index = 0; index < 6; index++) begin
+      string name;
+      case (index)
+        0: name = "quick";
+        1: name = "crossed";
+        2: name = "clear";
+        3: name = "both";
+        4: name = "clear_only";
+        default: name = "resets";
+      endcase
+      if (overrun_case != "" && overrun_case != name)
+        continue;
+      $display("[%0d] overrun case %s", cycle, name);
+      overrun_start();
+      case (index)
+        0: overrun_quick();
+        1: overrun_crossed();
+        2: overrun_clear();
+        3: overrun_both();
+        4: overrun_clear_only();
+        default: overrun_resets();
+      endcase
+      $display("[%0d] overrun case %s passed", cycle, name);
+      ran++;
+    end
+    if (ran == 0)
+      fail({"unknown overrun case ", overrun_case});
+  endtask
+
+  task automatic test_overrun();
+    load_case("basic", "");
+    start_up();
+    program_set(0);
+    wait_set_taken();
+    overrun_cases();
     finish_run();
   endtask
 
@@ -1302,6 +1618,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", case_root));
+    void'($value$plusargs("overrun_case=%s", overrun_case));
     $display("test %s, seed %0d, clk period %0.4f ns, ring_clk period %0.1f ns, cases in %s", test_name,
              seed, period_ns, RING_PERIOD_NS, case_root);
     case (test_name)
@@ -1317,6 +1634,7 @@
       "ring": test_ring();
       "stress": test_stress();
       "tie": test_tie();
+      "overrun": test_overrun();
       default: fail({"unknown test ", test_name});
     endcase
   end
