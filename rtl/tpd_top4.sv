// Four largest magnitudes of a few sorted candidate lists, in descending order.
module tpd_top4
  import tpd_pkg::*;
#(
  parameter int LISTS = 8,       // lists in ascending order of position
  parameter int DEPTH = 1,       // entries a list, sorted, 1 to 4
  parameter int TAG_WIDTH = 1,   // carried with each entry
  localparam int LIST_BITS = $clog2(LISTS),
  localparam int ENTRIES = LISTS * DEPTH,
  localparam int LEAVES = 1 << $clog2(LISTS)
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
  // The rank of an entry is its entry number plus the count of other lists' entries ahead of it.
  // Each list is sorted, so its bits against one entry form a thermometer code of its share, and
  // the codes are summed in a tree that saturates at 4, since larger counts take no place.
  // A list that is not sorted is counted by its leading run of ones alone, which can move an entry
  // to another place or to two, ORed with another. The first search stage only delivers sorted lists.
  function automatic logic [4:1] merge(logic [4:1] left, logic [4:1] right);
    merge[1] = left[1] | right[1];
    merge[2] = left[2] | right[2] | left[1] & right[1];
    merge[3] = left[3] | right[3] | left[2] & right[1] | left[1] & right[2];
    merge[4] = left[4] | right[4] | left[3] & right[1] | left[2] & right[2] | left[1] & right[3];
  endfunction

  logic [4:0] ahead [ENTRIES];   // [e][j]: at least j entries rank ahead of e

  for (genvar b = 0; b < ENTRIES; b++) begin : g_rank
    logic [4:1] node [1:2*LEAVES-1];   // heap order, list l at LEAVES + l

    always_comb begin
      for (int l = 0; l < LEAVES; l++) begin
        node[LEAVES+l] = '0;
        if (l < LISTS) begin
          for (int k = 0; k < DEPTH; k++) begin
            node[LEAVES+l][k+1] = beats[DEPTH*l+k][b];
          end
        end
      end
      for (int n = LEAVES - 1; n > 0; n--) begin
        node[n] = merge(node[2*n], node[2*n+1]);
      end
    end

    assign ahead[b] = {node[1], 1'b1};
  end

  // PLACES
  // Place p takes entry e when exactly p - e % DEPTH entries rank ahead of it.
  // The low bit is the same in every entry, so it is taken from the first.
  logic [3:0] take [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      take[e] = '0;
      for (int place = e % DEPTH; place < 4; place++) begin
        take[e][place] = ahead[e][place - e % DEPTH] & ~ahead[e][place - e % DEPTH + 1];
      end
    end
  end

  always_comb begin
    out_mag = '0;
    out_tag = '0;
    for (int place = 0; place < 4; place++) begin
      out_mag[MAG_WIDTH*place] = in_mag[0];
      for (int e = 0; e < ENTRIES; e++) begin
        if (take[e][place]) begin
          out_mag[MAG_WIDTH*place + 1 +: MAG_WIDTH-1] = out_mag[MAG_WIDTH*place + 1 +: MAG_WIDTH-1] | in_mag[MAG_WIDTH*e + 1 +: MAG_WIDTH-1];
          out_tag[(LIST_BITS+TAG_WIDTH)*place +: LIST_BITS+TAG_WIDTH] = out_tag[(LIST_BITS+TAG_WIDTH)*place +: LIST_BITS+TAG_WIDTH] | {LIST_BITS'(e / DEPTH), in_tag[TAG_WIDTH*e +: TAG_WIDTH]};
        end
      end
    end
  end

endmodule
