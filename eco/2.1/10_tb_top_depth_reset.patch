Top bench: release 2.1's input FIFOs of 84 records in +test=empty_stall (172 empty tile columns, 156 of them made by the bench), the ring node's reset at the third ring_clk edge after the fall, and +test=stress sending tile column 8 before it waits for STATUS bit 1

--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -11,8 +11,10 @@
   localparam int MAX_SETS = 4;
   localparam int MAX_TILES = 64;
   localparam int MAX_RECORDS = 4096;
-  localparam int MAX_ENTRIES = 64;
+  localparam int MAX_ENTRIES = 192;
   localparam int FULL_RATE_CYCLES = 256;
+  localparam int FIFO_RECORDS = 84;
+  localparam logic [127:0] UNCOVERED_WORD = {4{16'h0000, 16'h4000}};
   localparam real RING_PERIOD_NS = 10.0;
 
   // Ring register addresses
@@ -123,6 +125,7 @@
   logic [15:0] tile_index [0:MAX_SETS*LANES*INDEX_COLUMNS-1];
   logic [127:0] stream_records [0:2*MAX_RECORDS-1];
   logic [31:0] stream_start [0:2*INDEX_COLUMNS+1];
+  int empty_columns = 0;
 
   // Run state
   longint cycle = 0;
@@ -185,13 +188,21 @@
              case_size[2]);
   endtask
 
+  // Find a record of the case, or of the empty columns appended after it
   function automatic int start_of(input int layer, input int column);
+    int case_columns;
+    case_columns = int'(case_size[0]);
+    if (column > case_columns && column <= case_columns + empty_columns)
+      return int'(stream_start[layer * (INDEX_COLUMNS + 1) + case_columns]) +
+             (column - case_columns) * LANES;
     return int'(stream_start[layer * (INDEX_COLUMNS + 1) + column]);
   endfunction
 
   function automatic logic [127:0] expected_word(input int set, input int lane, input int column,
                                                  input int word);
     int tile;
+    if (empty_columns > 0 && column >= int'(case_size[0]))
+      return UNCOVERED_WORD;
     tile = int'(tile_index[(set * LANES + lane) * INDEX_COLUMNS + column]);
     return tile_words[tile * TILE_WORDS + word];
   endfunction
@@ -314,6 +325,32 @@
     return record;
   endfunction
 
+  // Append empty tile columns to both streams, each an end-of-tile record for
+  // every lane in turn. The case's own tiles must be empty too.
+  task automatic append_empty_columns(input int count);
+    int first;
+    int base;
+    first = int'(case_size[0]);
+    for (int lane = 0; lane < LANES; lane++)
+      for (int column = 0; column < first; column++)
+        for (int word = 0; word < TILE_WORDS; word++)
+          if (expected_word(0, lane, column, word) !== UNCOVERED_WORD)
+            fail($sformatf("case tile of lane %0d column %0d is not empty at word %0d", lane, column,
+                           word));
+    for (int layer = 0; layer < 2; layer++) begin
+      base = start_of(layer, first);
+      if (base + count * LANES > MAX_RECORDS)
+        fail("too many empty tile columns for the stream");
+      for (int column = 0; column < count; column++)
+        for (int lane = 0; lane < LANES; lane++)
+          stream_records[layer * MAX_RECORDS + base + column * LANES + lane] =
+            make_record(1'b1, lane, first + column);
+    end
+    empty_columns = count;
+    $display("[%0d] appended %0d empty tile columns, %0d to %0d", cycle, count, first,
+             first + count - 1);
+  endtask
+
   // Expected tiles
 
   int expect_count = 0;
@@ -516,7 +553,7 @@
 
   // Ring monitor and register shadow
 
-  int ring_edges = 0;
+  logic [1:0] ring_reset_stages = 2'b00;
   logic ring_taken = 1'b0;
   logic [7:0] ring_expected = '0;
   logic [7:0] ring_expected_mask = '0;
@@ -607,8 +644,14 @@
   always @(posedge ring_clk) begin
     logic [7:0] data;
     logic local_read;
-    if (!ring_rst_n) begin
-      ring_edges = 0;
+    logic in_reset;
+
+    // Follow the pin through the node's two synchronizer stages. The bench
+    // moves it only at falling edges, so the node enters and leaves reset at
+    // the third rising edge after it.
+    in_reset = !ring_reset_stages[1];
+    ring_reset_stages = {ring_reset_stages[0], ring_rst_n};
+    if (in_reset) begin
       packet_byte = 0;
       staged = '{default: '0};
       committed = '{default: '0};
@@ -616,10 +659,8 @@
       overrun_known = 1'b1;
       overrun_flag = 1'b0;
       crossed_known = 1'b0;
-    end else if (ring_edges < 100) begin
-      ring_edges++;
     end
-    ring_taken = ring_rst_n && ring_edges >= 3 && ring_in_valid;
+    ring_taken = !in_reset && ring_in_valid;
     if (ring_taken) begin
       data = ring_in_data;
       local_read = packet_hop == 8'h00 && !packet_command[7];
@@ -810,6 +851,20 @@
     $display("[%0d] ring node answered ID %h at the third edge after its reset", cycle, id);
   endtask
 
+  // Reset the ring while a byte is offered at every edge. The node forwards
+  // the first two, which start a packet, then its reset ends that packet at
+  // the third edge and it ignores four more bytes before the release.
+  task automatic ring_reset_with_bytes();
+    ring_reset_assert();
+    $display("[%0d] ring reset asserted", cycle);
+    repeat (5) begin
+      ring_in_valid = 1'b1;
+      ring_in_data = 8'h00;
+      @(negedge ring_clk);
+    end
+    ring_reset_release();
+  endtask
+
   task automatic core_reset_assert();
     @(posedge clk);
     #(period_ns / 4.0 * 1ns);
@@ -1015,24 +1070,32 @@
     finish_run();
   endtask
 
+  // Stall every pixel output with twice as many empty tile columns as the
+  // lanes can take, which is two closed tiles and a full input FIFO each
   task automatic test_empty_stall();
+    int held;
+    int last;
+    held = FIFO_RECORDS + 2;
+    last = 2 * held - 1;
     load_case("empty", "");
+    append_empty_columns(last + 1 - int'(case_size[0]));
+    watchdog_cycles = longint'(last + 1) * FULL_RATE_CYCLES + 10000;
     start_up();
     program_set(0);
     wait_set_taken();
     set_readies(READY_LOW, 0);
-    expect_columns(0, 15, 4'b0001);
+    expect_columns(0, last, 4'b0001);
 
     // Run the shifter stream far ahead of the absorber stream
-    $display("[%0d] sending 16 empty tile columns with every pixel ready low", cycle);
-    send_layer(0, 0, 15);
+    $display("[%0d] sending %0d empty tile columns with every pixel ready low", cycle, last + 1);
+    send_layer(0, 0, last);
     repeat (200) @(posedge clk);
 
     // Allow the two records that the input buffer takes before ready falls
     if (source_next[0] < start_of(0, 1) || source_next[0] > start_of(0, 1) + 2)
       fail($sformatf("shifter stream at record %0d before the absorber closed tile column 0, expected %0d to %0d",
                      source_next[0], start_of(0, 1), start_of(0, 1) + 2));
-    send_layer(1, 0, 15);
+    send_layer(1, 0, last);
     repeat (3) begin
       repeat (400) @(posedge clk);
       check_status(STATUS_ERROR, 1'b0);
@@ -1041,9 +1104,15 @@
              source_next[0], source_next[1], source_stop[0]);
     if (source_next[0] == source_stop[0] || source_next[1] == source_stop[1])
       fail("the stalled outputs never held a stream back");
+
+    // Check that the credits let every lane fill its FIFO before a stream stopped
+    for (int layer = 0; layer < 2; layer++)
+      if (source_next[layer] < start_of(layer, held))
+        fail($sformatf("stream %0d held back at record %0d, before the %0d records of tile columns 0 to %0d",
+                       layer, source_next[layer], start_of(layer, held), held - 1));
     set_readies(READY_HIGH, 100);
-    wait_sources(5000);
-    wait_tiles(5000);
+    wait_sources((last + 1) * FULL_RATE_CYCLES);
+    wait_tiles((last + 1) * FULL_RATE_CYCLES);
     finish_run();
   endtask
 
@@ -1195,14 +1264,7 @@
     expect_columns(0, 5, 4'b0001);
     send_columns(0, 5);
     wait_source_record(0, start_of(0, 2), 3000);
-    ring_reset_assert();
-    $display("[%0d] ring reset asserted", cycle);
-    repeat (3) begin
-      @(negedge ring_clk);
-      ring_in_valid = 1'b1;
-      ring_in_data = 8'h00;
-    end
-    ring_reset_release();
+    ring_reset_with_bytes();
     check_status(STATUS_VALID, 1'b0);
     check_status(STATUS_HOLDS_SET, 1'b1);
     ring_read(ADDRESS_TS_RE, value);
@@ -1271,8 +1333,9 @@
     set_readies(READY_RANDOM, 70);
     expect_columns(0, 0, 4'b0001);
     expect_columns(1, 7, 4'b1111);
-    expect_columns(8, 8, 4'b1100);
-    expect_columns(9, 9, 4'b1000);
+    expect_columns(8, 8, 4'b1110);
+    expect_columns(9, 9, 4'b1100);
+    expect_columns(10, 10, 4'b1000);
     send_columns(0, 7);
     fork
       wait_sources(12000);
@@ -1284,12 +1347,19 @@
       end
     join
 
-    // The last set may wait until the lanes start tile column 8 with the one before it
-    wait_status(STATUS_PENDING, 1'b0, 40);
+    // Send tile column 8 before waiting for bit 1. Every record of columns 0
+    // to 7 can be dispatched before set 1 arrives, so set 1 may wait for
+    // column 8, with set 2 in the core and set 3 in the node, and bit 1 then
+    // clears only once the lanes start that column.
     send_columns(8, 8);
     wait_words(8, 1, 6000);
-    repeat (64) @(posedge clk);
+    wait_status(STATUS_PENDING, 1'b0, 40);
+
+    // Set 2 may wait for column 9, so set 3 is sure to apply from column 10
     send_columns(9, 9);
+    wait_words(9, 1, 6000);
+    repeat (64) @(posedge clk);
+    send_columns(10, 10);
     wait_sources(6000);
     wait_tiles(8000);
     finish_run();
@@ -1834,14 +1904,7 @@
     end
 
     // The node loses set 3, and the core keeps rendering with sets 1 and 2
-    ring_reset_assert();
-    $display("[%0d] ring reset asserted", cycle);
-    repeat (3) begin
-      @(negedge ring_clk);
-      ring_in_valid = 1'b1;
-      ring_in_data = 8'h00;
-    end
-    ring_reset_release();
+    ring_reset_with_bytes();
     check_status(STATUS_VALID, 1'b0);
     check_status(STATUS_PENDING, 1'b0);
     check_status(STATUS_HOLDS_SET, 1'b1);
