// Parity register

module bad_equiv_parity (
  input  logic clk,
  input  logic rst_n,
  input  logic a,
  input  logic b,
  output logic parity,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= a ^ b;
    end
  end

  assign scan_out = 1'b0;

endmodule
