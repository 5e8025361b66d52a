// Edge at which in_ready and out_valid fall when rst_n falls in mid-traffic.
module tpd_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_BEATS = 512;
  localparam int RESET_CYCLES = 8;
  localparam int HOLD_CYCLES = 6;            // rst_n low in each scenario
  localparam int PORT_EDGE = 3;              // edge after the fall at which the ports clear
  localparam int TEST_PORT_EDGE = 1;         // the same in test mode
  localparam int RELEASE_EDGES_MAX = 6;      // four edges to the registers, then two cycles
  localparam int RELEASE_LOW_EDGES = 2;      // no release can reach a register before edge three
  localparam int TRAFFIC_CYCLES_MAX = 8000;
  localparam int DECODE_CYCLES_MAX = 2500;
  localparam int QUIET_CYCLES = 50;
  localparam int MOVING_TRIALS = 3;
  localparam int BIT_WORDS = 2;              // row code 0, column code 0
  localparam int ITERATIONS = 4;             // reset configuration, early stop off
  localparam int RUN_CYCLES_MAX = 40000;
  localparam int ERRORS_MAX = 10;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [23:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic in_cfg = 1'b0;
  logic [31:0] out_data;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_sop;
  logic out_eop;
  logic out_status;

  tpd dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_cfg(in_cfg),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_status(out_status)
  );

  // CLOCK
  real period_ns = 5.918;

  initial forever #(period_ns / 2.0) clk = ~clk;

  // STATE
  string scenario = "start";
  int cycle = 0;
  int errors = 0;
  bit x_checks = 0;

  // inputs for the next cycle, applied an eighth of a period after its rising edge
  logic next_rst_n = 1'b0;
  logic next_test_mode = 1'b0;
  logic next_out_ready = 1'b0;
  bit out_ready_random = 0;

  // frame source
  bit source_on = 0;
  int source_beat = 0;
  logic [23:0] source_data = '0;
  bit stop_after_frame = 0;                  // stop after the eop of a frame begun since then
  bit frame_begun = 0;
  int last_beat_cycle = 0;

  // samples a quarter and three quarters of a period after each rising edge
  logic early_in_ready;
  logic early_out_valid;
  logic [34:0] early_word;                   // {out_status, out_sop, out_eop, out_data}
  logic late_in_ready;
  logic late_out_valid;
  logic [34:0] late_word;

  logic [34:0] words[$];                     // moved since the queue was last emptied
  int words_moved = 0;
  int last_word_cycle = 0;

  function automatic void fail(string why);
    errors++;
    $error("RESET BENCH FAIL %s cycle %0d: %s", scenario, cycle, why);
    if (errors >= ERRORS_MAX) $fatal(1, "RESET BENCH FAIL: %0d failed checks, run stopped", errors);
  endfunction

  function automatic void end_scenario();
    if (errors != 0) $fatal(1, "RESET BENCH FAIL %s: %0d failed checks", scenario, errors);
  endfunction

  function automatic logic [34:0] port_word();
    return {out_status, out_sop, out_eop, out_data};
  endfunction

  function automatic string word_text(logic [34:0] word);
    return $sformatf("data %08h sop %b eop %b status %b", word[31:0], word[33], word[32], word[34]);
  endfunction

  // CYCLE
  // Transfers are counted with the samples taken just before the edge. The source moves on to
  // the next beat after each beat that moved, as a source with no knowledge of the reset would.
  task automatic step();
    bit in_moved;
    bit out_moved;

    @(posedge clk);
    cycle++;
    in_moved = in_valid && late_in_ready === 1'b1;
    out_moved = out_ready && late_out_valid === 1'b1;
    if (out_moved) begin
      words.push_back(late_word);
      words_moved++;
      last_word_cycle = cycle;
    end
    if (in_moved) begin
      if (in_sop) frame_begun = 1;
      if (in_eop && frame_begun && stop_after_frame) begin
        source_on = 0;
        stop_after_frame = 0;
        last_beat_cycle = cycle;
      end
      source_beat = (source_beat + 1) % FRAME_BEATS;
      source_data = 24'($urandom);
    end

    #(period_ns / 8.0);
    rst_n = next_rst_n;
    test_mode = next_test_mode;
    out_ready = next_out_ready;
    in_valid = source_on;
    in_sop = source_on && source_beat == 0;
    in_eop = source_on && source_beat == FRAME_BEATS - 1;
    in_cfg = 1'b0;
    in_data = source_on ? source_data : '0;
    if (out_ready_random) next_out_ready = 1'($urandom);

    #(period_ns / 8.0);
    early_in_ready = in_ready;
    early_out_valid = out_valid;
    early_word = port_word();
    if (x_checks && $isunknown({in_ready, out_valid}))
      fail($sformatf("in_ready %b and out_valid %b a quarter period after the edge", in_ready, out_valid));

    #(period_ns / 2.0);
    late_in_ready = in_ready;
    late_out_valid = out_valid;
    late_word = port_word();
    if (x_checks && $isunknown({in_ready, out_valid}))
      fail($sformatf("in_ready %b and out_valid %b three quarters of a period after the edge", in_ready, out_valid));
  endtask

  task automatic wait_ready(int limit, string what);
    int count = 0;
    while (late_in_ready !== 1'b1) begin
      if (count++ == limit) begin
        fail($sformatf("in_ready did not rise within %0d cycles %s", limit, what));
        end_scenario();
        return;
      end
      step();
    end
  endtask

  // A packet is open inside the source's frame from beat 1 on, and the beats up to 500 leave
  // room for the reset edges before its last beat.
  function automatic bit inside_frame();
    return source_on && frame_begun && source_beat >= 2 && source_beat <= FRAME_BEATS - 12;
  endfunction

  // RESET IN TRAFFIC
  // Called after a cycle's samples. rst_n falls an eighth of a period after the next rising
  // edge, E0, and rises an eighth of a period after edge E6. Edges are counted from E0.
  task automatic reset_in_traffic(int port_edge, bit held_output, output bit out_high_before, output int rise_edge);
    logic [34:0] held_word;
    int fall_in_ready = -1;
    int fall_out_valid = -1;
    int low_edges;
    int start_cycle;

    // Test mode bypasses the synchronizer, so the release can reach in_ready at the next edge.
    low_edges = test_mode ? HOLD_CYCLES : HOLD_CYCLES + RELEASE_LOW_EDGES;
    held_word = late_word;
    out_high_before = 0;
    rise_edge = -1;
    next_rst_n = 1'b0;
    start_cycle = cycle + 1;
    x_checks = 1;

    for (int k = 0; k <= HOLD_CYCLES + RELEASE_EDGES_MAX; k++) begin
      if (k == HOLD_CYCLES) next_rst_n = 1'b1;
      step();
      if (k <= low_edges) begin
        if (early_in_ready === 1'b1) fall_in_ready = -1;
        else if (fall_in_ready < 0) fall_in_ready = k;
        if (early_out_valid === 1'b1) fall_out_valid = -1;
        else if (fall_out_valid < 0) fall_out_valid = k;
      end

      // before the ports clear
      if (k < port_edge) begin
        if (early_in_ready !== 1'b1)
          fail($sformatf("in_ready is low after E%0d, %0d edges after rst_n fell, but inside a packet it must stay high until it falls at E%0d",
                         k, k, port_edge));
        if (held_output && early_out_valid !== 1'b1)
          fail($sformatf("out_valid is low after E%0d, %0d edges after rst_n fell, but a held word must stay valid until E%0d",
                         k, k, port_edge));
        if (held_output && early_word !== held_word)
          fail($sformatf("held word changed to %s after E%0d, before the reset reached the ports at E%0d (was %s)",
                         word_text(early_word), k, port_edge, word_text(held_word)));
        if (k == port_edge - 1) out_high_before = early_out_valid === 1'b1;
        continue;
      end

      // from the clearing edge until the release can have reached the registers
      if (k <= low_edges) begin
        if (early_in_ready !== 1'b0 || late_in_ready !== 1'b0)
          fail($sformatf("in_ready is %b a quarter and %b three quarters of a period after E%0d; it must fall at E%0d and stay low until the release",
                         early_in_ready, late_in_ready, k, port_edge));
        if (early_out_valid !== 1'b0 || late_out_valid !== 1'b0)
          fail($sformatf("out_valid is %b a quarter and %b three quarters of a period after E%0d; it must fall at E%0d and stay low until the release",
                         early_out_valid, late_out_valid, k, port_edge));
        if (!test_mode && early_word !== late_word)
          fail($sformatf("output word changed between the samples after E%0d, not right after the edge", k));
        continue;
      end

      // release
      if (late_in_ready === 1'b1) begin
        rise_edge = k - HOLD_CYCLES;
        break;
      end
    end

    if (rise_edge < 0)
      fail($sformatf("in_ready did not rise within %0d edges after rst_n rose", RELEASE_EDGES_MAX));
    $display("%s: rst_n fell after E0 (cycle %0d); in_ready fell at E%0d; out_valid was %b after E%0d and low from E%0d; rst_n rose after E%0d and in_ready rose at E%0d",
             scenario, start_cycle, fall_in_ready, out_high_before, port_edge - 1, fall_out_valid, HOLD_CYCLES,
             rise_edge < 0 ? -1 : HOLD_CYCLES + rise_edge);
  endtask

  // TRAFFIC UNTIL A RESET POINT
  task automatic run_until_reset_point(bit need_words, string what);
    int count = 0;
    int start_words = words_moved;
    forever begin
      step();
      if (late_out_valid === 1'b1 && late_in_ready === 1'b1 && inside_frame() && (!need_words || words_moved > start_words))
        break;
      if (count++ == TRAFFIC_CYCLES_MAX) begin
        fail($sformatf("no reset point (%s) within %0d cycles", what, TRAFFIC_CYCLES_MAX));
        end_scenario();
        return;
      end
    end
  endtask

  // FIRST FRAME AFTER RESET
  task automatic check_frame_after_reset();
    int count = 0;
    logic [34:0] word;
    logic [31:0] status;

    stop_after_frame = 1;
    frame_begun = 0;
    while (source_on) begin
      step();
      if (count++ == 2 * FRAME_BEATS + 100) begin
        fail("the frame after the reset was not accepted");
        end_scenario();
        return;
      end
    end
    count = 0;
    while (words.size() < BIT_WORDS + 1 && count++ < DECODE_CYCLES_MAX) step();
    repeat (QUIET_CYCLES) step();
    $display("%s: %0d words left the block after the reset, the last %0d cycles after the frame's last beat",
             scenario, words.size(), last_word_cycle - last_beat_cycle);

    if (words.size() != BIT_WORDS + 1) begin
      fail($sformatf("%0d words left the block for the frame sent after the reset, expected %0d decoded-bit words and a status word",
                     words.size(), BIT_WORDS));
      foreach (words[i]) $display("  word %0d: %s", i, word_text(words[i]));
      end_scenario();
      return;
    end
    for (int i = 0; i < BIT_WORDS; i++) begin
      word = words[i];
      if (word[34] !== 1'b0 || word[33] !== 1'(i == 0) || word[32] !== 1'(i == BIT_WORDS - 1))
        fail($sformatf("decoded-bit word %0d has %s", i, word_text(word)));
    end
    word = words[BIT_WORDS];
    status = word[31:0];
    if (word[34:32] !== 3'b111) fail($sformatf("status word has %s", word_text(word)));
    if (status[15:0] !== 16'd0) fail($sformatf("status word %08h: sequence number %0d, expected 0 after reset", status, status[15:0]));
    if (status[19:16] !== 4'd0) fail($sformatf("status word %08h: codes %0d and %0d, expected the reset codes 0 and 0", status, status[17:16], status[19:18]));
    if (status[22:20] !== 3'(ITERATIONS) || status[23] !== 1'b0)
      fail($sformatf("status word %08h: %0d iterations, early stop %b, expected %0d and 0", status, status[22:20], status[23], ITERATIONS));
    if (status[24] !== 1'b0) fail($sformatf("status word %08h: engine 1, expected engine 0 after reset", status));
    if (status[31:25] !== 7'd0) fail($sformatf("status word %08h: dropped-packet count %0d, expected 0", status, status[31:25]));
    $display("%s: decoded-bit packet of %0d words and status word %08h", scenario, BIT_WORDS, status);
  endtask

  // WATCHDOG
  initial begin
    #(RUN_CYCLES_MAX * period_ns);
    $fatal(1, "RESET BENCH FAIL watchdog: the run did not end within %0d cycles (scenario %s, cycle %0d)", RUN_CYCLES_MAX, scenario, cycle);
  end

  // MAIN
  initial begin
    bit out_high;
    int rise_edge;
    int moving_high;

    // reset and fill with the output held
    scenario = "held output";
    repeat (RESET_CYCLES) step();
    next_rst_n = 1'b1;
    wait_ready(10, "after the first reset");
    source_on = 1;
    source_beat = 0;
    source_data = 24'($urandom);
    run_until_reset_point(0, "output held, packet open");
    reset_in_traffic(PORT_EDGE, 1, out_high, rise_edge);
    end_scenario();

    // decode after the reset
    scenario = "after reset";
    words.delete();
    next_out_ready = 1'b1;
    check_frame_after_reset();
    end_scenario();

    // reset with words moving
    out_ready_random = 1;
    moving_high = 0;
    for (int trial = 0; trial < MOVING_TRIALS; trial++) begin
      scenario = $sformatf("moving output %0d", trial);
      source_on = 1;
      frame_begun = 0;
      run_until_reset_point(1, "words moving, packet open");
      reset_in_traffic(PORT_EDGE, 0, out_high, rise_edge);
      if (out_high) moving_high++;
      end_scenario();
    end
    scenario = "moving output";
    if (moving_high == 0)
      fail($sformatf("out_valid was low after E2 in all %0d trials, so no trial reset a valid moving word", MOVING_TRIALS));
    $display("%s: out_valid high after E2 in %0d of %0d trials", scenario, moving_high, MOVING_TRIALS);
    end_scenario();

    // test mode, entered in reset
    scenario = "test mode";
    out_ready_random = 0;
    next_out_ready = 1'b0;
    source_on = 0;
    next_rst_n = 1'b0;
    repeat (4) step();
    next_test_mode = 1'b1;
    repeat (2) step();
    next_rst_n = 1'b1;
    repeat (2) step();
    wait_ready(10, "after the reset in test mode");
    source_on = 1;
    source_beat = 0;
    frame_begun = 0;
    repeat (8) step();
    if (!(late_in_ready === 1'b1 && inside_frame())) fail("in_ready low or no packet open before the reset in test mode");
    reset_in_traffic(TEST_PORT_EDGE, 0, out_high, rise_edge);
    end_scenario();

    $display("RESET BENCH PASS");
    $finish;
  end

endmodule
