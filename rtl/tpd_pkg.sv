// Shared types and constants of the turbo product-code decoder.
package tpd_pkg;

  // CODES
  localparam logic [1:0] CODE_RM64 = 2'd0;  // RM(64,7), one codeword a row
  localparam logic [1:0] CODE_RM32 = 2'd1;  // RM(32,6), two codewords a row
  localparam logic [1:0] CODE_H8 = 2'd2;    // (8,4) extended Hamming, eight a row

  // WIDTHS
  localparam int CH_WIDTH = 3;    // channel soft value
  localparam int EXT_WIDTH = 4;   // extrinsic value
  localparam int Y_WIDTH = 8;     // pass input, 4 * ch + scale * ext
  localparam int F_WIDTH = 14;    // transform output
  localparam int MAG_WIDTH = 13;  // correlation magnitude

  // FRAME CONFIGURATION
  typedef struct packed {
    logic [15:0] seq;        // frame sequence number
    logic [23:0] scales;     // scale of half-iteration h in bits 3h+2:3h
    logic [2:0] beta;        // fallback reliability
    logic early_stop;        // early stop enable
    logic [1:0] iter_m1;     // iterations minus one
    logic [1:0] col_code;
    logic [1:0] row_code;
  } frame_cfg_t;

  // RESULT OF ONE FRAME
  typedef struct packed {
    logic [6:0] drops;       // packets dropped since the previous frame
    logic [15:0] seq;
    logic [2:0] iterations;  // 1 to 4
    logic early_stopped;
    logic [1:0] col_code;
    logic [1:0] row_code;
  } result_info_t;

  localparam frame_cfg_t CFG_RESET = '{
    seq: 16'd0,
    scales: {8{3'd2}},
    beta: 3'd4,
    early_stop: 1'b0,
    iter_m1: 2'd3,
    col_code: CODE_RM64,
    row_code: CODE_RM64
  };

endpackage
