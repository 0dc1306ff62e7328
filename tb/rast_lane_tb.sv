// Render lane testbench

module rast_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORDS_MAX = 1024;
  localparam int SETS_MAX = 16;
  localparam int WORDS_MAX = 4096;
  localparam int WORDS_PER_TILE = 256;
  localparam int CREDITS = 8;
  localparam int STALL_LIMIT = 6000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 10;

  localparam int WAIT_IDLE_SET = 0;
  localparam int REPLACE_WAITING = 1;
  localparam int APPLY_NOW_IDLE = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG_STALLS = 2;

  localparam int TIMING_FREE = 0;
  localparam int TIMING_RECORD = 1;
  localparam int TIMING_MATCH = 2;

  // Clock and reset
  real period_ns = 0.7407;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

  // Lane ports
  logic trap_shf_valid = 1'b0;
  logic [127:0] trap_shf_data = '0;
  logic trap_shf_credit;
  logic trap_abs_valid = 1'b0;
  logic [127:0] trap_abs_data = '0;
  logic trap_abs_credit;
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

  rast_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .trap_shf_valid(trap_shf_valid),
    .trap_shf_data(trap_shf_data),
    .trap_shf_credit(trap_shf_credit),
    .trap_abs_valid(trap_abs_valid),
    .trap_abs_data(trap_abs_data),
    .trap_abs_credit(trap_abs_credit),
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
  logic [127:0] shifter_records [RECORDS_MAX];
  logic [127:0] absorber_records [RECORDS_MAX];
  logic [127:0] sets [SETS_MAX];
  logic [127:0] expected [WORDS_MAX];
  logic [31:0] sizes [4];
  string case_name;
  int shifter_count;
  int absorber_count;
  int set_count;
  int word_count;

  // Run state
  string test_name;
  int seed;
  int ready_mode;
  int gap_pct;
  bit sending;
  bit judging;
  bit in_reset;
  int cycle;
  int idle_cycles;
  int errors;

  int shifter_sent;
  int absorber_sent;
  int shifter_closed;
  int absorber_closed;
  int shifter_credits;
  int absorber_credits;
  int words_seen;
  int next_set;
  int set_spacing;
  int set_cycle;
  bit set_waiting;
  int waiting_tag;

  bit held_valid;
  logic [127:0] held_data;
  int stall_left;
  int burst_left;
  int tile_done [64];
  int case_start;
  int timing_mode;
  int word_cycles [WORDS_MAX];

  task automatic fail(string message);
    $display("BENCH FAIL %s: cycle %0d, case %s, word %0d: %s", test_name, cycle, case_name,
             words_seen, message);
    errors++;
    $error("lane bench mismatch");
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // Load a case
  task automatic load_case(string name);
    string directory;
    directory = {"tests/cases/lane_", name, "/"};
    case_name = name;
    foreach (sizes[k])
      sizes[k] = '0;
    $readmemh({directory, "size.hex"}, sizes);
    shifter_count = int'(sizes[0]);
    absorber_count = int'(sizes[1]);
    set_count = int'(sizes[2]);
    word_count = int'(sizes[3]);

    // Refuse a missing or oversized case, because an empty one would pass unchecked
    if (shifter_count <= 0 || absorber_count <= 0 || set_count <= 0 || word_count <= 0
        || shifter_count > RECORDS_MAX || absorber_count > RECORDS_MAX
        || set_count > SETS_MAX || word_count > WORDS_MAX) begin
      $display("BENCH FAIL %s: case %s is missing or does not fit the bench", test_name, name);
      $error("unusable case");
      $finish;
    end
    $readmemh({directory, "shifter.hex"}, shifter_records, 0, shifter_count - 1);
    $readmemh({directory, "absorber.hex"}, absorber_records, 0, absorber_count - 1);
    $readmemh({directory, "config.hex"}, sets, 0, set_count - 1);
    $readmemh({directory, "expected.hex"}, expected, 0, word_count - 1);
    shifter_sent = 0;
    absorber_sent = 0;
    shifter_closed = 0;
    absorber_closed = 0;
    words_seen = 0;
    next_set = 0;
    set_spacing = 0;
    set_cycle = cycle;
    set_waiting = 1'b0;
    idle_cycles = 0;
    case_start = cycle;
    $display("case %s: %0d + %0d records, %0d sets, %0d words", name, shifter_count,
             absorber_count, set_count, word_count);
  endtask

  function automatic int set_before(int k);
    return int'(sets[k][111:96]);
  endfunction

  function automatic int set_mode(int k);
    return int'(sets[k][81:80]);
  endfunction

  function automatic bit column_reached(int column, int tag);
    return 16'(column - tag) < 16'h8000;
  endfunction

  // Check the outputs
  task automatic check_outputs();
    if (judging && in_reset) begin
      if (pix_valid !== 1'b0)
        fail("pix_valid is not low in reset");
      if (trap_shf_credit !== 1'b0 || trap_abs_credit !== 1'b0)
        fail("credit pulse in reset");
      if (cfg_busy !== 1'b0)
        fail("cfg_busy is not low in reset");
    end

    if (judging && !in_reset) begin
      if (trap_shf_credit === 1'b1)
        shifter_credits++;
      if (trap_abs_credit === 1'b1)
        absorber_credits++;
      if (trap_shf_credit !== 1'b0 && trap_shf_credit !== 1'b1)
        fail("trap_shf_credit is unknown");
      if (trap_abs_credit !== 1'b0 && trap_abs_credit !== 1'b1)
        fail("trap_abs_credit is unknown");
      if (shifter_credits > CREDITS)
        fail("more shifter credits returned than records sent");
      if (absorber_credits > CREDITS)
        fail("more absorber credits returned than records sent");
      if (pix_valid !== 1'b0 && pix_valid !== 1'b1)
        fail("pix_valid is unknown");
      if (cfg_busy !== 1'b0 && cfg_busy !== 1'b1)
        fail("cfg_busy is unknown");

      // Hold a stalled word
      if (held_valid && pix_valid !== 1'b1)
        fail("pix_valid fell before the word was taken");
      else if (held_valid && pix_data !== held_data)
        fail($sformatf("stalled word changed from %032x to %032x", held_data, pix_data));

      // Compare every transferred word
      if (pix_valid === 1'b1 && pix_ready) begin
        if (words_seen >= word_count)
          fail($sformatf("extra word %032x", pix_data));
        else if (pix_data !== expected[words_seen])
          fail($sformatf("tile %0d word %0d: expected %032x, got %032x",
                         words_seen / WORDS_PER_TILE, words_seen % WORDS_PER_TILE,
                         expected[words_seen], pix_data));

        // compare with the first pass
        if (timing_mode == TIMING_RECORD)
          word_cycles[words_seen] = cycle - case_start;
        else if (timing_mode == TIMING_MATCH && words_seen < word_count
                 && word_cycles[words_seen] != cycle - case_start)
          fail($sformatf("word came %0d cycles after the start, %0d in the first pass",
                         cycle - case_start, word_cycles[words_seen]));

        if (words_seen % WORDS_PER_TILE == 0 && set_waiting
            && column_reached(words_seen / WORDS_PER_TILE, waiting_tag)) begin
          if (cfg_busy !== 1'b0)
            fail($sformatf("cfg_busy still high when column %0d leaves", waiting_tag));
          set_waiting = 1'b0;
        end
        words_seen++;
        idle_cycles = 0;
        if (words_seen % WORDS_PER_TILE == 0) begin
          tile_done[(words_seen / WORDS_PER_TILE - 1) % 64] = cycle;
          $display("tile %0d of %s delivered at cycle %0d", words_seen / WORDS_PER_TILE - 1,
                   case_name, cycle);
        end
      end
      held_valid = pix_valid === 1'b1 && !pix_ready;
      held_data = pix_data;

      // Hold cfg_busy while a set waits
      if (cycle >= set_cycle + 2) begin
        if (set_waiting && !column_reached(words_seen / WORDS_PER_TILE + 1, waiting_tag)
            && cfg_busy !== 1'b1)
          fail($sformatf("cfg_busy low while the set for column %0d waits", waiting_tag));
        if (!set_waiting && cfg_busy !== 1'b0)
          fail("cfg_busy high with no set waiting");
      end
    end else begin
      held_valid = 1'b0;
    end

    if (cycle > CYCLE_LIMIT)
      fail("cycle limit reached");
    idle_cycles++;
    if (sending && idle_cycles > STALL_LIMIT) begin
      fail($sformatf("watchdog: no word for %0d cycles (sent %0d + %0d, credits %0d + %0d)",
                     STALL_LIMIT, shifter_sent, absorber_sent, shifter_credits,
                     absorber_credits));
      idle_cycles = 0;
    end
  endtask

  // Drive records, sets and pix_ready
  task automatic drive_inputs();
    bit shifter_go;
    bit absorber_go;
    bit shifter_held;
    bit deliver;
    int mode;

    trap_shf_valid <= 1'b0;
    trap_abs_valid <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_now <= 1'b0;
    if (set_spacing > 0)
      set_spacing--;

    if (sending && !in_reset) begin
      // Deliver the next set
      shifter_held = 1'b0;
      if (next_set < set_count && shifter_sent >= set_before(next_set)) begin
        mode = set_mode(next_set);
        shifter_held = 1'b1;
        deliver = 1'b0;
        if (set_spacing == 0) begin
          if (mode == WAIT_IDLE_SET)
            deliver = cfg_busy === 1'b0;
          else if (mode == REPLACE_WAITING)
            deliver = 1'b1;
          else
            deliver = cfg_busy === 1'b0 && words_seen == shifter_closed * WORDS_PER_TILE;
        end
        if (deliver) begin
          shifter_held = 1'b0;
          if (mode == REPLACE_WAITING && cfg_busy !== 1'b1)
            fail("cfg_busy low before a replacing set");
          cfg_valid <= 1'b1;
          cfg_now <= mode == APPLY_NOW_IDLE;
          cfg_tag <= sets[next_set][79:64];
          cfg_data <= sets[next_set][63:0];
          if (mode != APPLY_NOW_IDLE) begin
            set_waiting = 1'b1;
            waiting_tag = int'(sets[next_set][79:64]);
          end
          $display("set %0d delivered at cycle %0d (mode %0d, tag %0d)", next_set, cycle, mode,
                   sets[next_set][79:64]);
          next_set++;
          set_spacing = 3;
          set_cycle = cycle;
        end
      end

      // Send records with a credit, holding each layer at the release
      shifter_go = !shifter_held && shifter_sent < shifter_count && shifter_credits > 0
                   && absorber_closed >= shifter_closed && $urandom_range(99) >= gap_pct;
      absorber_go = absorber_sent < absorber_count && absorber_credits > 0
                    && shifter_closed >= absorber_closed && $urandom_range(99) >= gap_pct;
      if (shifter_go) begin
        trap_shf_valid <= 1'b1;
        trap_shf_data <= shifter_records[shifter_sent];
        if (shifter_records[shifter_sent][127])
          shifter_closed++;
        shifter_sent++;
        shifter_credits--;
        idle_cycles = 0;
      end
      if (absorber_go) begin
        trap_abs_valid <= 1'b1;
        trap_abs_data <= absorber_records[absorber_sent];
        if (absorber_records[absorber_sent][127])
          absorber_closed++;
        absorber_sent++;
        absorber_credits--;
        idle_cycles = 0;
      end
    end

    // Pick pix_ready
    case (ready_mode)
      READY_HIGH:
        pix_ready <= 1'b1;
      READY_RANDOM:
        pix_ready <= $urandom_range(99) < 70;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          pix_ready <= 1'b0;
        end else if (burst_left > 0) begin
          burst_left--;
          pix_ready <= 1'b1;
        end else begin
          stall_left = $urandom_range(700, 150);
          burst_left = $urandom_range(300, 20);
          pix_ready <= 1'b0;
        end
      end
    endcase
  endtask

  always @(posedge clk) begin
    cycle++;
    check_outputs();
    drive_inputs();
  end

  // Apply a core reset and start the next case
  task automatic core_reset(int cycles, string next_case);
    @(negedge clk);
    sending = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    in_reset = 1'b1;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    shifter_credits = CREDITS;
    absorber_credits = CREDITS;
    load_case(next_case);
    in_reset = 1'b0;
    sending = 1'b1;
  endtask

  task automatic run_until_done();
    while (words_seen < word_count || shifter_sent < shifter_count
           || absorber_sent < absorber_count || next_set < set_count)
      @(negedge clk);
  endtask

  // Check the quiet end of a case
  task automatic finish_case();
    int delivered;
    delivered = words_seen;
    sending = 1'b0;
    repeat (64) @(negedge clk);
    if (words_seen != delivered)
      fail("words after the last expected one");
    if (shifter_credits != CREDITS || absorber_credits != CREDITS)
      fail($sformatf("credits not all returned: %0d + %0d", shifter_credits, absorber_credits));
    if (cfg_busy !== 1'b0)
      fail("cfg_busy high after every set applied");
    if (pix_valid !== 1'b0)
      fail("pix_valid high after the last word");
  endtask

  task automatic run_case(string name, bit loaded = 1'b0);
    int start;
    if (!loaded)
      load_case(name);
    start = cycle;
    sending = 1'b1;
    run_until_done();
    $display("FIGURE cycles %0d", cycle - start);
    finish_case();
  endtask

  // Measure the steady tile period
  task automatic report_period(bit figure, bit hold_rate);
    int tiles;
    int interval;
    int longest;
    real period;
    tiles = word_count / WORDS_PER_TILE;
    if (tiles < 4) begin
      fail("case too short to measure the tile period");
      return;
    end

    // Every layer of these cases has exactly 1,024/COLUMNS spans a tile, so each
    // tile after the first must follow the previous one within that many cycles.
    longest = 0;
    for (int k = 1; k < tiles; k++) begin
      interval = tile_done[k] - tile_done[k - 1];
      if (interval > longest)
        longest = interval;
      if (hold_rate && interval > WORDS_PER_TILE)
        fail($sformatf("tile %0d of %s took %0d cycles, more than %0d", k, case_name, interval,
                       WORDS_PER_TILE));
    end

    period = real'(tile_done[tiles - 1] - tile_done[1]) / real'(tiles - 2);
    $display("tile period of %s: %0.1f%% of %0d cycles, longest tile %0d cycles", case_name,
             100.0 * period / real'(WORDS_PER_TILE), WORDS_PER_TILE, longest);
    if (figure)
      $display("FIGURE tile_period_pct %0.1f", 100.0 * period / real'(WORDS_PER_TILE));
  endtask

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("run %s, seed %0d, clock %0.4f ns", test_name, seed, period_ns);

    ready_mode = READY_HIGH;
    gap_pct = 0;
    sending = 1'b0;
    judging = 1'b0;
    in_reset = 1'b0;
    cycle = 0;
    errors = 0;
    stall_left = 0;
    burst_left = 0;
    held_valid = 1'b0;
    set_count = 0;
    word_count = 0;
    timing_mode = TIMING_FREE;

    // Judge nothing until the reset has acted, because gate-level runs start from any state.
    repeat (3) @(negedge clk);
    judging = 1'b1;
    in_reset = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    shifter_credits = CREDITS;
    absorber_credits = CREDITS;
    in_reset = 1'b0;

    case (test_name)
      "workload": begin
        run_case("workload");
        report_period(1'b1, 1'b1);
      end
      "steep", "steep_rate": begin
        run_case("steep");
        report_period(1'b0, test_name == "steep_rate");
      end
      "random_a", "random_b": begin
        ready_mode = READY_RANDOM;
        gap_pct = 20;
        run_case(test_name);
      end
      "bypass": begin
        ready_mode = READY_LONG_STALLS;
        run_case("bypass");
      end
      "refill": begin
        run_case("refill");
        report_period(1'b0, 1'b1);
      end
      "sparse": begin
        ready_mode = READY_RANDOM;
        run_case("sparse");
      end
      "config": begin
        ready_mode = READY_RANDOM;
        run_case("config");
      end
      "reset_tile": begin
        load_case("reset_tile_before");
        sending = 1'b1;
        run_until_done();
        repeat (400) @(negedge clk);
        $display("core reset with a tile half filled at cycle %0d", cycle);
        core_reset(4, "reset_tile");
        run_case("reset_tile", 1'b1);
      end
      "reset_traffic": begin
        ready_mode = READY_RANDOM;
        load_case("reset_traffic_before");
        sending = 1'b1;
        while (words_seen < 300)
          @(negedge clk);
        $display("core reset in mid-traffic at cycle %0d, %0d + %0d records sent", cycle,
                 shifter_sent, absorber_sent);
        core_reset(5, "reset_traffic");
        run_case("reset_traffic", 1'b1);
      end
      "reset_replay": begin
        timing_mode = TIMING_RECORD;
        run_case("replay");
        timing_mode = TIMING_MATCH;

        // reset in both phases of the read spacing
        for (int stop = 300; stop <= 301; stop++) begin
          $display("core reset at cycle %0d, replay until word %0d", cycle, stop);
          core_reset(1, "replay");
          while (words_seen < stop)
            @(negedge clk);
        end
        $display("core reset at cycle %0d in mid-drain, replay to the end", cycle);
        core_reset(1, "replay");
        run_case("replay", 1'b1);
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("lane bench failed");
    end
    $finish;
  end

endmodule
