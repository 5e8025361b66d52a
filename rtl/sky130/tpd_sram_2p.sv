// Two-port 256x32 SRAM, port 0 writes and port 1 reads.
module tpd_sram_2p (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_byte_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_enable;
  logic        read_enable;
  logic [31:0] unused_dout0;

  // ENABLES
  assign write_enable = wr_en & ~test_mode;
  assign read_enable = rd_en & ~test_mode;

  // MACRO
  // The read-write port is used for writes only. Read data is valid in the
  // cycle after the read and is not held, so the caller registers it at once.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~write_enable),
    .web0(1'b0),
    .wmask0(wr_byte_en),
    .addr0(wr_addr),
    .din0(wr_data),
    .dout0(unused_dout0),
    .clk1(clk),
    .csb1(~read_enable),
    .addr1(rd_addr),
    .dout1(rd_data)
  );

endmodule
