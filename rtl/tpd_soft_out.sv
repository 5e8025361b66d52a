// Decisions and new extrinsic values of a 64-value vector from its codeword candidates.
module tpd_soft_out
  import tpd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [2:0] in_slot,
  input  logic [1:0] in_code,
  input  logic [2:0] in_beta,
  input  logic [64*Y_WIDTH-1:0] in_y,
  input  logic [8*4*6-1:0] in_index,
  input  logic [8*4-1:0] in_neg,
  input  logic [8*4*MAG_WIDTH-1:0] in_mag,
  output logic out_valid,
  output logic [2:0] out_slot,
  output logic [64*EXT_WIDTH-1:0] out_ext,
  output logic [63:0] out_hard,
  output logic out_disagree
);

  localparam int SOFT_LATENCY = 2;

  // Lowest set bit of a position, for the Walsh tables.
  function automatic int lowest_bit(input int value);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (value[bit_index]) begin
        return bit_index;
      end
    end
    return 0;
  endfunction

  // WALSH TABLES
  // Sign bit of candidate k at local position x, neg xor parity(index and x). Each entry is
  // the entry with the lowest bit of x cleared, xor one index bit. Codeword 0 serves 64
  // positions, codeword 1 32, the others 8.
  logic sign_bit [8][4][64];

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      for (int place = 0; place < 4; place++) begin
        for (int x = 0; x < 64; x++) begin
          sign_bit[word][place][x] = 1'b0;
        end
        sign_bit[word][place][0] = in_neg[4*word+place];
        for (int x = 1; x < (word == 0 ? 64 : word == 1 ? 32 : 8); x++) begin
          sign_bit[word][place][x] = sign_bit[word][place][x & (x - 1)] ^ in_index[6*(4*word+place) + lowest_bit(x)];
        end
      end
    end
  end

  // DECISION AND COMPETITOR OF EACH POSITION
  logic [3:0] sign_of [64];
  logic [1:0] competitor [64];     // 0 where every candidate agrees with the decision
  logic disagree;

  always_comb begin
    disagree = 1'b0;
    for (int position = 0; position < 64; position++) begin
      for (int place = 0; place < 4; place++) begin
        case (in_code)
          CODE_H8: sign_of[position][place] = sign_bit[position / 8][place][position % 8];
          CODE_RM32: sign_of[position][place] = sign_bit[position / 32][place][position % 32];
          default: sign_of[position][place] = sign_bit[0][place][position];
        endcase
      end
      if (sign_of[position][1] != sign_of[position][0]) begin
        competitor[position] = 2'd1;
      end else if (sign_of[position][2] != sign_of[position][0]) begin
        competitor[position] = 2'd2;
      end else if (sign_of[position][3] != sign_of[position][0]) begin
        competitor[position] = 2'd3;
      end else begin
        competitor[position] = 2'd0;
      end
      disagree = disagree | (sign_of[position][0] ^ in_y[Y_WIDTH*position + Y_WIDTH - 1]);
    end
  end

  // HALF MARGINS
  // All transform values of a codeword have the parity of its y sum, so M0 - Mk is even and
  // is kept halved. It is clipped to 127, beyond which every extrinsic saturates alike.
  logic [MAG_WIDTH-2:0] half_margin_full [8][4];
  logic [6:0] half_margin [8][4];

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      half_margin_full[word][0] = '0;
      half_margin[word][0] = '0;
      for (int place = 1; place < 4; place++) begin
        half_margin_full[word][place] = in_mag[MAG_WIDTH*(4*word) + 1 +: MAG_WIDTH-1] - in_mag[MAG_WIDTH*(4*word+place) + 1 +: MAG_WIDTH-1];
        half_margin[word][place] = (|half_margin_full[word][place][MAG_WIDTH-2:7]) ? 7'd127 : half_margin_full[word][place][6:0];
      end
    end
  end

  // FIRST PIPELINE REGISTER
  logic valid_q;
  logic [2:0] slot_q;
  logic [1:0] code_q;
  logic [2:0] beta_q;
  logic [63:0] hard_q;
  logic [1:0] competitor_q [64];
  logic [6:0] half_margin_q [8][4];
  logic [64*Y_WIDTH-1:0] y_q;
  logic disagree_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      slot_q <= '0;
      code_q <= CODE_RM64;
      beta_q <= '0;
    end else begin
      valid_q <= in_valid;
      slot_q <= in_slot;
      code_q <= in_code;
      beta_q <= in_beta;
    end
  end

  always_ff @(posedge clk) begin
    y_q <= in_y;
    disagree_q <= disagree;
    half_margin_q <= half_margin;
    for (int position = 0; position < 64; position++) begin
      hard_q[position] <= sign_of[position][0];
      competitor_q[position] <= competitor[position];
    end
  end

  // MARGIN OF EACH POSITION
  logic [6:0] block_margin [8][4];   // by block of eight positions
  logic [6:0] position_margin [64];

  always_comb begin
    for (int block = 0; block < 8; block++) begin
      for (int place = 0; place < 4; place++) begin
        case (code_q)
          CODE_H8: block_margin[block][place] = half_margin_q[block][place];
          CODE_RM32: block_margin[block][place] = half_margin_q[block / 4][place];
          default: block_margin[block][place] = half_margin_q[0][place];
        endcase
      end
    end
    for (int position = 0; position < 64; position++) begin
      position_margin[position] = block_margin[position / 8][competitor_q[position]];
    end
  end

  // EXTRINSIC VALUES
  // In halved units, d = +1 gives floor((m - y) / 4). For d = -1 the value floor(-(m + y) / 4)
  // is taken as the inverse of floor((m + y - 1) / 4), since the inverse keeps saturation.
  logic signed [Y_WIDTH:0] y_term [64];
  logic signed [Y_WIDTH:0] sum [64];
  logic signed [Y_WIDTH-2:0] quarter [64];
  logic [EXT_WIDTH-1:0] saturated [64];
  logic [EXT_WIDTH-1:0] fallback_positive;
  logic [EXT_WIDTH-1:0] fallback_negative;
  logic [64*EXT_WIDTH-1:0] ext_next;

  assign fallback_positive = {1'b0, beta_q};
  assign fallback_negative = -{1'b0, beta_q};

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      if (hard_q[position]) begin
        y_term[position] = (Y_WIDTH+1)'(signed'(y_q[Y_WIDTH*position +: Y_WIDTH])) - 9'sd1;
      end else begin
        y_term[position] = ~(Y_WIDTH+1)'(signed'(y_q[Y_WIDTH*position +: Y_WIDTH]));
      end
      sum[position] = (Y_WIDTH+1)'(position_margin[position]) + y_term[position] + {{Y_WIDTH{1'b0}}, ~hard_q[position]};
      quarter[position] = sum[position][Y_WIDTH:2];
      if (quarter[position] > 7'sd7) begin
        saturated[position] = 4'd7;
      end else if (quarter[position] < -7'sd8) begin
        saturated[position] = 4'd8;
      end else begin
        saturated[position] = quarter[position][3:0];
      end
      if (competitor_q[position] == 2'd0) begin
        ext_next[EXT_WIDTH*position +: EXT_WIDTH] = hard_q[position] ? fallback_negative : fallback_positive;
      end else if (hard_q[position]) begin
        ext_next[EXT_WIDTH*position +: EXT_WIDTH] = ~saturated[position];
      end else begin
        ext_next[EXT_WIDTH*position +: EXT_WIDTH] = saturated[position];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_slot <= '0;
    end else begin
      out_valid <= valid_q;
      out_slot <= slot_q;
    end
  end

  always_ff @(posedge clk) begin
    out_ext <= ext_next;
    out_hard <= hard_q;
    out_disagree <= disagree_q;
  end

endmodule
