// Two-stage reset synchronizer with a test-mode bypass.
module tpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_stage1;
  logic sync_stage2;

  // The stages have no reset of their own, so assertion is synchronized like
  // release and the block's reset only changes right after a clock edge.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_sync_n = test_mode ? rst_n : sync_stage2;

endmodule
