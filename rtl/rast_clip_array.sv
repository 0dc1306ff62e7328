// Subrow clip array

module rast_clip_array
  import rast_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic                    clk,
  input  logic                    row_load,
  input  logic [SUBROWS-1:0][9:0] row_left,
  input  logic [SUBROWS-1:0][9:0] row_right,
  input  logic [SUBROWS-1:0]      row_covered,
  input  logic [4:0]              group_start,
  output logic [COLUMNS*8-1:0]    coverage
);

  logic [SUBROWS-1:0][9:0]              left;
  logic [SUBROWS-1:0][9:0]              right;
  logic [COLUMNS-1:0][5:0]              column;
  logic [COLUMNS-1:0]                   in_word;
  logic [COLUMNS-1:0][SUBROWS-1:0][4:0] width_next;
  logic [COLUMNS-1:0][SUBROWS-1:0][4:0] width;
  logic [COLUMNS-1:0][8:0]              total;

  // offset of an edge into a pixel column
  function automatic logic [4:0] column_offset(input logic [9:0] position, input logic [5:0] pixel);
    logic [4:0] offset;
    if (position[9:4] < pixel) begin
      offset = 5'd0;
    end else if (position[9:4] == pixel) begin
      offset = {1'b0, position[3:0]};
    end else begin
      offset = 5'd16;
    end
    return offset;
  endfunction

  // Hold the row edges. An uncovered subrow gets a right edge of 0, which
  // clips every one of its widths to 0.
  always_ff @(posedge clk) begin
    if (row_load) begin
      left <= row_left;
      for (int i = 0; i < SUBROWS; i++) begin
        right[i] <= row_covered[i] ? row_right[i] : 10'd0;
      end
    end
  end

  // number the columns of the group
  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    assign column[j] = 6'(group_start) + 6'(j);

    // A group of three can reach past its word, and those bytes stay zero.
    if (8 % COLUMNS == 0) begin : g_whole
      assign in_word[j] = 1'b1;
    end else begin : g_part
      assign in_word[j] = 4'(group_start[2:0]) + 4'(j) < 4'd8;
    end
  end

  // clip every subrow to every column
  for (genvar j = 0; j < COLUMNS; j++) begin : g_clip_column
    for (genvar i = 0; i < SUBROWS; i++) begin : g_clip_subrow
      logic [4:0] low;
      logic [4:0] high;

      assign low = column_offset(left[i], column[j]);
      assign high = column_offset(right[i], column[j]);
      assign width_next[j][i] = in_word[j] && high > low ? high - low : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    width <= width_next;
  end

  // sum the subrows and saturate
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      total[j] = '0;
      for (int i = 0; i < SUBROWS; i++) begin
        total[j] = total[j] + 9'(width[j][i]);
      end
    end
  end

  // Only a full pixel reaches 256, so bit 8 alone marks saturation.
  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      coverage[8*j +: 8] <= total[j][8] ? 8'hFF : total[j][7:0];
    end
  end

endmodule
