// Corner turn of extrinsic vectors back to SRAM words, and packing of the decoded bits.
module tpd_tile_out
  import tpd_pkg::*;
(
  input  logic clk,                    // free-running, for the store gates
  input  logic eng_clk,
  input  logic rst_n,
  input  logic scan_en,

  // PASS
  input  logic pass_column,
  input  logic pass_last,
  input  logic [1:0] row_code,
  input  logic [1:0] col_code,

  // VECTORS FROM THE EXTRINSIC STAGE
  input  logic next_vector_valid,      // the vector of the next cycle
  input  logic [2:0] next_vector_slot,
  input  logic vector_valid,
  input  logic [2:0] vector_slot,
  input  logic [64*4-1:0] vector_ext,  // formed in this cycle, to be registered here
  input  logic [63:0] vector_hard,

  // EXTRINSIC WRITES
  output logic [3:0] ext_wr_en,        // SRAM s at [s]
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
  // Counts bands in a row pass and column groups in a column pass, by the vectors that arrive.
  logic [3:0] group_count;
  logic [3:0] next_group_count;
  logic group_end;

  assign group_end = vector_valid && (pass_column ? vector_slot == 3'd7 : vector_slot[1:0] == 2'd3);
  assign next_group_count = pass_done ? 4'd0 : (group_end ? group_count + 4'd1 : group_count);

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
    end else begin
      group_count <= next_group_count;
    end
  end

  // STORE SELECTS
  // Copies for each SRAM. In a row pass SRAM s takes pair (s - band) mod 4 of each tile, and the
  // band changes at least four cycles before its first row arrives.
  logic [3:0] row_pick [4];            // one-hot pair of the tile, row pass only
  logic column_pick [4];

  always_ff @(posedge eng_clk) begin
    for (int sram = 0; sram < 4; sram++) begin
      for (int pair = 0; pair < 4; pair++) begin
        row_pick[sram][pair] <= !pass_column && 2'(sram) - group_count[1:0] == 2'(pair);
      end
      column_pick[sram] <= pass_column;
    end
  end

  // STORE
  // Word w of SRAM s holds the SRAM word of write w: {band parity, tile} in a row pass, {pair,
  // strip} in a column pass. The vectors are turned on the way in, so every word leaves
  // unchanged. A row fills nibble row r of the words of its band parity, a column c nibble
  // column c mod 2 of the words of pair c / 2, so each quarter of the words has a gate for
  // every SRAM, row and nibble column.
  logic [31:0] store_next [16][4];
  logic [31:0] store [16][4];

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      for (int sram = 0; sram < 4; sram++) begin
        for (int row = 0; row < 4; row++) begin
          for (int half = 0; half < 2; half++) begin
            logic [3:0] value;
            value = {4{column_pick[sram]}} & vector_ext[4*(16*(word%4) + 4*((sram - word/4 + 4) % 4) + row) +: 4];
            for (int pair = 0; pair < 4; pair++) begin
              value = value | ({4{row_pick[sram][pair]}} & vector_ext[4*(8*(word%8) + 2*pair + half) +: 4]);
            end
            store_next[word][sram][4*(2*row + half) +: 4] = value;
          end
        end
      end
    end
  end

  // STORE GATE ENABLES
  // One register a gate, loaded from the vector of the next cycle. The pass changes long before
  // the first vector of a pass arrives, so the pass of this cycle is the one of the next.
  logic load [4][4][4][2];             // [quarter][sram][row][nibble column]

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        for (int sram = 0; sram < 4; sram++) begin
          for (int row = 0; row < 4; row++) begin
            for (int half = 0; half < 2; half++) begin
              load[quarter][sram][row][half] <= 1'b0;
            end
          end
        end
      end
    end else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        for (int sram = 0; sram < 4; sram++) begin
          for (int row = 0; row < 4; row++) begin
            for (int half = 0; half < 2; half++) begin
              if (pass_column) begin
                load[quarter][sram][row][half] <= next_vector_valid && next_vector_slot == 3'(2*quarter + half);
              end else begin
                load[quarter][sram][row][half] <= next_vector_valid && next_vector_slot[1:0] == 2'(row)
                                                  && next_group_count[0] == 1'(quarter / 2);
              end
            end
          end
        end
      end
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    for (genvar sram = 0; sram < 4; sram++) begin : g_sram
      for (genvar row = 0; row < 4; row++) begin : g_row
        for (genvar half = 0; half < 2; half++) begin : g_half
          logic gclk;
          logic [3:0] nibble_q [4];

          tpd_clock_gate u_clock_gate (
            .clk(clk),
            .enable(load[quarter][sram][row][half]),
            .test_enable(scan_en),
            .gclk(gclk)
          );

          always_ff @(posedge gclk) begin
            for (int word = 0; word < 4; word++) begin
              nibble_q[word] <= store_next[4*quarter + word][sram][4*(2*row + half) +: 4];
            end
          end

          for (genvar word = 0; word < 4; word++) begin : g_word
            assign store[4*quarter + word][sram][4*(2*row + half) +: 4] = nibble_q[word];
          end
        end
      end
    end
  end

  // WRITE SEQUENCE
  // A band's first tile goes out in the cycle its row 3 arrives, a column group's first strip in
  // the cycle its column 1 arrives, with that vector taken on its way into the store, because a
  // further register would lengthen the group loop. Rows and columns of a group arrive on
  // consecutive cycles, so the sequence is armed one vector ahead. Enables, addresses and word
  // selects are registers kept for each SRAM.
  logic arm;
  logic write_active;
  logic [3:0] write_index;
  logic [3:0] write_group;
  logic last_index;
  logic next_active;
  logic [3:0] next_index;
  logic [3:0] next_group;
  logic [15:0] word_pick [4];          // one-hot store word of the current write
  logic live_row [4];                  // row 3 taken from the vector
  logic live_column [4];               // column 1 taken from the vector

  assign arm = vector_valid && (pass_column ? vector_slot == 3'd0 : vector_slot[1:0] == 2'd2);
  assign last_index = write_index == (pass_column ? 4'd15 : 4'd7);
  assign group_last_write = write_active & last_index;
  assign pass_done = group_last_write & (write_group == (pass_column ? 4'd7 : 4'd15));
  assign next_active = arm | (write_active & !last_index);
  assign next_index = arm ? 4'd0 : write_index + 4'd1;
  assign next_group = arm ? group_count : write_group;

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_index <= '0;
      write_group <= '0;
      ext_wr_en <= '0;
    end else begin
      write_active <= next_active;
      write_index <= next_index;
      write_group <= next_group;
      ext_wr_en <= {4{next_active & !pass_last}};
    end
  end

  always_ff @(posedge eng_clk) begin
    for (int sram = 0; sram < 4; sram++) begin
      logic [1:0] source;
      source = 2'(sram) - next_index[3:2];
      if (pass_column) begin
        ext_wr_addr[8*sram +: 8] <= {1'b0, next_index[1:0], source, next_group[2:0]};
        word_pick[sram] <= next_active ? 16'b1 << next_index : 16'b0;
      end else begin
        ext_wr_addr[8*sram +: 8] <= {1'b0, next_group, next_index[2:0]};
        word_pick[sram] <= next_active ? 16'b1 << {next_group[0], next_index[2:0]} : 16'b0;
      end
      live_row[sram] <= arm & !pass_column;
      live_column[sram] <= arm & pass_column;
    end
  end

  // WRITE DATA
  // On the first write of a group the live nibbles come from the store's input for word 0,
  // which in a row pass carries the same values as word 8.
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        logic value;
        value = 1'b0;
        for (int word = 0; word < 16; word++) begin
          value = value | (word_pick[sram][word] & store[word][sram][bit_index]);
        end
        if (live_row[sram] && bit_index / 8 == 3) begin
          value = store_next[0][sram][bit_index];
        end
        if (live_column[sram] && (bit_index / 4) % 2 == 1) begin
          value = store_next[0][sram][bit_index];
        end
        ext_wr_data[32*sram + bit_index] = value;
      end
    end
  end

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
