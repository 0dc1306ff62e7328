// Renderer top level

module rast_top
  import rast_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,

  // trapezoid streams
  input  logic [REC_W-1:0] trap_shf_data,
  input  logic             trap_shf_valid,
  output logic             trap_shf_ready,
  input  logic [REC_W-1:0] trap_abs_data,
  input  logic             trap_abs_valid,
  output logic             trap_abs_ready,

  // pixel streams
  output logic [PIX_W-1:0] pix0_data,
  output logic             pix0_valid,
  input  logic             pix0_ready,
  output logic [PIX_W-1:0] pix1_data,
  output logic             pix1_valid,
  input  logic             pix1_ready,
  output logic [PIX_W-1:0] pix2_data,
  output logic             pix2_valid,
  input  logic             pix2_ready,
  output logic [PIX_W-1:0] pix3_data,
  output logic             pix3_valid,
  input  logic             pix3_ready,
  output logic [PIX_W-1:0] pix4_data,
  output logic             pix4_valid,
  input  logic             pix4_ready,
  output logic [PIX_W-1:0] pix5_data,
  output logic             pix5_valid,
  input  logic             pix5_ready,

  // configuration ring
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,

  // scan
  input  logic             scan_en,
  input  logic [8:0]       scan_in,
  output logic [8:0]       scan_out
);

  logic core_reset_n;
  logic ring_reset_n;

  // Synchronize resets
  rast_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_reset_n)
  );

  rast_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_n_out(ring_reset_n)
  );

  // Ring node and crossing
  logic             commit;
  logic             committed_valid;
  logic [CFG_W-1:0] committed_set;
  logic             set_not_crossed;
  logic             ring_core_error;
  logic             ring_core_has_set;
  logic             core_error;
  logic             have_set;
  logic             set_waiting;
  logic [CFG_W-1:0] set_data;
  logic             set_taken;

  rast_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .out_data       (ring_out_data),
    .out_valid      (ring_out_valid),
    .set_not_crossed(set_not_crossed),
    .core_error     (ring_core_error),
    .core_has_set   (ring_core_has_set),
    .commit         (commit),
    .committed_valid(committed_valid),
    .committed_set  (committed_set)
  );

  rast_cfg_cross u_cfg_cross (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .commit           (commit),
    .committed_valid  (committed_valid),
    .committed_set    (committed_set),
    .set_not_crossed  (set_not_crossed),
    .ring_core_error  (ring_core_error),
    .ring_core_has_set(ring_core_has_set),
    .clk              (clk),
    .rst_n            (core_reset_n),
    .core_error       (core_error),
    .core_has_set     (have_set),
    .set_waiting      (set_waiting),
    .set_data         (set_data),
    .set_taken        (set_taken)
  );

  // Input stage, the lane field is decoded ahead of the buffers to shorten the dispatch decision
  logic                  accept;
  logic [LANES-1:0]      shf_pin_select;
  logic [LANES-1:0]      abs_pin_select;
  logic [1:0]            head_valid;
  logic [1:0][REC_W-1:0] head_data;
  logic [1:0][LANES-1:0] head_select;
  logic [1:0]            head_pop;

  assign accept = have_set && !core_error;
  assign shf_pin_select = LANES'(1) << trap_shf_data[REC_LANE_HI:REC_LANE_LO];
  assign abs_pin_select = LANES'(1) << trap_abs_data[REC_LANE_HI:REC_LANE_LO];

  rast_skid #(.WIDTH(LANES + REC_W)) u_shf_input (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .accept   (accept),
    .in_valid (trap_shf_valid),
    .in_ready (trap_shf_ready),
    .in_data  ({shf_pin_select, trap_shf_data}),
    .out_valid(head_valid[0]),
    .out_ready(head_pop[0]),
    .out_data ({head_select[0], head_data[0]})
  );

  rast_skid #(.WIDTH(LANES + REC_W)) u_abs_input (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .accept   (accept),
    .in_valid (trap_abs_valid),
    .in_ready (trap_abs_ready),
    .in_data  ({abs_pin_select, trap_abs_data}),
    .out_valid(head_valid[1]),
    .out_ready(head_pop[1]),
    .out_data ({head_select[1], head_data[1]})
  );

  // Dispatcher and configuration
  logic                  freeze;
  logic [COL_W-1:0]      frontier;
  logic [1:0][LANES-1:0] dispatch_valid;
  logic [1:0][REC_W-1:0] dispatch_data;
  logic [1:0][LANES-1:0] return_credit;
  logic [LANES-1:0]      return_busy;
  logic                  dist_cfg_valid;
  logic                  dist_cfg_now;
  logic [COL_W-1:0]      dist_cfg_tag;
  logic [CFG_W-1:0]      dist_cfg_data;

  rast_dispatch u_dispatch (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_select(head_select),
    .head_pop   (head_pop),
    .have_set   (have_set),
    .freeze     (freeze),
    .error      (core_error),
    .frontier   (frontier),
    .lane_valid (dispatch_valid),
    .lane_data  (dispatch_data),
    .lane_credit(return_credit)
  );

  rast_cfg_dist u_cfg_dist (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .set_waiting(set_waiting),
    .set_data   (set_data),
    .set_taken  (set_taken),
    .frontier   (frontier),
    .freeze     (freeze),
    .have_set   (have_set),
    .lane_busy  (return_busy),
    .cfg_valid  (dist_cfg_valid),
    .cfg_now    (dist_cfg_now),
    .cfg_tag    (dist_cfg_tag),
    .cfg_data   (dist_cfg_data)
  );

  // Lane side nets, lane k sits in column k mod 3 and row k / 3
  logic [LANES-1:0]            lane_reset_n;
  logic [LANES-1:0]            lane_shf_valid;
  logic [LANES-1:0][REC_W-1:0] lane_shf_data;
  logic [LANES-1:0]            lane_shf_credit;
  logic [LANES-1:0]            lane_abs_valid;
  logic [LANES-1:0][REC_W-1:0] lane_abs_data;
  logic [LANES-1:0]            lane_abs_credit;
  logic [LANES-1:0]            lane_cfg_valid;
  logic [LANES-1:0]            lane_cfg_now;
  logic [LANES-1:0][COL_W-1:0] lane_cfg_tag;
  logic [LANES-1:0][CFG_W-1:0] lane_cfg_data;
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0]            lane_pix_valid;
  logic [LANES-1:0][PIX_W-1:0] lane_pix_data;
  logic [LANES-1:0]            lane_pix_ready;

  logic             slice0_reset_n;
  logic [5:0]       slice0_shf_valid;
  logic [5:0]       slice0_abs_valid;
  logic [REC_W-1:0] slice0_shf_data;
  logic [REC_W-1:0] slice0_abs_data;
  logic             slice0_cfg_valid;
  logic             slice0_cfg_now;
  logic [COL_W-1:0] slice0_cfg_tag;
  logic [CFG_W-1:0] slice0_cfg_data;
  logic [5:0]       slice0_shf_credit;
  logic [5:0]       slice0_abs_credit;
  logic [5:0]       slice0_busy;

  logic             slice1_reset_n;
  logic [3:0]       slice1_shf_valid;
  logic [3:0]       slice1_abs_valid;
  logic [REC_W-1:0] slice1_shf_data;
  logic [REC_W-1:0] slice1_abs_data;
  logic             slice1_cfg_valid;
  logic             slice1_cfg_now;
  logic [COL_W-1:0] slice1_cfg_tag;
  logic [CFG_W-1:0] slice1_cfg_data;
  logic [3:0]       slice1_shf_credit;
  logic [3:0]       slice1_abs_credit;
  logic [3:0]       slice1_busy;

  logic             slice2_reset_n;
  logic [1:0]       slice2_shf_valid;
  logic [1:0]       slice2_abs_valid;
  logic [REC_W-1:0] slice2_shf_data;
  logic [REC_W-1:0] slice2_abs_data;
  logic             slice2_cfg_valid;
  logic             slice2_cfg_now;
  logic [COL_W-1:0] slice2_cfg_tag;
  logic [CFG_W-1:0] slice2_cfg_data;
  logic [1:0]       slice2_shf_credit;
  logic [1:0]       slice2_abs_credit;
  logic [1:0]       slice2_busy;

  // Spine slices, records and configuration east, credits and busy west
  // Slice vectors list the north and south lane of each column side by side, west column first.
  rast_slice #(.LANE_COUNT(6)) u_slice0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .rst_n_out     (slice0_reset_n),
    .shf_valid_in  ({dispatch_valid[0][5], dispatch_valid[0][2], dispatch_valid[0][4], dispatch_valid[0][1], dispatch_valid[0][3], dispatch_valid[0][0]}),
    .shf_data_in   (dispatch_data[0]),
    .abs_valid_in  ({dispatch_valid[1][5], dispatch_valid[1][2], dispatch_valid[1][4], dispatch_valid[1][1], dispatch_valid[1][3], dispatch_valid[1][0]}),
    .abs_data_in   (dispatch_data[1]),
    .shf_valid_out (slice0_shf_valid),
    .shf_data_out  (slice0_shf_data),
    .abs_valid_out (slice0_abs_valid),
    .abs_data_out  (slice0_abs_data),
    .cfg_valid_in  (dist_cfg_valid),
    .cfg_now_in    (dist_cfg_now),
    .cfg_tag_in    (dist_cfg_tag),
    .cfg_data_in   (dist_cfg_data),
    .cfg_valid_out (slice0_cfg_valid),
    .cfg_now_out   (slice0_cfg_now),
    .cfg_tag_out   (slice0_cfg_tag),
    .cfg_data_out  (slice0_cfg_data),
    .shf_credit_in ({slice1_shf_credit, lane_shf_credit[3], lane_shf_credit[0]}),
    .abs_credit_in ({slice1_abs_credit, lane_abs_credit[3], lane_abs_credit[0]}),
    .busy_in       ({slice1_busy, lane_busy[3], lane_busy[0]}),
    .shf_credit_out(slice0_shf_credit),
    .abs_credit_out(slice0_abs_credit),
    .busy_out      (slice0_busy)
  );

  rast_slice #(.LANE_COUNT(4)) u_slice1 (
    .clk           (clk),
    .rst_n         (slice0_reset_n),
    .rst_n_out     (slice1_reset_n),
    .shf_valid_in  (slice0_shf_valid[5:2]),
    .shf_data_in   (slice0_shf_data),
    .abs_valid_in  (slice0_abs_valid[5:2]),
    .abs_data_in   (slice0_abs_data),
    .shf_valid_out (slice1_shf_valid),
    .shf_data_out  (slice1_shf_data),
    .abs_valid_out (slice1_abs_valid),
    .abs_data_out  (slice1_abs_data),
    .cfg_valid_in  (slice0_cfg_valid),
    .cfg_now_in    (slice0_cfg_now),
    .cfg_tag_in    (slice0_cfg_tag),
    .cfg_data_in   (slice0_cfg_data),
    .cfg_valid_out (slice1_cfg_valid),
    .cfg_now_out   (slice1_cfg_now),
    .cfg_tag_out   (slice1_cfg_tag),
    .cfg_data_out  (slice1_cfg_data),
    .shf_credit_in ({slice2_shf_credit, lane_shf_credit[4], lane_shf_credit[1]}),
    .abs_credit_in ({slice2_abs_credit, lane_abs_credit[4], lane_abs_credit[1]}),
    .busy_in       ({slice2_busy, lane_busy[4], lane_busy[1]}),
    .shf_credit_out(slice1_shf_credit),
    .abs_credit_out(slice1_abs_credit),
    .busy_out      (slice1_busy)
  );

  rast_slice #(.LANE_COUNT(2)) u_slice2 (
    .clk           (clk),
    .rst_n         (slice1_reset_n),
    .rst_n_out     (slice2_reset_n),
    .shf_valid_in  (slice1_shf_valid[3:2]),
    .shf_data_in   (slice1_shf_data),
    .abs_valid_in  (slice1_abs_valid[3:2]),
    .abs_data_in   (slice1_abs_data),
    .shf_valid_out (slice2_shf_valid),
    .shf_data_out  (slice2_shf_data),
    .abs_valid_out (slice2_abs_valid),
    .abs_data_out  (slice2_abs_data),
    .cfg_valid_in  (slice1_cfg_valid),
    .cfg_now_in    (slice1_cfg_now),
    .cfg_tag_in    (slice1_cfg_tag),
    .cfg_data_in   (slice1_cfg_data),
    .cfg_valid_out (slice2_cfg_valid),
    .cfg_now_out   (slice2_cfg_now),
    .cfg_tag_out   (slice2_cfg_tag),
    .cfg_data_out  (slice2_cfg_data),
    .shf_credit_in ({lane_shf_credit[5], lane_shf_credit[2]}),
    .abs_credit_in ({lane_abs_credit[5], lane_abs_credit[2]}),
    .busy_in       ({lane_busy[5], lane_busy[2]}),
    .shf_credit_out(slice2_shf_credit),
    .abs_credit_out(slice2_abs_credit),
    .busy_out      (slice2_busy)
  );

  // Return credits and busy in lane order
  assign return_credit[0] = {slice0_shf_credit[5], slice0_shf_credit[3], slice0_shf_credit[1], slice0_shf_credit[4], slice0_shf_credit[2], slice0_shf_credit[0]};
  assign return_credit[1] = {slice0_abs_credit[5], slice0_abs_credit[3], slice0_abs_credit[1], slice0_abs_credit[4], slice0_abs_credit[2], slice0_abs_credit[0]};
  assign return_busy = {slice0_busy[5], slice0_busy[3], slice0_busy[1], slice0_busy[4], slice0_busy[2], slice0_busy[0]};

  // Feed each lane from the slice of its column
  assign lane_reset_n[0] = slice0_reset_n;
  assign lane_shf_valid[0] = slice0_shf_valid[0];
  assign lane_shf_data[0] = slice0_shf_data;
  assign lane_abs_valid[0] = slice0_abs_valid[0];
  assign lane_abs_data[0] = slice0_abs_data;
  assign lane_cfg_valid[0] = slice0_cfg_valid;
  assign lane_cfg_now[0] = slice0_cfg_now;
  assign lane_cfg_tag[0] = slice0_cfg_tag;
  assign lane_cfg_data[0] = slice0_cfg_data;

  assign lane_reset_n[1] = slice1_reset_n;
  assign lane_shf_valid[1] = slice1_shf_valid[0];
  assign lane_shf_data[1] = slice1_shf_data;
  assign lane_abs_valid[1] = slice1_abs_valid[0];
  assign lane_abs_data[1] = slice1_abs_data;
  assign lane_cfg_valid[1] = slice1_cfg_valid;
  assign lane_cfg_now[1] = slice1_cfg_now;
  assign lane_cfg_tag[1] = slice1_cfg_tag;
  assign lane_cfg_data[1] = slice1_cfg_data;

  assign lane_reset_n[2] = slice2_reset_n;
  assign lane_shf_valid[2] = slice2_shf_valid[0];
  assign lane_shf_data[2] = slice2_shf_data;
  assign lane_abs_valid[2] = slice2_abs_valid[0];
  assign lane_abs_data[2] = slice2_abs_data;
  assign lane_cfg_valid[2] = slice2_cfg_valid;
  assign lane_cfg_now[2] = slice2_cfg_now;
  assign lane_cfg_tag[2] = slice2_cfg_tag;
  assign lane_cfg_data[2] = slice2_cfg_data;

  assign lane_reset_n[3] = slice0_reset_n;
  assign lane_shf_valid[3] = slice0_shf_valid[1];
  assign lane_shf_data[3] = slice0_shf_data;
  assign lane_abs_valid[3] = slice0_abs_valid[1];
  assign lane_abs_data[3] = slice0_abs_data;
  assign lane_cfg_valid[3] = slice0_cfg_valid;
  assign lane_cfg_now[3] = slice0_cfg_now;
  assign lane_cfg_tag[3] = slice0_cfg_tag;
  assign lane_cfg_data[3] = slice0_cfg_data;

  assign lane_reset_n[4] = slice1_reset_n;
  assign lane_shf_valid[4] = slice1_shf_valid[1];
  assign lane_shf_data[4] = slice1_shf_data;
  assign lane_abs_valid[4] = slice1_abs_valid[1];
  assign lane_abs_data[4] = slice1_abs_data;
  assign lane_cfg_valid[4] = slice1_cfg_valid;
  assign lane_cfg_now[4] = slice1_cfg_now;
  assign lane_cfg_tag[4] = slice1_cfg_tag;
  assign lane_cfg_data[4] = slice1_cfg_data;

  assign lane_reset_n[5] = slice2_reset_n;
  assign lane_shf_valid[5] = slice2_shf_valid[1];
  assign lane_shf_data[5] = slice2_shf_data;
  assign lane_abs_valid[5] = slice2_abs_valid[1];
  assign lane_abs_data[5] = slice2_abs_data;
  assign lane_cfg_valid[5] = slice2_cfg_valid;
  assign lane_cfg_now[5] = slice2_cfg_now;
  assign lane_cfg_tag[5] = slice2_cfg_tag;
  assign lane_cfg_data[5] = slice2_cfg_data;

  // Render lanes, scan chains are stitched in the layout
  rast_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_reset_n[0]),
    .trap_shf_valid (lane_shf_valid[0]),
    .trap_shf_data  (lane_shf_data[0]),
    .trap_shf_credit(lane_shf_credit[0]),
    .trap_abs_valid (lane_abs_valid[0]),
    .trap_abs_data  (lane_abs_data[0]),
    .trap_abs_credit(lane_abs_credit[0]),
    .cfg_valid      (lane_cfg_valid[0]),
    .cfg_now        (lane_cfg_now[0]),
    .cfg_tag        (lane_cfg_tag[0]),
    .cfg_data       (lane_cfg_data[0]),
    .cfg_busy       (lane_busy[0]),
    .pix_data       (lane_pix_data[0]),
    .pix_valid      (lane_pix_valid[0]),
    .pix_ready      (lane_pix_ready[0]),
    .scan_en        (scan_en),
    .scan_in        (8'h00),
    .scan_out       ()
  );

  rast_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_reset_n[1]),
    .trap_shf_valid (lane_shf_valid[1]),
    .trap_shf_data  (lane_shf_data[1]),
    .trap_shf_credit(lane_shf_credit[1]),
    .trap_abs_valid (lane_abs_valid[1]),
    .trap_abs_data  (lane_abs_data[1]),
    .trap_abs_credit(lane_abs_credit[1]),
    .cfg_valid      (lane_cfg_valid[1]),
    .cfg_now        (lane_cfg_now[1]),
    .cfg_tag        (lane_cfg_tag[1]),
    .cfg_data       (lane_cfg_data[1]),
    .cfg_busy       (lane_busy[1]),
    .pix_data       (lane_pix_data[1]),
    .pix_valid      (lane_pix_valid[1]),
    .pix_ready      (lane_pix_ready[1]),
    .scan_en        (scan_en),
    .scan_in        (8'h00),
    .scan_out       ()
  );

  rast_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_reset_n[2]),
    .trap_shf_valid (lane_shf_valid[2]),
    .trap_shf_data  (lane_shf_data[2]),
    .trap_shf_credit(lane_shf_credit[2]),
    .trap_abs_valid (lane_abs_valid[2]),
    .trap_abs_data  (lane_abs_data[2]),
    .trap_abs_credit(lane_abs_credit[2]),
    .cfg_valid      (lane_cfg_valid[2]),
    .cfg_now        (lane_cfg_now[2]),
    .cfg_tag        (lane_cfg_tag[2]),
    .cfg_data       (lane_cfg_data[2]),
    .cfg_busy       (lane_busy[2]),
    .pix_data       (lane_pix_data[2]),
    .pix_valid      (lane_pix_valid[2]),
    .pix_ready      (lane_pix_ready[2]),
    .scan_en        (scan_en),
    .scan_in        (8'h00),
    .scan_out       ()
  );

  rast_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_reset_n[3]),
    .trap_shf_valid (lane_shf_valid[3]),
    .trap_shf_data  (lane_shf_data[3]),
    .trap_shf_credit(lane_shf_credit[3]),
    .trap_abs_valid (lane_abs_valid[3]),
    .trap_abs_data  (lane_abs_data[3]),
    .trap_abs_credit(lane_abs_credit[3]),
    .cfg_valid      (lane_cfg_valid[3]),
    .cfg_now        (lane_cfg_now[3]),
    .cfg_tag        (lane_cfg_tag[3]),
    .cfg_data       (lane_cfg_data[3]),
    .cfg_busy       (lane_busy[3]),
    .pix_data       (lane_pix_data[3]),
    .pix_valid      (lane_pix_valid[3]),
    .pix_ready      (lane_pix_ready[3]),
    .scan_en        (scan_en),
    .scan_in        (8'h00),
    .scan_out       ()
  );

  rast_lane u_lane4 (
    .clk            (clk),
    .rst_n          (lane_reset_n[4]),
    .trap_shf_valid (lane_shf_valid[4]),
    .trap_shf_data  (lane_shf_data[4]),
    .trap_shf_credit(lane_shf_credit[4]),
    .trap_abs_valid (lane_abs_valid[4]),
    .trap_abs_data  (lane_abs_data[4]),
    .trap_abs_credit(lane_abs_credit[4]),
    .cfg_valid      (lane_cfg_valid[4]),
    .cfg_now        (lane_cfg_now[4]),
    .cfg_tag        (lane_cfg_tag[4]),
    .cfg_data       (lane_cfg_data[4]),
    .cfg_busy       (lane_busy[4]),
    .pix_data       (lane_pix_data[4]),
    .pix_valid      (lane_pix_valid[4]),
    .pix_ready      (lane_pix_ready[4]),
    .scan_en        (scan_en),
    .scan_in        (8'h00),
    .scan_out       ()
  );

  rast_lane u_lane5 (
    .clk            (clk),
    .rst_n          (lane_reset_n[5]),
    .trap_shf_valid (lane_shf_valid[5]),
    .trap_shf_data  (lane_shf_data[5]),
    .trap_shf_credit(lane_shf_credit[5]),
    .trap_abs_valid (lane_abs_valid[5]),
    .trap_abs_data  (lane_abs_data[5]),
    .trap_abs_credit(lane_abs_credit[5]),
    .cfg_valid      (lane_cfg_valid[5]),
    .cfg_now        (lane_cfg_now[5]),
    .cfg_tag        (lane_cfg_tag[5]),
    .cfg_data       (lane_cfg_data[5]),
    .cfg_busy       (lane_busy[5]),
    .pix_data       (lane_pix_data[5]),
    .pix_valid      (lane_pix_valid[5]),
    .pix_ready      (lane_pix_ready[5]),
    .scan_en        (scan_en),
    .scan_in        (8'h00),
    .scan_out       ()
  );

  // Output strips, one skid buffer for every lane column crossed on the way east
  logic [LANES-1:0]            strip_valid;
  logic [LANES-1:0][PIX_W-1:0] strip_data;
  logic [LANES-1:0]            strip_ready;

  rast_top_strip #(.STAGES(3)) u_strip0 (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .in_valid (lane_pix_valid[0]),
    .in_ready (lane_pix_ready[0]),
    .in_data  (lane_pix_data[0]),
    .out_valid(strip_valid[0]),
    .out_ready(strip_ready[0]),
    .out_data (strip_data[0])
  );

  rast_top_strip #(.STAGES(2)) u_strip1 (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .in_valid (lane_pix_valid[1]),
    .in_ready (lane_pix_ready[1]),
    .in_data  (lane_pix_data[1]),
    .out_valid(strip_valid[1]),
    .out_ready(strip_ready[1]),
    .out_data (strip_data[1])
  );

  rast_top_strip #(.STAGES(1)) u_strip2 (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .in_valid (lane_pix_valid[2]),
    .in_ready (lane_pix_ready[2]),
    .in_data  (lane_pix_data[2]),
    .out_valid(strip_valid[2]),
    .out_ready(strip_ready[2]),
    .out_data (strip_data[2])
  );

  rast_top_strip #(.STAGES(3)) u_strip3 (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .in_valid (lane_pix_valid[3]),
    .in_ready (lane_pix_ready[3]),
    .in_data  (lane_pix_data[3]),
    .out_valid(strip_valid[3]),
    .out_ready(strip_ready[3]),
    .out_data (strip_data[3])
  );

  rast_top_strip #(.STAGES(2)) u_strip4 (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .in_valid (lane_pix_valid[4]),
    .in_ready (lane_pix_ready[4]),
    .in_data  (lane_pix_data[4]),
    .out_valid(strip_valid[4]),
    .out_ready(strip_ready[4]),
    .out_data (strip_data[4])
  );

  rast_top_strip #(.STAGES(1)) u_strip5 (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .in_valid (lane_pix_valid[5]),
    .in_ready (lane_pix_ready[5]),
    .in_data  (lane_pix_data[5]),
    .out_valid(strip_valid[5]),
    .out_ready(strip_ready[5]),
    .out_data (strip_data[5])
  );

  // Merge at the east edge
  logic [LANES-1:0]            pix_valid;
  logic [LANES-1:0][PIX_W-1:0] pix_data;
  logic [LANES-1:0]            pix_ready;

  rast_merge u_merge (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .in_valid (strip_valid),
    .in_data  (strip_data),
    .in_ready (strip_ready),
    .out_valid(pix_valid),
    .out_data (pix_data),
    .out_ready(pix_ready)
  );

  assign pix_ready = {pix5_ready, pix4_ready, pix3_ready, pix2_ready, pix1_ready, pix0_ready};
  assign pix0_valid = pix_valid[0];
  assign pix0_data = pix_data[0];
  assign pix1_valid = pix_valid[1];
  assign pix1_data = pix_data[1];
  assign pix2_valid = pix_valid[2];
  assign pix2_data = pix_data[2];
  assign pix3_valid = pix_valid[3];
  assign pix3_data = pix_data[3];
  assign pix4_valid = pix_valid[4];
  assign pix4_data = pix_data[4];
  assign pix5_valid = pix_valid[5];
  assign pix5_data = pix_data[5];

  assign scan_out = '0;

endmodule
