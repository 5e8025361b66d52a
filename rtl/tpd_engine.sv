// One decoder engine: seven SRAMs, pass control, transform pipeline and result buffer.
module tpd_engine
  import tpd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // FRAME BUFFER FILL
  output logic buf_free,
  output logic buf_index,
  input  logic ch_wr_en,
  input  logic [7:0] ch_wr_addr,
  input  logic [1:0] ch_wr_row,
  input  logic [23:0] ch_wr_values,
  input  logic frame_load,
  input  logic frame_load_index,
  input  frame_cfg_t frame_load_cfg,
  input  logic [6:0] frame_load_drops,

  // RESULT
  output logic res_valid,
  output result_info_t res_info,
  input  logic [4:0] res_rd_addr,
  output logic [31:0] res_rd_data,
  input  logic res_release
);

  // ENGINE CLOCK
  logic eng_clk;
  logic clock_enable;

  tpd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gclk(eng_clk)
  );

  // PASS CONTROL
  logic ch_rd_en;
  logic [7:0] ch_rd_addr;
  logic ext_rd_en;
  logic [7:0] ext_rd_addr;
  // Loop markers, read by the schedule measurement only.
  // verilator lint_off UNUSEDSIGNAL
  logic group_first_read;
  logic group_last_write;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0] read_tile;
  logic [1:0] read_rotation;
  logic pass_column;
  logic pass_first;
  logic pass_last;
  logic [2:0] pass_scale;
  logic [1:0] pass_code;
  logic [2:0] beta;
  logic [1:0] row_code;
  logic [1:0] col_code;
  logic pass_done;
  logic vector_valid;
  logic [2:0] vector_slot;
  logic [64*4-1:0] vector_ext;
  logic [63:0] vector_hard;
  logic vector_disagree;

  tpd_iter_ctrl u_iter_ctrl (
    .clk(clk),
    .eng_clk(eng_clk),
    .rst_n(rst_n),
    .buf_free(buf_free),
    .buf_index(buf_index),
    .frame_load(frame_load),
    .frame_load_index(frame_load_index),
    .frame_load_cfg(frame_load_cfg),
    .frame_load_drops(frame_load_drops),
    .clock_enable(clock_enable),
    .res_valid(res_valid),
    .res_info(res_info),
    .res_release(res_release),
    .ch_rd_en(ch_rd_en),
    .ch_rd_addr(ch_rd_addr),
    .ext_rd_en(ext_rd_en),
    .ext_rd_addr(ext_rd_addr),
    .group_first_read(group_first_read),
    .read_tile(read_tile),
    .read_rotation(read_rotation),
    .pass_column(pass_column),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .pass_scale(pass_scale),
    .pass_code(pass_code),
    .beta(beta),
    .row_code(row_code),
    .col_code(col_code),
    .pass_done(pass_done),
    .vector_valid(vector_valid),
    .vector_disagree(vector_disagree)
  );

  // CHANNEL SRAMS
  // SRAM k takes bit k of the eight values, in the byte lane of the tile row.
  logic [3*32-1:0] ch_wr_data;
  logic [3:0] ch_wr_byte_en;
  logic [3*32-1:0] ch_rd_data;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 8; c++) begin
        for (int lane = 0; lane < 4; lane++) begin
          ch_wr_data[32*k + 8*lane + c] = ch_wr_values[3*c + k];
        end
      end
    end
  end

  assign ch_wr_byte_en = 4'b0001 << ch_wr_row;

  tpd_sram_2p u_ch_sram0 (
    .clk(clk),
    .test_mode(test_mode),
    .wr_en(ch_wr_en),
    .wr_addr(ch_wr_addr),
    .wr_data(ch_wr_data[31:0]),
    .wr_byte_en(ch_wr_byte_en),
    .rd_en(ch_rd_en),
    .rd_addr(ch_rd_addr),
    .rd_data(ch_rd_data[31:0])
  );

  tpd_sram_2p u_ch_sram1 (
    .clk(clk),
    .test_mode(test_mode),
    .wr_en(ch_wr_en),
    .wr_addr(ch_wr_addr),
    .wr_data(ch_wr_data[63:32]),
    .wr_byte_en(ch_wr_byte_en),
    .rd_en(ch_rd_en),
    .rd_addr(ch_rd_addr),
    .rd_data(ch_rd_data[63:32])
  );

  tpd_sram_2p u_ch_sram2 (
    .clk(clk),
    .test_mode(test_mode),
    .wr_en(ch_wr_en),
    .wr_addr(ch_wr_addr),
    .wr_data(ch_wr_data[95:64]),
    .wr_byte_en(ch_wr_byte_en),
    .rd_en(ch_rd_en),
    .rd_addr(ch_rd_addr),
    .rd_data(ch_rd_data[95:64])
  );

  // EXTRINSIC SRAMS
  logic [3:0] ext_wr_en;
  logic [4*8-1:0] ext_wr_addr;
  logic [4*32-1:0] ext_wr_data;
  logic [4*32-1:0] ext_rd_data;

  tpd_sram_2p u_ext_sram0 (
    .clk(clk),
    .test_mode(test_mode),
    .wr_en(ext_wr_en[0]),
    .wr_addr(ext_wr_addr[7:0]),
    .wr_data(ext_wr_data[31:0]),
    .wr_byte_en(4'hf),
    .rd_en(ext_rd_en),
    .rd_addr(ext_rd_addr),
    .rd_data(ext_rd_data[31:0])
  );

  tpd_sram_2p u_ext_sram1 (
    .clk(clk),
    .test_mode(test_mode),
    .wr_en(ext_wr_en[1]),
    .wr_addr(ext_wr_addr[15:8]),
    .wr_data(ext_wr_data[63:32]),
    .wr_byte_en(4'hf),
    .rd_en(ext_rd_en),
    .rd_addr(ext_rd_addr),
    .rd_data(ext_rd_data[63:32])
  );

  tpd_sram_2p u_ext_sram2 (
    .clk(clk),
    .test_mode(test_mode),
    .wr_en(ext_wr_en[2]),
    .wr_addr(ext_wr_addr[23:16]),
    .wr_data(ext_wr_data[95:64]),
    .wr_byte_en(4'hf),
    .rd_en(ext_rd_en),
    .rd_addr(ext_rd_addr),
    .rd_data(ext_rd_data[95:64])
  );

  tpd_sram_2p u_ext_sram3 (
    .clk(clk),
    .test_mode(test_mode),
    .wr_en(ext_wr_en[3]),
    .wr_addr(ext_wr_addr[31:24]),
    .wr_data(ext_wr_data[127:96]),
    .wr_byte_en(4'hf),
    .rd_en(ext_rd_en),
    .rd_addr(ext_rd_addr),
    .rd_data(ext_rd_data[127:96])
  );

  // TILE INPUT
  logic half_valid;
  logic half_b;
  logic [2:0] half_slot;
  logic [1:0] half_code;
  logic [32*8-1:0] half_y;

  tpd_tile_in u_tile_in (
    .clk(clk),
    .eng_clk(eng_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(ch_rd_en),
    .read_tile(read_tile),
    .read_rotation(read_rotation),
    .ch_rd_data(ch_rd_data),
    .ext_rd_data(ext_rd_data),
    .pass_column(pass_column),
    .pass_first(pass_first),
    .pass_scale(pass_scale),
    .pass_code(pass_code),
    .half_valid(half_valid),
    .half_b(half_b),
    .half_slot(half_slot),
    .half_code(half_code),
    .half_y(half_y)
  );

  // TRANSFORM
  // It gets the free-running clock because it gates its own A store.
  logic fht_valid;
  logic [2:0] fht_slot;
  logic [1:0] fht_code;
  logic [64*14-1:0] fht_f;
  logic [64*8-1:0] fht_y;

  tpd_fht u_fht (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(half_valid),
    .in_half_b(half_b),
    .in_slot(half_slot),
    .in_code(half_code),
    .in_y(half_y),
    .out_valid(fht_valid),
    .out_slot(fht_slot),
    .out_code(fht_code),
    .out_f(fht_f),
    .out_y(fht_y)
  );

  // SEARCH
  logic search_valid;
  logic [2:0] search_slot;
  logic [1:0] search_code;
  logic [64*8-1:0] search_y;
  logic [8*4*6-1:0] search_index;
  logic [8*4-1:0] search_neg;
  logic [8*4*13-1:0] search_mag;

  tpd_search u_search (
    .clk(eng_clk),
    .gate_clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fht_valid),
    .in_slot(fht_slot),
    .in_code(fht_code),
    .in_f(fht_f),
    .in_y(fht_y),
    .out_valid(search_valid),
    .out_slot(search_slot),
    .out_code(search_code),
    .out_y(search_y),
    .out_index(search_index),
    .out_neg(search_neg),
    .out_mag(search_mag)
  );

  // EXTRINSIC STAGE
  tpd_soft_out u_soft_out (
    .clk(eng_clk),
    .gate_clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(search_valid),
    .in_slot(search_slot),
    .in_code(search_code),
    .in_beta(beta),
    .in_y(search_y),
    .in_index(search_index),
    .in_neg(search_neg),
    .in_mag(search_mag),
    .out_valid(vector_valid),
    .out_slot(vector_slot),
    .out_ext(vector_ext),
    .out_hard(vector_hard),
    .out_disagree(vector_disagree)
  );

  // TILE OUTPUT
  logic res_wr_en;
  logic [4:0] res_wr_addr;
  logic [31:0] res_wr_data;

  tpd_tile_out u_tile_out (
    .clk(clk),
    .eng_clk(eng_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_column(pass_column),
    .pass_last(pass_last),
    .row_code(row_code),
    .col_code(col_code),
    .next_vector_valid(search_valid),
    .next_vector_slot(search_slot),
    .vector_valid(vector_valid),
    .vector_slot(vector_slot),
    .vector_ext(vector_ext),
    .vector_hard(vector_hard),
    .ext_wr_en(ext_wr_en),
    .ext_wr_addr(ext_wr_addr),
    .ext_wr_data(ext_wr_data),
    .group_last_write(group_last_write),
    .pass_done(pass_done),
    .res_wr_en(res_wr_en),
    .res_wr_addr(res_wr_addr),
    .res_wr_data(res_wr_data)
  );

  // RESULT BUFFER
  // One gate a word, so the words need no load enable. A word is written a cycle after the packing
  // so that each gate takes its enable from a register. The last word is written well before
  // res_valid rises, which waits for the last extrinsic write of the pass.
  logic [31:0] result [32];
  logic [31:0] result_clk;
  logic [31:0] result_load;            // one-hot word written at the coming edge
  logic [31:0] result_data;

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_load <= '0;
    end else begin
      result_load <= res_wr_en ? 32'b1 << res_wr_addr : 32'b0;
    end
  end

  always_ff @(posedge eng_clk) begin
    result_data <= res_wr_data;
  end

  for (genvar k = 0; k < 32; k++) begin : g_result
    tpd_clock_gate u_clock_gate (
      .clk(clk),
      .enable(result_load[k]),
      .test_enable(scan_en),
      .gclk(result_clk[k])
    );

    logic [31:0] word_q;

    always_ff @(posedge result_clk[k]) begin
      word_q <= result_data;
    end

    assign result[k] = word_q;
  end

  // The packer sits at the far edge of the block, so its address is registered here first.
  logic [4:0] res_rd_addr_q;

  always_ff @(posedge eng_clk) begin
    res_rd_addr_q <= res_rd_addr;
    res_rd_data <= result[res_rd_addr_q];
  end

endmodule
