// Output side of tpd: reset synchronizer, port reset register and packer, with the engine results as inputs.
module tpd_output_side
  import tpd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [1:0]          res_valid,
  input  result_info_t [1:0]  res_info,
  output logic [4:0]          res_rd_addr,
  input  logic [1:0][31:0]    res_rd_data,
  output logic [1:0]          res_release,
  output logic [31:0]         out_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_sop,
  output logic                out_eop,
  output logic                out_status
);

  logic rst_core_n;
  logic port_reset_pipe;
  logic rst_port_n;
  logic port_clear_n;

  // RESET, as in tpd
  tpd_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_n)
  );

  always_ff @(posedge clk) begin
    port_reset_pipe <= rst_core_n;
  end

  assign rst_port_n = test_mode ? rst_core_n : port_reset_pipe;
  assign port_clear_n = rst_core_n & rst_port_n;

  // PACKER
  tpd_packer #(
    .NUM_ENGINES(2)
  ) u_packer (
    .clk(clk),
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
