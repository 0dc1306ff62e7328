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

  // weight indices
  localparam int SHF_RE = 0;
  localparam int ABS_RE = 1;
  localparam int SHF_IM = 2;
  localparam int ABS_IM = 3;

  logic                          split_valid;
  logic [2:0]                    split_size;
  logic [COLUMNS-1:0][3:0][3:1]  shf_select;
  logic [COLUMNS-1:0][3:0][3:1]  abs_select;
  logic [COLUMNS-1:0]            shf_full;
  logic [COLUMNS-1:0]            abs_full;
  logic signed [16:0]            weight [4];
  logic signed [18:0]            triple [4];
  logic [COLUMNS-1:0][27:0]      re_sum;
  logic [COLUMNS-1:0][27:0]      im_sum;

  // Sum the base-4 rows of a scaled coverage times a weight. Each digit picks
  // 1, 2 or 3 times the weight, and the full coverage of 256 is a row of its own.
  function automatic logic signed [27:0] weigh(
    input logic [3:0][3:1]    select,
    input logic               full,
    input logic signed [16:0] once,
    input logic signed [18:0] thrice
  );
    logic signed [27:0] total;
    logic signed [18:0] row;
    total = full ? 28'(once) <<< 8 : 28'sd0;
    for (int d = 0; d < 4; d++) begin
      row = ({19{select[d][1]}} & 19'(once))
          | ({19{select[d][2]}} & (19'(once) <<< 1))
          | ({19{select[d][3]}} & thrice);
      total = total + (28'(row) <<< (2 * d));
    end
    return total;
  endfunction

  // track valid groups
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      split_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      split_valid <= group_valid;
      pixel_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_size <= group_size;
    pixel_size <= split_size;
  end

  // Scale each coverage to C + (C >> 7) and register it as one-hot base-4
  // digits, which keeps the drain's group select and the digit decode off
  // the products.
  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      shf_full[j] <= group_shf[8*j +: 8] == 8'hFF;
      abs_full[j] <= group_abs[8*j +: 8] == 8'hFF;
      for (int d = 0; d < 4; d++) begin
        for (int m = 1; m < 4; m++) begin
          shf_select[j][d][m] <= scaled_digit(group_shf[8*j +: 8], d) == 2'(m);
          abs_select[j][d][m] <= scaled_digit(group_abs[8*j +: 8], d) == 2'(m);
        end
      end
    end
  end

  function automatic logic [1:0] scaled_digit(input logic [7:0] coverage, input int d);
    logic [8:0] scaled;
    scaled = 9'(coverage) + 9'(coverage[7]);
    return scaled[2*d +: 2];
  endfunction

  // Register the weights beside the digits, so that a new set still meets
  // the first group of its tile.
  always_ff @(posedge clk) begin
    weight[SHF_RE] <= shf_re_weight;
    weight[ABS_RE] <= abs_re_weight;
    weight[SHF_IM] <= shf_im_weight;
    weight[ABS_IM] <= abs_im_weight;
    triple[SHF_RE] <= 19'(shf_re_weight) * 19'sd3;
    triple[ABS_RE] <= 19'(abs_re_weight) * 19'sd3;
    triple[SHF_IM] <= 19'(shf_im_weight) * 19'sd3;
    triple[ABS_IM] <= 19'(abs_im_weight) * 19'sd3;
  end

  // weigh both layers and add
  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      re_sum[j] <= weigh(shf_select[j], shf_full[j], weight[SHF_RE], triple[SHF_RE])
                 + weigh(abs_select[j], abs_full[j], weight[ABS_RE], triple[ABS_RE])
                 + RE_BIAS;
      im_sum[j] <= weigh(shf_select[j], shf_full[j], weight[SHF_IM], triple[SHF_IM])
                 + weigh(abs_select[j], abs_full[j], weight[ABS_IM], triple[ABS_IM])
                 + IM_BIAS;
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
