// Lane transmission set

module rast_lane_cfg (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               cfg_valid,
  input  logic               cfg_now,
  input  logic [15:0]        cfg_tag,
  input  logic [63:0]        cfg_data,
  output logic               cfg_busy,
  input  logic               tile_start,
  input  logic [15:0]        tile_column,
  output logic signed [16:0] shf_re_weight,
  output logic signed [16:0] abs_re_weight,
  output logic signed [16:0] shf_im_weight,
  output logic signed [16:0] abs_im_weight
);

  logic               delivered_valid;
  logic               delivered_now;
  logic [15:0]        delivered_tag;
  logic [63:0]        delivered_data;
  logic signed [15:0] shf_re;
  logic signed [15:0] shf_im;
  logic signed [15:0] abs_re;
  logic signed [15:0] abs_im;
  logic signed [16:0] new_shf_re_weight;
  logic signed [16:0] new_abs_re_weight;
  logic signed [16:0] new_shf_im_weight;
  logic signed [16:0] new_abs_im_weight;
  logic signed [16:0] wait_shf_re_weight;
  logic signed [16:0] wait_abs_re_weight;
  logic signed [16:0] wait_shf_im_weight;
  logic signed [16:0] wait_abs_im_weight;
  logic               waiting;
  logic [15:0]        wait_tag;
  logic [15:0]        distance;
  logic               apply_now;
  logic               apply_waiting;

  // register the delivery
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delivered_valid <= 1'b0;
    end else begin
      delivered_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    delivered_now <= cfg_now;
    delivered_tag <= cfg_tag;
    delivered_data <= cfg_data;
  end

  // unpack the delivered set
  assign shf_re = delivered_data[15:0];
  assign shf_im = delivered_data[31:16];
  assign abs_re = delivered_data[47:32];
  assign abs_im = delivered_data[63:48];

  // form the blend weights
  assign new_shf_re_weight = 17'(shf_re) - 17'sd16384;
  assign new_abs_re_weight = 17'(abs_re) - 17'(shf_re);
  assign new_shf_im_weight = 17'(shf_im);
  assign new_abs_im_weight = 17'(abs_im) - 17'(shf_im);

  // decide when to switch
  assign distance = tile_column - wait_tag;
  assign apply_now = delivered_valid && delivered_now;
  assign apply_waiting = tile_start && waiting && !distance[15];

  // hold a set that waits for its column
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
    end else if (delivered_valid) begin
      waiting <= !delivered_now;
    end else if (apply_waiting) begin
      waiting <= 1'b0;
    end
  end

  // Raise busy from the port itself, a cycle ahead of the registered set, because the sender must not see it low after a delivery.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_busy <= 1'b0;
    end else if (cfg_valid) begin
      cfg_busy <= !cfg_now;
    end else if (delivered_valid) begin
      cfg_busy <= !delivered_now;
    end else if (apply_waiting) begin
      cfg_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (delivered_valid) begin
      wait_tag <= delivered_tag;
      wait_shf_re_weight <= new_shf_re_weight;
      wait_abs_re_weight <= new_abs_re_weight;
      wait_shf_im_weight <= new_shf_im_weight;
      wait_abs_im_weight <= new_abs_im_weight;
    end
  end

  // Reset to the weights of an all-zero set, which the blend uses until the first set arrives.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shf_re_weight <= -17'sd16384;
      abs_re_weight <= '0;
      shf_im_weight <= '0;
      abs_im_weight <= '0;
    end else if (apply_now) begin
      shf_re_weight <= new_shf_re_weight;
      abs_re_weight <= new_abs_re_weight;
      shf_im_weight <= new_shf_im_weight;
      abs_im_weight <= new_abs_im_weight;
    end else if (apply_waiting) begin
      shf_re_weight <= wait_shf_re_weight;
      abs_re_weight <= wait_abs_re_weight;
      shf_im_weight <= wait_shf_im_weight;
      abs_im_weight <= wait_abs_im_weight;
    end
  end

endmodule
