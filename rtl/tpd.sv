// Turbo product-code decoder block.
module tpd
  import tpd_pkg::*;
#(
  parameter int NUM_ENGINES = 2  // 1 or 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,          // no load until the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // input stream
  input  logic [23:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic        in_cfg,

  // output stream
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_sop,
  output logic        out_eop,
  output logic        out_status
);

  logic                              clk_core;
  logic                              rst_core_n;
  logic [NUM_ENGINES-1:0]            engine_reset_pipe;
  logic [NUM_ENGINES-1:0]            rst_engine_n;
  logic                              port_reset_pipe;
  logic                              rst_port_n;
  logic                              port_clear_n;

  logic [NUM_ENGINES-1:0]            buf_free;
  logic [NUM_ENGINES-1:0]            buf_index;
  logic [NUM_ENGINES-1:0]            ch_wr_en;
  logic [7:0]                        ch_wr_addr;
  logic [1:0]                        ch_wr_row;
  logic [23:0]                       ch_wr_values;
  logic [NUM_ENGINES-1:0]            frame_load;
  logic                              frame_load_index;
  frame_cfg_t                        frame_load_cfg;
  logic [6:0]                        frame_load_drops;

  logic [NUM_ENGINES-1:0]            res_valid;
  result_info_t [NUM_ENGINES-1:0]    res_info;
  logic [4:0]                        res_rd_addr;
  logic [NUM_ENGINES-1:0][31:0]      res_rd_data;
  logic [NUM_ENGINES-1:0]            res_release;

  // CLOCK AND RESET
  tpd_clock_buffer u_clock_buffer (
    .clk_in(clk),
    .clk_out(clk_core)
  );

  tpd_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_n)
  );

  // RESET PIPELINE
  // Each engine and the port side (dispatcher and packer) take the synchronized reset through a
  // register of their own, so that every reset tree starts inside its region. The engines'
  // registers clear at once with the synchronized reset. The port side's register follows it one
  // edge later, so that every output that a clear changes changes right after a clock edge of
  // that register, and in_ready and out_valid, which take a synchronous clear, fall at the same
  // edge. All release together one edge after the synchronized reset, so in_ready and out_valid
  // can rise only on the edge after every engine has left reset. Test mode bypasses them like the
  // synchronizer.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine_reset
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        engine_reset_pipe[e] <= 1'b0;
      end else begin
        engine_reset_pipe[e] <= 1'b1;
      end
    end

    assign rst_engine_n[e] = test_mode ? rst_core_n : engine_reset_pipe[e];
  end

  always_ff @(posedge clk_core) begin
    port_reset_pipe <= rst_core_n;
  end

  assign rst_port_n = test_mode ? rst_core_n : port_reset_pipe;

  // The synchronous clear of in_ready and out_valid: from the edge after the synchronized reset
  // falls until the port side's register has released.
  assign port_clear_n = rst_core_n & rst_port_n;

  // SCAN
  assign scan_out = 16'd0;

  // INPUT
  tpd_dispatch #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dispatch (
    .clk(clk_core),
    .rst_n(rst_port_n),
    .clear_n(port_clear_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_cfg(in_cfg),
    .buf_free(buf_free),
    .buf_index(buf_index),
    .ch_wr_en(ch_wr_en),
    .ch_wr_addr(ch_wr_addr),
    .ch_wr_row(ch_wr_row),
    .ch_wr_values(ch_wr_values),
    .frame_load(frame_load),
    .frame_load_index(frame_load_index),
    .frame_load_cfg(frame_load_cfg),
    .frame_load_drops(frame_load_drops)
  );

  // ENGINES
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine
    tpd_engine u_engine (
      .clk(clk_core),
      .rst_n(rst_engine_n[e]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .buf_free(buf_free[e]),
      .buf_index(buf_index[e]),
      .ch_wr_en(ch_wr_en[e]),
      .ch_wr_addr(ch_wr_addr),
      .ch_wr_row(ch_wr_row),
      .ch_wr_values(ch_wr_values),
      .frame_load(frame_load[e]),
      .frame_load_index(frame_load_index),
      .frame_load_cfg(frame_load_cfg),
      .frame_load_drops(frame_load_drops),
      .res_valid(res_valid[e]),
      .res_info(res_info[e]),
      .res_rd_addr(res_rd_addr),
      .res_rd_data(res_rd_data[e]),
      .res_release(res_release[e])
    );
  end

  // OUTPUT
  tpd_packer #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_packer (
    .clk(clk_core),
    .rst_n(rst_port_n),
    .clear_n(port_clear_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_info(res_info),
    .res_rd_addr(res_rd_addr),
    .res_rd_data(res_rd_data),
    .res_release(res_release),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_status(out_status)
  );

endmodule
