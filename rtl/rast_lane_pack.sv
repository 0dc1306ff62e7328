// Pixel word packer

module rast_lane_pack #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pixel_valid,
  input  logic [2:0]            pixel_size,
  input  logic [COLUMNS*32-1:0] pixel_data,
  output logic                  word_valid,
  output logic [127:0]          word_data
);

  if (COLUMNS == 4) begin : g_direct

    // pass whole words through
    assign word_valid = pixel_valid;
    assign word_data = pixel_data;

  end else begin : g_gather

    localparam int SLOTS = 3 + COLUMNS;

    logic [2:0][31:0]       pending;
    logic [2:0]             pending_count;
    logic [SLOTS-1:0][31:0] slot;
    logic [3:0]             total;

    // line up held and new pixels
    always_comb begin
      for (int k = 0; k < SLOTS; k++) begin
        slot[k] = '0;
        if (k < pending_count) begin
          slot[k] = pending[k];
        end else if (k < COLUMNS + int'(pending_count)) begin
          slot[k] = pixel_data[32*(k - int'(pending_count)) +: 32];
        end
      end
    end

    assign total = 4'(pending_count) + (pixel_valid ? 4'(pixel_size) : 4'd0);
    assign word_valid = total >= 4'd4;

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        word_data[32*j +: 32] = slot[j];
      end
    end

    // keep the pixels left over
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_count <= '0;
      end else begin
        pending_count <= word_valid ? 3'(total - 4'd4) : 3'(total);
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 3; k++) begin
        if (word_valid) begin
          pending[k] <= k + 4 < SLOTS ? slot[k + 4] : '0;
        end else begin
          pending[k] <= slot[k];
        end
      end
    end

  end

endmodule
