// Tile drain

module rast_drain #(
  parameter int COLUMNS = 4,
  parameter int FIFO_DEPTH = 8,
  parameter int REFILL_LATENCY = 3
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 draining,
  input  logic                 drain_buf,
  output logic                 drain_done,
  output logic                 drain_release,
  output logic [1:0]           drain_owner,
  output logic [1:0]           drain_read,
  output logic [6:0]           drain_address,
  input  logic                 shf_written,
  input  logic                 abs_written,
  input  logic                 shf_hit,
  input  logic                 abs_hit,
  input  logic [63:0]          shf_last_word,
  input  logic [63:0]          abs_last_word,
  input  logic [1:0][63:0]     shf_read_data,
  input  logic [1:0][63:0]     abs_read_data,
  input  logic                 out_pop,
  output logic                 tile_start,
  output logic                 group_valid,
  output logic [2:0]           group_size,
  output logic [COLUMNS*8-1:0] group_shf,
  output logic [COLUMNS*8-1:0] group_abs
);

  localparam int GROUPS = (8 + COLUMNS - 1) / COLUMNS;
  localparam int LAST_SIZE = 8 - (GROUPS - 1) * COLUMNS;

  logic [6:0]        address;
  logic [1:0]        spacing;
  logic [3:0]        reserved;
  logic              issue;
  logic              last_read_due;
  logic              released;
  logic              read_valid;
  logic              read_first;
  logic [1:0]        shf_select;
  logic [1:0]        abs_select;
  logic              shf_take_last;
  logic              abs_take_last;
  logic              word_active;
  logic [1:0]        group;
  logic [63:0]       shf_word;
  logic [63:0]       abs_word;

  // Issue a read only when both of its output words have room in the FIFO, because the pipe cannot stall.
  assign issue = draining && spacing == 2'd0 && reserved <= 4'(FIFO_DEPTH - 2);
  assign drain_done = issue && address == 7'd127;
  assign drain_address = address;

  // Release the buffer once its last read can no longer be held back, so that
  // it comes within its read spacing and before the refill's first access.
  // The room check leaves out this cycle's pop to keep pix_ready off the path
  // to the span generators.
  assign last_read_due = address == 7'd127 && reserved <= 4'(FIFO_DEPTH - 2) && int'(spacing) < REFILL_LATENCY;
  assign drain_release = last_read_due && !released;

  // release each buffer once
  always_ff @(posedge clk) begin
    if (!reset_n || drain_done) begin
      released <= 1'b0;
    end else if (drain_release) begin
      released <= 1'b1;
    end
  end

  // drive the read ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain_owner[b] = draining && drain_buf == 1'(b);
      drain_read[b] = issue && drain_buf == 1'(b);
    end
  end

  // pace the reads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address <= '0;
      spacing <= '0;
      reserved <= '0;
    end else begin
      if (issue) begin
        address <= address + 7'd1;
        spacing <= 2'(GROUPS - 1);
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
      reserved <= reserved + (issue ? 4'd2 : 4'd0) - (out_pop ? 4'd1 : 4'd0);
    end
  end

  // register the read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      shf_select <= '0;
      abs_select <= '0;
      shf_take_last <= 1'b0;
      abs_take_last <= 1'b0;
    end else begin
      read_valid <= issue;
      for (int b = 0; b < 2; b++) begin
        shf_select[b] <= issue && drain_buf == 1'(b) && shf_written && !shf_hit;
        abs_select[b] <= issue && drain_buf == 1'(b) && abs_written && !abs_hit;
      end
      shf_take_last <= issue && shf_hit;
      abs_take_last <= issue && abs_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= address == 7'd0;
  end

  // capture the words, zero where unwritten
  always_ff @(posedge clk) begin
    if (read_valid) begin
      shf_word <= ({64{shf_select[0]}} & shf_read_data[0])
                | ({64{shf_select[1]}} & shf_read_data[1])
                | ({64{shf_take_last}} & shf_last_word);
      abs_word <= ({64{abs_select[0]}} & abs_read_data[0])
                | ({64{abs_select[1]}} & abs_read_data[1])
                | ({64{abs_take_last}} & abs_last_word);
    end
  end

  // step through the groups of a word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_active <= 1'b0;
      group <= '0;
    end else if (read_valid) begin
      word_active <= 1'b1;
      group <= '0;
    end else begin
      word_active <= word_active && group != 2'(GROUPS - 1);
      group <= group + 2'd1;
    end
  end

  // Apply a waiting set as the first word of a tile is captured, when the last group of the previous tile is already past the weights.
  assign tile_start = read_valid && read_first;

  // select the group
  assign group_valid = word_active;
  assign group_size = group == 2'(GROUPS - 1) ? 3'(LAST_SIZE) : 3'(COLUMNS);

  always_comb begin
    group_shf = '0;
    group_abs = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        if (group == 2'(g) && g * COLUMNS + j < 8) begin
          group_shf[8*j +: 8] = shf_word[8*(g*COLUMNS + j) +: 8];
          group_abs[8*j +: 8] = abs_word[8*(g*COLUMNS + j) +: 8];
        end
      end
    end
  end

endmodule
