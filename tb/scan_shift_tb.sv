// Scan shift testbench

module scan_shift_tb;
  import scan_shift_setup::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] arrived;
  wire  [CHAINS-1:0] chain_out;

  scan_shift_dut dut (
    .shift_clock(shift_clock),
    .chain_in   (chain_in),
    .chain_out  (chain_out)
  );

  // shift clock, 100 MHz
  always #5 shift_clock = ~shift_clock;

  // Sample every chain output and then drive a new random bit into every
  // chain input, once a cycle between the clock edges.
  initial begin
    $display("scan_shift_tb: %0d chains, %0d cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      arrived = chain_out;
      chain_in = CHAINS'($urandom);
      $display("shift %0d %b %b", cycle, chain_in, arrived);
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
      end
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
