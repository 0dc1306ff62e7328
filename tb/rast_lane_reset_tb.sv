// Render lane reset testbench

module rast_lane_reset_tb;
  timeunit 1ps;
  timeprecision 10fs;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         trap_shf_valid = 1'b0;
  logic [127:0] trap_shf_data = 'x;
  logic         trap_abs_valid = 1'b0;
  logic [127:0] trap_abs_data = 'x;
  logic         cfg_valid = 1'b0;
  logic         cfg_now = 1'b0;
  logic [15:0]  cfg_tag = 'x;
  logic [63:0]  cfg_data = 'x;
  logic         pix_ready = 1'b0;
  wire          trap_shf_credit;
  wire          trap_abs_credit;
  wire          cfg_busy;
  wire  [127:0] pix_data;
  wire          pix_valid;
  wire  [7:0]   scan_out;

  rast_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .trap_shf_valid (trap_shf_valid),
    .trap_shf_data  (trap_shf_data),
    .trap_shf_credit(trap_shf_credit),
    .trap_abs_valid (trap_abs_valid),
    .trap_abs_data  (trap_abs_data),
    .trap_abs_credit(trap_abs_credit),
    .cfg_valid      (cfg_valid),
    .cfg_now        (cfg_now),
    .cfg_tag        (cfg_tag),
    .cfg_data       (cfg_data),
    .cfg_busy       (cfg_busy),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // core clock, 740.7 ps
  always #370.35 clk = ~clk;

  int  checked = 0;
  int  unknown = 0;
  bit  armed = 1'b0;
  int  words = 0;
  int  credits = 0;

  // Look at every control output between the clock edges, from the third
  // edge of the first reset on. The lane registers its reset once, and its
  // pixel valid falls one cycle after that.
  always @(negedge clk) begin
    if (armed) begin
      checked++;
      if ($isunknown({trap_shf_credit, trap_abs_credit, cfg_busy, pix_valid})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("rast_lane_reset_tb: unknown control output at %0t: trap_shf_credit %b, trap_abs_credit %b, cfg_busy %b, pix_valid %b",
                 $time, trap_shf_credit, trap_abs_credit, cfg_busy, pix_valid);
        end
      end
      if (pix_valid === 1'b1 && pix_ready) begin
        words++;
      end
      credits += (trap_shf_credit === 1'b1) + (trap_abs_credit === 1'b1);
    end
  end

  // end-of-tile record for a column
  function automatic logic [127:0] end_of_tile(input int column);
    return {1'b1, 3'd0, 16'(column), 108'd0};
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(input int length);
    $display("rast_lane_reset_tb: core reset for %0d cycles at %0t", length, $time);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // Deliver a transmission set that applies at once.
  task automatic deliver_set();
    cfg_valid = 1'b1;
    cfg_now = 1'b1;
    cfg_tag = 16'd0;
    cfg_data = {16'sh0000, 16'sh1000, 16'sh2000, 16'shE000};
    cycles(1);
    cfg_valid = 1'b0;
    cfg_now = 1'b0;
    cfg_tag = 'x;
    cfg_data = 'x;
  endtask

  // Send one end-of-tile record on both layers.
  task automatic close_tile(input int column);
    trap_shf_valid = 1'b1;
    trap_shf_data = end_of_tile(column);
    trap_abs_valid = 1'b1;
    trap_abs_data = end_of_tile(column);
    cycles(1);
    trap_shf_valid = 1'b0;
    trap_shf_data = 'x;
    trap_abs_valid = 1'b0;
    trap_abs_data = 'x;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("rast_lane_reset_tb: start from an unknown state, in reset");

    // first reset, idle
    cycles(3);
    armed = 1'b1;
    cycles(7);
    rst_n = 1'b1;
    $display("rast_lane_reset_tb: reset released at %0t", $time);
    cycles(40);
    pix_ready = 1'b1;
    cycles(20);

    // traffic, then a reset while pixels leave
    $display("rast_lane_reset_tb: set delivered, two tiles closed");
    deliver_set();
    cycles(2);
    close_tile(0);
    close_tile(1);
    for (int cycle = 0; cycle < 300; cycle++) begin
      pix_ready = (cycle % 5) != 0;
      cycles(1);
    end
    core_reset(5);
    pix_ready = 1'b1;
    cycles(60);

    // traffic again after the reset
    deliver_set();
    cycles(2);
    close_tile(0);
    cycles(100);
    core_reset(4);
    cycles(20);

    $display("rast_lane_reset_tb: %0d pixel words and %0d credits seen", words, credits);
    $display("rast_lane_reset_tb: checked %0d cycles, %0d with an unknown control output", checked, unknown);
    $display("rast_lane_reset_tb: done");
    $finish;
  end

endmodule
