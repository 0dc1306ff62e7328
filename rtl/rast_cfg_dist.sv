// Configuration distribution

module rast_cfg_dist
  import rast_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // waiting set from the crossing
  input  logic             set_waiting,
  input  logic [CFG_W-1:0] set_data,
  output logic             set_taken,

  // dispatcher state
  input  logic [COL_W-1:0] frontier,
  output logic             freeze,
  output logic             have_set,

  // lane configuration bus and busy returns
  input  logic [LANES-1:0] lane_busy,
  output logic             cfg_valid,
  output logic             cfg_now,
  output logic [COL_W-1:0] cfg_tag,
  output logic [CFG_W-1:0] cfg_data
);

  // Wait this long after every send before trusting lane_busy, because the far lanes answer through three
  // slices each way. A lane must raise cfg_busy within 16 cycles of its cfg_valid.
  localparam int HOLD_CYCLES = 31;
  localparam int HOLD_W = 5;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_DRAIN = 2'd1;
  localparam logic [1:0] PHASE_SEND = 2'd2;

  logic [1:0]        phase;
  logic [HOLD_W-1:0] hold_count;
  logic              busy_q;
  logic              have_set_q;
  logic              send;

  // Combine the busy returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= |lane_busy;
    end
  end

  // Stop dispatch for two cycles, so the frontier holds every record sent before the set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (set_waiting && !busy_q && hold_count == '0) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          phase <= PHASE_SEND;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign freeze = phase != PHASE_IDLE;
  assign send = phase == PHASE_SEND;
  assign set_taken = send;

  // Count the hold after each send and after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= HOLD_W'(HOLD_CYCLES);
    end else if (send) begin
      hold_count <= HOLD_W'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // Send the set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      have_set_q <= 1'b0;
    end else begin
      cfg_valid <= send;
      if (send) begin
        have_set_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cfg_now <= !have_set_q;
      cfg_tag <= frontier;
      cfg_data <= set_data;
    end
  end

  assign have_set = have_set_q;

endmodule
