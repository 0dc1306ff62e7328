// Layer span generator

module rast_span_gen
  import rast_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rec_valid,
  input  logic [REC_W-1:0]     rec_data,
  output logic                 rec_credit,
  input  logic [1:0]           buf_free,
  output logic                 span_valid,
  output logic                 span_buf,
  output logic [6:0]           span_addr,
  output logic [2:0]           span_offset,
  output logic [COLUMNS*8-1:0] span_cov,
  output logic                 tile_end,
  output logic                 tile_end_buf,
  output logic [COL_W-1:0]     tile_end_column,
  input  logic                 scan_en
);

  // The FIFO keeps the end flag above the geometry fields.
  localparam int ENTRY_W = REC_YBOT_HI + 2;
  localparam int ENTRY_END = ENTRY_W - 1;
  localparam int CLIP_LATENCY = 2;

  typedef struct packed {
    logic [SUBROWS-1:0][9:0] left;
    logic [SUBROWS-1:0][9:0] right;
    logic [SUBROWS-1:0]      covered;
  } edges_t;

  logic [ENTRY_W-1:0]          entry;
  logic                        head_valid;
  logic [ENTRY_W-1:0]          head;
  logic                        head_pop;
  logic                        edge_load;
  logic [3:0]                  load_last_subrow;
  logic                        load_single;
  logic                        edge_step;
  logic                        step_last;
  logic                        edge_capture;
  logic [3:0]                  subrow_low;
  logic [3:0]                  subrow_high;
  logic [SUBROWS-1:0][9:0]     left_edge;
  logic [SUBROWS-1:0][9:0]     right_edge;
  logic [SUBROWS-1:0]          row_covered;
  logic [9:0]                  least_left;
  logic [9:0]                  greatest_right;
  logic                        queue_load;
  logic                        row_load;
  logic                        row_from_queue;
  logic [4:0]                  group_start;
  edges_t                      row_edges;
  edges_t                      queue_edges;
  edges_t                      next_edges;

  // An end-of-tile record carries its tile column in the sr field, which it
  // does not use otherwise.
  assign entry[ENTRY_END] = rec_data[REC_EOT];
  assign entry[REC_YBOT_HI:COL_W] = rec_data[REC_YBOT_HI:COL_W];
  assign entry[COL_W-1:0] = rec_data[REC_EOT] ? rec_data[REC_COL_HI:REC_COL_LO] : rec_data[COL_W-1:0];

  rast_rec_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (REC_FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rec_valid),
    .in_data   (entry),
    .out_valid (head_valid),
    .out_data  (head),
    .out_pop   (head_pop),
    .credit    (rec_credit)
  );

  rast_span_walker #(
    .COLUMNS (COLUMNS),
    .LATENCY (CLIP_LATENCY)
  ) u_walker (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_end        (head[ENTRY_END]),
    .head_column     (head[COL_W-1:0]),
    .head_ybot       (head[REC_YBOT_HI:REC_YBOT_LO]),
    .head_ytop       (head[REC_YTOP_HI:REC_YTOP_LO]),
    .head_pop        (head_pop),
    .edge_load       (edge_load),
    .load_last_subrow (load_last_subrow),
    .load_single     (load_single),
    .edge_step       (edge_step),
    .step_last       (step_last),
    .edge_capture    (edge_capture),
    .subrow_low      (subrow_low),
    .subrow_high     (subrow_high),
    .least_left      (least_left),
    .greatest_right  (greatest_right),
    .queue_load      (queue_load),
    .row_load        (row_load),
    .row_from_queue  (row_from_queue),
    .group_start     (group_start),
    .buf_free        (buf_free),
    .span_valid      (span_valid),
    .span_buf        (span_buf),
    .span_addr       (span_addr),
    .span_offset     (span_offset),
    .tile_end        (tile_end),
    .tile_end_buf    (tile_end_buf),
    .tile_end_column (tile_end_column)
  );

  rast_edge_eval u_edges (
    .clk              (clk),
    .load             (edge_load),
    .load_subrow      (head[REC_YBOT_LO +: 4]),
    .load_last_subrow (load_last_subrow),
    .load_single      (load_single),
    .load_left        (head[REC_XL_HI:REC_XL_LO]),
    .load_left_slope  (head[REC_SL_HI:REC_SL_LO]),
    .load_right       (head[REC_XR_HI:REC_XR_LO]),
    .load_right_slope (head[REC_SR_HI:REC_SR_LO]),
    .step             (edge_step),
    .step_last        (step_last),
    .capture          (edge_capture),
    .subrow_low       (subrow_low),
    .subrow_high      (subrow_high),
    .left_edge        (left_edge),
    .right_edge       (right_edge),
    .row_covered      (row_covered),
    .least_left       (least_left),
    .greatest_right   (greatest_right)
  );

  // queue the edges of a waiting row
  assign row_edges.left = left_edge;
  assign row_edges.right = right_edge;
  assign row_edges.covered = row_covered;

  always_ff @(posedge clk) begin
    if (queue_load) begin
      queue_edges <= row_edges;
    end
  end

  assign next_edges = row_from_queue ? queue_edges : row_edges;

  rast_clip_array #(
    .COLUMNS (COLUMNS)
  ) u_clip (
    .clk         (clk),
    .row_load    (row_load),
    .row_left    (next_edges.left),
    .row_right   (next_edges.right),
    .row_covered (next_edges.covered),
    .group_start (group_start),
    .coverage    (span_cov)
  );

endmodule
