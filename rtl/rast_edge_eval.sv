// Subrow edge evaluator

module rast_edge_eval
  import rast_pkg::*;
(
  input  logic                      clk,
  input  logic                      load,
  input  logic [3:0]                load_subrow,
  input  logic [3:0]                load_last_subrow,
  input  logic                      load_single,
  input  logic signed [X_W-1:0]     load_left,
  input  logic signed [X_W-1:0]     load_left_slope,
  input  logic signed [X_W-1:0]     load_right,
  input  logic signed [X_W-1:0]     load_right_slope,
  input  logic                      step,
  input  logic                      step_last,
  input  logic                      capture,
  input  logic [3:0]                subrow_low,
  input  logic [3:0]                subrow_high,
  output logic [SUBROWS-1:0][9:0]   left_edge,
  output logic [SUBROWS-1:0][9:0]   right_edge,
  output logic [SUBROWS-1:0]        row_covered,
  output logic [9:0]                least_left,
  output logic [9:0]                greatest_right
);

  // Positions stay exact in 32 bits, because |x + s * (y - ybot)| stays below
  // 2^31 for 22-bit fields and at most 511 subrows.
  localparam int POSITION_W = 32;
  localparam int OFFSET_W = X_W + 4;

  logic signed [POSITION_W-1:0]              left_base;
  logic signed [POSITION_W-1:0]              right_base;
  logic signed [OFFSET_W-1:0]                left_last_offset;
  logic signed [OFFSET_W-1:0]                right_last_offset;
  logic signed [X_W-1:0]                     left_slope;
  logic signed [X_W-1:0]                     right_slope;
  logic signed [POSITION_W-1:0]              left_base_start;
  logic signed [POSITION_W-1:0]              right_base_start;
  logic signed [OFFSET_W-1:0]                left_last_start;
  logic signed [OFFSET_W-1:0]                right_last_start;
  logic signed [POSITION_W-1:0]              left_high_start;
  logic signed [POSITION_W-1:0]              right_high_start;
  logic signed [POSITION_W-1:0]              left_base_next;
  logic signed [POSITION_W-1:0]              right_base_next;
  logic signed [POSITION_W-1:0]              left_high_next;
  logic signed [POSITION_W-1:0]              right_high_next;
  logic signed [SUBROWS-1:0][POSITION_W-1:0] left_position;
  logic signed [SUBROWS-1:0][POSITION_W-1:0] right_position;
  logic [SUBROWS-1:0]                        covered;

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

  // The highest covered subrow of a row is subrow 15, or in the last row the
  // subrow below ytop, so its position is the base plus 15 or g slopes.
  assign left_base_start = POSITION_W'(load_left) - load_left_slope * $signed({1'b0, load_subrow});
  assign right_base_start = POSITION_W'(load_right) - load_right_slope * $signed({1'b0, load_subrow});
  assign left_last_start = load_left_slope * $signed({1'b0, load_last_subrow});
  assign right_last_start = load_right_slope * $signed({1'b0, load_last_subrow});
  assign left_high_start = left_base_start + (load_single ? left_last_start : load_left_slope * OFFSET_W'(15));
  assign right_high_start = right_base_start + (load_single ? right_last_start : load_right_slope * OFFSET_W'(15));
  assign left_base_next = left_base + left_slope * POSITION_W'(SUBROWS);
  assign right_base_next = right_base + right_slope * POSITION_W'(SUBROWS);
  assign left_high_next = left_base_next + (step_last ? left_last_offset : left_slope * OFFSET_W'(15));
  assign right_high_next = right_base_next + (step_last ? right_last_offset : right_slope * OFFSET_W'(15));

  // step the row base
  always_ff @(posedge clk) begin
    if (load) begin
      left_base <= left_base_start;
      right_base <= right_base_start;
      left_last_offset <= left_last_start;
      right_last_offset <= right_last_start;
      left_slope <= load_left_slope;
      right_slope <= load_right_slope;
    end else if (step) begin
      left_base <= left_base_next;
      right_base <= right_base_next;
    end
  end

  // Keep the least left and greatest right edge of the covered subrows. Each
  // edge is monotonic in y, so they lie at the lowest or highest covered
  // subrow, and the lowest one of the first row is ybot itself.
  always_ff @(posedge clk) begin
    if (load) begin
      least_left <= tile_edge(load_left_slope < 0 ? left_high_start : POSITION_W'(load_left));
      greatest_right <= tile_edge(load_right_slope < 0 ? POSITION_W'(load_right) : right_high_start);
    end else if (step) begin
      least_left <= tile_edge(left_slope < 0 ? left_high_next : left_base_next);
      greatest_right <= tile_edge(right_slope < 0 ? right_base_next : right_high_next);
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

endmodule
