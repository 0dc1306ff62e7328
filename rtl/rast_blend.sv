// Coverage blend

module rast_blend #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  group_valid,
  input  logic [2:0]            group_size,
  input  logic [COLUMNS*8-1:0]  group_shf,
  input  logic [COLUMNS*8-1:0]  group_abs,
  input  logic signed [16:0]    shf_re_weight,
  input  logic signed [16:0]    abs_re_weight,
  input  logic signed [16:0]    shf_im_weight,
  input  logic signed [16:0]    abs_im_weight,
  output logic                  pixel_valid,
  output logic [2:0]            pixel_size,
  output logic [COLUMNS*32-1:0] pixel_data
);

  // Adding 1.0 before the shift is exact, because 16384 << 8 has no bits below the shift.
  localparam logic signed [27:0] RE_BIAS = 28'sd4194432;
  localparam logic signed [27:0] IM_BIAS = 28'sd128;

  logic [COLUMNS-1:0][4:0]  shf_low_digit;
  logic [COLUMNS-1:0][3:0]  shf_high_digit;
  logic [COLUMNS-1:0][4:0]  abs_low_digit;
  logic [COLUMNS-1:0][3:0]  abs_high_digit;
  logic                     part_valid;
  logic [2:0]               part_size;
  logic [COLUMNS-1:0][20:0] shf_re_low;
  logic [COLUMNS-1:0][20:0] shf_re_high;
  logic [COLUMNS-1:0][20:0] abs_re_low;
  logic [COLUMNS-1:0][20:0] abs_re_high;
  logic [COLUMNS-1:0][20:0] shf_im_low;
  logic [COLUMNS-1:0][20:0] shf_im_high;
  logic [COLUMNS-1:0][20:0] abs_im_low;
  logic [COLUMNS-1:0][20:0] abs_im_high;
  logic [COLUMNS-1:0][27:0] re_sum;
  logic [COLUMNS-1:0][27:0] im_sum;

  // track valid groups
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      part_valid <= group_valid;
      pixel_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_size <= group_size;
    pixel_size <= part_size;
  end

  // Split the scaled coverage C + (C >> 7) into the digits of 16 * C[7:4] + (C[3:0] + C[7]) to halve the depth of each product.
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      shf_low_digit[j] = 5'(group_shf[8*j +: 4]) + 5'(group_shf[8*j + 7]);
      shf_high_digit[j] = group_shf[8*j + 4 +: 4];
      abs_low_digit[j] = 5'(group_abs[8*j +: 4]) + 5'(group_abs[8*j + 7]);
      abs_high_digit[j] = group_abs[8*j + 4 +: 4];
    end
  end

  // weigh both layers
  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      shf_re_low[j] <= $signed({1'b0, shf_low_digit[j]}) * shf_re_weight;
      shf_re_high[j] <= $signed({1'b0, shf_high_digit[j]}) * shf_re_weight;
      abs_re_low[j] <= $signed({1'b0, abs_low_digit[j]}) * abs_re_weight;
      abs_re_high[j] <= $signed({1'b0, abs_high_digit[j]}) * abs_re_weight;
      shf_im_low[j] <= $signed({1'b0, shf_low_digit[j]}) * shf_im_weight;
      shf_im_high[j] <= $signed({1'b0, shf_high_digit[j]}) * shf_im_weight;
      abs_im_low[j] <= $signed({1'b0, abs_low_digit[j]}) * abs_im_weight;
      abs_im_high[j] <= $signed({1'b0, abs_high_digit[j]}) * abs_im_weight;
    end
  end

  // add the parts
  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      re_sum[j] <= ($signed(shf_re_high[j]) <<< 4) + $signed(shf_re_low[j]) + ($signed(abs_re_high[j]) <<< 4) + $signed(abs_re_low[j]) + RE_BIAS;
      im_sum[j] <= ($signed(shf_im_high[j]) <<< 4) + $signed(shf_im_low[j]) + ($signed(abs_im_high[j]) <<< 4) + $signed(abs_im_low[j]) + IM_BIAS;
    end
  end

  // round and saturate
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      pixel_data[32*j +: 16] = saturate(re_sum[j][27:8]);
      pixel_data[32*j + 16 +: 16] = saturate(im_sum[j][27:8]);
    end
  end

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
