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

  // WALSH TABLES
  // Sign of candidate k at position x, neg xor parity(index and x). Index bits above bit 2 meet
  // only the block number, so each code's block term is formed first and selected together with
  // the three low index bits.
  logic [2:0] low_index [8][4];
  logic block_sign [8][4];
  logic [3:0] sign_of [64];

  always_comb begin
    for (int block = 0; block < 8; block++) begin
      for (int place = 0; place < 4; place++) begin
        case (in_code)
          CODE_H8: begin
            low_index[block][place] = in_index[6*(4*block+place) +: 3];
            block_sign[block][place] = in_neg[4*block+place];
          end
          CODE_RM32: begin
            low_index[block][place] = in_index[6*(4*(block/4)+place) +: 3];
            block_sign[block][place] = in_neg[4*(block/4)+place] ^ (^(in_index[6*(4*(block/4)+place) + 3 +: 2] & 2'(block)));
          end
          default: begin
            low_index[block][place] = in_index[6*place +: 3];
            block_sign[block][place] = in_neg[place] ^ (^(in_index[6*place + 3 +: 3] & 3'(block)));
          end
        endcase
        for (int x = 0; x < 8; x++) begin
          sign_of[8*block+x][place] = block_sign[block][place] ^ (^(low_index[block][place] & 3'(x)));
        end
      end
    end
  end

  // DECISION AND COMPETITOR OF EACH POSITION
  logic [1:0] competitor [64];     // 0 where every candidate agrees with the decision
  logic disagree;

  always_comb begin
    disagree = 1'b0;
    for (int position = 0; position < 64; position++) begin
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
  logic [MAG_WIDTH-2:0] half_margin_full [8][1:3];
  logic [6:0] half_margin [8][1:3];
  logic [6:0] block_margin [8][1:3];   // by block of eight positions

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      for (int place = 1; place < 4; place++) begin
        half_margin_full[word][place] = in_mag[MAG_WIDTH*(4*word) + 1 +: MAG_WIDTH-1] - in_mag[MAG_WIDTH*(4*word+place) + 1 +: MAG_WIDTH-1];
        half_margin[word][place] = (|half_margin_full[word][place][MAG_WIDTH-2:7]) ? 7'd127 : half_margin_full[word][place][6:0];
      end
    end
    for (int block = 0; block < 8; block++) begin
      for (int place = 1; place < 4; place++) begin
        case (in_code)
          CODE_H8: block_margin[block][place] = half_margin[block][place];
          CODE_RM32: block_margin[block][place] = half_margin[block / 4][place];
          default: block_margin[block][place] = half_margin[0][place];
        endcase
      end
    end
  end

  // FIRST PIPELINE REGISTER
  logic valid_q;
  logic [2:0] slot_q;
  logic [2:0] beta_q;
  logic [63:0] hard_q;
  logic [1:0] competitor_q [64];
  logic [6:0] block_margin_q [8][1:3];
  logic [64*Y_WIDTH-1:0] y_q;
  logic disagree_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      slot_q <= '0;
      beta_q <= '0;
    end else begin
      valid_q <= in_valid;
      slot_q <= in_slot;
      beta_q <= in_beta;
    end
  end

  always_ff @(posedge clk) begin
    y_q <= in_y;
    disagree_q <= disagree;
    block_margin_q <= block_margin;
    for (int position = 0; position < 64; position++) begin
      hard_q[position] <= sign_of[position][0];
      competitor_q[position] <= competitor[position];
    end
  end

  // MARGIN OF EACH POSITION
  // Without a competitor the margin is not used.
  logic [6:0] position_margin [64];

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      case (competitor_q[position])
        2'd2: position_margin[position] = block_margin_q[position / 8][2];
        2'd3: position_margin[position] = block_margin_q[position / 8][3];
        default: position_margin[position] = block_margin_q[position / 8][1];
      endcase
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
