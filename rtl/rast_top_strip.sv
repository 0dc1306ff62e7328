// Output strip slices

module rast_top_strip
  import rast_pkg::*;
#(
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [PIX_W-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [PIX_W-1:0] out_data
);

  logic [STAGES:0]             valid;
  logic [STAGES:0]             ready;
  logic [STAGES:0][PIX_W-1:0] data;

  assign valid[0] = in_valid;
  assign in_ready = ready[0];
  assign data[0] = in_data;

  // Chain one skid buffer per lane column crossed
  for (genvar i = 0; i < STAGES; i++) begin : gen_stage
    rast_skid #(.WIDTH(PIX_W)) u_skid (
      .clk      (clk),
      .rst_n    (rst_n),
      .accept   (1'b1),
      .in_valid (valid[i]),
      .in_ready (ready[i]),
      .in_data  (data[i]),
      .out_valid(valid[i+1]),
      .out_ready(ready[i+1]),
      .out_data (data[i+1])
    );
  end

  assign out_valid = valid[STAGES];
  assign ready[STAGES] = out_ready;
  assign out_data = data[STAGES];

endmodule
