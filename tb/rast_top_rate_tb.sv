// Renderer top-level tile-rate testbench

module rast_top_rate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COLUMNS = 4;
  localparam int LANES = 6;
  localparam int COLUMN_CYCLES = 1024 / COLUMNS;
  localparam int TILE_WORDS = 256;
  localparam int MAX_COLUMNS = 16;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_WORDS = MAX_COLUMNS * LANES * TILE_WORDS;
  localparam int IDLE_LIMIT = 5000;
  localparam int MISMATCH_LIMIT = 8;
  localparam real RING_PERIOD_NS = 10.0;

  // Ring registers and STATUS bits
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_TS_RE = 7'h04;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_HOLDS_SET = 3;

  // Clocks
  real period_ns = 0.7407;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // Start the ring clock off the core clock's grid
  initial begin
    #3.217ns;
    forever #(RING_PERIOD_NS / 2.0 * 1ns) ring_clk = ~ring_clk;
  end

  // Device under test
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] trap_valid = '0;
  logic [1:0][127:0] trap_data = '0;
  logic [1:0] trap_ready;
  logic [LANES-1:0][127:0] pix_data;
  logic [LANES-1:0] pix_valid;
  logic [LANES-1:0] pix_ready = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  rast_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .trap_shf_data(trap_data[0]),
    .trap_shf_valid(trap_valid[0]),
    .trap_shf_ready(trap_ready[0]),
    .trap_abs_data(trap_data[1]),
    .trap_abs_valid(trap_valid[1]),
    .trap_abs_ready(trap_ready[1]),
    .pix0_data(pix_data[0]),
    .pix0_valid(pix_valid[0]),
    .pix0_ready(pix_ready[0]),
    .pix1_data(pix_data[1]),
    .pix1_valid(pix_valid[1]),
    .pix1_ready(pix_ready[1]),
    .pix2_data(pix_data[2]),
    .pix2_valid(pix_valid[2]),
    .pix2_ready(pix_ready[2]),
    .pix3_data(pix_data[3]),
    .pix3_valid(pix_valid[3]),
    .pix3_ready(pix_ready[3]),
    .pix4_data(pix_data[4]),
    .pix4_valid(pix_valid[4]),
    .pix4_ready(pix_ready[4]),
    .pix5_data(pix_data[5]),
    .pix5_valid(pix_valid[5]),
    .pix5_ready(pix_ready[5]),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string case_dir;
  logic [31:0] case_size [0:5];
  logic [127:0] records [0:2*MAX_RECORDS-1];
  logic [63:0] set_value [0:0];
  logic [127:0] expected [0:MAX_WORDS-1];
  int record_count [2];
  int tile_columns;
  int word_count;

  // Run state
  longint cycle = 0;
  bit judging = 1'b0;
  bit sending = 1'b0;
  int word_mismatches = 0;
  int rate_misses = 0;
  int other_failures = 0;

  task automatic fail(input string message);
    other_failures++;
    $display("BENCH FAIL [%0d] %s", cycle, message);
  endtask

  task automatic give_up(input string message);
    fail(message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // Load the case
  task automatic load_case();
    for (int k = 0; k < 6; k++)
      case_size[k] = '0;
    $readmemh({case_dir, "/size.hex"}, case_size);
    tile_columns = int'(case_size[2]);
    record_count[0] = int'(case_size[3]);
    record_count[1] = int'(case_size[4]);
    word_count = int'(case_size[5]);

    // Refuse a missing case or one built for another size, which would pass unchecked
    if (int'(case_size[0]) != COLUMNS || int'(case_size[1]) != LANES || tile_columns < 3
        || tile_columns > MAX_COLUMNS || word_count != tile_columns * LANES * TILE_WORDS
        || record_count[0] <= 0 || record_count[1] <= 0
        || record_count[0] > MAX_RECORDS || record_count[1] > MAX_RECORDS) begin
      $display("BENCH FAIL case %s is missing, too large or not built for COLUMNS = %0d", case_dir,
               COLUMNS);
      $error("unusable case");
      $finish;
    end
    $readmemh({case_dir, "/shifter.hex"}, records, 0, record_count[0] - 1);
    $readmemh({case_dir, "/absorber.hex"}, records, MAX_RECORDS, MAX_RECORDS + record_count[1] - 1);
    $readmemh({case_dir, "/config.hex"}, set_value);
    $readmemh({case_dir, "/expected.hex"}, expected, 0, word_count - 1);
    $display("case %s: %0d tile columns, %0d + %0d records, %0d words", case_dir, tile_columns,
             record_count[0], record_count[1], word_count);
  endtask

  // Trapezoid streams

  int next_record [2] = '{0, 0};
  bit taken [2] = '{1'b0, 1'b0};
  int stream_waits [2] = '{0, 0};
  longint first_accept = -1;

  // Drive and sample on the falling edge, where every output of the DUT is settled. The ready
  // seen there is the one that the next rising edge samples, because it comes from a register.
  always @(negedge clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      if (taken[layer])
        next_record[layer]++;
      trap_valid[layer] = sending && next_record[layer] < record_count[layer];
      if (trap_valid[layer])
        trap_data[layer] = records[layer * MAX_RECORDS + next_record[layer]];
      taken[layer] = trap_valid[layer] && trap_ready[layer] === 1'b1;
      if (taken[layer] && first_accept < 0)
        first_accept = cycle + 1;
      if (trap_valid[layer] && !taken[layer])
        stream_waits[layer]++;
    end
  end

  // Pixel sinks

  int lane_words [LANES] = '{default: 0};
  longint tile_done [MAX_COLUMNS][LANES];
  longint column_done [MAX_COLUMNS];
  int idle_cycles = 0;

  // Print each pixel of a word that differs, in decimal
  task automatic show_pixels(input logic [127:0] wanted, input logic [127:0] seen);
    for (int j = 0; j < 4; j++)
      for (int half = 0; half < 2; half++)
        if (seen[32*j + 16*half +: 16] !== wanted[32*j + 16*half +: 16])
          $display("  pixel %0d %s: expected %0d, got %0d", j, half ? "im" : "re",
                   $signed(wanted[32*j + 16*half +: 16]), $signed(seen[32*j + 16*half +: 16]));
  endtask

  task automatic check_word(input int lane, input logic [127:0] data);
    int column;
    int word;
    logic [127:0] wanted;
    column = lane_words[lane] / TILE_WORDS;
    word = lane_words[lane] % TILE_WORDS;
    if (column >= tile_columns) begin
      fail($sformatf("pix%0d delivered an extra word %032x", lane, data));
      return;
    end
    wanted = expected[(column * LANES + lane) * TILE_WORDS + word];
    if (data !== wanted) begin
      word_mismatches++;
      if (word_mismatches <= MISMATCH_LIMIT) begin
        $display("MISMATCH pix%0d tile column %0d word %0d: expected %032x, got %032x", lane, column,
                 word, wanted, data);
        show_pixels(wanted, data);
      end
    end
    lane_words[lane]++;
    if (word == TILE_WORDS - 1) begin
      tile_done[column][lane] = cycle + 1;
      column_done[column] = 0;
      for (int k = 0; k < LANES; k++)
        if (lane_words[k] < (column + 1) * TILE_WORDS)
          column_done[column] = -1;
      if (column_done[column] == 0) begin
        for (int k = 0; k < LANES; k++)
          if (tile_done[column][k] > column_done[column])
            column_done[column] = tile_done[column][k];
        $display("[%0d] tile column %0d complete on all six ports", cycle + 1, column);
      end
    end
  endtask

  // A word is taken at the rising edge after the falling edge that sees valid and ready high
  always @(negedge clk) begin
    if (judging) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pix_valid[lane] !== 1'b0 && pix_valid[lane] !== 1'b1)
          fail($sformatf("pix%0d valid is unknown", lane));
        else if (pix_valid[lane] && pix_ready[lane])
          check_word(lane, pix_data[lane]);
      end
      idle_cycles++;
      if (pix_valid & pix_ready)
        idle_cycles = 0;
      if (sending && idle_cycles > IDLE_LIMIT)
        give_up($sformatf("no pixel word for %0d cycles: words %0d %0d %0d %0d %0d %0d, records %0d + %0d of %0d + %0d",
                          IDLE_LIMIT, lane_words[0], lane_words[1], lane_words[2], lane_words[3],
                          lane_words[4], lane_words[5], next_record[0], next_record[1],
                          record_count[0], record_count[1]));
    end
  end

  // Ring master

  int ring_bytes = 0;
  logic [15:0] ring_response = '0;
  int ring_responses = 0;

  // Collect the data bytes of every packet that leaves the node
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_bytes == 2)
        ring_response[7:0] = ring_out_data;
      if (ring_bytes == 3) begin
        ring_response[15:8] = ring_out_data;
        ring_responses++;
      end
      ring_bytes = (ring_bytes + 1) % 4;
    end
  end

  task automatic ring_packet(input logic write, input logic [6:0] address, input logic [15:0] data,
                             output logic [15:0] response);
    logic [7:0] bytes [4];
    int answered;
    int waited;
    bytes = '{8'h00, {write, address}, data[7:0], data[15:8]};
    answered = ring_responses;
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_responses == answered) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 8)
        give_up($sformatf("no answer to the ring packet for address %h", address));
    end
    response = ring_response;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] response;
    ring_packet(1'b1, address, data, response);
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_packet(1'b0, ADDRESS_STATUS, 16'h0000, status);
  endtask

  // Stage and commit the set
  task automatic program_set();
    for (int k = 0; k < 4; k++)
      ring_write(ADDRESS_TS_RE + 7'(k), set_value[0][16*k +: 16]);
    ring_write(ADDRESS_CONTROL, 16'h0001);
  endtask

  // Measure the tile column period
  task automatic report_rate();
    longint interval;
    longint longest;
    longint lane_longest;
    real period;

    // Each tile column from the third on must follow the one before within the bound. The
    // first interval holds the fill, as the average leaves it out.
    longest = 0;
    for (int c = 2; c < tile_columns; c++) begin
      interval = column_done[c] - column_done[c - 1];
      if (interval > longest)
        longest = interval;
      if (interval > COLUMN_CYCLES) begin
        rate_misses++;
        $display("RATE MISS tile column %0d took %0d cycles, more than %0d", c, interval,
                 COLUMN_CYCLES);
      end
    end
    lane_longest = 0;
    for (int k = 0; k < LANES; k++)
      for (int c = 2; c < tile_columns; c++)
        if (tile_done[c][k] - tile_done[c - 1][k] > lane_longest)
          lane_longest = tile_done[c][k] - tile_done[c - 1][k];
    period = real'(column_done[tile_columns - 1] - column_done[1]) / real'(tile_columns - 2);
    if (period > real'(COLUMN_CYCLES) && rate_misses == 0)
      rate_misses++;
    $display("tile column period from column 1 to %0d: %0.1f cycles against a bound of %0d (%0.1f%%)",
             tile_columns - 1, period, COLUMN_CYCLES, 100.0 * period / real'(COLUMN_CYCLES));
    $display("longest column %0d cycles, longest lane tile %0d cycles", longest, lane_longest);
    $display("cycles with a record waiting for ready: shifter %0d, absorber %0d", stream_waits[0],
             stream_waits[1]);
    $display("FIGURE cycles %0d", column_done[tile_columns - 1] - first_accept);
    $display("FIGURE tile_period_cycles %0.1f", period);
    $display("FIGURE tile_bound_cycles %0d", COLUMN_CYCLES);
    $display("FIGURE longest_tile_cycles %0d", longest);
    $display("FIGURE tile_period_pct %0.1f", 100.0 * period / real'(COLUMN_CYCLES));
  endtask

  initial begin
    logic [15:0] status;
    int words;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case=FOLDER given");
      $error("no case");
      $finish;
    end
    load_case();

    // Bring the ring out of reset, program the set, then release the core
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    program_set();
    @(negedge clk);
    rst_n = 1'b1;
    judging = 1'b1;
    pix_ready = '1;
    for (int poll = 0; poll < 40; poll++) begin
      read_status(status);
      if (!status[STATUS_PENDING] && status[STATUS_HOLDS_SET])
        break;
    end
    if (status[STATUS_PENDING] || !status[STATUS_HOLDS_SET])
      give_up($sformatf("the core did not take the set after its reset (STATUS %h)", status));

    // Render the case with valid high on both streams
    $display("[%0d] sending %0d + %0d records", cycle, record_count[0], record_count[1]);
    sending = 1'b1;
    forever begin
      words = 0;
      for (int k = 0; k < LANES; k++)
        words += lane_words[k];
      if (words >= word_count)
        break;
      @(negedge clk);
    end
    repeat (64) @(negedge clk);
    if (pix_valid !== '0)
      fail($sformatf("pixel valid %b after the last word", pix_valid));
    if (next_record[0] != record_count[0] || next_record[1] != record_count[1])
      fail($sformatf("records left unsent: %0d + %0d of %0d + %0d", next_record[0], next_record[1],
                     record_count[0], record_count[1]));
    read_status(status);
    if (status[STATUS_ERROR] !== 1'b0)
      fail($sformatf("STATUS shows the core error flag (%h)", status));

    report_rate();
    words = 0;
    for (int k = 0; k < LANES; k++)
      words += lane_words[k];
    $display("FIGURE words_checked %0d", words);
    $display("FIGURE word_mismatches %0d", word_mismatches);
    $display("FIGURE rate_misses %0d", rate_misses);
    $display("FIGURE other_failures %0d", other_failures);
    if (word_mismatches == 0 && rate_misses == 0 && other_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d rate misses, %0d words differ, %0d other failures", rate_misses,
               word_mismatches, other_failures);
      $error("top rate bench failed");
    end
    $finish;
  end

endmodule
