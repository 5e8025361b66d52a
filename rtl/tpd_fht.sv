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
  localparam int HALF_WIDTH = Y_WIDTH + 5;  // 32-point transform

  // Lower index of butterfly pair on a given bit of the position.
  function automatic int pair_low(input int pair, input int bit_index);
    return ((pair >> bit_index) << (bit_index + 1)) | (pair & ((1 << bit_index) - 1));
  endfunction

  // STAGES ON BITS 0 TO 2
  // Both halves share one 32-point unit, since an A half and a B half never arrive together.
  logic signed [Y_WIDTH-1:0] half_y [32];
  logic signed [Y_WIDTH:0] stage0 [32];
  logic signed [Y_WIDTH+1:0] stage1 [32];
  logic signed [Y_WIDTH+2:0] stage2 [32];

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      half_y[position] = in_y[Y_WIDTH*position +: Y_WIDTH];
    end
    for (int pair = 0; pair < 16; pair++) begin
      stage0[pair_low(pair, 0)] = (Y_WIDTH+1)'(half_y[pair_low(pair, 0)]) + (Y_WIDTH+1)'(half_y[pair_low(pair, 0) + 1]);
      stage0[pair_low(pair, 0) + 1] = (Y_WIDTH+1)'(half_y[pair_low(pair, 0)]) - (Y_WIDTH+1)'(half_y[pair_low(pair, 0) + 1]);
    end
    for (int pair = 0; pair < 16; pair++) begin
      stage1[pair_low(pair, 1)] = (Y_WIDTH+2)'(stage0[pair_low(pair, 1)]) + (Y_WIDTH+2)'(stage0[pair_low(pair, 1) + 2]);
      stage1[pair_low(pair, 1) + 2] = (Y_WIDTH+2)'(stage0[pair_low(pair, 1)]) - (Y_WIDTH+2)'(stage0[pair_low(pair, 1) + 2]);
    end
    for (int pair = 0; pair < 16; pair++) begin
      stage2[pair_low(pair, 2)] = (Y_WIDTH+3)'(stage1[pair_low(pair, 2)]) + (Y_WIDTH+3)'(stage1[pair_low(pair, 2) + 4]);
      stage2[pair_low(pair, 2) + 4] = (Y_WIDTH+3)'(stage1[pair_low(pair, 2)]) - (Y_WIDTH+3)'(stage1[pair_low(pair, 2) + 4]);
    end
  end

  // FIRST PIPELINE REGISTER
  logic valid_q;
  logic half_b_q;
  logic [2:0] slot_q;
  logic [1:0] code_q;
  logic [Y_WIDTH+1:0] stage2_high_q [32];
  logic [31:0] stage2_parity_q;
  logic signed [Y_WIDTH+2:0] stage2_q [32];
  logic [32*Y_WIDTH-1:0] y_q;

  logic [7:0] slot_write;               // A half into store slot, one-hot

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      half_b_q <= 1'b0;
      slot_q <= '0;
      code_q <= CODE_RM64;
      slot_write <= '0;
    end else begin
      valid_q <= in_valid;
      half_b_q <= in_half_b;
      slot_q <= in_slot;
      code_q <= in_code;
      slot_write <= (in_valid && !in_half_b) ? 8'b1 << in_slot : 8'b0;
    end
  end

  // Decoded copies of the slot and code for each block of four positions, since each of them
  // selects some hundred bits in the next stage.
  logic [7:0] slot_pick_q [8];         // one-hot slot
  logic h8_q [8];
  logic rm64_q [8];

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 8; copy++) begin
      slot_pick_q[copy] <= 8'b1 << in_slot;
      h8_q[copy] <= in_code == CODE_H8;
      rm64_q[copy] <= in_code == CODE_RM64;
    end
  end

  // The eight values of a block share their low bit. Each value registers its own copy, since the
  // bit starts the carry of every adder behind it.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 32; position++) begin
      stage2_high_q[position] <= stage2[position][Y_WIDTH+2:1];
      stage2_parity_q[position] <= stage2[position][0];
    end
    y_q <= in_y;
  end

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      stage2_q[position] = {stage2_high_q[position], stage2_parity_q[position]};
    end
  end

  // STAGES ON BITS 3 AND 4
  logic signed [Y_WIDTH+3:0] stage3 [32];
  logic signed [HALF_WIDTH-1:0] stage4 [32];
  logic signed [HALF_WIDTH-1:0] half_f [32];   // 32-point or 8-point transform of the half

  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      stage3[pair_low(pair, 3)] = (Y_WIDTH+4)'(stage2_q[pair_low(pair, 3)]) + (Y_WIDTH+4)'(stage2_q[pair_low(pair, 3) + 8]);
      stage3[pair_low(pair, 3) + 8] = (Y_WIDTH+4)'(stage2_q[pair_low(pair, 3)]) - (Y_WIDTH+4)'(stage2_q[pair_low(pair, 3) + 8]);
    end
    for (int pair = 0; pair < 16; pair++) begin
      stage4[pair] = HALF_WIDTH'(stage3[pair]) + HALF_WIDTH'(stage3[pair + 16]);
      stage4[pair + 16] = HALF_WIDTH'(stage3[pair]) - HALF_WIDTH'(stage3[pair + 16]);
    end
    for (int position = 0; position < 32; position++) begin
      half_f[position] = h8_q[position / 4] ? HALF_WIDTH'(stage2_q[position]) : stage4[position];
    end
  end

  // A STORE
  // Each slot has its own clock gate, which loads the transformed A half and its y without a
  // hold multiplexer. Every transform value of a codeword has the parity of the sum of its y,
  // so the low bits are kept once for each block of eight positions.
  logic [3:0] block_parity;
  logic [7:0] slot_clk;
  logic [HALF_WIDTH-2:0] store_f [8][32];
  logic [3:0] store_parity [8];
  logic [32*Y_WIDTH-1:0] store_y [8];

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      block_parity[block] = half_f[8*block][0];
      if (code_q != CODE_H8) begin
        block_parity[block] = half_f[0][0];
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [HALF_WIDTH-2:0] slot_f [32];
    logic [3:0] slot_parity;
    logic [32*Y_WIDTH-1:0] slot_y;

    tpd_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write[slot]),
      .test_enable(scan_en),
      .gclk(slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      for (int position = 0; position < 32; position++) begin
        slot_f[position] <= half_f[position][HALF_WIDTH-1:1];
      end
      slot_parity <= block_parity;
      slot_y <= y_q;
    end

    assign store_f[slot] = slot_f;
    assign store_parity[slot] = slot_parity;
    assign store_y[slot] = slot_y;
  end

  // STAGE ON BIT 5 AND OUTPUT SELECT
  logic signed [HALF_WIDTH-1:0] a_f [32];
  logic [32*Y_WIDTH-1:0] a_y;
  logic [64*F_WIDTH-1:0] f_next;

  always_comb begin
    a_y = '0;
    for (int position = 0; position < 32; position++) begin
      for (int slot = 0; slot < 8; slot++) begin
        a_y[Y_WIDTH*position +: Y_WIDTH] = a_y[Y_WIDTH*position +: Y_WIDTH] | ({Y_WIDTH{slot_pick_q[position / 4][slot]}} & store_y[slot][Y_WIDTH*position +: Y_WIDTH]);
      end
    end
    for (int position = 0; position < 32; position++) begin
      a_f[position] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        a_f[position] = a_f[position] | ({HALF_WIDTH{slot_pick_q[position / 4][slot]}} & {store_f[slot][position], store_parity[slot][position / 8]});
      end
    end
    for (int position = 0; position < 32; position++) begin
      if (rm64_q[position / 4]) begin
        f_next[F_WIDTH*position +: F_WIDTH] = F_WIDTH'(a_f[position]) + F_WIDTH'(stage4[position]);
        f_next[F_WIDTH*(position + 32) +: F_WIDTH] = F_WIDTH'(a_f[position]) - F_WIDTH'(stage4[position]);
      end else begin
        f_next[F_WIDTH*position +: F_WIDTH] = F_WIDTH'(a_f[position]);
        f_next[F_WIDTH*(position + 32) +: F_WIDTH] = F_WIDTH'(half_f[position]);
      end
    end
  end

  // OUTPUT REGISTER
  // The low bit is the same for the eight values of a block, but each value registers its own copy,
  // since it starts the search's magnitude carry. The values load only with a B half, through a gate
  // whose enable is the next valid, and hold in between, so the search sees no change while its
  // input is not valid.
  logic [F_WIDTH-2:0] f_high_q [64];
  logic [63:0] f_parity_q;
  logic out_load;
  logic out_clk;

  assign out_load = valid_q & half_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_slot <= '0;
      out_code <= CODE_RM64;
    end else begin
      out_valid <= out_load;
      out_slot <= slot_q;
      out_code <= code_q;
    end
  end

  tpd_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int position = 0; position < 64; position++) begin
      f_high_q[position] <= f_next[F_WIDTH*position + 1 +: F_WIDTH-1];
      f_parity_q[position] <= f_next[F_WIDTH*position];
    end
    out_y <= {y_q, a_y};
  end

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      out_f[F_WIDTH*position +: F_WIDTH] = {f_high_q[position], f_parity_q[position]};
    end
  end

endmodule
