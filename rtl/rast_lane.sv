// Render lane

module rast_lane
  import rast_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              trap_shf_valid,
  input  logic [REC_W-1:0]  trap_shf_data,
  output logic              trap_shf_credit,
  input  logic              trap_abs_valid,
  input  logic [REC_W-1:0]  trap_abs_data,
  output logic              trap_abs_credit,
  input  logic              cfg_valid,
  input  logic              cfg_now,
  input  logic [COL_W-1:0]  cfg_tag,
  input  logic [CFG_W-1:0]  cfg_data,
  output logic              cfg_busy,
  output logic [PIX_W-1:0]  pix_data,
  output logic              pix_valid,
  input  logic              pix_ready,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  localparam int OUT_FIFO_DEPTH = 8;

  // A span generator reaches the accumulator three cycles after buf_free: one
  // to register the pulse and two through the clip array.
  localparam int REFILL_LATENCY = 3;

  logic                    reset_n;
  logic [1:0]              buf_free;
  logic                    shf_span_valid;
  logic                    shf_span_buf;
  logic [6:0]              shf_span_addr;
  logic [2:0]              shf_span_offset;
  logic [COLUMNS*8-1:0]    shf_span_cov;
  logic                    shf_tile_end;
  logic                    shf_tile_end_buf;
  logic [COL_W-1:0]        shf_tile_end_column;
  logic                    abs_span_valid;
  logic                    abs_span_buf;
  logic [6:0]              abs_span_addr;
  logic [2:0]              abs_span_offset;
  logic [COLUMNS*8-1:0]    abs_span_cov;
  logic                    abs_tile_end;
  logic                    abs_tile_end_buf;
  logic [COL_W-1:0]        abs_tile_end_column;
  logic [1:0]              shf_fill_read;
  logic [6:0]              shf_fill_address;
  logic [1:0][63:0]        shf_read_data;
  logic [1:0]              shf_write_enable;
  logic [6:0]              shf_write_address;
  logic [63:0]             shf_write_data;
  logic                    shf_drain_written;
  logic                    shf_drain_hit;
  logic [63:0]             shf_last_word;
  logic [1:0]              abs_fill_read;
  logic [6:0]              abs_fill_address;
  logic [1:0][63:0]        abs_read_data;
  logic [1:0]              abs_write_enable;
  logic [6:0]              abs_write_address;
  logic [63:0]             abs_write_data;
  logic                    abs_drain_written;
  logic                    abs_drain_hit;
  logic [63:0]             abs_last_word;
  logic                    draining;
  logic                    drain_buf;
  logic [COL_W-1:0]        drain_column;
  logic                    drain_done;
  logic                    drain_release;
  logic [1:0]              drain_owner;
  logic [1:0]              drain_read;
  logic [6:0]              drain_address;
  logic [1:0]              written_clear;
  logic                    group_valid;
  logic [2:0]              group_size;
  logic [COLUMNS*8-1:0]    group_shf;
  logic [COLUMNS*8-1:0]    group_abs;
  logic                    tile_start;
  logic signed [16:0]      shf_re_weight;
  logic signed [16:0]      abs_re_weight;
  logic signed [16:0]      shf_im_weight;
  logic signed [16:0]      abs_im_weight;
  logic                    pixel_valid;
  logic [2:0]              pixel_size;
  logic [COLUMNS*32-1:0]   pixel_data;
  logic                    word_valid;
  logic [PIX_W-1:0]        word_data;
  logic                    out_pop;

  // register the reset once
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // span generators
  rast_span_gen #(
    .COLUMNS (COLUMNS)
  ) u_span_shf (
    .clk             (clk),
    .rst_n           (reset_n),
    .rec_valid       (trap_shf_valid),
    .rec_data        (trap_shf_data),
    .rec_credit      (trap_shf_credit),
    .buf_free        (buf_free),
    .span_valid      (shf_span_valid),
    .span_buf        (shf_span_buf),
    .span_addr       (shf_span_addr),
    .span_offset     (shf_span_offset),
    .span_cov        (shf_span_cov),
    .tile_end        (shf_tile_end),
    .tile_end_buf    (shf_tile_end_buf),
    .tile_end_column (shf_tile_end_column),
    .scan_en         (scan_en)
  );

  rast_span_gen #(
    .COLUMNS (COLUMNS)
  ) u_span_abs (
    .clk             (clk),
    .rst_n           (reset_n),
    .rec_valid       (trap_abs_valid),
    .rec_data        (trap_abs_data),
    .rec_credit      (trap_abs_credit),
    .buf_free        (buf_free),
    .span_valid      (abs_span_valid),
    .span_buf        (abs_span_buf),
    .span_addr       (abs_span_addr),
    .span_offset     (abs_span_offset),
    .span_cov        (abs_span_cov),
    .tile_end        (abs_tile_end),
    .tile_end_buf    (abs_tile_end_buf),
    .tile_end_column (abs_tile_end_column),
    .scan_en         (scan_en)
  );

  // accumulators
  rast_accum #(
    .COLUMNS (COLUMNS)
  ) u_accum_shf (
    .clk           (clk),
    .reset_n       (reset_n),
    .span_valid    (shf_span_valid),
    .span_buf      (shf_span_buf),
    .span_addr     (shf_span_addr),
    .span_offset   (shf_span_offset),
    .span_cov      (shf_span_cov),
    .fill_read     (shf_fill_read),
    .fill_address  (shf_fill_address),
    .read_data     (shf_read_data),
    .write_enable  (shf_write_enable),
    .write_address (shf_write_address),
    .write_data    (shf_write_data),
    .written_clear (written_clear),
    .drain_buf     (drain_buf),
    .drain_address (drain_address),
    .drain_written (shf_drain_written),
    .drain_hit     (shf_drain_hit),
    .last_word     (shf_last_word)
  );

  rast_accum #(
    .COLUMNS (COLUMNS)
  ) u_accum_abs (
    .clk           (clk),
    .reset_n       (reset_n),
    .span_valid    (abs_span_valid),
    .span_buf      (abs_span_buf),
    .span_addr     (abs_span_addr),
    .span_offset   (abs_span_offset),
    .span_cov      (abs_span_cov),
    .fill_read     (abs_fill_read),
    .fill_address  (abs_fill_address),
    .read_data     (abs_read_data),
    .write_enable  (abs_write_enable),
    .write_address (abs_write_address),
    .write_data    (abs_write_data),
    .written_clear (written_clear),
    .drain_buf     (drain_buf),
    .drain_address (drain_address),
    .drain_written (abs_drain_written),
    .drain_hit     (abs_drain_hit),
    .last_word     (abs_last_word)
  );

  // tile buffers
  rast_tile_ram u_ram_shf0 (
    .clk           (clk),
    .fill_read     (shf_fill_read[0]),
    .fill_address  (shf_fill_address),
    .drain_owner   (drain_owner[0]),
    .drain_read    (drain_read[0]),
    .drain_address (drain_address),
    .read_data     (shf_read_data[0]),
    .write_enable  (shf_write_enable[0]),
    .write_address (shf_write_address),
    .write_data    (shf_write_data)
  );

  rast_tile_ram u_ram_shf1 (
    .clk           (clk),
    .fill_read     (shf_fill_read[1]),
    .fill_address  (shf_fill_address),
    .drain_owner   (drain_owner[1]),
    .drain_read    (drain_read[1]),
    .drain_address (drain_address),
    .read_data     (shf_read_data[1]),
    .write_enable  (shf_write_enable[1]),
    .write_address (shf_write_address),
    .write_data    (shf_write_data)
  );

  rast_tile_ram u_ram_abs0 (
    .clk           (clk),
    .fill_read     (abs_fill_read[0]),
    .fill_address  (abs_fill_address),
    .drain_owner   (drain_owner[0]),
    .drain_read    (drain_read[0]),
    .drain_address (drain_address),
    .read_data     (abs_read_data[0]),
    .write_enable  (abs_write_enable[0]),
    .write_address (abs_write_address),
    .write_data    (abs_write_data)
  );

  rast_tile_ram u_ram_abs1 (
    .clk           (clk),
    .fill_read     (abs_fill_read[1]),
    .fill_address  (abs_fill_address),
    .drain_owner   (drain_owner[1]),
    .drain_read    (drain_read[1]),
    .drain_address (drain_address),
    .read_data     (abs_read_data[1]),
    .write_enable  (abs_write_enable[1]),
    .write_address (abs_write_address),
    .write_data    (abs_write_data)
  );

  // buffer control and drain
  rast_tile_ctrl u_tile_ctrl (
    .clk                 (clk),
    .reset_n             (reset_n),
    .shf_tile_end        (shf_tile_end),
    .shf_tile_end_buf    (shf_tile_end_buf),
    .shf_tile_end_column (shf_tile_end_column),
    .abs_tile_end        (abs_tile_end),
    .abs_tile_end_buf    (abs_tile_end_buf),
    .abs_tile_end_column (abs_tile_end_column),
    .drain_done          (drain_done),
    .drain_release       (drain_release),
    .draining            (draining),
    .drain_buf           (drain_buf),
    .drain_column        (drain_column),
    .written_clear       (written_clear),
    .buf_free            (buf_free)
  );

  rast_drain #(
    .COLUMNS        (COLUMNS),
    .FIFO_DEPTH     (OUT_FIFO_DEPTH),
    .REFILL_LATENCY (REFILL_LATENCY)
  ) u_drain (
    .clk           (clk),
    .reset_n       (reset_n),
    .draining      (draining),
    .drain_buf     (drain_buf),
    .drain_done    (drain_done),
    .drain_release (drain_release),
    .drain_owner   (drain_owner),
    .drain_read    (drain_read),
    .drain_address (drain_address),
    .shf_written   (shf_drain_written),
    .abs_written   (abs_drain_written),
    .shf_hit       (shf_drain_hit),
    .abs_hit       (abs_drain_hit),
    .shf_last_word (shf_last_word),
    .abs_last_word (abs_last_word),
    .shf_read_data (shf_read_data),
    .abs_read_data (abs_read_data),
    .out_pop       (out_pop),
    .tile_start    (tile_start),
    .group_valid   (group_valid),
    .group_size    (group_size),
    .group_shf     (group_shf),
    .group_abs     (group_abs)
  );

  // Check the buffer hand-over. Only the closing tile's last write may meet
  // the drain's first read, which takes that word through the bypass. The
  // checks start after the first reset, because a simulation from a random
  // start state holds no meaning before it; only the checks read the flag.
  logic handover_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      handover_armed <= 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_handover_check
    always_ff @(posedge clk) begin
      if (reset_n && handover_armed) begin
        assert (!(drain_owner[b] && (shf_fill_read[b] || abs_fill_read[b])))
          else $error("accumulator read of buffer %0d while the drain still reads it", b);
        assert (!(drain_owner[b] && drain_address != 7'd0 && (shf_write_enable[b] || abs_write_enable[b])))
          else $error("accumulator write of buffer %0d while the drain still reads it", b);

        // flags clear by the earliest refill access
        assert (!($past(buf_free[b], REFILL_LATENCY) && (|u_accum_shf.written[b] || |u_accum_abs.written[b])))
          else $error("written flags of buffer %0d set when its refill can start", b);
      end
    end
  end

  // blend and transmissions
  rast_lane_cfg u_cfg (
    .clk           (clk),
    .reset_n       (reset_n),
    .cfg_valid     (cfg_valid),
    .cfg_now       (cfg_now),
    .cfg_tag       (cfg_tag),
    .cfg_data      (cfg_data),
    .cfg_busy      (cfg_busy),
    .tile_start    (tile_start),
    .tile_column   (drain_column),
    .shf_re_weight (shf_re_weight),
    .abs_re_weight (abs_re_weight),
    .shf_im_weight (shf_im_weight),
    .abs_im_weight (abs_im_weight)
  );

  rast_blend #(
    .COLUMNS (COLUMNS)
  ) u_blend (
    .clk           (clk),
    .reset_n       (reset_n),
    .group_valid   (group_valid),
    .group_size    (group_size),
    .group_shf     (group_shf),
    .group_abs     (group_abs),
    .shf_re_weight (shf_re_weight),
    .abs_re_weight (abs_re_weight),
    .shf_im_weight (shf_im_weight),
    .abs_im_weight (abs_im_weight),
    .pixel_valid   (pixel_valid),
    .pixel_size    (pixel_size),
    .pixel_data    (pixel_data)
  );

  // output
  rast_lane_pack #(
    .COLUMNS (COLUMNS)
  ) u_pack (
    .clk         (clk),
    .reset_n     (reset_n),
    .pixel_valid (pixel_valid),
    .pixel_size  (pixel_size),
    .pixel_data  (pixel_data),
    .word_valid  (word_valid),
    .word_data   (word_data)
  );

  rast_out_fifo #(
    .DEPTH (OUT_FIFO_DEPTH)
  ) u_out_fifo (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (word_valid),
    .write_data  (word_data),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pop         (out_pop)
  );

endmodule
