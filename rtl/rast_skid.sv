// Two-entry skid buffer

module rast_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             push;
  logic             head_load;
  logic             spare_valid_next;

  assign push = in_valid && ready_q;
  assign head_load = !head_valid || out_ready;

  // Hold the spare entry while the head is blocked
  always_comb begin
    spare_valid_next = spare_valid;
    if (head_load) begin
      spare_valid_next = 1'b0;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  // Advance valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid || push;
      end
      spare_valid <= spare_valid_next;
      ready_q <= accept && !spare_valid_next;
    end
  end

  // Load the spare entry whenever it is empty, so the wide enable comes from a flop and not from in_valid
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
