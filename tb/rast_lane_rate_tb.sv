// Render lane tile-rate testbench

module rast_lane_rate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int COLUMNS = 2;

  localparam int TILE_CYCLES = 1024 / COLUMNS;
  localparam int TILE_WORDS = 256;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_TILES = 16;
  localparam int MAX_WORDS = MAX_TILES * TILE_WORDS;
  localparam int IDLE_LIMIT = 5000;
  localparam int MISMATCH_LIMIT = 8;

  // Clock and reset
  real period_ns = 0.7407;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // Lane ports
  logic [1:0] trap_valid = '0;
  logic [1:0][127:0] trap_data = '0;
  logic [1:0] trap_credit;
  logic cfg_valid = 1'b0;
  logic cfg_now = 1'b0;
  logic [15:0] cfg_tag = '0;
  logic [63:0] cfg_data = '0;
  logic cfg_busy;
  logic [127:0] pix_data;
  logic pix_valid;
  logic pix_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rast_lane #(.COLUMNS(COLUMNS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .trap_shf_valid(trap_valid[0]),
    .trap_shf_data(trap_data[0]),
    .trap_shf_credit(trap_credit[0]),
    .trap_abs_valid(trap_valid[1]),
    .trap_abs_data(trap_data[1]),
    .trap_abs_credit(trap_credit[1]),
    .cfg_valid(cfg_valid),
    .cfg_now(cfg_now),
    .cfg_tag(cfg_tag),
    .cfg_data(cfg_data),
    .cfg_busy(cfg_busy),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string case_dir;
  logic [31:0] case_size [0:4];
  logic [127:0] records [0:2*MAX_RECORDS-1];
  logic [63:0] set_value [0:0];
  logic [127:0] expected [0:MAX_WORDS-1];
  int record_count [2];
  int word_count;
  int tile_count;

  // Run state
  longint cycle = 0;
  bit sending = 1'b0;
  bit judging = 1'b0;
  int sent [2] = '{0, 0};
  int credit_count = 8;
  int credits [2];
  int returned [2] = '{0, 0};
  longint sent_cycle [2][MAX_RECORDS];
  int shortest_loop [2] = '{1000000, 1000000};
  int credit_waits [2] = '{0, 0};
  int words_seen = 0;
  longint tile_done [MAX_TILES];
  longint first_send = -1;
  int idle_cycles = 0;
  bit held_valid = 1'b0;
  logic [127:0] held_data;

  int word_mismatches = 0;
  int rate_misses = 0;
  int other_failures = 0;

  task automatic fail(input string message);
    other_failures++;
    $display("BENCH FAIL [%0d] %s", cycle, message);
  endtask

  // Print each pixel of a word that differs, in decimal
  task automatic show_pixels(input logic [127:0] wanted, input logic [127:0] seen);
    for (int j = 0; j < 4; j++)
      for (int half = 0; half < 2; half++)
        if (seen[32*j + 16*half +: 16] !== wanted[32*j + 16*half +: 16])
          $display("  pixel %0d %s: expected %0d, got %0d", j, half ? "im" : "re",
                   $signed(wanted[32*j + 16*half +: 16]), $signed(seen[32*j + 16*half +: 16]));
  endtask

  // Load the case
  task automatic load_case();
    for (int k = 0; k < 5; k++)
      case_size[k] = '0;
    $readmemh({case_dir, "/size.hex"}, case_size);
    record_count[0] = int'(case_size[1]);
    record_count[1] = int'(case_size[2]);
    word_count = int'(case_size[3]);
    tile_count = int'(case_size[4]);

    // Refuse a missing case or one built for another COLUMNS, which would pass unchecked
    if (int'(case_size[0]) != COLUMNS || record_count[0] <= 0 || record_count[1] <= 0
        || record_count[0] > MAX_RECORDS || record_count[1] > MAX_RECORDS
        || word_count != tile_count * TILE_WORDS || tile_count < 3 || tile_count > MAX_TILES) begin
      $display("BENCH FAIL case %s is missing, too large or not built for COLUMNS = %0d", case_dir,
               COLUMNS);
      $error("unusable case");
      $finish;
    end
    $readmemh({case_dir, "/shifter.hex"}, records, 0, record_count[0] - 1);
    $readmemh({case_dir, "/absorber.hex"}, records, MAX_RECORDS, MAX_RECORDS + record_count[1] - 1);
    $readmemh({case_dir, "/config.hex"}, set_value);
    $readmemh({case_dir, "/expected.hex"}, expected, 0, word_count - 1);
    $display("case %s: COLUMNS %0d, %0d tiles, %0d + %0d records, %0d words, %0d credits", case_dir,
             COLUMNS, tile_count, record_count[0], record_count[1], word_count, credit_count);
  endtask

  // Check the outputs
  task automatic check_outputs();
    for (int layer = 0; layer < 2; layer++) begin
      if (trap_credit[layer] === 1'b1) begin
        if (returned[layer] >= sent[layer]) begin
          fail($sformatf("layer %0d returned a credit for no record", layer));
        end else begin
          if (cycle - sent_cycle[layer][returned[layer]] < shortest_loop[layer])
            shortest_loop[layer] = int'(cycle - sent_cycle[layer][returned[layer]]);
          returned[layer]++;
          credits[layer]++;
        end
      end else if (trap_credit[layer] !== 1'b0) begin
        fail($sformatf("layer %0d credit is unknown", layer));
      end
    end
    if (pix_valid !== 1'b0 && pix_valid !== 1'b1)
      fail("pix_valid is unknown");
    if (held_valid && (pix_valid !== 1'b1 || pix_data !== held_data))
      fail("a stalled word was withdrawn or changed");

    // Compare every word taken
    if (pix_valid === 1'b1 && pix_ready) begin
      if (words_seen >= word_count) begin
        fail($sformatf("extra word %032x", pix_data));
      end else begin
        if (pix_data !== expected[words_seen]) begin
          word_mismatches++;
          if (word_mismatches <= MISMATCH_LIMIT) begin
            $display("MISMATCH tile %0d word %0d: expected %032x, got %032x",
                     words_seen / TILE_WORDS, words_seen % TILE_WORDS, expected[words_seen], pix_data);
            show_pixels(expected[words_seen], pix_data);
          end
        end
        words_seen++;
        if (words_seen % TILE_WORDS == 0) begin
          tile_done[words_seen / TILE_WORDS - 1] = cycle;
          $display("tile %0d delivered at cycle %0d", words_seen / TILE_WORDS - 1, cycle);
        end
      end
      idle_cycles = 0;
    end
    held_valid = pix_valid === 1'b1 && !pix_ready;
    held_data = pix_data;
  endtask

  // Send both layers at one record a cycle while credits allow
  task automatic drive_inputs();
    trap_valid <= '0;
    for (int layer = 0; layer < 2; layer++) begin
      if (!sending || sent[layer] >= record_count[layer])
        continue;
      if (credits[layer] == 0) begin
        credit_waits[layer]++;
        continue;
      end
      trap_valid[layer] <= 1'b1;
      trap_data[layer] <= records[layer * MAX_RECORDS + sent[layer]];
      sent_cycle[layer][sent[layer]] = cycle + 1;
      if (first_send < 0)
        first_send = cycle + 1;
      sent[layer]++;
      credits[layer]--;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (judging) begin
      check_outputs();
      drive_inputs();
      idle_cycles++;
      if (idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("no word for %0d cycles: %0d of %0d words, records sent %0d + %0d, credits %0d + %0d",
                       IDLE_LIMIT, words_seen, word_count, sent[0], sent[1], credits[0], credits[1]));
        $display("BENCH FAIL");
        $error("lane stalled");
        $finish;
      end
    end
  end

  // Measure the tile period
  task automatic report_rate();
    longint interval;
    longint longest;
    real period;

    // Each tile from the third on must follow the one before within the bound. The first
    // interval holds the fill, as the average leaves it out.
    longest = 0;
    for (int k = 2; k < tile_count; k++) begin
      interval = tile_done[k] - tile_done[k - 1];
      if (interval > longest)
        longest = interval;
      if (interval > TILE_CYCLES) begin
        rate_misses++;
        $display("RATE MISS tile %0d took %0d cycles, more than %0d", k, interval, TILE_CYCLES);
      end
    end
    period = real'(tile_done[tile_count - 1] - tile_done[1]) / real'(tile_count - 2);
    if (period > real'(TILE_CYCLES) && rate_misses == 0)
      rate_misses++;
    $display("tile period %0.1f cycles against a bound of %0d (%0.1f%%), longest tile %0d cycles",
             period, TILE_CYCLES, 100.0 * period / real'(TILE_CYCLES), longest);
    $display("shortest credit loop %0d + %0d cycles, cycles waiting for a credit %0d + %0d",
             shortest_loop[0], shortest_loop[1], credit_waits[0], credit_waits[1]);
    $display("FIGURE cycles %0d", tile_done[tile_count - 1] - first_send);
    $display("FIGURE tile_period_cycles %0.1f", period);
    $display("FIGURE tile_bound_cycles %0d", TILE_CYCLES);
    $display("FIGURE longest_tile_cycles %0d", longest);
    $display("FIGURE tile_period_pct %0.1f", 100.0 * period / real'(TILE_CYCLES));
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case=FOLDER given");
      $error("no case");
      $finish;
    end

    // Start with as many credits as the lane's input FIFO holds
    void'($value$plusargs("credits=%d", credit_count));
    credits = '{credit_count, credit_count};
    load_case();

    // Reset, then apply the set at once while the lane is empty
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    judging = 1'b1;
    pix_ready = 1'b1;
    cfg_valid = 1'b1;
    cfg_now = 1'b1;
    cfg_tag = 16'h0000;
    cfg_data = set_value[0];
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_now = 1'b0;
    repeat (2) @(negedge clk);
    if (cfg_busy !== 1'b0)
      fail("cfg_busy is high after a set applied at once");

    // Render the case
    $display("[%0d] sending %0d + %0d records", cycle, record_count[0], record_count[1]);
    sending = 1'b1;
    while (words_seen < word_count)
      @(negedge clk);
    repeat (64) @(negedge clk);
    if (pix_valid !== 1'b0)
      fail("pix_valid high after the last word");
    if (credits[0] != credit_count || credits[1] != credit_count)
      fail($sformatf("credits not all returned: %0d + %0d", credits[0], credits[1]));

    report_rate();
    $display("FIGURE words_checked %0d", words_seen);
    $display("FIGURE word_mismatches %0d", word_mismatches);
    $display("FIGURE rate_misses %0d", rate_misses);
    $display("FIGURE other_failures %0d", other_failures);
    if (word_mismatches == 0 && rate_misses == 0 && other_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d rate misses, %0d words differ, %0d other failures", rate_misses,
               word_mismatches, other_failures);
      $error("lane rate bench failed");
    end
    $finish;
  end

endmodule
