// Coverage blend

module rast_blend #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  group_valid,
  input  logic                  group_first,
  input  logic [2:0]            group_size,
  input  logic [COLUMNS*8-1:0]  group_shf,
  input  logic [COLUMNS*8-1:0]  group_abs,
  output logic                  tile_start,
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

  logic                            scale_valid;
  logic [2:0]                      scale_size;
  logic [COLUMNS-1:0][8:0]         shf_scaled;
  logic [COLUMNS-1:0][8:0]         abs_scaled;
  logic                            sum_valid;
  logic [2:0]                      sum_size;
  logic [COLUMNS-1:0][27:0]        re_sum;
  logic [COLUMNS-1:0][27:0]        im_sum;
  logic [COLUMNS-1:0][19:0]        re_shifted;
  logic [COLUMNS-1:0][19:0]        im_shifted;

  // Switch the transmission set as the first group of a tile enters, so the set changes between two tiles.
  assign tile_start = group_valid && group_first;

  // track valid groups
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scale_valid <= 1'b0;
      sum_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      scale_valid <= group_valid;
      sum_valid <= scale_valid;
      pixel_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_size <= group_size;
    sum_size <= scale_size;
    pixel_size <= sum_size;
  end

  // scale coverage so that 255 is full
  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      shf_scaled[j] <= {1'b0, group_shf[8*j +: 8]} + 9'(group_shf[8*j + 7]);
      abs_scaled[j] <= {1'b0, group_abs[8*j +: 8]} + 9'(group_abs[8*j + 7]);
    end
  end

  // weigh both layers
  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      re_sum[j] <= $signed({1'b0, shf_scaled[j]}) * shf_re_weight + $signed({1'b0, abs_scaled[j]}) * abs_re_weight + RE_BIAS;
      im_sum[j] <= $signed({1'b0, shf_scaled[j]}) * shf_im_weight + $signed({1'b0, abs_scaled[j]}) * abs_im_weight + IM_BIAS;
    end
  end

  // round and saturate
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      re_shifted[j] = re_sum[j][27:8];
      im_shifted[j] = im_sum[j][27:8];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      pixel_data[32*j +: 16] <= saturate(re_shifted[j]);
      pixel_data[32*j + 16 +: 16] <= saturate(im_shifted[j]);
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
