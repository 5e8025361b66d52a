module tpd_clock_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_DEPTH = 1 << 18;
  localparam int FRAME_BEATS = 512;
  localparam int CFG_BEATS = 2;
  localparam int RESET_CYCLES = 8;
  localparam int END_IDLE_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int NUM_ENGINES = 2;

  // The engine gate opens a few cycles after the frame's last beat, once the frame is loaded, and
  // closes a few cycles after the status word was read out of the engine. These margins cover
  // both latencies, so a check only ever looks at cycles where the state is settled.
  localparam int RUN_MARGIN = 12;
  localparam int IDLE_MARGIN = 12;
  localparam int MIN_CHECKED = 200;

  localparam logic [3:0] CMD_BEAT = 4'h0;
  localparam logic [3:0] CMD_IDLE = 4'h1;
  localparam logic [3:0] CMD_RESET = 4'h2;
  localparam logic [3:0] CMD_DRAIN = 4'h4;
  localparam logic [3:0] CMD_END = 4'hF;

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
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out),
    .in_data(in_data), .in_valid(in_valid), .in_ready(in_ready), .in_sop(in_sop), .in_eop(in_eop), .in_cfg(in_cfg),
    .out_data(out_data), .out_valid(out_valid), .out_ready(1'b1), .out_sop(out_sop), .out_eop(out_eop),
    .out_status(out_status)
  );

  real period_ns = 6.51;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // GATED ENGINE CLOCKS
  logic [NUM_ENGINES-1:0] engine_clock;
  int gated_edges [NUM_ENGINES];

  assign engine_clock[0] = dut.gen_engine[0].u_engine.eng_clk;
  assign engine_clock[1] = dut.gen_engine[1].u_engine.eng_clk;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_count
    initial gated_edges[e] = 0;
    always @(posedge engine_clock[e]) gated_edges[e]++;
  end

  // STATE
  string case_name;
  logic [31:0] in_words [IN_DEPTH];
  int cycle = 0;
  int last_progress = 0;
  bit failed = 0;
  bit checking = 0;
  logic next_rst_n = 1'b1;
  logic next_in_valid = 1'b0;
  logic [26:0] next_in_beat = '0;    // {in_cfg, in_sop, in_eop, in_data}
  bit in_taken = 0;

  // packet parse, with the frame rules of the interface specification
  bit packet_open = 0;
  bit packet_cfg = 0;
  int packet_beat = 0;
  bit next_engine = 0;

  // frames per engine, by the cycle of their last beat
  int output_order[$];               // engine of each frame not yet out, in arrival order
  int pending_load[NUM_ENGINES][$];  // frames whose decoded packet has not started
  int outstanding [NUM_ENGINES];     // frames whose status word has not left
  int quiet_since [NUM_ENGINES];
  int idle_checked [NUM_ENGINES];
  int run_checked [NUM_ENGINES];
  int frames_done [NUM_ENGINES];
  int last_edges [NUM_ENGINES];

  function automatic void fail(string why);
    if (failed) return;
    failed = 1;
    $display("CLOCK GATE FAIL case %s cycle %0d: %s", case_name, cycle, why);
    $error("%s", why);
    $finish;
  endfunction

  function automatic void clear_frames();
    output_order.delete();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      pending_load[e].delete();
      outstanding[e] = 0;
      quiet_since[e] = cycle;
    end
    packet_open = 0;
    next_engine = 0;
  endfunction

  // INPUT BEAT ACCEPTED
  function automatic void take_beat(bit sop, bit eop, bit cfg);
    int last;
    if (sop) begin
      packet_open = 1;
      packet_cfg = cfg;
      packet_beat = 0;
    end else if (packet_open) begin
      packet_beat++;
    end
    if (!packet_open) return;
    last = packet_cfg ? CFG_BEATS - 1 : FRAME_BEATS - 1;
    if (eop || packet_beat == last) begin
      if (eop && packet_beat == last && !packet_cfg) begin
        output_order.push_back(next_engine);
        pending_load[next_engine].push_back(cycle);
        outstanding[next_engine]++;
        next_engine = !next_engine;
      end
      packet_open = 0;
    end
  endfunction

  // OUTPUT WORD
  function automatic void take_word();
    int e;
    if (output_order.size() == 0) fail($sformatf("output word %08h with no frame outstanding", out_data));
    e = output_order[0];
    if (out_sop && !out_status) begin
      if (pending_load[e].size() == 0) fail($sformatf("decoded packet from engine %0d, which has no frame", e));
      void'(pending_load[e].pop_front());
    end
    if (out_status) begin
      if (out_data[24] !== 1'(e)) fail($sformatf("status word %08h names engine %0d, expected %0d", out_data, out_data[24], e));
      void'(output_order.pop_front());
      outstanding[e]--;
      frames_done[e]++;
      if (outstanding[e] == 0) quiet_since[e] = cycle;
    end
  endfunction

  // GATE CHECK
  // An engine with no frame left in the block must see no edge. One that holds a loaded frame
  // whose decoded packet has not started must see an edge in every cycle.
  function automatic void check_gates();
    int edges;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      edges = gated_edges[e] - last_edges[e];
      last_edges[e] = gated_edges[e];
      if (!checking) continue;
      if (outstanding[e] == 0 && cycle - quiet_since[e] >= IDLE_MARGIN) begin
        idle_checked[e]++;
        if ($isunknown(engine_clock[e])) fail($sformatf("engine %0d clock is unknown", e));
        if (edges != 0) fail($sformatf("engine %0d clock ran while idle (%0d cycles after its last frame)", e, cycle - quiet_since[e]));
      end
      if (pending_load[e].size() > 0 && cycle - pending_load[e][0] >= RUN_MARGIN) begin
        run_checked[e]++;
        if ($isunknown(engine_clock[e])) fail($sformatf("engine %0d clock is unknown", e));
        if (edges != 1) fail($sformatf("engine %0d clock stopped while decoding (%0d cycles after the frame's last beat)", e, cycle - pending_load[e][0]));
      end
    end
  endfunction

  // CYCLE
  // Inputs change an eighth of a period after the rising edge, and the ports and gated clocks are
  // sampled at five eighths, so each sample sees exactly one edge of clk.
  task automatic next_cycle();
    bit out_taken;
    @(posedge clk);
    #(period_ns / 8.0);
    cycle++;
    if (rst_n && !next_rst_n) begin
      clear_frames();
      checking = 1;
    end
    rst_n = next_rst_n;
    in_valid = next_in_valid;
    {in_cfg, in_sop, in_eop, in_data} = next_in_beat;

    #(period_ns / 2.0);
    check_gates();
    if (!rst_n) foreach (quiet_since[e]) quiet_since[e] = cycle;

    in_taken = rst_n && in_valid && in_ready === 1'b1;
    out_taken = rst_n && out_valid === 1'b1;
    if (in_taken) begin
      take_beat(in_sop, in_eop, in_cfg);
      last_progress = cycle;
    end
    if (out_taken) begin
      take_word();
      last_progress = cycle;
    end
    if (cycle - last_progress > WATCHDOG_CYCLES) fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG_CYCLES));
  endtask

  task automatic idle_cycles(int count);
    next_in_valid = 1'b0;
    next_in_beat = '0;
    repeat (count) begin
      next_cycle();
      last_progress = cycle;
    end
  endtask

  task automatic send_beat(logic [31:0] word);
    next_in_valid = 1'b1;
    next_in_beat = word[26:0];
    do next_cycle(); while (!in_taken && !failed);
    next_in_valid = 1'b0;
  endtask

  task automatic apply_reset();
    next_rst_n = 1'b0;
    idle_cycles(RESET_CYCLES);
    next_rst_n = 1'b1;
  endtask

  task automatic drain();
    next_in_valid = 1'b0;
    while (output_order.size() > 0 && !failed) next_cycle();
  endtask

  task automatic finish_run();
    drain();
    idle_cycles(END_IDLE_CYCLES);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      $display("engine %0d: %0d frames, stopped in %0d idle cycles, running in %0d decoding cycles",
               e, frames_done[e], idle_checked[e], run_checked[e]);
      if (frames_done[e] == 0) fail($sformatf("engine %0d decoded no frame", e));
      if (idle_checked[e] < MIN_CHECKED || run_checked[e] < MIN_CHECKED)
        fail($sformatf("engine %0d was checked in too few cycles", e));
    end
    if (failed) return;
    $display("CLOCK GATE PASS case %s", case_name);
    $finish;
  endtask

  // MAIN
  initial begin
    logic [31:0] word;
    int fd;

    if (!$value$plusargs("case=%s", case_name)) fail("no +case=NAME given");
    foreach (in_words[i]) in_words[i] = {4'hE, 28'h0};
    fd = $fopen({"tests/cases/", case_name, ".in.hex"}, "r");
    if (fd == 0) fail($sformatf("cannot open tests/cases/%s.in.hex", case_name));
    else $fclose(fd);
    $readmemh({"tests/cases/", case_name, ".in.hex"}, in_words);

    // Nothing is checked before the first reset, which also clears the gate enables.
    idle_cycles(2);
    apply_reset();

    for (int ip = 0; ip < IN_DEPTH && !failed; ip++) begin
      word = in_words[ip];
      case (word[31:28])
        CMD_BEAT: send_beat(word);
        CMD_IDLE: idle_cycles(int'(word[23:0]));
        CMD_RESET: begin
          idle_cycles(int'(word[15:0]));
          apply_reset();
        end
        CMD_DRAIN: drain();
        CMD_END: begin
          finish_run();
          break;
        end
        default: fail($sformatf("input word %0d has a command %h that this testbench does not take", ip, word[31:28]));
      endcase
    end
  end

endmodule
