// Decisions and new extrinsic values of a 64-value vector from its codeword candidates.
module tpd_soft_out
  import tpd_pkg::*;
(
  input  logic clk,                    // engine clock, for the valid register
  input  logic gate_clk,               // free-running, for the stage gate
  input  logic rst_n,
  input  logic scan_en,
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

  localparam int SOFT_LATENCY = 1;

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
  logic [63:0] hard;
  logic disagree;

  always_comb begin
    disagree = 1'b0;
    for (int position = 0; position < 64; position++) begin
      hard[position] = sign_of[position][0];
      if (sign_of[position][1] != sign_of[position][0]) begin
        competitor[position] = 2'd1;
      end else if (sign_of[position][2] != sign_of[position][0]) begin
        competitor[position] = 2'd2;
      end else if (sign_of[position][3] != sign_of[position][0]) begin
        competitor[position] = 2'd3;
      end else begin
        competitor[position] = 2'd0;
      end
      disagree = disagree | (hard[position] ^ in_y[Y_WIDTH*position + Y_WIDTH - 1]);
    end
  end

  // HALF MARGINS
  // All transform values of a codeword have the parity of its y sum, so M0 - Mk is even and
  // is kept halved. From 128 on every extrinsic saturates alike, so the low seven bits go on
  // with a flag for the rest.
  logic [MAG_WIDTH-2:0] half_margin_full [8][1:3];
  logic [7:0] half_margin [8][1:3];    // {128 or more, low bits}
  logic [7:0] block_margin [8][1:3];   // by block of eight positions

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      for (int place = 1; place < 4; place++) begin
        half_margin_full[word][place] = in_mag[MAG_WIDTH*(4*word) + 1 +: MAG_WIDTH-1] - in_mag[MAG_WIDTH*(4*word+place) + 1 +: MAG_WIDTH-1];
        half_margin[word][place] = {|half_margin_full[word][place][MAG_WIDTH-2:7], half_margin_full[word][place][6:0]};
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

  // MARGIN AND Y TERM OF EACH POSITION
  // Without a competitor the margin is not used. In halved units, d = +1 gives floor((m - y) / 4).
  // For d = -1 the value floor(-(m + y) / 4) is taken as the inverse of floor((m + y - 1) / 4),
  // since the inverse keeps saturation. The y term is formed here, the sum in the next cycle.
  logic [7:0] position_margin [64];
  logic signed [Y_WIDTH:0] y_term [64];

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      case (competitor[position])
        2'd2: position_margin[position] = block_margin[position / 8][2];
        2'd3: position_margin[position] = block_margin[position / 8][3];
        default: position_margin[position] = block_margin[position / 8][1];
      endcase
      if (hard[position]) begin
        y_term[position] = (Y_WIDTH+1)'(signed'(in_y[Y_WIDTH*position +: Y_WIDTH])) - 9'sd1;
      end else begin
        y_term[position] = ~(Y_WIDTH+1)'(signed'(in_y[Y_WIDTH*position +: Y_WIDTH]));
      end
    end
  end

  // STAGE REGISTER
  logic [7:0] margin_q [64];
  logic signed [Y_WIDTH:0] y_term_q [64];
  logic [63:0] fallback_q;             // no competitor
  logic [2:0] beta_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_slot <= '0;
    end else begin
      out_valid <= in_valid;
      out_slot <= in_slot;
    end
  end

  // The stage register loads through a gate whose enable is the incoming valid, and holds the last
  // vector's values, so the corner turn's store inputs stay still between vectors.
  logic stage_clk;

  tpd_clock_gate u_stage_gate (
    .clk(gate_clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    beta_q <= in_beta;
    out_hard <= hard;
    out_disagree <= disagree;
    for (int position = 0; position < 64; position++) begin
      margin_q[position] <= position_margin[position];
      y_term_q[position] <= y_term[position];
      fallback_q[position] <= competitor[position] == 2'd0;
    end
  end

  // EXTRINSIC VALUES
  // Formed from the stage register in the following cycle, for the receiver's registers.
  logic signed [Y_WIDTH:0] sum [64];
  logic [EXT_WIDTH-1:0] saturated [64];
  logic [EXT_WIDTH-1:0] fallback_positive;
  logic [EXT_WIDTH-1:0] fallback_negative;

  assign fallback_positive = {1'b0, beta_q};
  assign fallback_negative = -{1'b0, beta_q};

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      sum[position] = (Y_WIDTH+1)'(margin_q[position][6:0]) + y_term_q[position] + {{Y_WIDTH{1'b0}}, ~out_hard[position]};

      // The quarter sum[8:2] fits four bits where sum[8:5] are all equal.
      if (margin_q[position][7] || (!sum[position][8] && sum[position][7:5] != 3'b000)) begin
        saturated[position] = 4'd7;
      end else if (sum[position][8] && sum[position][7:5] != 3'b111) begin
        saturated[position] = 4'd8;
      end else begin
        saturated[position] = sum[position][5:2];
      end

      if (fallback_q[position]) begin
        out_ext[EXT_WIDTH*position +: EXT_WIDTH] = out_hard[position] ? fallback_negative : fallback_positive;
      end else if (out_hard[position]) begin
        out_ext[EXT_WIDTH*position +: EXT_WIDTH] = ~saturated[position];
      end else begin
        out_ext[EXT_WIDTH*position +: EXT_WIDTH] = saturated[position];
      end
    end
  end

endmodule
