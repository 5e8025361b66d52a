// Release 1.2's merge (commit e999a4e, rtl/tpd_top4.sv), the reference of scripts/prove_top4.sh. Do not edit.
// Four largest magnitudes of a few sorted candidate lists, in descending order.
module tpd_top4_r12
  import tpd_pkg::*;
#(
  parameter int LISTS = 8,       // lists in ascending order of position
  parameter int DEPTH = 1,       // entries a list, sorted, 1 to 4
  parameter int TAG_WIDTH = 1,   // carried with each entry
  localparam int LIST_BITS = $clog2(LISTS),
  localparam int ENTRIES = LISTS * DEPTH,
  localparam int RANK_BITS = $clog2(ENTRIES + 4)
) (
  input  logic [ENTRIES*MAG_WIDTH-1:0] in_mag,
  input  logic [ENTRIES*TAG_WIDTH-1:0] in_tag,
  output logic [4*MAG_WIDTH-1:0] out_mag,
  output logic [4*(LIST_BITS+TAG_WIDTH)-1:0] out_tag  // {list, tag} of each place
);

  // PAIRWISE COMPARISONS
  // Entry e is entry e % DEPTH of list e / DEPTH. Only pairs whose entry numbers add up to 3 or
  // less can decide one of the first four places, so no other pair is compared. On equal
  // magnitudes the entry of the lower list wins, since its positions are the lower ones.
  // The low bit is not compared: all magnitudes of one codeword share the parity of its y sum,
  // and lists of different codewords are never ranked against each other for a result.
  logic beats [ENTRIES][ENTRIES];   // [a][b]: a ranks ahead of b

  always_comb begin
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = 0; b < ENTRIES; b++) begin
        beats[a][b] = 1'b0;
      end
    end
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        if (a / DEPTH != b / DEPTH && a % DEPTH + b % DEPTH <= 3) begin
          beats[a][b] = in_mag[MAG_WIDTH*a + 1 +: MAG_WIDTH-1] >= in_mag[MAG_WIDTH*b + 1 +: MAG_WIDTH-1];
          beats[b][a] = ~beats[a][b];
        end
      end
    end
  end

  // RANKS
  // A rank of 4 or more can come out too low here, but never as 0 to 3.
  logic [RANK_BITS-1:0] rank [ENTRIES];

  always_comb begin
    for (int b = 0; b < ENTRIES; b++) begin
      rank[b] = RANK_BITS'(b % DEPTH);
      for (int a = 0; a < ENTRIES; a++) begin
        rank[b] = rank[b] + RANK_BITS'(beats[a][b]);
      end
    end
  end

  // PLACES
  // The low bit is the same in every entry, so it is taken from the first.
  always_comb begin
    out_mag = '0;
    out_tag = '0;
    for (int place = 0; place < 4; place++) begin
      out_mag[MAG_WIDTH*place] = in_mag[0];
      for (int e = 0; e < ENTRIES; e++) begin
        if (e % DEPTH <= place && rank[e] == RANK_BITS'(place)) begin
          out_mag[MAG_WIDTH*place + 1 +: MAG_WIDTH-1] = out_mag[MAG_WIDTH*place + 1 +: MAG_WIDTH-1] | in_mag[MAG_WIDTH*e + 1 +: MAG_WIDTH-1];
          out_tag[(LIST_BITS+TAG_WIDTH)*place +: LIST_BITS+TAG_WIDTH] = out_tag[(LIST_BITS+TAG_WIDTH)*place +: LIST_BITS+TAG_WIDTH] | {LIST_BITS'(e / DEPTH), in_tag[TAG_WIDTH*e +: TAG_WIDTH]};
        end
      end
    end
  end

endmodule
