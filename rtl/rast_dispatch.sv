// Record dispatcher

module rast_dispatch
  import rast_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // stream heads, shifter at index 0 and absorber at index 1
  input  logic [1:0]            head_valid,
  input  logic [1:0][REC_W-1:0] head_data,
  input  logic [1:0][LANES-1:0] head_select,
  output logic [1:0]            head_pop,

  // configuration state
  input  logic                  have_set,
  input  logic                  freeze,
  output logic                  error,
  output logic [COL_W-1:0]      frontier,

  // lane buses
  output logic [1:0][LANES-1:0] lane_valid,
  output logic [1:0][REC_W-1:0] lane_data,
  input  logic [1:0][LANES-1:0] lane_credit
);

  localparam int STREAMS = 2;
  localparam int CREDIT_W = 4;

  logic [1:0][LANES-1:0][COL_W-1:0]    expected;
  logic [1:0][LANES-1:0][CREDIT_W-1:0] credits;
  logic [1:0][LANES-1:0][CREDIT_W-1:0] credits_next;
  logic [1:0][LANES-1:0]               ahead;
  logic [1:0][LANES-1:0]               ahead_next;
  logic [1:0][LANES-1:0]               lane_open;
  logic [1:0]                          stopped;
  logic                                error_q;

  logic [1:0][COL_W-1:0] head_column;
  logic [1:0]            head_eot;
  logic [1:0][LANES-1:0] column_match;
  logic [1:0][LANES-1:0] taken;
  logic [1:0][LANES-1:0] closed;
  logic [1:0]            live;
  logic [1:0]            fault;
  logic [1:0]            dispatch;

  // Check each stream head against every lane, then pick its own lane
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      head_column[s] = head_data[s][REC_COL_HI:REC_COL_LO];
      head_eot[s] = head_data[s][REC_EOT];
      for (int l = 0; l < LANES; l++) begin
        column_match[s][l] = head_column[s] == expected[s][l];
      end
      live[s] = head_valid[s] && !stopped[s];
      fault[s] = live[s] && !(|(head_select[s] & column_match[s]));
      dispatch[s] = live[s] && (|(head_select[s] & column_match[s] & lane_open[s])) && have_set && !freeze;
      taken[s] = dispatch[s] ? head_select[s] : '0;
      closed[s] = head_eot[s] ? taken[s] : '0;
    end
  end

  assign head_pop = dispatch;

  // Count credits and track the release
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        credits_next[s][l] = credits[s][l] - CREDIT_W'(taken[s][l]) + CREDIT_W'(lane_credit[s][l]);
        ahead_next[s][l] = ahead[s][l];
        if (closed[s][l] && !closed[1-s][l]) begin
          ahead_next[s][l] = !ahead[1-s][l];
        end
        if (closed[1-s][l] && !closed[s][l]) begin
          ahead_next[s][l] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
      ahead <= '0;
      lane_open <= '1;
      for (int s = 0; s < STREAMS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          credits[s][l] <= CREDIT_W'(REC_FIFO_DEPTH);
        end
      end
    end else begin
      credits <= credits_next;
      ahead <= ahead_next;
      for (int s = 0; s < STREAMS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          lane_open[s][l] <= credits_next[s][l] != '0 && !ahead_next[s][l];
          if (closed[s][l]) begin
            expected[s][l] <= expected[s][l] + 1'b1;
          end
        end
      end
    end
  end

  // Keep errors until reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= '0;
      error_q <= 1'b0;
    end else begin
      stopped <= stopped | fault;
      error_q <= error_q || (|fault);
    end
  end

  assign error = error_q;

  // Register the lane buses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= head_data;
  end

  // Advance the first column without a dispatched record
  logic [1:0][COL_W-1:0] sent_column;
  logic [1:0][COL_W-1:0] sent_lead;
  logic [1:0]            reaches;
  logic [COL_W-1:0]      sent_order;
  logic [COL_W-1:0]      frontier_q;
  logic [COL_W-1:0]      frontier_next;

  // Compare columns modulo 2^16, so a difference with its top bit clear is not behind
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      sent_column[s] = lane_data[s][REC_COL_HI:REC_COL_LO];
      sent_lead[s] = sent_column[s] - frontier_q;
      reaches[s] = (|lane_valid[s]) && !sent_lead[s][COL_W-1];
    end
    sent_order = sent_column[1] - sent_column[0];
    frontier_next = frontier_q;
    if (reaches[0] && reaches[1]) begin
      frontier_next = (sent_order[COL_W-1] ? sent_column[0] : sent_column[1]) + 1'b1;
    end else if (reaches[0]) begin
      frontier_next = sent_column[0] + 1'b1;
    end else if (reaches[1]) begin
      frontier_next = sent_column[1] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frontier_q <= '0;
    end else begin
      frontier_q <= frontier_next;
    end
  end

  assign frontier = frontier_q;

endmodule
