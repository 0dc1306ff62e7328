// Renderer top reset testbench

module rast_top_reset_tb;
  timeunit 1ps;
  timeprecision 10fs;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] trap_data [2];
  logic [1:0]   trap_valid = '0;
  wire  [1:0]   trap_ready;
  logic [5:0]   pix_ready = '0;
  wire  [5:0]   pix_valid;
  wire  [127:0] pix_data [6];
  logic [7:0]   ring_in_data = 'x;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire  [8:0]   scan_out;

  initial begin
    trap_data[0] = 'x;
    trap_data[1] = 'x;
  end

  rast_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .trap_shf_data (trap_data[0]),
    .trap_shf_valid(trap_valid[0]),
    .trap_shf_ready(trap_ready[0]),
    .trap_abs_data (trap_data[1]),
    .trap_abs_valid(trap_valid[1]),
    .trap_abs_ready(trap_ready[1]),
    .pix0_data     (pix_data[0]),
    .pix0_valid    (pix_valid[0]),
    .pix0_ready    (pix_ready[0]),
    .pix1_data     (pix_data[1]),
    .pix1_valid    (pix_valid[1]),
    .pix1_ready    (pix_ready[1]),
    .pix2_data     (pix_data[2]),
    .pix2_valid    (pix_valid[2]),
    .pix2_ready    (pix_ready[2]),
    .pix3_data     (pix_data[3]),
    .pix3_valid    (pix_valid[3]),
    .pix3_ready    (pix_ready[3]),
    .pix4_data     (pix_data[4]),
    .pix4_valid    (pix_valid[4]),
    .pix4_ready    (pix_ready[4]),
    .pix5_data     (pix_data[5]),
    .pix5_valid    (pix_valid[5]),
    .pix5_ready    (pix_ready[5]),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .scan_in       (9'h000),
    .scan_out      (scan_out)
  );

  // core clock 740.7 ps, ring clock 10 ns
  always #370.35 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  int checked = 0;
  int unknown = 0;
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int words = 0;
  int ring_bytes = 0;

  // Look at the core outputs between clock edges once the first reset has
  // passed the reset synchronizer and the flops behind it.
  always @(negedge clk) begin
    if (core_armed) begin
      checked++;
      if ($isunknown({trap_ready, pix_valid})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("rast_top_reset_tb: unknown core output at %0t: trap ready %b, pixel valid %b",
                 $time, trap_ready, pix_valid);
        end
      end
      for (int lane = 0; lane < 6; lane++) begin
        words += pix_valid[lane] === 1'b1 && pix_ready[lane];
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      checked++;
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 10) begin
          $error("rast_top_reset_tb: unknown ring_out_valid at %0t", $time);
        end
      end
      ring_bytes += ring_out_valid === 1'b1;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Write one ring register, addressed to this node.
  task automatic ring_write(input logic [6:0] address, input logic [15:0] value);
    logic [7:0] packet [4];
    packet = '{8'h00, {1'b1, address}, value[7:0], value[15:8]};
    foreach (packet[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // Send one record on a stream, giving up after a while.
  task automatic send(input int stream, input logic [127:0] record);
    trap_valid[stream] = 1'b1;
    trap_data[stream] = record;
    for (int wait_cycles = 0; trap_ready[stream] !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 2000) begin
        $display("rast_top_reset_tb: stream %0d still not ready, record dropped", stream);
        break;
      end
      core_cycles(1);
    end
    core_cycles(1);
    trap_valid[stream] = 1'b0;
    trap_data[stream] = 'x;
  endtask

  // Close one tile column of every lane on both streams, starting between
  // core clock edges.
  task automatic close_column(input int column);
    core_cycles(1);
    fork
      for (int lane = 0; lane < 6; lane++) send(0, {1'b1, 3'(lane), 16'(column), 108'd0});
      for (int lane = 0; lane < 6; lane++) send(1, {1'b1, 3'(lane), 16'(column), 108'd0});
    join
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("rast_top_reset_tb: start from an unknown state, both resets low");

    // both resets, then idle
    fork
      begin
        core_cycles(4);
        core_armed = 1'b1;
      end
      begin
        ring_cycles(2);
        ring_armed = 1'b1;
      end
    join
    ring_cycles(2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("rast_top_reset_tb: resets released at %0t", $time);
    core_cycles(60);
    pix_ready = '1;
    ring_cycles(4);

    // program and commit a transmission set
    $display("rast_top_reset_tb: committing a set over the ring");
    ring_write(7'h04, 16'h2000);
    ring_write(7'h05, 16'h1000);
    ring_write(7'h06, 16'hE000);
    ring_write(7'h07, 16'h0000);
    ring_write(7'h01, 16'h0001);
    ring_cycles(8);

    // traffic, then a core reset alone while pixels leave
    $display("rast_top_reset_tb: closing two tile columns");
    close_column(0);
    close_column(1);
    for (int cycle = 0; cycle < 200; cycle++) begin
      pix_ready = (cycle % 7) == 0 ? 6'b101010 : 6'b111111;
      core_cycles(1);
    end
    $display("rast_top_reset_tb: core reset alone at %0t", $time);
    rst_n = 1'b0;
    core_cycles(6);
    rst_n = 1'b1;
    pix_ready = '1;
    core_cycles(100);

    // ring reset alone, then traffic again
    $display("rast_top_reset_tb: ring reset alone at %0t", $time);
    ring_rst_n = 1'b0;
    ring_cycles(4);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    ring_write(7'h01, 16'h0001);
    ring_cycles(8);
    close_column(0);
    core_cycles(300);

    $display("rast_top_reset_tb: %0d pixel words and %0d ring bytes seen", words, ring_bytes);
    $display("rast_top_reset_tb: checked %0d cycles, %0d with an unknown control output", checked, unknown);
    $display("rast_top_reset_tb: done");
    $finish;
  end

endmodule
