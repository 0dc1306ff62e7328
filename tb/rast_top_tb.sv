// Renderer top-level testbench

module rast_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 6;
  localparam int TILE_WORDS = 256;
  localparam int INDEX_COLUMNS = 16;
  localparam int MAX_SETS = 4;
  localparam int MAX_TILES = 64;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_ENTRIES = 64;
  localparam int FULL_RATE_CYCLES = 256;
  localparam real RING_PERIOD_NS = 10.0;

  // Ring register addresses
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_TS_RE = 7'h04;
  localparam logic [6:0] ADDRESS_CS_RE = 7'h08;
  localparam logic [15:0] BLOCK_ID = 16'h5241;

  // STATUS bits
  localparam int STATUS_VALID = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_HOLDS_SET = 3;

  // Pixel ready patterns
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // Clocks
  real period_ns = 0.7407;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // Start the ring clock off the core clock's grid, so that the phase between them keeps moving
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
  string test_name = "workload";
  int seed = 1;
  logic [31:0] case_size [0:2];
  logic [63:0] set_values [0:MAX_SETS-1];
  logic [127:0] tile_words [0:MAX_TILES*TILE_WORDS-1];
  logic [15:0] tile_index [0:MAX_SETS*LANES*INDEX_COLUMNS-1];
  logic [127:0] stream_records [0:2*MAX_RECORDS-1];
  logic [31:0] stream_start [0:2*INDEX_COLUMNS+1];

  // Run state
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  logic failed = 1'b0;
  logic judge_core = 1'b0;
  logic judge_ring = 1'b0;
  int reset_edges = 0;
  int release_edges = 100;
  logic readies_must_be_low = 1'b0;

  // Report a failure and stop
  task automatic fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("[%0d] %s: %s", cycle, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // Count core cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run is still going after %0d cycles", watchdog_cycles));
  end

  // Count edges around the core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      reset_edges <= 0;
      if (release_edges < 100)
        release_edges <= release_edges + 1;
    end
  end

  // Load a case

  task automatic load_case(input string name, input string order);
    string directory;
    directory = {"tests/cases/top_", name, "/"};
    case_size[0] = '0;
    $readmemh({directory, "size.hex"}, case_size);
    $readmemh({directory, "sets.hex"}, set_values);
    $readmemh({directory, "tiles.hex"}, tile_words);
    $readmemh({directory, "index.hex"}, tile_index);
    $readmemh({directory, order, "shifter.hex"}, stream_records, 0);
    $readmemh({directory, order, "absorber.hex"}, stream_records, MAX_RECORDS);
    $readmemh({directory, order, "shifter_start.hex"}, stream_start, 0);
    $readmemh({directory, order, "absorber_start.hex"}, stream_start, INDEX_COLUMNS + 1);
    if (case_size[0] == 0 || case_size[0] > INDEX_COLUMNS || case_size[2] > MAX_TILES)
      fail({"case ", name, " is missing or too large"});
    $display("[%0d] loaded case top_%s (%0s order): %0d tile columns, %0d sets, %0d expected tiles",
             cycle, name, order == "" ? "interleaved" : "whole-tile", case_size[0], case_size[1],
             case_size[2]);
  endtask

  function automatic int start_of(input int layer, input int column);
    return int'(stream_start[layer * (INDEX_COLUMNS + 1) + column]);
  endfunction

  function automatic logic [127:0] expected_word(input int set, input int lane, input int column,
                                                 input int word);
    int tile;
    tile = int'(tile_index[(set * LANES + lane) * INDEX_COLUMNS + column]);
    return tile_words[tile * TILE_WORDS + word];
  endfunction

  function automatic int lowest_set(input logic [MAX_SETS-1:0] sets);
    for (int s = 0; s < MAX_SETS; s++)
      if (sets[s])
        return s;
    return -1;
  endfunction

  // Trapezoid stream sources

  int source_next [2] = '{0, 0};
  int source_stop [2] = '{0, 0};
  int source_accepted [2] = '{0, 0};
  logic [1:0] source_inject = '0;
  logic [1:0][127:0] source_inject_data = '0;
  logic [1:0] source_taken = '0;
  logic [1:0] source_sending_inject = '0;

  // Drive and sample on the falling edge, where every output of the DUT is settled
  always @(negedge clk) begin
    for (int layer = 0; layer < 2; layer++) begin

      // Account for the transfer at the rising edge just passed
      if (trap_valid[layer] && source_taken[layer]) begin
        source_accepted[layer]++;
        if (source_sending_inject[layer])
          source_inject[layer] = 1'b0;
        else
          source_next[layer]++;
      end

      // Present the next record
      source_sending_inject[layer] = 1'b0;
      if (!rst_n) begin
        trap_valid[layer] = 1'b0;
      end else if (source_inject[layer]) begin
        trap_valid[layer] = 1'b1;
        trap_data[layer] = source_inject_data[layer];
        source_sending_inject[layer] = 1'b1;
      end else if (source_next[layer] < source_stop[layer]) begin
        trap_valid[layer] = 1'b1;
        trap_data[layer] = stream_records[layer * MAX_RECORDS + source_next[layer]];
      end else begin
        trap_valid[layer] = 1'b0;
      end
      source_taken[layer] = trap_valid[layer] && trap_ready[layer] === 1'b1;
    end

    // Check the readies around a reset and after an error
    if (judge_core && !rst_n && reset_edges >= 3 && trap_ready !== 2'b00)
      fail($sformatf("trapezoid ready %b during core reset", trap_ready));
    if (judge_core && rst_n && release_edges < 3 && trap_ready !== 2'b00)
      fail($sformatf("trapezoid ready %b %0d cycles after core reset", trap_ready, release_edges));
    if (readies_must_be_low && trap_ready !== 2'b00)
      fail($sformatf("trapezoid ready %b while it must stay low", trap_ready));
  end

  // Queue tile columns on one stream, behind what it still has to send
  task automatic send_layer(input int layer, input int first, input int last);
    @(posedge clk);
    if (source_stop[layer] != start_of(layer, first))
      source_next[layer] = start_of(layer, first);
    source_stop[layer] = start_of(layer, last + 1);
  endtask

  task automatic send_columns(input int first, input int last);
    $display("[%0d] sending tile columns %0d to %0d", cycle, first, last);
    send_layer(0, first, last);
    send_layer(1, first, last);
  endtask

  task automatic inject_record(input int layer, input logic [127:0] record);
    @(posedge clk);
    source_inject_data[layer] = record;
    source_inject[layer] = 1'b1;
  endtask

  task automatic stop_sources();
    source_next = source_stop;
    source_inject = '0;
  endtask

  task automatic wait_sources(input int limit);
    int waited;
    waited = 0;
    while (source_next[0] < source_stop[0] || source_next[1] < source_stop[1]) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("streams stalled: shifter at record %0d of %0d, absorber at %0d of %0d",
                       source_next[0], source_stop[0], source_next[1], source_stop[1]));
    end
  endtask

  task automatic wait_source_record(input int layer, input int record, input int limit);
    int waited;
    waited = 0;
    while (source_next[layer] < record) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("stream %0d stalled at record %0d before record %0d",
                       layer, source_next[layer], record));
    end
  endtask

  function automatic logic [127:0] make_record(input logic eot, input int lane, input int column);
    logic [127:0] record;
    record = '0;
    record[127] = eot;
    record[126:124] = 3'(lane);
    record[123:108] = 16'(column);
    if (!eot) begin
      record[97:88] = 10'd64;
      record[43:22] = 22'(8 * 4096);
    end
    return record;
  endfunction

  // Expected tiles

  int expect_count = 0;
  int expect_column [MAX_ENTRIES];
  logic [MAX_SETS-1:0] expect_sets [MAX_ENTRIES];
  logic [MAX_SETS-1:0] match_sets [MAX_ENTRIES*LANES];
  longint done_cycle [MAX_ENTRIES*LANES];
  realtime done_time [MAX_ENTRIES*LANES];
  int lanes_done [MAX_ENTRIES];
  int lane_entry [LANES] = '{default: 0};
  int lane_word [LANES] = '{default: 0};
  logic [MAX_SETS-1:0] lane_sets [LANES];
  int last_set = 0;

  task automatic expect_columns(input int first, input int last, input logic [MAX_SETS-1:0] sets);
    for (int column = first; column <= last; column++) begin
      if (expect_count >= MAX_ENTRIES)
        fail("too many expected tile columns");
      expect_column[expect_count] = column;
      expect_sets[expect_count] = sets;
      lanes_done[expect_count] = 0;
      expect_count++;
    end
  endtask

  task automatic clear_expectations();
    expect_count = 0;
    lane_entry = '{default: 0};
    lane_word = '{default: 0};
  endtask

  // Compare one pixel word with every set that the tile may still use
  task automatic check_word(input int lane, input logic [127:0] data);
    int entry;
    int column;
    logic [MAX_SETS-1:0] remaining;
    logic [127:0] expected;
    logic [MAX_SETS-1:0] common;
    int chosen;

    entry = lane_entry[lane];
    if (entry >= expect_count)
      fail($sformatf("pix%0d delivered word %h with no tile expected", lane, data));
    column = expect_column[entry];
    if (lane_word[lane] == 0)
      lane_sets[lane] = expect_sets[entry];
    remaining = '0;
    for (int s = 0; s < MAX_SETS; s++)
      if (lane_sets[lane][s] && expected_word(s, lane, column, lane_word[lane]) === data)
        remaining[s] = 1'b1;
    if (remaining == '0) begin
      expected = expected_word(lowest_set(lane_sets[lane]), lane, column, lane_word[lane]);
      fail($sformatf("pix%0d tile column %0d word %0d: expected %h (set %0d of %b), got %h",
                     lane, column, lane_word[lane], expected, lowest_set(lane_sets[lane]),
                     lane_sets[lane], data));
    end
    lane_sets[lane] = remaining;
    lane_word[lane]++;
    if (lane_word[lane] < TILE_WORDS)
      return;

    // Close the tile, and the column once all six lanes have it
    match_sets[entry * LANES + lane] = remaining;
    done_cycle[entry * LANES + lane] = cycle;
    done_time[entry * LANES + lane] = $realtime;
    lane_word[lane] = 0;
    lane_entry[lane]++;
    lanes_done[entry]++;
    if (lanes_done[entry] < LANES)
      return;
    common = '1;
    for (int k = 0; k < LANES; k++)
      common &= match_sets[entry * LANES + k];
    if (common == '0)
      fail($sformatf("tile column %0d rendered with different sets: %b %b %b %b %b %b", column,
                     match_sets[entry * LANES], match_sets[entry * LANES + 1],
                     match_sets[entry * LANES + 2], match_sets[entry * LANES + 3],
                     match_sets[entry * LANES + 4], match_sets[entry * LANES + 5]));
    chosen = -1;
    for (int s = MAX_SETS - 1; s >= last_set; s--)
      if (common[s])
        chosen = s;
    if (chosen < 0)
      fail($sformatf("tile column %0d rendered with set %0d after set %0d", column,
                     lowest_set(common), last_set));
    last_set = chosen;
    $display("[%0d] tile column %0d complete on all six ports, set %0d", cycle, column, chosen);
  endtask

  // Pixel sinks

  int ready_mode = READY_LOW;
  int ready_percent [LANES] = '{default: 100};
  logic [31:0] ready_random [LANES];
  logic [LANES-1:0] held_valid = '0;
  logic [LANES-1:0][127:0] held_data;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin

      // Choose the ready for the next rising edge
      ready_random[lane] = xorshift(ready_random[lane]);
      case (ready_mode)
        READY_HIGH: pix_ready[lane] = judge_core;
        READY_RANDOM: pix_ready[lane] = judge_core && (ready_random[lane] % 100) < ready_percent[lane];
        default: pix_ready[lane] = 1'b0;
      endcase
      if (!judge_core)
        continue;

      // Check the valid and the word held since the last edge
      if (!rst_n) begin
        held_valid[lane] = 1'b0;
        if (reset_edges >= 3 && pix_valid[lane] !== 1'b0)
          fail($sformatf("pix%0d valid during core reset", lane));
        continue;
      end
      if (pix_valid[lane] === 1'bx)
        fail($sformatf("pix%0d valid is unknown", lane));
      if (held_valid[lane] && (pix_valid[lane] !== 1'b1 || pix_data[lane] !== held_data[lane]))
        fail($sformatf("pix%0d withdrew or changed word %h before it was taken", lane,
                       held_data[lane]));
      if (pix_valid[lane] && lane_entry[lane] >= expect_count)
        fail($sformatf("pix%0d valid with no tile expected (word %h)", lane, pix_data[lane]));
      if (pix_valid[lane] && pix_ready[lane])
        check_word(lane, pix_data[lane]);
      held_valid[lane] = pix_valid[lane] && !pix_ready[lane];
      held_data[lane] = pix_data[lane];
    end
  end

  task automatic set_readies(input int mode, input int percent);
    @(posedge clk);
    ready_mode = mode;
    ready_percent = '{default: percent};
  endtask

  task automatic wait_tiles(input int limit);
    int waited;
    int behind;
    waited = 0;
    forever begin
      behind = 0;
      for (int k = 0; k < LANES; k++)
        if (lane_entry[k] < expect_count)
          behind++;
      if (behind == 0)
        break;
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("pixels stalled: tiles done per port %0d %0d %0d %0d %0d %0d of %0d, words %0d %0d %0d %0d %0d %0d",
                       lane_entry[0], lane_entry[1], lane_entry[2], lane_entry[3], lane_entry[4],
                       lane_entry[5], expect_count, lane_word[0], lane_word[1], lane_word[2],
                       lane_word[3], lane_word[4], lane_word[5]));
    end
  endtask

  // Wait until every port has delivered a number of words of a tile entry
  task automatic wait_words(input int entry, input int words, input int limit);
    int waited;
    int behind;
    waited = 0;
    forever begin
      behind = 0;
      for (int k = 0; k < LANES; k++)
        if (lane_entry[k] < entry || (lane_entry[k] == entry && lane_word[k] < words))
          behind++;
      if (behind == 0)
        break;
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("pixels stalled before word %0d of tile entry %0d", words, entry));
    end
  endtask

  // Ring monitor and register shadow

  int ring_edges = 0;
  logic ring_taken = 1'b0;
  logic [7:0] ring_expected = '0;
  logic [7:0] ring_expected_mask = '0;
  int packet_byte = 0;
  logic [7:0] packet_hop = '0;
  logic [7:0] packet_command = '0;
  logic [7:0] packet_low = '0;
  logic [15:0] packet_read = '0;
  logic [15:0] packet_read_mask = '0;
  logic [15:0] staged [4] = '{default: '0};
  logic [15:0] committed [4] = '{default: '0};
  logic committed_valid = 1'b0;
  int ring_responses = 0;
  logic [15:0] ring_response = '0;
  logic ring_busy = 1'b0;

  function automatic logic [15:0] shadow_read(input logic [6:0] address, output logic [15:0] mask);
    mask = 16'hFFFF;
    case (address)
      ADDRESS_ID: return BLOCK_ID;
      ADDRESS_STATUS: begin
        mask = 16'hFFF1;
        return {15'b0, committed_valid};
      end
      7'h04, 7'h05, 7'h06, 7'h07: return staged[address - 7'h04];
      7'h08, 7'h09, 7'h0A, 7'h0B: return committed[address - 7'h08];
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void shadow_write(input logic [6:0] address, input logic [15:0] data);
    if (address >= 7'h04 && address <= 7'h07)
      staged[address - 7'h04] = data;
    if (address == ADDRESS_CONTROL && data[0]) begin
      committed = staged;
      committed_valid = 1'b1;
    end
  endfunction

  // Predict the byte that the node must forward at this edge
  always @(posedge ring_clk) begin
    logic [7:0] data;
    logic local_read;
    if (!ring_rst_n) begin
      ring_edges = 0;
      packet_byte = 0;
      staged = '{default: '0};
      committed = '{default: '0};
      committed_valid = 1'b0;
    end else if (ring_edges < 100) begin
      ring_edges++;
    end
    ring_taken = ring_rst_n && ring_edges >= 3 && ring_in_valid;
    if (ring_taken) begin
      data = ring_in_data;
      local_read = packet_hop == 8'h00 && !packet_command[7];
      ring_expected_mask = 8'hFF;
      case (packet_byte)
        0: begin
          packet_hop = data;
          ring_expected = (data == 8'hFF || data == 8'h00) ? 8'hFF : data - 8'd1;
        end
        1: begin
          packet_command = data;
          ring_expected = data;
          packet_read = shadow_read(data[6:0], packet_read_mask);
        end
        2: begin
          packet_low = data;
          ring_expected = local_read ? packet_read[7:0] : data;
          ring_expected_mask = local_read ? packet_read_mask[7:0] : 8'hFF;
        end
        default: begin
          ring_expected = local_read ? packet_read[15:8] : data;
          ring_expected_mask = local_read ? packet_read_mask[15:8] : 8'hFF;
          if (packet_hop == 8'h00 && packet_command[7])
            shadow_write(packet_command[6:0], {data, packet_low});
        end
      endcase
    end
  end

  // Compare what the node forwarded
  always @(negedge ring_clk) begin
    if (judge_ring) begin
      if (ring_out_valid !== ring_taken)
        fail($sformatf("ring_out_valid %b, expected %b (packet byte %0d)", ring_out_valid,
                       ring_taken, packet_byte));
      if (ring_taken && (ring_out_data & ring_expected_mask) !== (ring_expected & ring_expected_mask))
        fail($sformatf("ring byte %0d of packet hop %h command %h: expected %h, got %h",
                       packet_byte, packet_hop, packet_command, ring_expected, ring_out_data));
    end
    if (ring_taken) begin
      if (packet_byte == 2)
        ring_response[7:0] = ring_out_data;
      if (packet_byte == 3) begin
        ring_response[15:8] = ring_out_data;
        ring_responses++;
      end
      packet_byte = (packet_byte + 1) % 4;
    end
  end

  // Ring master

  task automatic ring_acquire();
    int waited;
    waited = 0;
    while (ring_busy) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 200)
        fail("ring master still busy after 200 ring cycles");
    end
    ring_busy = 1'b1;
  endtask

  task automatic ring_send_byte(input logic [7:0] data, input int gap);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    repeat (gap) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h5A;
    end
  endtask

  // Send one packet and return what came back in its data bytes
  task automatic ring_packet(input logic [7:0] hop, input logic write, input logic [6:0] address,
                             input logic [15:0] data, input int gap, output logic [15:0] response);
    int responses_before;
    int waited;
    ring_acquire();
    responses_before = ring_responses;
    ring_send_byte(hop, gap);
    ring_send_byte({write, address}, gap);
    ring_send_byte(data[7:0], gap);
    ring_send_byte(data[15:8], 0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_responses == responses_before) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 8)
        fail($sformatf("no response to ring packet hop %h address %h", hop, address));
    end
    response = ring_response;
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] data);
    ring_packet(8'h00, 1'b0, address, 16'h0000, 0, data);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] response;
    ring_packet(8'h00, 1'b1, address, data, 0, response);
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(ADDRESS_STATUS, status);
  endtask

  // Poll STATUS until one bit reads as wanted
  task automatic wait_status(input int bit_index, input logic value, input int limit);
    logic [15:0] status;
    for (int k = 0; k < limit; k++) begin
      read_status(status);
      if (status[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d did not become %b (last read %h)", bit_index, value, status));
  endtask

  task automatic check_status(input int bit_index, input logic value);
    logic [15:0] status;
    read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS bit %0d is %b, expected %b (read %h)", bit_index, status[bit_index],
                     value, status));
  endtask

  // Stage a set and read it back through the shadow check
  task automatic stage_set(input int set);
    logic [15:0] readback;
    for (int k = 0; k < 4; k++) begin
      ring_write(ADDRESS_TS_RE + 7'(k), set_values[set][16*k +: 16]);
      ring_read(ADDRESS_TS_RE + 7'(k), readback);
    end
  endtask

  task automatic commit_set(input int set);
    $display("[%0d] committing set %0d", cycle, set);
    ring_write(ADDRESS_CONTROL, 16'h0001);
  endtask

  task automatic program_set(input int set);
    stage_set(set);
    commit_set(set);
  endtask

  // Resets

  task automatic ring_reset_assert();
    ring_acquire();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
  endtask

  // Release the ring reset, offer bytes that must be ignored, and read ID at the third edge
  task automatic ring_reset_release();
    logic [15:0] id;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_busy = 1'b0;
    ring_packet(8'h00, 1'b0, ADDRESS_ID, 16'hFFFF, 0, id);
    $display("[%0d] ring node answered ID %h at the third edge after its reset", cycle, id);
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b0;
    stop_sources();
    readies_must_be_low = 1'b0;
    repeat (3) @(posedge clk);
    clear_expectations();
    $display("[%0d] core reset asserted", cycle);
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b1;
    $display("[%0d] core reset released", cycle);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_busy = 1'b1;
    for (int k = 0; k < LANES; k++)
      ready_random[k] = 32'h9E3779B9 * (k + 1) + 32'(seed);
    repeat (3) @(posedge clk);
    judge_core = 1'b1;
    repeat (2) @(posedge ring_clk);
    judge_ring = 1'b1;
    ring_reset_release();
    core_reset_release();
  endtask

  // Wait for the core to take a committed set
  task automatic wait_set_taken();
    wait_status(STATUS_PENDING, 1'b0, 40);
    wait_status(STATUS_HOLDS_SET, 1'b1, 40);
  endtask

  task automatic finish_run();
    check_status(STATUS_ERROR, 1'b0);
    repeat (20) @(posedge clk);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Tests

  task automatic test_workload();
    longint period;
    longint worst;
    load_case("workload", "");
    start_up();
    program_set(0);
    wait_set_taken();
    set_readies(READY_HIGH, 100);
    expect_columns(0, 9, 4'b0001);
    send_columns(0, 9);
    wait_sources(6000);
    wait_tiles(3000);

    // Measure the steady state over an even count of tiles, from tile column 1 to 9
    worst = 0;
    for (int k = 0; k < LANES; k++) begin
      period = done_cycle[9 * LANES + k] - done_cycle[LANES + k];
      $display("pix%0d: %0d cycles for 8 tile columns", k, period);
      if (period > worst)
        worst = period;
    end
    $display("FIGURE tile_period_pct %0.1f", 100.0 * real'(worst) / 8.0 / real'(FULL_RATE_CYCLES));
    $display("FIGURE steady_start_ns %0.1f", done_time[LANES] / 1ns);
    $display("FIGURE steady_end_ns %0.1f", done_time[9 * LANES] / 1ns);
    edge_rate();
    finish_run();
  endtask

  // Render tiles whose edges run far outside the tile, still at full rate.
  // A row that the trapezoid does not touch must cost no span, so a slower
  // tile fails here.
  task automatic edge_rate();
    longint period;
    core_reset_assert();
    load_case("edges", "");
    expect_columns(0, 9, 4'b0001);
    send_columns(0, 9);
    core_reset_release();
    wait_sources(6000);
    wait_tiles(3000);
    for (int k = 0; k < LANES; k++) begin
      period = done_cycle[9 * LANES + k] - done_cycle[LANES + k];
      $display("edge tiles, pix%0d: %0d cycles for 8 tile columns", k, period);
      if (period > 8 * FULL_RATE_CYCLES)
        fail($sformatf("pix%0d took %0d cycles for 8 edge tile columns, more than %0d", k, period,
                       8 * FULL_RATE_CYCLES));
    end
  endtask

  task automatic test_tile_order();
    longint first;
    load_case("workload", "tiles_");
    start_up();
    program_set(0);
    wait_set_taken();
    set_readies(READY_HIGH, 100);
    expect_columns(0, 2, 4'b0001);
    first = cycle;
    send_columns(0, 2);
    wait_sources(12000);
    wait_tiles(6000);
    $display("whole-tile order: %0d cycles for 3 tile columns", cycle - first);

    // Close each absorber tile before the shifter sends its first record, in both buffers
    expect_columns(3, 4, 4'b0001);
    for (int column = 3; column <= 4; column++) begin
      $display("[%0d] sending tile column %0d on the absorber stream first", cycle, column);
      send_layer(1, column, column);
      wait_sources(12000);
      repeat (300) @(posedge clk);
      send_layer(0, column, column);
      wait_sources(12000);
    end
    wait_tiles(6000);
    finish_run();
  endtask

  // Bring a core error, check that it holds, and recover by a core reset
  task automatic error_phase(input int layer, input logic [127:0] record, input string what);
    longint accepted;
    $display("[%0d] error case: %s", cycle, what);
    expect_columns(0, 0, 4'b0001);
    send_columns(0, 0);
    wait_sources(2000);
    inject_record(layer, record);
    wait_status(STATUS_ERROR, 1'b1, 20);
    readies_must_be_low = 1'b1;

    // Offer a legal record on the other stream, which must wait
    inject_record(1 - layer, stream_records[(1 - layer) * MAX_RECORDS + start_of(1 - layer, 1)]);
    accepted = source_accepted[1 - layer];
    repeat (300) @(posedge clk);
    if (source_accepted[1 - layer] != accepted)
      fail("a record was accepted after the error");
    wait_tiles(3000);
    check_status(STATUS_ERROR, 1'b1);

    // Recover, and offer column 0 again in the first cycle after the reset
    core_reset_assert();
    repeat (20) @(posedge clk);
    expect_columns(0, 0, 4'b0001);
    send_columns(0, 0);
    core_reset_release();
    wait_sources(2000);
    wait_tiles(3000);
    check_status(STATUS_ERROR, 1'b0);
    core_reset_assert();
    repeat (5) @(posedge clk);
    core_reset_release();
  endtask

  task automatic test_order_error();
    load_case("basic", "");
    watchdog_cycles = 30000;
    start_up();
    program_set(0);
    wait_set_taken();
    set_readies(READY_HIGH, 100);
    error_phase(0, make_record(1'b0, 3, 3), "shifter record for lane 3 two columns ahead");
    error_phase(1, make_record(1'b1, 6, 1), "absorber end-of-tile record for lane 6");
    error_phase(0, make_record(1'b0, 5, 2), "shifter record for lane 5 skipping column 1");
    error_phase(1, make_record(1'b0, 0, 0), "absorber record for lane 0 back in column 0");
    error_phase(0, make_record(1'b1, 7, 1), "shifter end-of-tile record for lane 7");
    expect_columns(0, 2, 4'b0001);
    send_columns(0, 2);
    wait_sources(3000);
    wait_tiles(3000);
    finish_run();
  endtask

  task automatic test_empty_stall();
    load_case("empty", "");
    start_up();
    program_set(0);
    wait_set_taken();
    set_readies(READY_LOW, 0);
    expect_columns(0, 15, 4'b0001);

    // Run the shifter stream far ahead of the absorber stream
    $display("[%0d] sending 16 empty tile columns with every pixel ready low", cycle);
    send_layer(0, 0, 15);
    repeat (200) @(posedge clk);

    // Allow the two records that the input buffer takes before ready falls
    if (source_next[0] < start_of(0, 1) || source_next[0] > start_of(0, 1) + 2)
      fail($sformatf("shifter stream at record %0d before the absorber closed tile column 0, expected %0d to %0d",
                     source_next[0], start_of(0, 1), start_of(0, 1) + 2));
    send_layer(1, 0, 15);
    repeat (3) begin
      repeat (400) @(posedge clk);
      check_status(STATUS_ERROR, 1'b0);
    end
    $display("[%0d] streams at records %0d and %0d of %0d, raising the pixel readies", cycle,
             source_next[0], source_next[1], source_stop[0]);
    if (source_next[0] == source_stop[0] || source_next[1] == source_stop[1])
      fail("the stalled outputs never held a stream back");
    set_readies(READY_HIGH, 100);
    wait_sources(5000);
    wait_tiles(5000);
    finish_run();
  endtask

  // Hold one port back far more than the others, so that the six buffers drift apart
  task automatic test_random_ready();
    load_case("workload", "");
    start_up();
    program_set(0);
    wait_set_taken();
    set_readies(READY_RANDOM, 60);
    ready_percent[seed % LANES] = 20;
    ready_percent[(seed + 3) % LANES] = 95;
    expect_columns(0, 3, 4'b0001);
    send_columns(0, 3);
    wait_sources(8000);
    wait_tiles(8000);
    finish_run();
  endtask

  task automatic test_config_change();
    load_case("basic", "");
    start_up();
    program_set(0);
    wait_set_taken();
    set_readies(READY_HIGH, 100);

    // Commit while both streams are idle
    expect_columns(0, 3, 4'b0001);
    send_columns(0, 3);
    wait_sources(3000);
    wait_words(3, 8, 3000);
    program_set(1);
    wait_status(STATUS_PENDING, 1'b0, 40);
    expect_columns(4, 7, 4'b0010);
    send_columns(4, 7);
    wait_sources(3000);

    // Commit once only the shifter has sent tile column 8, which keeps the older set
    wait_words(7, 1, 3000);
    $display("[%0d] sending tile column 8 on the shifter stream alone", cycle);
    send_layer(0, 8, 8);
    wait_sources(3000);
    repeat (50) @(posedge clk);
    program_set(2);
    wait_status(STATUS_PENDING, 1'b0, 40);
    expect_columns(8, 8, 4'b0010);
    expect_columns(9, 10, 4'b0100);
    send_layer(1, 8, 8);
    send_columns(9, 10);
    wait_sources(3000);

    // Commit while tile column 12 is partly dispatched
    stage_set(3);
    expect_columns(11, 11, 4'b0100);
    expect_columns(12, 13, 4'b1100);
    send_columns(11, 13);
    wait_source_record(0, start_of(0, 12) + 4, 3000);
    commit_set(3);
    wait_status(STATUS_PENDING, 1'b0, 40);
    wait_sources(3000);
    wait_words(9, 1, 3000);
    repeat (64) @(posedge clk);
    expect_columns(14, 14, 4'b1000);
    send_columns(14, 14);
    wait_sources(3000);
    wait_tiles(4000);
    finish_run();
  endtask

  task automatic test_core_reset();
    logic [15:0] value;
    load_case("basic", "");
    start_up();
    program_set(0);
    wait_set_taken();
    set_readies(READY_HIGH, 100);
    expect_columns(0, 1, 4'b0001);
    send_columns(0, 1);
    wait_sources(3000);
    wait_tiles(3000);
    program_set(1);
    wait_status(STATUS_PENDING, 1'b0, 40);

    // Reset the core while tile column 3 is half sent
    expect_columns(2, 5, 4'b0010);
    send_columns(2, 5);
    wait_source_record(0, (start_of(0, 3) + start_of(0, 4)) / 2, 3000);
    core_reset_assert();

    // Use the ring while the core is in reset
    ring_read(ADDRESS_ID, value);
    wait_status(STATUS_HOLDS_SET, 1'b0, 10);
    ring_write(ADDRESS_TS_RE, 16'h1234);
    ring_read(ADDRESS_TS_RE, value);
    ring_read(ADDRESS_CS_RE, value);
    check_status(STATUS_VALID, 1'b1);

    // Offer column 0 in the first cycle after the reset
    expect_columns(0, 2, 4'b0010);
    send_columns(0, 2);
    core_reset_release();
    wait_sources(3000);
    wait_tiles(3000);
    check_status(STATUS_HOLDS_SET, 1'b1);

    // Commit during a core reset, which the core must take once it is out
    stage_set(2);
    core_reset_assert();
    commit_set(2);
    repeat (100) @(posedge clk);
    expect_columns(0, 1, 4'b0100);
    send_columns(0, 1);
    core_reset_release();
    wait_sources(3000);
    wait_tiles(3000);
    check_status(STATUS_PENDING, 1'b0);

    // Commit twice in one core reset. The first set crosses when the reset
    // ends and renders tile column 0, and the second follows it.
    core_reset_assert();
    commit_set(2);
    stage_set(3);
    commit_set(3);
    expect_columns(0, 0, 4'b0100);
    send_columns(0, 0);
    core_reset_release();
    wait_sources(3000);
    wait_status(STATUS_PENDING, 1'b0, 40);
    wait_words(0, 1, 3000);
    repeat (64) @(posedge clk);
    expect_columns(1, 1, 4'b1000);
    send_columns(1, 1);
    wait_sources(3000);
    wait_tiles(3000);
    finish_run();
  endtask

  task automatic test_ring_reset();
    logic [15:0] value;
    load_case("basic", "");
    start_up();
    program_set(0);
    wait_set_taken();
    set_readies(READY_HIGH, 100);

    // Reset the ring while the core renders
    expect_columns(0, 5, 4'b0001);
    send_columns(0, 5);
    wait_source_record(0, start_of(0, 2), 3000);
    ring_reset_assert();
    $display("[%0d] ring reset asserted", cycle);
    repeat (3) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = 8'h00;
    end
    ring_reset_release();
    check_status(STATUS_VALID, 1'b0);
    check_status(STATUS_HOLDS_SET, 1'b1);
    ring_read(ADDRESS_TS_RE, value);
    ring_read(ADDRESS_CS_RE, value);
    wait_sources(3000);
    wait_tiles(3000);

    // A core reset now leaves the core without a set until the next commit
    core_reset_assert();
    repeat (10) @(posedge clk);
    send_columns(0, 2);
    core_reset_release();
    readies_must_be_low = 1'b1;
    repeat (400) @(posedge clk);
    check_status(STATUS_HOLDS_SET, 1'b0);
    check_status(STATUS_VALID, 1'b0);
    stage_set(1);
    expect_columns(0, 2, 4'b0010);
    readies_must_be_low = 1'b0;
    commit_set(1);
    wait_sources(3000);
    wait_tiles(3000);
    finish_run();
  endtask

  task automatic test_commit_stall();
    load_case("basic", "");
    start_up();
    program_set(0);
    wait_set_taken();
    set_readies(READY_LOW, 0);
    expect_columns(0, 1, 4'b0001);
    expect_columns(2, 2, 4'b0010);
    expect_columns(3, 4, 4'b0100);

    // Fill both tile buffers, then commit twice with the outputs stalled
    send_columns(0, 1);
    wait_sources(3000);
    repeat (100) @(posedge clk);
    program_set(1);
    wait_status(STATUS_PENDING, 1'b0, 40);
    program_set(2);
    send_columns(2, 2);
    repeat (300) @(posedge clk);
    $display("[%0d] raising the pixel readies", cycle);
    set_readies(READY_HIGH, 100);

    // Send column 3 only once every lane has applied set 1 and set 2 has crossed
    wait_words(2, 1, 3000);
    wait_status(STATUS_PENDING, 1'b0, 40);
    repeat (64) @(posedge clk);
    send_columns(3, 4);
    wait_sources(3000);
    wait_tiles(3000);
    finish_run();
  endtask

  // Commit three sets at loose times while the readies are random and other packets pass
  task automatic test_stress();
    logic [15:0] value;
    load_case("basic", "");
    start_up();
    program_set(0);
    wait_set_taken();
    set_readies(READY_RANDOM, 70);
    expect_columns(0, 0, 4'b0001);
    expect_columns(1, 7, 4'b1111);
    expect_columns(8, 8, 4'b1100);
    expect_columns(9, 9, 4'b1000);
    send_columns(0, 7);
    fork
      wait_sources(12000);
      for (int set = 1; set < MAX_SETS; set++) begin
        stage_set(set);
        repeat (100 * set) @(posedge clk);
        ring_packet(8'h02, 1'b1, ADDRESS_CONTROL, 16'h0001, 0, value);
        commit_set(set);
      end
    join

    // The last set may wait until the lanes start tile column 8 with the one before it
    wait_status(STATUS_PENDING, 1'b0, 40);
    send_columns(8, 8);
    wait_words(8, 1, 6000);
    repeat (64) @(posedge clk);
    send_columns(9, 9);
    wait_sources(6000);
    wait_tiles(8000);
    finish_run();
  endtask

  task automatic test_ring();
    logic [15:0] value;
    load_case("basic", "");
    start_up();

    // Register map before any commit
    ring_read(ADDRESS_CONTROL, value);
    ring_read(7'h03, value);
    ring_read(7'h0C, value);
    ring_read(7'h7F, value);
    check_status(STATUS_VALID, 1'b0);
    ring_write(ADDRESS_CONTROL, 16'h0000);
    check_status(STATUS_VALID, 1'b0);

    // Read-only and unused addresses ignore writes
    ring_write(ADDRESS_ID, 16'hBEEF);
    ring_write(ADDRESS_CS_RE, 16'h7777);
    ring_write(ADDRESS_STATUS, 16'hFFFF);
    ring_write(7'h7F, 16'hAAAA);
    ring_read(ADDRESS_ID, value);
    ring_read(ADDRESS_CS_RE, value);
    ring_read(7'h7F, value);

    // Packets for other nodes and responses pass through
    $display("[%0d] forwarding packets with hop counts 1, 0xFF and 0x80", cycle);
    ring_packet(8'h01, 1'b0, ADDRESS_ID, 16'hC3A5, 0, value);
    ring_packet(8'h01, 1'b1, ADDRESS_TS_RE, 16'h0F0F, 1, value);
    ring_packet(8'hFF, 1'b1, ADDRESS_CONTROL, 16'h0001, 0, value);
    ring_packet(8'hFF, 1'b0, ADDRESS_ID, 16'h1357, 2, value);
    ring_packet(8'h80, 1'b1, ADDRESS_TS_RE, 16'h2468, 0, value);
    ring_read(ADDRESS_TS_RE, value);
    check_status(STATUS_VALID, 1'b0);

    // Gaps inside packets and packets back to back
    ring_packet(8'h00, 1'b1, 7'h05, 16'h8001, 3, value);
    ring_packet(8'h00, 1'b0, 7'h05, 16'h0000, 2, value);
    ring_acquire();
    ring_send_byte(8'h00, 0);
    ring_send_byte(8'h86, 0);
    ring_send_byte(8'h34, 0);
    ring_send_byte(8'h12, 0);
    ring_send_byte(8'h00, 0);
    ring_send_byte(8'h06, 0);
    ring_send_byte(8'h00, 0);
    ring_send_byte(8'h00, 0);
    ring_send_byte(8'h03, 0);
    ring_send_byte(8'h06, 0);
    ring_send_byte(8'h00, 0);
    ring_send_byte(8'h00, 0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_busy = 1'b0;
    repeat (2) @(negedge ring_clk);

    // Reset the ring in the middle of a packet, which must start a new one
    ring_acquire();
    ring_send_byte(8'h00, 0);
    ring_send_byte(8'h00, 0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_reset_release();
    ring_read(ADDRESS_TS_RE + 7'd1, value);

    // Commit twice before any record, so that the second set renders from tile column 0
    program_set(3);
    wait_set_taken();
    program_set(0);
    for (int k = 0; k < 4; k++)
      ring_read(ADDRESS_CS_RE + 7'(k), value);
    wait_status(STATUS_PENDING, 1'b0, 40);
    repeat (64) @(posedge clk);
    set_readies(READY_HIGH, 100);
    expect_columns(0, 2, 4'b0001);
    send_columns(0, 2);
    wait_sources(3000);
    wait_words(2, 8, 3000);
    program_set(1);
    wait_status(STATUS_PENDING, 1'b0, 40);
    expect_columns(3, 4, 4'b0010);
    send_columns(3, 4);
    wait_sources(3000);
    wait_tiles(3000);
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("test %s, seed %0d, clk period %0.4f ns, ring_clk period %0.1f ns", test_name, seed,
             period_ns, RING_PERIOD_NS);
    case (test_name)
      "workload": test_workload();
      "tile_order": test_tile_order();
      "order_error": test_order_error();
      "empty_stall": test_empty_stall();
      "random_ready": test_random_ready();
      "config_change": test_config_change();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "commit_stall": test_commit_stall();
      "ring": test_ring();
      "stress": test_stress();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
