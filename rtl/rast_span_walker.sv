// Span walker

module rast_span_walker
  import rast_pkg::*;
#(
  parameter int COLUMNS = 4,
  parameter int LATENCY = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             head_valid,
  input  logic             head_end,
  input  logic [COL_W-1:0] head_column,
  input  logic [Y_W-1:0]   head_ybot,
  input  logic [Y_W-1:0]   head_ytop,
  output logic             head_pop,
  output logic             edge_load,
  output logic [3:0]       load_last_subrow,
  output logic             load_single,
  output logic             edge_step,
  output logic             step_last,
  output logic             edge_capture,
  output logic [3:0]       subrow_low,
  output logic [3:0]       subrow_high,
  input  logic [9:0]       least_left,
  input  logic [9:0]       greatest_right,
  output logic             queue_load,
  output logic             row_load,
  output logic             row_from_queue,
  output logic [4:0]       group_start,
  input  logic [1:0]       buf_free,
  output logic             span_valid,
  output logic             span_buf,
  output logic [6:0]       span_addr,
  output logic [2:0]       span_offset,
  output logic             tile_end,
  output logic             tile_end_buf,
  output logic [COL_W-1:0] tile_end_column
);

  localparam int TILE_SUBROWS = TILE_PX * SUBROWS;
  localparam int SLOTS = (WORD_PX + COLUMNS - 1) / COLUMNS;
  localparam int GROUPS = (TILE_PX / WORD_PX) * SLOTS;
  localparam int GROUP_W = $clog2(GROUPS);

  typedef struct packed {
    logic               rowless;
    logic               tile_end;
    logic [COL_W-1:0]   column;
    logic [4:0]         number;
    logic [GROUP_W-1:0] first;
    logic [GROUP_W-1:0] last;
  } row_t;

  typedef struct packed {
    logic             span;
    logic             span_buf;
    logic [6:0]       addr;
    logic [2:0]       offset;
    logic             tile_end;
    logic             end_buf;
    logic [COL_W-1:0] column;
  } issue_t;

  logic [Y_W-1:0]     head_top;
  logic [8:0]         head_last;
  logic               head_empty;
  logic               head_merge;

  logic               trap_valid;
  logic               trap_rowless;
  logic               trap_end;
  logic [COL_W-1:0]   trap_column;
  logic [4:0]         trap_row;
  logic [4:0]         trap_rows_left;
  logic               trap_first;
  logic [3:0]         trap_low;
  logic [3:0]         trap_high;
  logic [9:0]         right_limit;
  logic               trap_spans;
  logic               trap_last_row;
  logic               trap_closing;
  logic               trap_slot;
  logic               trap_advance;
  logic               trap_emit;
  logic               trap_done;
  logic               trap_open;
  logic               trap_take;

  logic               row_valid;
  logic               row_rowless;
  logic               row_end;
  logic [COL_W-1:0]   row_column;
  logic [4:0]         row_number;
  logic [GROUP_W-1:0] row_first;
  logic [GROUP_W-1:0] row_last;
  logic               row_direct;
  logic               row_open;
  row_t               row_entry;

  logic               queue_valid;
  row_t               queue;
  logic               queue_pop;

  logic               next_valid;
  row_t               next_row;
  logic               next_pop;
  logic               end_merge;

  logic               hold_valid;
  logic               hold_rowless;
  logic               hold_end;
  logic [COL_W-1:0]   hold_column;
  logic [4:0]         hold_number;
  logic [GROUP_W-1:0] hold_group;
  logic [GROUP_W-1:0] hold_last;
  logic               hold_buf;
  logic [1:0]         available;
  logic               hold_ready;
  logic               hold_at_last;
  logic               hold_done;
  logic               hold_open;
  logic               hold_take;
  logic               issue_span;
  logic               issue_end;

  issue_t             issue;
  issue_t             stage [LATENCY];

  // Groups never straddle an 8-pixel word, so a group of three leaves a
  // group of two at the end of each word.
  function automatic logic [GROUP_W-1:0] group_of(input logic [4:0] pixel);
    return GROUP_W'(int'(pixel[4:3]) * SLOTS + int'(pixel[2:0]) / COLUMNS);
  endfunction

  function automatic logic [4:0] group_column(input logic [GROUP_W-1:0] group);
    return 5'(WORD_PX * (int'(group) / SLOTS) + COLUMNS * (int'(group) % SLOTS));
  endfunction

  // decode the FIFO head
  assign head_top = head_ytop > Y_W'(TILE_SUBROWS) ? Y_W'(TILE_SUBROWS) : head_ytop;
  assign head_last = 9'(head_top - 1'b1);
  assign head_empty = head_valid && !head_end && head_ybot >= head_top;
  assign head_merge = head_valid && head_end && trap_valid && !trap_rowless && !trap_end;

  // issue from the hold stage
  assign hold_ready = hold_valid && available[hold_buf];
  assign hold_at_last = hold_rowless || hold_group == hold_last;
  assign hold_done = hold_ready && hold_at_last;
  assign hold_open = !hold_valid || hold_done;
  assign issue_span = hold_ready && !hold_rowless;

  // pick the oldest waiting row
  assign next_valid = queue_valid || row_valid;
  assign next_row = queue_valid ? queue : row_entry;

  // A tile end that arrives without a row of its own joins the held row when
  // that row belongs to the same tile.
  assign end_merge = next_valid && next_row.rowless && hold_valid && !hold_end;
  assign hold_take = next_valid && hold_open && !end_merge;
  assign next_pop = end_merge || hold_take;
  assign issue_end = hold_done && (hold_end || end_merge);

  // Move a row that the hold stage cannot take yet into the queue, to free
  // the row stage for the next row with spans.
  assign queue_pop = next_pop && queue_valid;
  assign row_direct = next_pop && !queue_valid;
  assign queue_load = row_valid && !row_direct && (!queue_valid || queue_pop);
  assign row_open = !row_valid || row_direct || queue_load;

  // Skip a row without spans, which needs the row stage only to carry a tile
  // end. This runs while the rows ahead wait in the row stage and the queue,
  // so such rows mostly cost no cycle of the hold stage.
  assign right_limit = greatest_right - 1'b1;
  assign trap_spans = !trap_rowless && least_left < greatest_right;
  assign trap_last_row = trap_rowless || trap_rows_left == '0;
  assign trap_closing = trap_last_row && (trap_end || head_merge);
  assign trap_slot = trap_spans || trap_closing;
  assign trap_advance = trap_valid && (row_open || !trap_slot);
  assign trap_emit = trap_advance && trap_slot;
  assign trap_done = trap_advance && trap_last_row;
  assign trap_open = !trap_valid || trap_done;
  assign trap_take = trap_open && head_valid && !head_empty && !head_merge;
  assign head_pop = head_merge || head_empty || trap_take;

  // drive the edge evaluator
  assign edge_load = trap_take && !head_end;
  assign load_last_subrow = head_last[3:0];
  assign load_single = head_last[8:4] == head_ybot[8:4];
  assign edge_step = trap_advance && !trap_last_row;
  assign step_last = trap_rows_left == 5'd1;
  assign edge_capture = trap_emit && trap_spans;
  assign subrow_low = trap_first ? trap_low : 4'd0;
  assign subrow_high = trap_rows_left == '0 ? trap_high : 4'd15;

  // load or step the trapezoid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trap_valid <= 1'b0;
      trap_rowless <= 1'b0;
      trap_end <= 1'b0;
    end else if (trap_take) begin
      trap_valid <= 1'b1;
      trap_rowless <= head_end;
      trap_end <= head_end;
    end else if (trap_done) begin
      trap_valid <= 1'b0;
      trap_end <= 1'b0;
    end else if (head_merge) begin
      trap_end <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (trap_take) begin
      trap_column <= head_column;
      trap_row <= head_ybot[8:4];
      trap_rows_left <= head_last[8:4] - head_ybot[8:4];
      trap_first <= 1'b1;
      trap_low <= head_ybot[3:0];
      trap_high <= head_last[3:0];
    end else begin
      if (head_merge) begin
        trap_column <= head_column;
      end
      if (edge_step) begin
        trap_row <= trap_row + 1'b1;
        trap_rows_left <= trap_rows_left - 1'b1;
        trap_first <= 1'b0;
      end
    end
  end

  // load the row stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_rowless <= 1'b0;
      row_end <= 1'b0;
    end else if (row_open) begin
      row_valid <= trap_emit;
      row_rowless <= !trap_spans;
      row_end <= trap_emit && trap_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (row_open) begin
      row_column <= head_merge ? head_column : trap_column;
      row_number <= trap_row;
      row_first <= group_of(least_left[8:4]);
      row_last <= group_of(right_limit[8:4]);
    end
  end

  // gather the row stage
  assign row_entry.rowless = row_rowless;
  assign row_entry.tile_end = row_end;
  assign row_entry.column = row_column;
  assign row_entry.number = row_number;
  assign row_entry.first = row_first;
  assign row_entry.last = row_last;

  // load the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (queue_load) begin
      queue_valid <= 1'b1;
    end else if (queue_pop) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_load) begin
      queue <= row_entry;
    end
  end

  // load the hold stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_rowless <= 1'b0;
      hold_end <= 1'b0;
    end else if (hold_take) begin
      hold_valid <= 1'b1;
      hold_rowless <= next_row.rowless;
      hold_end <= next_row.tile_end;
    end else if (hold_done) begin
      hold_valid <= 1'b0;
      hold_end <= 1'b0;
    end else if (end_merge) begin
      hold_end <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take) begin
      hold_column <= next_row.column;
      hold_number <= next_row.number;
      hold_group <= next_row.first;
      hold_last <= next_row.last;
    end else begin
      if (end_merge) begin
        hold_column <= next_row.column;
      end
      if (issue_span) begin
        hold_group <= hold_group + 1'b1;
      end
    end
  end

  assign row_load = hold_take && !next_row.rowless;
  assign row_from_queue = queue_valid;
  assign group_start = group_column(hold_group);

  // Track the buffers. Tiles alternate between them, and a tile waits until
  // the drain has released its buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_buf <= 1'b0;
      available <= 2'b11;
    end else begin
      if (issue_end) begin
        hold_buf <= !hold_buf;
      end
      for (int b = 0; b < 2; b++) begin
        available[b] <= buf_free[b] || (available[b] && !(issue_end && hold_buf == 1'(b)));
      end
    end
  end

  // delay the issue to meet the clip array
  assign issue.span = issue_span;
  assign issue.span_buf = hold_buf;
  assign issue.addr = {hold_number, group_start[4:3]};
  assign issue.offset = group_start[2:0];
  assign issue.tile_end = issue_end;
  assign issue.end_buf = hold_buf;
  assign issue.column = end_merge ? next_row.column : hold_column;

  always_ff @(posedge clk) begin
    stage[0] <= issue;
    for (int k = 1; k < LATENCY; k++) begin
      stage[k] <= stage[k-1];
    end
    if (!rst_n) begin
      for (int k = 0; k < LATENCY; k++) begin
        stage[k].span <= 1'b0;
        stage[k].tile_end <= 1'b0;
      end
    end
  end

  assign span_valid = stage[LATENCY-1].span;
  assign span_buf = stage[LATENCY-1].span_buf;
  assign span_addr = stage[LATENCY-1].addr;
  assign span_offset = stage[LATENCY-1].offset;
  assign tile_end = stage[LATENCY-1].tile_end;
  assign tile_end_buf = stage[LATENCY-1].end_buf;
  assign tile_end_column = stage[LATENCY-1].column;

endmodule
