// Four largest transform magnitudes of each codeword in a 64-value vector.
module tpd_search
  import tpd_pkg::*;
(
  input  logic clk,                    // engine clock, for the valid registers
  input  logic gate_clk,               // free-running, for the stage gates
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [2:0] in_slot,
  input  logic [1:0] in_code,
  input  logic [64*F_WIDTH-1:0] in_f,
  input  logic [64*Y_WIDTH-1:0] in_y,
  output logic out_valid,
  output logic [2:0] out_slot,
  output logic [1:0] out_code,
  output logic [64*Y_WIDTH-1:0] out_y,
  output logic [8*4*6-1:0] out_index,   // codeword w, place k at [6*(4w+k) +: 6]
  output logic [8*4-1:0] out_neg,
  output logic [8*4*MAG_WIDTH-1:0] out_mag
);

  localparam int SEARCH_LATENCY = 2;

  // MAGNITUDES
  logic [64*MAG_WIDTH-1:0] magnitude;
  logic [63:0] negative;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      negative[position] = in_f[F_WIDTH*position + F_WIDTH - 1];
      magnitude[MAG_WIDTH*position +: MAG_WIDTH] = negative[position] ? MAG_WIDTH'(-in_f[F_WIDTH*position +: F_WIDTH]) : MAG_WIDTH'(in_f[F_WIDTH*position +: F_WIDTH]);
    end
  end

  // BEST FOUR OF EACH GROUP OF EIGHT
  logic [4*MAG_WIDTH-1:0] group_mag [8];
  logic [4*4-1:0] group_tag [8];     // {index in group, negative}

  for (genvar group = 0; group < 8; group++) begin : g_group
    tpd_top4 #(
      .LISTS(8),
      .DEPTH(1),
      .TAG_WIDTH(1)
    ) u_top4 (
      .in_mag(magnitude[8*MAG_WIDTH*group +: 8*MAG_WIDTH]),
      .in_tag(negative[8*group +: 8]),
      .out_mag(group_mag[group]),
      .out_tag(group_tag[group])
    );
  end

  // FIRST PIPELINE REGISTER
  // Magnitudes of one group share their low bit, which is kept once.
  logic valid_q;
  logic [2:0] slot_q;
  logic [1:0] code_q;
  logic [64*Y_WIDTH-1:0] y_q;
  logic [MAG_WIDTH-2:0] group_high_q [8][4];
  logic [7:0] group_parity_q;
  logic [8*4*4-1:0] group_tag_q;
  logic [8*4*MAG_WIDTH-1:0] group_mag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      slot_q <= '0;
      code_q <= CODE_RM64;
    end else begin
      valid_q <= in_valid;
      slot_q <= in_slot;
      code_q <= in_code;
    end
  end

  // Each stage register loads through a gate on the free-running clock whose enable is its valid,
  // and holds while no vector passes.
  logic first_clk;

  tpd_clock_gate u_first_gate (
    .clk(gate_clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    y_q <= in_y;
    for (int group = 0; group < 8; group++) begin
      for (int place = 0; place < 4; place++) begin
        group_high_q[group][place] <= group_mag[group][MAG_WIDTH*place + 1 +: MAG_WIDTH-1];
      end
      group_parity_q[group] <= group_mag[group][0];
      group_tag_q[4*4*group +: 4*4] <= group_tag[group];
    end
  end

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      for (int place = 0; place < 4; place++) begin
        group_mag_q[MAG_WIDTH*(4*group+place) +: MAG_WIDTH] = {group_high_q[group][place], group_parity_q[group]};
      end
    end
  end

  // MERGE OF FOUR GROUPS IN EACH HALF
  logic [4*MAG_WIDTH-1:0] half_mag [2];
  logic [4*6-1:0] half_tag [2];      // {index in half, negative}

  for (genvar half = 0; half < 2; half++) begin : g_half
    tpd_top4 #(
      .LISTS(4),
      .DEPTH(4),
      .TAG_WIDTH(4)
    ) u_top4 (
      .in_mag(group_mag_q[16*MAG_WIDTH*half +: 16*MAG_WIDTH]),
      .in_tag(group_tag_q[16*4*half +: 16*4]),
      .out_mag(half_mag[half]),
      .out_tag(half_tag[half])
    );
  end

  // MERGE OF ALL EIGHT GROUPS
  // RM64 takes its candidates from the eight group lists at once rather than from the two half
  // lists, so that this cycle holds a single merge.
  logic [4*MAG_WIDTH-1:0] full_mag;
  logic [4*7-1:0] full_tag;          // {index, negative}

  tpd_top4 #(
    .LISTS(8),
    .DEPTH(4),
    .TAG_WIDTH(4)
  ) u_full_top4 (
    .in_mag(group_mag_q),
    .in_tag(group_tag_q),
    .out_mag(full_mag),
    .out_tag(full_tag)
  );

  // CANDIDATES BY CODE
  logic [8*4*6-1:0] index_next;
  logic [8*4-1:0] neg_next;
  logic [8*4*MAG_WIDTH-1:0] mag_next;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      for (int place = 0; place < 4; place++) begin
        index_next[6*(4*word+place) +: 6] = 6'(group_tag_q[4*(4*word+place)+1 +: 3]);
        neg_next[4*word+place] = group_tag_q[4*(4*word+place)];
        mag_next[MAG_WIDTH*(4*word+place) +: MAG_WIDTH] = group_mag_q[MAG_WIDTH*(4*word+place) +: MAG_WIDTH];
      end
    end
    if (code_q == CODE_RM32) begin
      for (int word = 0; word < 2; word++) begin
        for (int place = 0; place < 4; place++) begin
          index_next[6*(4*word+place) +: 6] = 6'(half_tag[word][6*place+1 +: 5]);
          neg_next[4*word+place] = half_tag[word][6*place];
          mag_next[MAG_WIDTH*(4*word+place) +: MAG_WIDTH] = half_mag[word][MAG_WIDTH*place +: MAG_WIDTH];
        end
      end
    end else if (code_q != CODE_H8) begin
      for (int place = 0; place < 4; place++) begin
        index_next[6*place +: 6] = full_tag[7*place+1 +: 6];
        neg_next[place] = full_tag[7*place];
        mag_next[MAG_WIDTH*place +: MAG_WIDTH] = full_mag[MAG_WIDTH*place +: MAG_WIDTH];
      end
    end
  end

  // OUTPUT REGISTER
  // Index bits that are zero for every code the word serves, and the low magnitude bits beyond
  // the first of each word, are not registered.
  logic [5:0] index_word0_q [4];
  logic [4:0] index_word1_q [4];
  logic [2:0] index_short_q [2:7][4];
  logic [MAG_WIDTH-2:0] mag_high_q [8][4];
  logic [7:0] mag_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_slot <= '0;
      out_code <= CODE_RM64;
    end else begin
      out_valid <= valid_q;
      out_slot <= slot_q;
      out_code <= code_q;
    end
  end

  logic out_clk;

  tpd_clock_gate u_out_gate (
    .clk(gate_clk),
    .enable(valid_q),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_y <= y_q;
    out_neg <= neg_next;
    for (int word = 0; word < 8; word++) begin
      for (int place = 0; place < 4; place++) begin
        if (word == 0) begin
          index_word0_q[place] <= index_next[6*place +: 6];
        end else if (word == 1) begin
          index_word1_q[place] <= index_next[6*(4+place) +: 5];
        end else begin
          index_short_q[word][place] <= index_next[6*(4*word+place) +: 3];
        end
        mag_high_q[word][place] <= mag_next[MAG_WIDTH*(4*word+place) + 1 +: MAG_WIDTH-1];
      end
      mag_parity_q[word] <= mag_next[MAG_WIDTH*(4*word)];
    end
  end

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      for (int place = 0; place < 4; place++) begin
        if (word == 0) begin
          out_index[6*place +: 6] = index_word0_q[place];
        end else if (word == 1) begin
          out_index[6*(4+place) +: 6] = {1'b0, index_word1_q[place]};
        end else begin
          out_index[6*(4*word+place) +: 6] = {3'b000, index_short_q[word][place]};
        end
        out_mag[MAG_WIDTH*(4*word+place) +: MAG_WIDTH] = {mag_high_q[word][place], mag_parity_q[word]};
      end
    end
  end

endmodule
