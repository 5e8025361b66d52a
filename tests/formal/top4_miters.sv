// Miters for scripts/prove_top4.sh. Each output is 1 only where the property fails.

// The merge against release 1.2's where every list is sorted on its compared bits [MAG_WIDTH-1:1]
module top4_sorted_miter
  import tpd_pkg::*;
#(
  parameter int LISTS = 4,
  parameter int DEPTH = 4,
  parameter int TAG_WIDTH = 4,
  localparam int LIST_BITS = $clog2(LISTS),
  localparam int ENTRIES = LISTS * DEPTH
) (
  input  logic [ENTRIES*MAG_WIDTH-1:0] in_mag,
  input  logic [ENTRIES*TAG_WIDTH-1:0] in_tag,
  output logic bad
);
  logic [4*MAG_WIDTH-1:0] ref_mag, new_mag;
  logic [4*(LIST_BITS+TAG_WIDTH)-1:0] ref_tag, new_tag;
  logic sorted;

  tpd_top4_r12 #(.LISTS(LISTS), .DEPTH(DEPTH), .TAG_WIDTH(TAG_WIDTH)) u_ref (
    .in_mag, .in_tag, .out_mag(ref_mag), .out_tag(ref_tag));
  tpd_top4 #(.LISTS(LISTS), .DEPTH(DEPTH), .TAG_WIDTH(TAG_WIDTH)) u_new (
    .in_mag, .in_tag, .out_mag(new_mag), .out_tag(new_tag));

  always_comb begin
    sorted = 1'b1;
    for (int l = 0; l < LISTS; l++) begin
      for (int k = 0; k + 1 < DEPTH; k++) begin
        if (in_mag[MAG_WIDTH*(DEPTH*l+k) + 1 +: MAG_WIDTH-1] < in_mag[MAG_WIDTH*(DEPTH*l+k+1) + 1 +: MAG_WIDTH-1]) begin
          sorted = 1'b0;
        end
      end
    end
  end

  assign bad = sorted && (ref_mag != new_mag || ref_tag != new_tag);
endmodule

// The first search stage's four places come out sorted on their compared bits, for every input, and its
// lists of one entry equal release 1.2's for every input
module top4_first_stage_miter
  import tpd_pkg::*;
(
  input  logic [8*MAG_WIDTH-1:0] in_mag,
  input  logic [7:0] in_tag,
  output logic unsorted,
  output logic differs
);
  logic [4*MAG_WIDTH-1:0] ref_mag, new_mag;
  logic [15:0] ref_tag, new_tag;

  tpd_top4_r12 #(.LISTS(8), .DEPTH(1), .TAG_WIDTH(1)) u_ref (.in_mag, .in_tag, .out_mag(ref_mag), .out_tag(ref_tag));
  tpd_top4 #(.LISTS(8), .DEPTH(1), .TAG_WIDTH(1)) u_new (.in_mag, .in_tag, .out_mag(new_mag), .out_tag(new_tag));

  always_comb begin
    unsorted = 1'b0;
    for (int p = 0; p < 3; p++) begin
      if (new_mag[MAG_WIDTH*p + 1 +: MAG_WIDTH-1] < new_mag[MAG_WIDTH*(p+1) + 1 +: MAG_WIDTH-1]) begin
        unsorted = 1'b1;
      end
    end
  end

  assign differs = ref_mag != new_mag || ref_tag != new_tag;
endmodule
