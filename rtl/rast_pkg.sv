// Renderer shared constants

package rast_pkg;

  // record fields
  localparam int REC_W = 128;
  localparam int REC_EOT = 127;
  localparam int REC_LANE_HI = 126;
  localparam int REC_LANE_LO = 124;
  localparam int REC_COL_HI = 123;
  localparam int REC_COL_LO = 108;
  localparam int REC_YBOT_HI = 107;
  localparam int REC_YBOT_LO = 98;
  localparam int REC_YTOP_HI = 97;
  localparam int REC_YTOP_LO = 88;
  localparam int REC_XL_HI = 87;
  localparam int REC_XL_LO = 66;
  localparam int REC_SL_HI = 65;
  localparam int REC_SL_LO = 44;
  localparam int REC_XR_HI = 43;
  localparam int REC_XR_LO = 22;
  localparam int REC_SR_HI = 21;
  localparam int REC_SR_LO = 0;

  // widths
  localparam int COL_W = 16;
  localparam int Y_W = 10;
  localparam int X_W = 22;
  localparam int CFG_W = 64;
  localparam int PIX_W = 128;

  // lane geometry
  localparam int LANES = 6;
  localparam int TILE_PX = 32;
  localparam int SUBROWS = 16;
  localparam int WORDS = 128;
  localparam int WORD_PX = 8;

  // input FIFO depth, equal to the dispatcher's credits
  localparam int REC_FIFO_DEPTH = 8;

  // transmission 1.0
  localparam logic signed [15:0] T_ONE = 16'sh4000;

endpackage
