// Fast Hadamard transform of a row or column, taken in two halves of 32 values.
module tpd_fht
  import tpd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_half_b,                  // 0: positions 0..31, 1: positions 32..63
  input  logic [2:0] in_slot,
  input  logic [1:0] in_code,
  input  logic [32*Y_WIDTH-1:0] in_y,
  output logic out_valid,
  output logic [2:0] out_slot,
  output logic [1:0] out_code,
  output logic [64*F_WIDTH-1:0] out_f,
  output logic [64*Y_WIDTH-1:0] out_y
);

  localparam int FHT_LATENCY = 2;

  // Lower index of butterfly pair on a given bit of the position.
  function automatic int pair_low(input int pair, input int bit_index);
    return ((pair >> bit_index) << (bit_index + 1)) | (pair & ((1 << bit_index) - 1));
  endfunction

  // A STORE
  // An A half is kept as its y values only. Both halves are transformed together when the
  // B half arrives, which needs far fewer flops than keeping transformed A values.
  logic store_write;
  logic store_clk;
  logic [32*Y_WIDTH-1:0] store_q [8];

  assign store_write = in_valid & ~in_half_b;

  tpd_clock_gate u_store_gate (
    .clk(clk),
    .enable(store_write),
    .test_enable(scan_en),
    .gclk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (store_write) begin
      store_q[in_slot] <= in_y;
    end
  end

  // STAGES ON BITS 0 TO 2
  logic signed [Y_WIDTH-1:0] vector_y [64];
  logic signed [Y_WIDTH:0] stage0 [64];
  logic signed [Y_WIDTH+1:0] stage1 [64];
  logic signed [Y_WIDTH+2:0] stage2 [64];

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      vector_y[position] = store_q[in_slot][Y_WIDTH*position +: Y_WIDTH];
      vector_y[position + 32] = in_y[Y_WIDTH*position +: Y_WIDTH];
    end
    for (int pair = 0; pair < 32; pair++) begin
      stage0[pair_low(pair, 0)] = (Y_WIDTH+1)'(vector_y[pair_low(pair, 0)]) + (Y_WIDTH+1)'(vector_y[pair_low(pair, 0) + 1]);
      stage0[pair_low(pair, 0) + 1] = (Y_WIDTH+1)'(vector_y[pair_low(pair, 0)]) - (Y_WIDTH+1)'(vector_y[pair_low(pair, 0) + 1]);
    end
    for (int pair = 0; pair < 32; pair++) begin
      stage1[pair_low(pair, 1)] = (Y_WIDTH+2)'(stage0[pair_low(pair, 1)]) + (Y_WIDTH+2)'(stage0[pair_low(pair, 1) + 2]);
      stage1[pair_low(pair, 1) + 2] = (Y_WIDTH+2)'(stage0[pair_low(pair, 1)]) - (Y_WIDTH+2)'(stage0[pair_low(pair, 1) + 2]);
    end
    for (int pair = 0; pair < 32; pair++) begin
      stage2[pair_low(pair, 2)] = (Y_WIDTH+3)'(stage1[pair_low(pair, 2)]) + (Y_WIDTH+3)'(stage1[pair_low(pair, 2) + 4]);
      stage2[pair_low(pair, 2) + 4] = (Y_WIDTH+3)'(stage1[pair_low(pair, 2)]) - (Y_WIDTH+3)'(stage1[pair_low(pair, 2) + 4]);
    end
  end

  // FIRST PIPELINE REGISTER
  logic valid_q;
  logic [2:0] slot_q;
  logic [1:0] code_q;
  logic signed [Y_WIDTH+2:0] stage2_q [64];
  logic [64*Y_WIDTH-1:0] y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      slot_q <= '0;
      code_q <= CODE_RM64;
    end else begin
      valid_q <= in_valid & in_half_b;
      slot_q <= in_slot;
      code_q <= in_code;
    end
  end

  always_ff @(posedge clk) begin
    stage2_q <= stage2;
    y_q <= {in_y, store_q[in_slot]};
  end

  // STAGES ON BITS 3 TO 5
  logic signed [Y_WIDTH+3:0] stage3 [64];
  logic signed [Y_WIDTH+4:0] stage4 [64];
  logic signed [Y_WIDTH+5:0] stage5 [64];
  logic [64*F_WIDTH-1:0] f_next;

  always_comb begin
    for (int pair = 0; pair < 32; pair++) begin
      stage3[pair_low(pair, 3)] = (Y_WIDTH+4)'(stage2_q[pair_low(pair, 3)]) + (Y_WIDTH+4)'(stage2_q[pair_low(pair, 3) + 8]);
      stage3[pair_low(pair, 3) + 8] = (Y_WIDTH+4)'(stage2_q[pair_low(pair, 3)]) - (Y_WIDTH+4)'(stage2_q[pair_low(pair, 3) + 8]);
    end
    for (int pair = 0; pair < 32; pair++) begin
      stage4[pair_low(pair, 4)] = (Y_WIDTH+5)'(stage3[pair_low(pair, 4)]) + (Y_WIDTH+5)'(stage3[pair_low(pair, 4) + 16]);
      stage4[pair_low(pair, 4) + 16] = (Y_WIDTH+5)'(stage3[pair_low(pair, 4)]) - (Y_WIDTH+5)'(stage3[pair_low(pair, 4) + 16]);
    end
    for (int pair = 0; pair < 32; pair++) begin
      stage5[pair] = (Y_WIDTH+6)'(stage4[pair]) + (Y_WIDTH+6)'(stage4[pair + 32]);
      stage5[pair + 32] = (Y_WIDTH+6)'(stage4[pair]) - (Y_WIDTH+6)'(stage4[pair + 32]);
    end
    for (int position = 0; position < 64; position++) begin
      case (code_q)
        CODE_H8: f_next[F_WIDTH*position +: F_WIDTH] = F_WIDTH'(stage2_q[position]);
        CODE_RM32: f_next[F_WIDTH*position +: F_WIDTH] = F_WIDTH'(stage4[position]);
        default: f_next[F_WIDTH*position +: F_WIDTH] = F_WIDTH'(stage5[position]);
      endcase
    end
  end

  // OUTPUT REGISTER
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

  always_ff @(posedge clk) begin
    out_f <= f_next;
    out_y <= y_q;
  end

endmodule
