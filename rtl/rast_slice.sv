// Spine register slice

module rast_slice
  import rast_pkg::*;
#(
  parameter int LANE_COUNT = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  rst_n_out,

  // records toward the east
  input  logic [LANE_COUNT-1:0] shf_valid_in,
  input  logic [REC_W-1:0]      shf_data_in,
  input  logic [LANE_COUNT-1:0] abs_valid_in,
  input  logic [REC_W-1:0]      abs_data_in,
  output logic [LANE_COUNT-1:0] shf_valid_out,
  output logic [REC_W-1:0]      shf_data_out,
  output logic [LANE_COUNT-1:0] abs_valid_out,
  output logic [REC_W-1:0]      abs_data_out,

  // configuration toward the east
  input  logic                  cfg_valid_in,
  input  logic                  cfg_now_in,
  input  logic [COL_W-1:0]      cfg_tag_in,
  input  logic [CFG_W-1:0]      cfg_data_in,
  output logic                  cfg_valid_out,
  output logic                  cfg_now_out,
  output logic [COL_W-1:0]      cfg_tag_out,
  output logic [CFG_W-1:0]      cfg_data_out,

  // returns toward the west
  input  logic [LANE_COUNT-1:0] shf_credit_in,
  input  logic [LANE_COUNT-1:0] abs_credit_in,
  input  logic [LANE_COUNT-1:0] busy_in,
  output logic [LANE_COUNT-1:0] shf_credit_out,
  output logic [LANE_COUNT-1:0] abs_credit_out,
  output logic [LANE_COUNT-1:0] busy_out
);

  // Control bits
  always_ff @(posedge clk) begin
    rst_n_out <= rst_n;
    if (!rst_n) begin
      shf_valid_out <= '0;
      abs_valid_out <= '0;
      cfg_valid_out <= 1'b0;
      shf_credit_out <= '0;
      abs_credit_out <= '0;
      busy_out <= '0;
    end else begin
      shf_valid_out <= shf_valid_in;
      abs_valid_out <= abs_valid_in;
      cfg_valid_out <= cfg_valid_in;
      shf_credit_out <= shf_credit_in;
      abs_credit_out <= abs_credit_in;
      busy_out <= busy_in;
    end
  end

  // Data words
  always_ff @(posedge clk) begin
    shf_data_out <= shf_data_in;
    abs_data_out <= abs_data_in;
    cfg_now_out <= cfg_now_in;
    cfg_tag_out <= cfg_tag_in;
    cfg_data_out <= cfg_data_in;
  end

endmodule
