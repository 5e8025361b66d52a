// Corner turn of extrinsic vectors back to SRAM words, and packing of the decoded bits.
module tpd_tile_out
  import tpd_pkg::*;
(
  input  logic clk,                    // free-running, for the slot gates
  input  logic eng_clk,
  input  logic rst_n,
  input  logic scan_en,

  // PASS
  input  logic pass_column,
  input  logic [1:0] row_code,
  input  logic [1:0] col_code,

  // VECTORS FROM THE EXTRINSIC STAGE
  input  logic vector_valid,
  input  logic [2:0] vector_slot,
  input  logic [64*4-1:0] vector_ext,
  input  logic [63:0] vector_hard,

  // EXTRINSIC WRITES
  output logic ext_wr_en,
  output logic [4*8-1:0] ext_wr_addr,  // SRAM s at [8s +: 8]
  output logic [4*32-1:0] ext_wr_data,
  output logic group_last_write,
  output logic pass_done,

  // RESULT WORDS
  output logic res_wr_en,
  output logic [4:0] res_wr_addr,
  output logic [31:0] res_wr_data
);

  // GROUP COUNT
  // Counts bands in a row pass and column groups in a column pass.
  logic [3:0] group_count;
  logic group_end;

  assign group_end = vector_valid && (pass_column ? vector_slot == 3'd7 : vector_slot[1:0] == 2'd3);

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
    end else if (pass_done) begin
      group_count <= '0;
    end else if (group_end) begin
      group_count <= group_count + 4'd1;
    end
  end

  // VECTOR SLOTS
  // Row pass: slot {band parity, row}, so two bands can be in flight. Column pass: slot = column.
  logic [64*4-1:0] slot_ext [8];
  logic [2:0] slot_index;
  logic [7:0] slot_clk;

  assign slot_index = pass_column ? vector_slot : {group_count[0], vector_slot[1:0]};

  for (genvar k = 0; k < 8; k++) begin : g_slot
    tpd_clock_gate u_clock_gate (
      .clk(clk),
      .enable(vector_valid && slot_index == 3'(k)),
      .test_enable(scan_en),
      .gclk(slot_clk[k])
    );

    logic [64*4-1:0] slot_q;

    always_ff @(posedge slot_clk[k]) begin
      slot_q <= vector_ext;
    end

    assign slot_ext[k] = slot_q;
  end

  // WRITE SEQUENCE
  // A band's first tile goes out in the cycle its row 3 arrives, a column group's first strip
  // in the cycle its column 1 arrives, with that vector taken straight from the extrinsic
  // stage's registers, because a write register would lengthen the group loop. Rows and
  // columns of a group arrive on consecutive cycles, so the sequence is armed one vector
  // ahead and every select of the write path comes from a register.
  logic arm;
  logic write_active;
  logic write_live;                    // first write, one vector taken live
  logic [3:0] write_index;
  logic [3:0] write_group;
  logic last_index;

  assign arm = vector_valid && (pass_column ? vector_slot == 3'd0 : vector_slot[1:0] == 2'd2);
  assign last_index = write_index == (pass_column ? 4'd15 : 4'd7);
  assign group_last_write = write_active & last_index;
  assign pass_done = group_last_write & (write_group == (pass_column ? 4'd7 : 4'd15));

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_live <= 1'b0;
      write_index <= '0;
      write_group <= '0;
    end else if (arm) begin
      write_active <= 1'b1;
      write_live <= 1'b1;
      write_index <= '0;
      write_group <= group_count;
    end else if (write_active) begin
      write_active <= !last_index;
      write_live <= 1'b0;
      write_index <= write_index + 4'd1;
    end
  end

  // SLOT VIEW WITH THE LIVE VECTOR
  logic [64*4-1:0] slot_view [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_view[k] = slot_ext[k];
    end
    if (write_live && !pass_column) begin
      slot_view[{write_group[0], 2'd3}][31:0] = vector_ext[31:0];
    end
    if (write_live && pass_column) begin
      slot_view[1][63:0] = vector_ext[63:0];
    end
  end

  // WORDS
  // Word j of a tile is pair j, word i of a strip is band i of the strip; both are rotated
  // onto the SRAMs by the band (row pass) or the pair (column pass).
  logic [2:0] tile;
  logic [1:0] pair;
  logic [1:0] strip;
  logic [1:0] rotation;
  logic [31:0] word [4];

  assign tile = write_index[2:0];
  assign pair = write_index[3:2];
  assign strip = write_index[1:0];
  assign rotation = pass_column ? pair : write_group[1:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int r = 0; r < 4; r++) begin
        for (int q = 0; q < 2; q++) begin
          logic [3:0] row_value;
          logic [3:0] column_value;
          row_value = slot_view[{write_group[0], 2'(r)}][4*(8*tile + 2*j + q) +: 4];
          column_value = slot_view[{pair, 1'(q)}][4*(16*strip + 4*j + r) +: 4];
          word[j][4*(2*r + q) +: 4] = pass_column ? column_value : row_value;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] source;
      source = 2'(s) - rotation;
      ext_wr_data[32*s +: 32] = word[source];
      if (pass_column) begin
        ext_wr_addr[8*s +: 8] = {1'b0, strip, source, write_group[2:0]};
      end else begin
        ext_wr_addr[8*s +: 8] = {1'b0, write_group, tile};
      end
    end
  end

  assign ext_wr_en = write_active;

  // DECODED BITS
  // Information columns arrive in ascending order; each adds K_col bits to the packet.
  logic [5:0] column;
  logic info_column;
  logic [31:0] info_rows;
  logic info_valid;
  logic info_last;
  logic [31:0] info_bits;
  logic flush;

  assign column = {group_count[2:0], vector_slot};

  always_comb begin
    case (row_code)
      CODE_RM64: info_column = $countones(column) <= 1;
      CODE_RM32: info_column = $countones(column[4:0]) <= 1;
      default: info_column = $countones(column[2:0]) <= 1;
    endcase
  end

  always_comb begin
    info_rows = '0;
    case (col_code)
      CODE_RM64: begin
        info_rows[6:0] = {vector_hard[32], vector_hard[16], vector_hard[8], vector_hard[4], vector_hard[2], vector_hard[1], vector_hard[0]};
      end
      CODE_RM32: begin
        info_rows[5:0] = {vector_hard[16], vector_hard[8], vector_hard[4], vector_hard[2], vector_hard[1], vector_hard[0]};
        info_rows[11:6] = {vector_hard[48], vector_hard[40], vector_hard[36], vector_hard[34], vector_hard[33], vector_hard[32]};
      end
      default: begin
        for (int k = 0; k < 8; k++) begin
          info_rows[4*k +: 4] = {vector_hard[8*k + 4], vector_hard[8*k + 2], vector_hard[8*k + 1], vector_hard[8*k]};
        end
      end
    endcase
  end

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
      info_last <= 1'b0;
      flush <= 1'b0;
    end else begin
      info_valid <= vector_valid & pass_column & info_column;
      info_last <= vector_valid & pass_column & (column == 6'd63);
      flush <= info_last;
    end
  end

  always_ff @(posedge eng_clk) begin
    info_bits <= info_rows;
  end

  // RESULT GEARBOX
  logic [31:0] pack_bits;              // the first pack_fill bits are used
  logic [4:0] pack_fill;
  logic [4:0] pack_word;
  logic [5:0] info_count;
  logic [63:0] packed_bits;
  logic [5:0] packed_fill;
  logic word_full;

  always_comb begin
    case (col_code)
      CODE_RM64: info_count = 6'd7;
      CODE_RM32: info_count = 6'd12;
      default: info_count = 6'd32;
    endcase
  end

  assign packed_bits = {32'd0, pack_bits} | ({32'd0, info_bits} << pack_fill);
  assign packed_fill = {1'b0, pack_fill} + info_count;
  assign word_full = info_valid & packed_fill[5];

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_bits <= '0;
      pack_fill <= '0;
      pack_word <= '0;
    end else if (flush) begin
      pack_bits <= '0;
      pack_fill <= '0;
      pack_word <= '0;
    end else if (info_valid) begin
      pack_bits <= word_full ? packed_bits[63:32] : packed_bits[31:0];
      pack_fill <= packed_fill[4:0];
      pack_word <= pack_word + 5'(word_full);
    end
  end

  assign res_wr_en = word_full | (flush & pack_fill != 5'd0);
  assign res_wr_addr = pack_word;
  assign res_wr_data = flush ? pack_bits : packed_bits[31:0];

endmodule
