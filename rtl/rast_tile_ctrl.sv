// Tile buffer control

module rast_tile_ctrl (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        shf_tile_end,
  input  logic        shf_tile_end_buf,
  input  logic [15:0] shf_tile_end_column,
  input  logic        abs_tile_end,
  input  logic        abs_tile_end_buf,
  input  logic [15:0] abs_tile_end_column,
  input  logic        drain_done,
  input  logic        drain_release,
  output logic        draining,
  output logic        drain_buf,
  output logic [15:0] drain_column,
  output logic [1:0]  written_clear,
  output logic [1:0]  buf_free
);

  logic [1:0]       shf_closed;
  logic [1:0]       abs_closed;
  logic [1:0]       shf_ending;
  logic [1:0]       abs_ending;
  logic [1:0][15:0] closed_column;
  logic [15:0]      start_column;
  logic             next_buf;
  logic             start;

  // decode the tile ends
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      shf_ending[b] = shf_tile_end && shf_tile_end_buf == 1'(b);
      abs_ending[b] = abs_tile_end && abs_tile_end_buf == 1'(b);
    end
  end

  // pick the next buffer to drain
  assign next_buf = drain_done ? !drain_buf : drain_buf;

  // Start a drain in the cycle of the tile end. Its first read can then meet the last write of the tile, and the drain takes that word from the accumulator.
  assign start = (!draining || drain_done)
               && (shf_closed[next_buf] || shf_ending[next_buf])
               && (abs_closed[next_buf] || abs_ending[next_buf]);

  // track closed tiles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shf_closed <= '0;
      abs_closed <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start && next_buf == 1'(b)) begin
          shf_closed[b] <= 1'b0;
          abs_closed[b] <= 1'b0;
        end else begin
          shf_closed[b] <= shf_closed[b] || shf_ending[b];
          abs_closed[b] <= abs_closed[b] || abs_ending[b];
        end
      end
    end
  end

  // keep the column of each closed tile
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (shf_ending[b]) begin
        closed_column[b] <= shf_tile_end_column;
      end else if (abs_ending[b]) begin
        closed_column[b] <= abs_tile_end_column;
      end
    end
  end

  always_comb begin
    if (shf_ending[next_buf]) begin
      start_column = shf_tile_end_column;
    end else if (abs_ending[next_buf]) begin
      start_column = abs_tile_end_column;
    end else begin
      start_column = closed_column[next_buf];
    end
  end

  // sequence the drains
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draining <= 1'b0;
      drain_buf <= 1'b0;
    end else begin
      draining <= start || (draining && !drain_done);
      drain_buf <= next_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_column <= start_column;
    end
  end

  // Clear the written flags with the last read, which still needs them.
  assign written_clear[0] = drain_done && !drain_buf;
  assign written_clear[1] = drain_done && drain_buf;

  // free the drained buffer
  assign buf_free[0] = drain_release && !drain_buf;
  assign buf_free[1] = drain_release && drain_buf;

endmodule
