// Subrow edge evaluator

module rast_edge_eval
  import rast_pkg::*;
(
  input  logic                      clk,
  input  logic                      load,
  input  logic [3:0]                load_subrow,
  input  logic signed [X_W-1:0]     load_left,
  input  logic signed [X_W-1:0]     load_left_slope,
  input  logic signed [X_W-1:0]     load_right,
  input  logic signed [X_W-1:0]     load_right_slope,
  input  logic                      step,
  input  logic                      capture,
  input  logic [3:0]                subrow_low,
  input  logic [3:0]                subrow_high,
  output logic [SUBROWS-1:0][9:0]   left_edge,
  output logic [SUBROWS-1:0][9:0]   right_edge,
  output logic [SUBROWS-1:0]        row_covered,
  output logic [9:0]                left_bound,
  output logic [9:0]                right_bound
);

  // Positions stay exact in 32 bits, because |x + s * (y - ybot)| stays below
  // 2^31 for 22-bit fields and at most 511 subrows.
  localparam int POSITION_W = 32;

  logic signed [POSITION_W-1:0]              left_base;
  logic signed [POSITION_W-1:0]              right_base;
  logic signed [X_W-1:0]                     left_slope;
  logic signed [X_W-1:0]                     right_slope;
  logic signed [POSITION_W-1:0]              left_start;
  logic signed [POSITION_W-1:0]              right_start;
  logic signed [SUBROWS-1:0][POSITION_W-1:0] left_position;
  logic signed [SUBROWS-1:0][POSITION_W-1:0] right_position;
  logic [SUBROWS-1:0]                        covered;
  logic [SUBROWS-1:0]                        left_pick;
  logic [SUBROWS-1:0]                        right_pick;

  // Clamp a position to 0..512 in 1/16 pixel, which leaves every clipped
  // width in the tile unchanged.
  function automatic logic [9:0] tile_edge(input logic signed [POSITION_W-1:0] position);
    logic [9:0] clamped;
    if (position[POSITION_W-1]) begin
      clamped = 10'd0;
    end else if (|position[POSITION_W-2:17]) begin
      clamped = 10'd512;
    end else begin
      clamped = {1'b0, position[16:8]};
    end
    return clamped;
  endfunction

  // find subrow 0 of the first row
  assign left_start = POSITION_W'(load_left) - load_left_slope * $signed({1'b0, load_subrow});
  assign right_start = POSITION_W'(load_right) - load_right_slope * $signed({1'b0, load_subrow});

  // step the row base
  always_ff @(posedge clk) begin
    if (load) begin
      left_base <= left_start;
      right_base <= right_start;
      left_slope <= load_left_slope;
      right_slope <= load_right_slope;
    end else if (step) begin
      left_base <= left_base + left_slope * POSITION_W'(SUBROWS);
      right_base <= right_base + right_slope * POSITION_W'(SUBROWS);
    end
  end

  // add the slope for every subrow
  for (genvar i = 0; i < SUBROWS; i++) begin : g_subrow
    localparam int SUBROW = i;

    assign left_position[i] = left_base + left_slope * SUBROW;
    assign right_position[i] = right_base + right_slope * SUBROW;
    assign covered[i] = 4'(i) >= subrow_low && 4'(i) <= subrow_high;
  end

  // Capture the clamped edges of the row. Subrows outside the trapezoid are
  // masked later, to keep the mask off the adder path.
  always_ff @(posedge clk) begin
    if (capture) begin
      row_covered <= covered;
      for (int i = 0; i < SUBROWS; i++) begin
        left_edge[i] <= tile_edge(left_position[i]);
        right_edge[i] <= tile_edge(right_position[i]);
      end
    end
  end

  // Mark the covered subrow that holds the least left and the greatest right
  // edge. Each edge is monotonic in y, so it lies at one end of the row.
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int i = 0; i < SUBROWS; i++) begin
        left_pick[i] <= 4'(i) == (left_slope < 0 ? subrow_high : subrow_low);
        right_pick[i] <= 4'(i) == (right_slope < 0 ? subrow_low : subrow_high);
      end
    end
  end

  // read the row bounds
  always_comb begin
    left_bound = '0;
    right_bound = '0;
    for (int i = 0; i < SUBROWS; i++) begin
      left_bound = left_bound | (left_edge[i] & {10{left_pick[i]}});
      right_bound = right_bound | (right_edge[i] & {10{right_pick[i]}});
    end
  end

endmodule
