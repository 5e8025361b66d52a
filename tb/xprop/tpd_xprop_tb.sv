module tpd_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] scan_out;
  logic [23:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic in_cfg = 1'b0;
  logic [31:0] out_data;
  logic out_valid;
  logic out_sop;
  logic out_eop;
  logic out_status;

  tpd dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out),
    .in_data(in_data), .in_valid(in_valid), .in_ready(in_ready), .in_sop(in_sop), .in_eop(in_eop), .in_cfg(in_cfg),
    .out_data(out_data), .out_valid(out_valid), .out_ready(1'b1), .out_sop(out_sop), .out_eop(out_eop),
    .out_status(out_status)
  );

  always #3.255 clk = ~clk;

  int cycle = 0;
  int check_from = 0;
  int status_words = 0;
  bit checking = 0;

  always @(negedge clk) begin
    cycle++;
    if (check_from > 0 && cycle >= check_from) checking = 1;
    if (checking) begin
      if ($isunknown({in_ready, out_valid, out_sop, out_eop, out_status, scan_out})) begin
        $display("XPROP FAIL cycle %0d: in_ready %b out_valid %b out_sop %b out_eop %b out_status %b scan_out %b",
                 cycle, in_ready, out_valid, out_sop, out_eop, out_status, scan_out);
        $error("unknown control output");
        $finish;
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        $display("XPROP FAIL cycle %0d: out_data %h while out_valid is high", cycle, out_data);
        $error("unknown output word");
        $finish;
      end
    end
    if (out_valid === 1'b1 && out_status === 1'b1) status_words++;
  end

  task automatic send(logic [23:0] data, bit sop, bit eop, bit cfg);
    @(negedge clk);
    #1;
    in_valid = 1'b1;
    in_data = data;
    in_sop = sop;
    in_eop = eop;
    in_cfg = cfg;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      #1;
    end
  endtask

  initial begin
    void'($value$plusargs("check_from=%d", check_from));
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    checking = 1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // row RM32, column H8, two iterations, early stop, then one frame
    send({13'd0, 3'd4, 1'b0, 1'b1, 2'd1, 2'd2, 2'd1}, 1, 0, 1);
    send(24'o33333333, 0, 1, 0);
    for (int beat = 0; beat < 512; beat++) send(24'($urandom), beat == 0, beat == 511, 0);
    @(negedge clk);
    in_valid = 1'b0;

    fork
      wait (status_words == 1);
      begin
        repeat (6000) @(negedge clk);
        $display("XPROP FAIL: no status word within 6000 cycles of the frame");
        $error("no output");
        $finish;
      end
    join_any
    repeat (200) @(negedge clk);
    $display("XPROP PASS after %0d cycles", cycle);
    $finish;
  end
endmodule
