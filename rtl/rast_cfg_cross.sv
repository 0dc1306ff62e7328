// Configuration crossing

module rast_cfg_cross
  import rast_pkg::*;
(
  // ring side
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             commit,
  input  logic             committed_valid,
  input  logic [CFG_W-1:0] committed_set,
  output logic             set_not_crossed,
  output logic             ring_core_error,
  output logic             ring_core_has_set,

  // core side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_error,
  input  logic             core_has_set,
  output logic             set_waiting,
  output logic [CFG_W-1:0] set_data,
  input  logic             set_taken
);

  logic             request;
  logic             pending;
  logic [CFG_W-1:0] hold_set;
  logic             acknowledge;
  logic             reload;
  logic             got_set;
  logic             request_core;
  logic             acknowledge_ring;
  logic             reload_ring;
  logic             start;
  logic             capture;
  logic             set_waiting_q;
  logic [CFG_W-1:0] set_data_q;

  // Synchronize the handshake and status
  rast_sync #(.WIDTH(1)) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_core)
  );

  rast_sync #(.WIDTH(2)) u_ring_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    ({reload, acknowledge}),
    .q    ({reload_ring, acknowledge_ring})
  );

  rast_sync #(.WIDTH(2)) u_status_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    ({core_has_set, core_error}),
    .q    ({ring_core_has_set, ring_core_error})
  );

  // Start a transfer once the previous handshake has closed
  assign start = !request && !acknowledge_ring && committed_valid && (pending || reload_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      pending <= commit || (pending && !start);
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end
    end
  end

  // Keep the hold register out of the ring reset, so a transfer caught by the core mid-reset still reads a stable set
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && start) begin
      hold_set <= committed_set;
    end
  end

  assign set_not_crossed = pending || request;

  // Capture the set and answer
  assign capture = request_core && !acknowledge;

  // Ask for the reload only once the core reset has ended, so that a commit made during the reset is the set that the ring side sends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      reload <= 1'b0;
      got_set <= 1'b0;
      set_waiting_q <= 1'b0;
    end else begin
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
      if (capture) begin
        got_set <= 1'b1;
      end
      reload <= !got_set && !capture;
      if (capture) begin
        set_waiting_q <= 1'b1;
      end else if (set_taken) begin
        set_waiting_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      set_data_q <= hold_set;
    end
  end

  assign set_waiting = set_waiting_q;
  assign set_data = set_data_q;

endmodule
