// Pixel stream merge

module rast_merge
  import rast_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // lane streams from the strip slices
  input  logic [LANES-1:0]            in_valid,
  input  logic [LANES-1:0][PIX_W-1:0] in_data,
  output logic [LANES-1:0]            in_ready,

  // pixel ports
  output logic [LANES-1:0]            out_valid,
  output logic [LANES-1:0][PIX_W-1:0] out_data,
  input  logic [LANES-1:0]            out_ready
);

  logic [LANES-1:0] space;
  logic             move;

  // Move one word of every lane together
  assign move = (&in_valid) && (&space);
  assign in_ready = {LANES{move}};

  // Buffer each port
  for (genvar k = 0; k < LANES; k++) begin : gen_port
    rast_skid #(.WIDTH(PIX_W)) u_port (
      .clk      (clk),
      .rst_n    (rst_n),
      .accept   (1'b1),
      .in_valid (move),
      .in_ready (space[k]),
      .in_data  (in_data[k]),
      .out_valid(out_valid[k]),
      .out_ready(out_ready[k]),
      .out_data (out_data[k])
    );
  end

endmodule
