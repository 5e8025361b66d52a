// Packet parser for the registered input beats.
module tpd_parser
  import tpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [23:0] beat_data,
  input  logic        beat_sop,
  input  logic        beat_eop,
  input  logic        beat_cfg,
  output logic        frame_start,      // the beat opens a frame packet
  output logic        frame_write,      // the beat is a beat of a frame packet
  output logic [8:0]  frame_beat,       // its number in the packet
  output logic        frame_done,       // the beat completes a frame packet
  output logic        open_next,        // a packet is open after this beat
  output logic        frame_last_next,  // an open frame packet expects its last beat next
  output frame_cfg_t  cfg_current,      // configuration in effect, sequence number zero
  output logic [6:0]  drop_count        // packets dropped since the last frame's last beat
);

  localparam logic [8:0] FRAME_LAST = 9'd511;

  logic        open_q;
  logic        frame_q;
  logic [8:0]  count_q;
  logic        last_q;
  logic [9:0]  cfg_word_q;       // beta, early stop, iterations, codes of beat 0

  logic        open_n;
  logic        frame_n;
  logic [8:0]  count_n;
  logic        last_n;

  logic        in_packet;
  logic        is_frame;
  logic [8:0]  index;
  logic        is_last;
  logic        closing;
  logic        complete;
  logic        cfg_done;
  logic        cfg_codes_ok;

  logic [1:0]  row_code_q;
  logic [1:0]  col_code_q;
  logic [1:0]  iter_m1_q;
  logic        early_stop_q;
  logic [2:0]  beta_q;
  logic [23:0] scales_q;

  logic [6:0]  drops_q;
  logic [6:0]  drops_n;
  logic        drop_open;
  logic        drop_closing;
  logic        drop_codes;

  // BEAT DECODE
  assign in_packet = beat_sop | open_q;
  assign is_frame = beat_sop ? ~beat_cfg : frame_q;
  assign index = beat_sop ? 9'd0 : count_q;
  assign is_last = ~beat_sop & last_q;
  assign closing = beat_eop | is_last;
  assign complete = beat_eop & is_last;

  assign frame_start = beat_valid & beat_sop & ~beat_cfg;
  assign frame_write = beat_valid & in_packet & is_frame;
  assign frame_beat = index;
  assign frame_done = frame_write & complete;
  assign cfg_done = beat_valid & in_packet & ~is_frame & complete;

  // PACKET STATE
  // A packet closes at its last beat or at an early in_eop. Beats that
  // follow without in_sop find no open packet and are discarded.
  always_comb begin
    open_n = open_q;
    frame_n = frame_q;
    count_n = count_q;
    last_n = last_q;
    if (beat_valid && in_packet) begin
      open_n = ~closing;
      frame_n = is_frame;
      count_n = index + 9'd1;
      last_n = is_frame ? (index == FRAME_LAST - 9'd1) : (index == 9'd0);
    end
  end

  assign open_next = open_n;
  assign frame_last_next = open_n & frame_n & last_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      frame_q <= 1'b0;
      count_q <= 9'd0;
      last_q <= 1'b0;
    end else begin
      open_q <= open_n;
      frame_q <= frame_n;
      count_q <= count_n;
      last_q <= last_n;
    end
  end

  // DROPPED PACKETS
  // An in_sop beat can drop the open packet and, with in_eop, its own one-beat packet, so a beat adds up to 2.
  assign drop_open = beat_valid & beat_sop & open_q;
  assign drop_closing = beat_valid & in_packet & closing & ~complete;
  assign drop_codes = cfg_done & ~cfg_codes_ok;

  always_comb begin
    drops_n = drops_q;
    if (drop_open && drops_n != 7'd127) drops_n = drops_n + 7'd1;
    if ((drop_closing || drop_codes) && drops_n != 7'd127) drops_n = drops_n + 7'd1;
    if (frame_done) drops_n = 7'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_q <= 7'd0;
    end else begin
      drops_q <= drops_n;
    end
  end

  assign drop_count = drops_q;

  // CONFIGURATION
  assign cfg_codes_ok = (cfg_word_q[1:0] != 2'd3) & (cfg_word_q[3:2] != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_word_q <= 10'd0;
    end else if (beat_valid && beat_sop && beat_cfg) begin
      cfg_word_q <= {beat_data[10:8], beat_data[6:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_code_q <= CFG_RESET.row_code;
      col_code_q <= CFG_RESET.col_code;
      iter_m1_q <= CFG_RESET.iter_m1;
      early_stop_q <= CFG_RESET.early_stop;
      beta_q <= CFG_RESET.beta;
      scales_q <= CFG_RESET.scales;
    end else if (cfg_done && cfg_codes_ok) begin
      row_code_q <= cfg_word_q[1:0];
      col_code_q <= cfg_word_q[3:2];
      iter_m1_q <= cfg_word_q[5:4];
      early_stop_q <= cfg_word_q[6];
      beta_q <= cfg_word_q[9:7];
      scales_q <= beat_data;
    end
  end

  always_comb begin
    cfg_current = CFG_RESET;
    cfg_current.seq = 16'd0;
    cfg_current.scales = scales_q;
    cfg_current.beta = beta_q;
    cfg_current.early_stop = early_stop_q;
    cfg_current.iter_m1 = iter_m1_q;
    cfg_current.col_code = col_code_q;
    cfg_current.row_code = row_code_q;
  end

endmodule
