module tpd_loop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 2;
  localparam int PAIRS = 9;
  localparam int ROW_GROUPS = 16;           // one band each
  localparam int COLUMN_GROUPS = 8;         // eight columns each
  localparam int PASS_GROUPS = ROW_GROUPS + COLUMN_GROUPS;
  localparam int FRAME_BEATS = 512;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam logic [23:0] ALL_SCALES_2 = 24'o22222222;

  // DUT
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
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_cfg(in_cfg),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_status(out_status)
  );

  real period_ns = 5.918;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // GROUP MARKERS
  logic [ENGINES-1:0] first_read;
  logic [ENGINES-1:0] last_write;

  assign first_read[0] = dut.gen_engine[0].u_engine.group_first_read;
  assign last_write[0] = dut.gen_engine[0].u_engine.group_last_write;
  assign first_read[1] = dut.gen_engine[1].u_engine.group_first_read;
  assign last_write[1] = dut.gen_engine[1].u_engine.group_last_write;

  // MEASUREMENT
  int loop_limit = 40;
  int cycle = 0;
  int last_progress = 0;
  int open_groups[ENGINES][$];
  int groups_done[ENGINES];
  int worst[2][PAIRS];                      // [0] row pass, [1] column pass
  int measured[2][PAIRS];
  int status_words = 0;
  bit failed = 0;

  function automatic void fail(string why);
    if (failed) return;
    failed = 1;
    $display("LOOP FAIL cycle %0d: %s", cycle, why);
    $error("%s", why);
    $finish;
  endfunction

  function automatic string code_name(int code);
    case (code)
      0: return "RM64";
      1: return "RM32";
      default: return "H8";
    endcase
  endfunction

  // Groups of a pass are read back to back, so one group's reads start before the previous
  // group's last write, and the markers pair up first in, first out.
  always @(negedge clk) begin
    int start;
    int group;
    int pair;
    int kind;
    cycle++;
    if (rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (last_write[e]) begin
          if (open_groups[e].size() == 0) fail($sformatf("engine %0d wrote the last word of a group that never read", e));
          start = open_groups[e].pop_front();
          group = groups_done[e] % PASS_GROUPS;
          pair = ENGINES * (groups_done[e] / PASS_GROUPS) + e;
          kind = group < ROW_GROUPS ? 0 : 1;
          if (pair >= PAIRS) fail($sformatf("engine %0d ran more groups than its frames have", e));
          else begin
            measured[kind][pair]++;
            if (cycle - start + 1 > worst[kind][pair]) worst[kind][pair] = cycle - start + 1;
          end
          groups_done[e]++;
          last_progress = cycle;
        end
        if (first_read[e]) begin
          open_groups[e].push_back(cycle);
          last_progress = cycle;
        end
      end
      if (out_valid && out_status) status_words++;
    end
    if (cycle - last_progress > WATCHDOG_CYCLES) fail("watchdog: no group activity");
  end

  // STIMULUS
  task automatic send(logic [23:0] data, bit sop, bit eop, bit cfg);
    @(negedge clk);
    #(period_ns / 8.0);
    in_valid = 1'b1;
    in_data = data;
    in_sop = sop;
    in_eop = eop;
    in_cfg = cfg;
    while (!in_ready) begin
      @(negedge clk);
      #(period_ns / 8.0);
    end
  endtask

  initial begin
    int pair;
    int worst_all = 0;
    logic [23:0] config0;

    void'($value$plusargs("loop_limit=%d", loop_limit));
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // one single-iteration frame per code pair, row code outer
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        config0 = {13'd0, 3'd4, 1'b0, 1'b0, 2'd0, 2'(column), 2'(row)};
        send(config0, 1, 0, 1);
        send(ALL_SCALES_2, 0, 1, 0);
        for (int beat = 0; beat < FRAME_BEATS; beat++)
          send(24'($urandom), beat == 0, beat == FRAME_BEATS - 1, 0);
      end
    end
    @(negedge clk);
    #(period_ns / 8.0);
    in_valid = 1'b0;

    wait (status_words == PAIRS && groups_done[0] + groups_done[1] == PAIRS * PASS_GROUPS);
    repeat (100) @(negedge clk);
    if (groups_done[0] + groups_done[1] != PAIRS * PASS_GROUPS)
      fail($sformatf("%0d groups ran, %0d expected", groups_done[0] + groups_done[1], PAIRS * PASS_GROUPS));

    $display("group loop in cycles, first read to last write inclusive, limit %0d", loop_limit);
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        pair = 3 * row + column;
        $display("  row %-4s x column %-4s  engine %0d  row pass %3d  column pass %3d", code_name(row), code_name(column),
                 pair % ENGINES, worst[0][pair], worst[1][pair]);
        for (int kind = 0; kind < 2; kind++) begin
          if (measured[kind][pair] != (kind == 0 ? ROW_GROUPS : COLUMN_GROUPS))
            fail($sformatf("pair %0d: %0d groups measured in the %s pass", pair, measured[kind][pair], kind == 0 ? "row" : "column"));
          if (worst[kind][pair] > worst_all) worst_all = worst[kind][pair];
        end
      end
    end
    $display("group loop maximum %0d cycles", worst_all);
    if (worst_all > loop_limit) fail($sformatf("group loop of %0d cycles exceeds %0d", worst_all, loop_limit));
    if (!failed) $display("LOOP PASS");
    $finish;
  end

endmodule
