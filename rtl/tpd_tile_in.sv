// Read capture, input sum and corner-turn bank feeding the transform with halves.
module tpd_tile_in
  import tpd_pkg::*;
(
  input  logic clk,                    // free-running, for the bank gates
  input  logic eng_clk,
  input  logic rst_n,
  input  logic scan_en,

  // READS
  input  logic read_valid,
  input  logic [3:0] read_tile,
  input  logic [1:0] read_rotation,    // band mod 4
  input  logic [3*32-1:0] ch_rd_data,  // SRAM k at [32k +: 32]
  input  logic [4*32-1:0] ext_rd_data,

  // PASS
  input  logic pass_column,
  input  logic pass_first,
  input  logic [2:0] pass_scale,
  input  logic [1:0] pass_code,

  // HALVES TO THE TRANSFORM
  output logic half_valid,
  output logic half_b,
  output logic [2:0] half_slot,
  output logic [1:0] half_code,
  output logic [32*8-1:0] half_y
);

  // READ SIDE-BAND
  logic read_valid_1;
  logic read_valid_2;
  logic [3:0] read_tile_1;
  logic [3:0] read_tile_2;
  logic [1:0] read_rotation_1;
  logic [15:0] bank_load;              // one-hot slot written at the coming edge

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      bank_load <= '0;
    end else begin
      read_valid_1 <= read_valid;
      read_valid_2 <= read_valid_1;
      bank_load <= read_valid_1 ? 16'b1 << read_tile_1 : 16'b0;
    end
  end

  always_ff @(posedge eng_clk) begin
    read_tile_1 <= read_tile;
    read_tile_2 <= read_tile_1;
    read_rotation_1 <= read_rotation;
  end

  // CAPTURE AT THE MACRO OUTPUTS
  logic [3*32-1:0] ch_capture;
  logic [4*32-1:0] ext_capture;

  always_ff @(posedge eng_clk) begin
    ch_capture <= ch_rd_data;
    ext_capture <= ext_rd_data;
  end

  // SUM SETTINGS
  // Copies for every row and pair of the tile, so that each register serves two values. The
  // first pass zeroes the scale, and the scale only selects shifted extrinsic values, so the
  // unread extrinsic SRAMs never reach the sum.
  logic [2:0] scale_q [4][4];          // [row][pair]
  logic [3:0] pair_select [4][4];      // one-hot SRAM of the pair

  always_ff @(posedge eng_clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        scale_q[r][j] <= pass_first ? 3'd0 : pass_scale;
        pair_select[r][j] <= 4'b0001 << (2'(j) + read_rotation_1);
      end
    end
  end

  // INPUT SUM
  // Pair j of the tile sits in extrinsic SRAM (band + j) mod 4.
  logic [32*8-1:0] tile_y;             // value (r, c) at [8(8r + c) +: 8]

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        logic signed [2:0] channel;
        logic [3:0] extrinsic;
        logic [2:0] scale;
        logic [7:0] product;
        channel = {ch_capture[64 + 8*r + c], ch_capture[32 + 8*r + c], ch_capture[8*r + c]};
        extrinsic = '0;
        for (int k = 0; k < 4; k++) begin
          extrinsic = extrinsic | ({4{pair_select[r][c/2][k]}} & ext_capture[32*k + 4*(2*r + c%2) +: 4]);
        end
        scale = scale_q[r][c/2];
        product = (scale[0] ? {{4{extrinsic[3]}}, extrinsic} : 8'd0)
                + (scale[1] ? {{3{extrinsic[3]}}, extrinsic, 1'b0} : 8'd0)
                + (scale[2] ? {{2{extrinsic[3]}}, extrinsic, 2'b0} : 8'd0);
        tile_y[8*(8*r + c) +: 8] = 8'(4 * channel) + product;
      end
    end
  end

  // CORNER-TURN BANK
  // Slot k holds tile k of the group (row group: g, column group: b).
  logic [32*8-1:0] bank [16];
  logic [15:0] bank_clk;

  for (genvar k = 0; k < 16; k++) begin : g_bank
    tpd_clock_gate u_clock_gate (
      .clk(clk),
      .enable(bank_load[k]),
      .test_enable(scan_en),
      .gclk(bank_clk[k])
    );

    logic [32*8-1:0] slot_y;

    always_ff @(posedge bank_clk[k]) begin
      slot_y <= tile_y;
    end

    assign bank[k] = slot_y;
  end

  // HALF SEQUENCER
  // The A halves of a group follow its last A tile into the bank, the B halves its last B tile.
  logic trigger_a;
  logic trigger_b;
  logic [2:0] last_slot;
  logic next_valid;
  logic next_b;
  logic [2:0] next_slot;

  assign trigger_a = read_valid_2 && read_tile_2 == (pass_column ? 4'd7 : 4'd3);
  assign trigger_b = read_valid_2 && read_tile_2 == (pass_column ? 4'd15 : 4'd7);
  assign last_slot = pass_column ? 3'd7 : 3'd3;

  always_comb begin
    next_valid = half_valid && half_slot != last_slot;
    next_b = half_b;
    next_slot = half_slot + 3'd1;
    if (trigger_a || trigger_b) begin
      next_valid = 1'b1;
      next_b = trigger_b;
      next_slot = 3'd0;
    end
  end

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_b <= 1'b0;
      half_slot <= '0;
    end else begin
      half_valid <= next_valid;
      half_b <= next_b;
      half_slot <= next_slot;
    end
  end

  assign half_code = pass_code;

  // READ-OUT SELECTS
  // One-hot selects, copied for every four values of the half, so that each copy drives 32 gates.
  logic [7:0] row_select [8];          // {half, row}
  logic [15:0] column_select [8];      // {half, column}

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int copy = 0; copy < 8; copy++) begin
        row_select[copy] <= '0;
        column_select[copy] <= '0;
      end
    end else begin
      for (int copy = 0; copy < 8; copy++) begin
        row_select[copy] <= (next_valid && !pass_column) ? 8'b1 << {next_b, next_slot[1:0]} : 8'b0;
        column_select[copy] <= (next_valid && pass_column) ? 16'b1 << {next_b, next_slot} : 16'b0;
      end
    end
  end

  // HALF READ-OUT
  // Row half value i: slot 4h + i/8, entry (row, i mod 8). Column half value i: slot 8h + i/4, entry (i mod 4, column).
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [7:0] value;
      value = '0;
      for (int k = 0; k < 8; k++) begin
        value = value | ({8{row_select[i/4][k]}} & bank[4*(k/4) + i/8][8*(8*(k%4) + i%8) +: 8]);
      end
      for (int k = 0; k < 16; k++) begin
        value = value | ({8{column_select[i/4][k]}} & bank[8*(k/8) + i/4][8*(8*(i%4) + k%8) +: 8]);
      end
      half_y[8*i +: 8] = value;
    end
  end

endmodule
