module tpd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_DEPTH = 1 << 18;
  localparam int OUT_DEPTH = 1 << 16;
  localparam int FRAME_BEATS = 512;
  localparam int CFG_BEATS = 2;
  localparam int RESET_CYCLES = 8;
  localparam int END_IDLE_CYCLES = 100;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int FIRST_TIMED_FRAME = 3;     // the 4th accepted frame
  localparam int FRAME_CYCLES_LIMIT = 675;

  localparam logic [3:0] CMD_BEAT = 4'h0;
  localparam logic [3:0] CMD_IDLE = 4'h1;
  localparam logic [3:0] CMD_RESET = 4'h2;
  localparam logic [3:0] CMD_RESET_HELD = 4'h3;
  localparam logic [3:0] CMD_DRAIN = 4'h4;
  localparam logic [3:0] CMD_END = 4'hF;
  localparam logic [3:0] EXP_WORD = 4'h0;
  localparam logic [3:0] EXP_BOUNDARY = 4'h1;
  localparam logic [3:0] EXP_FLAGS = 4'h2;    // out_data not compared

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  real period_ns = 6.51;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // RUN SETTINGS
  string case_name;
  int seed = 1;
  int in_gap_pct = 0;
  int out_stall_pct = 0;
  int test_mode_arg = 0;

  // CASE FILES
  logic [31:0] in_words [IN_DEPTH];
  logic [39:0] expected_words [OUT_DEPTH];
  int boundary[$];
  int drain_target[int];
  int out_end;

  // STATE
  int cycle = 0;
  int last_progress = 0;
  int next_expected = 0;
  int reset_count = 0;
  bit reset_acted = 0;
  int reset_fall_cycle = 0;
  int reset_rise_cycle = 0;
  bit awaiting_ready = 0;
  int ready_limit = 0;
  bit hold_out = 0;
  bit in_taken = 0;
  bit out_taken = 0;
  int words_received = 0;
  int frame_sop_cycle[$];

  // inputs for the next cycle, applied just after its rising edge
  logic next_rst_n = 1'b1;
  logic next_test_mode = 1'b0;
  logic next_in_valid = 1'b0;
  logic [26:0] next_in_beat = '0;    // {in_cfg, in_sop, in_eop, in_data}

  // outputs sampled a quarter period before the rising edge
  logic seen_in_ready;
  logic seen_out_valid;
  logic [34:0] seen_word;

  // word held from the previous cycle
  bit held = 0;
  bit held_in_reset = 0;
  logic [34:0] held_word;
  bit failed = 0;

  function automatic void fail(string why);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL case %s cycle %0d: %s", case_name, cycle, why);
    $error("%s", why);
    $finish;
  endfunction

  function automatic string word_text(logic [34:0] word);
    return $sformatf("data %08h sop %0d eop %0d status %0d", word[31:0], word[33], word[32], word[34]);
  endfunction

  // CASE LOADING
  function automatic void load_file(string path, bit wide);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    $fclose(fd);
    if (wide) $readmemh(path, expected_words);
    else $readmemh(path, in_words);
  endfunction

  // Index just after the count-th status word from start, or -1 when the segment ends first.
  function automatic int after_status_words(int start, int count);
    int index = start;
    int seen = 0;
    while (seen < count) begin
      if (index >= OUT_DEPTH || !(expected_words[index][39:36] inside {EXP_WORD, EXP_FLAGS})) return -1;
      if (expected_words[index][34]) seen++;
      index++;
    end
    return index;
  endfunction

  // A drain waits for the output of every frame completed since the last reset. Frames are
  // counted with the packet rules of the interface specification.
  function automatic void prepare_case();
    int resets = 0;
    int segment_start = 0;
    int frames = 0;
    bit open = 0;
    bit is_cfg = 0;
    int beat = 0;
    int last_beat;
    int in_end = -1;
    logic [31:0] word;

    out_end = -1;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      case (expected_words[i][39:36])
        EXP_WORD, EXP_FLAGS: ;
        EXP_BOUNDARY: boundary.push_back(i);
        CMD_END: begin
          out_end = i;
          break;
        end
        default: fail($sformatf("expected word %0d has an unknown command %h", i, expected_words[i][39:36]));
      endcase
    end
    if (out_end < 0) fail("expected list has no end");

    for (int i = 0; i < IN_DEPTH; i++) begin
      word = in_words[i];
      case (word[31:28])
        CMD_BEAT: begin
          if (word[25]) begin
            open = 1;
            is_cfg = word[26];
            beat = 0;
          end else if (open) begin
            beat++;
          end
          if (open) begin
            last_beat = is_cfg ? CFG_BEATS - 1 : FRAME_BEATS - 1;
            if (word[24] || beat == last_beat) begin
              if (word[24] && beat == last_beat && !is_cfg) frames++;
              open = 0;
            end
          end
        end
        CMD_IDLE: ;
        CMD_RESET, CMD_RESET_HELD: begin
          if (resets >= boundary.size()) fail("more resets in the input than boundaries in the expected list");
          segment_start = boundary[resets] + 1;
          resets++;
          frames = 0;
          open = 0;
        end
        CMD_DRAIN: begin
          drain_target[i] = after_status_words(segment_start, frames);
          if (drain_target[i] < 0) fail($sformatf("drain at input word %0d waits for %0d frames the expected list lacks", i, frames));
        end
        CMD_END: begin
          in_end = i;
          break;
        end
        default: fail($sformatf("input word %0d has an unknown command %h", i, word[31:28]));
      endcase
    end
    if (in_end < 0) fail("input list has no end");
    if (resets != boundary.size()) fail("fewer resets in the input than boundaries in the expected list");
  endfunction

  // CYCLE
  // Inputs change an eighth of a period after the rising edge. The stream outputs are sampled a
  // quarter and three quarters of a period after it and must be equal at both points, which
  // they would not be in a block that works on the falling edge. scan_out is not checked,
  // because the chains and any lock-up latches on them are added in the layout.
  function automatic logic [36:0] output_pins();
    return {in_ready, out_valid, out_status, out_sop, out_eop, out_data};
  endfunction

  task automatic next_cycle();
    logic [36:0] early;
    logic [36:0] late;
    bit direct_reset;

    @(posedge clk);
    #(period_ns / 8.0);
    cycle++;
    if (rst_n && !next_rst_n) reset_fall_cycle = cycle;
    if (!rst_n && next_rst_n) reset_rise_cycle = cycle;
    rst_n = next_rst_n;
    test_mode = next_test_mode;
    in_valid = next_in_valid;
    {in_cfg, in_sop, in_eop, in_data} = next_in_beat;
    if (!reset_acted || hold_out) out_ready = 1'b0;
    else out_ready = $urandom_range(99) >= out_stall_pct;

    #(period_ns / 8.0);
    early = output_pins();
    #(period_ns / 2.0);
    late = output_pins();
    seen_in_ready = in_ready;
    seen_out_valid = out_valid;
    seen_word = {out_status, out_sop, out_eop, out_data};

    if (reset_acted && early !== late)
      fail($sformatf("outputs changed between clock edges: in_ready %b out_valid %b %s, then in_ready %b out_valid %b %s",
                     early[36], early[35], word_text(early[34:0]), late[36], late[35], word_text(late[34:0])));
    if (reset_acted) begin
      if ($isunknown(in_ready) || $isunknown(out_valid)) fail("in_ready or out_valid is unknown");
      if (out_valid && $isunknown(seen_word[34:32])) fail("out_sop, out_eop or out_status unknown while out_valid is high");
    end

    // reset applied
    if (!rst_n && cycle - reset_fall_cycle >= (test_mode ? 1 : 3)) begin
      reset_acted = 1;
      if (in_ready !== 1'b0) fail("in_ready is not low while the reset is applied");
      if (out_valid !== 1'b0) fail("out_valid is not low while the reset is applied");
    end

    // release
    if (rst_n && awaiting_ready) begin
      if (in_ready === 1'b1) awaiting_ready = 0;
      else if (cycle - reset_rise_cycle >= ready_limit) fail($sformatf("in_ready not high %0d cycles after the reset release", ready_limit));
    end

    // held word
    if (held && !held_in_reset && rst_n) begin
      if (out_valid !== 1'b1) fail($sformatf("out_valid fell before its word moved (%s)", word_text(held_word)));
      if (seen_word !== held_word) fail($sformatf("held word changed from %s to %s", word_text(held_word), word_text(seen_word)));
    end

    // transfers at the coming edge
    // With test_mode high the reset pin clears the registers at once, so nothing moves.
    direct_reset = test_mode && !rst_n;
    in_taken = reset_acted && in_valid && seen_in_ready && !direct_reset;
    out_taken = reset_acted && seen_out_valid && out_ready && !direct_reset;

    if (out_taken) begin
      check_word();
      last_progress = cycle;
    end
    if (in_taken) begin
      last_progress = cycle;
      if (in_sop && !in_cfg) frame_sop_cycle.push_back(cycle);
    end

    held = reset_acted && seen_out_valid && !out_taken;
    held_word = seen_word;
    held_in_reset = !rst_n;

    if (cycle - last_progress > WATCHDOG_CYCLES) fail($sformatf("watchdog: no progress for %0d cycles, %0d words received, next expected word %0d", WATCHDOG_CYCLES, words_received, next_expected));
  endtask

  function automatic void check_word();
    logic [39:0] expected;
    expected = expected_words[next_expected];
    if (expected[39:36] == EXP_BOUNDARY)
      fail($sformatf("word %s received beyond the words expected before reset %0d", word_text(seen_word), reset_count + 1));
    if (expected[39:36] == CMD_END)
      fail($sformatf("unexpected word %s after every expected word", word_text(seen_word)));
    if (expected[39:36] == EXP_FLAGS) begin
      if (seen_word[34:32] !== expected[34:32])
        fail($sformatf("flag mismatch at expected word %0d: got %s, expected sop %0d eop %0d status %0d", next_expected,
                       word_text(seen_word), expected[33], expected[32], expected[34]));
    end else if (seen_word !== expected[34:0])
      fail($sformatf("mismatch at expected word %0d: got %s, expected %s", next_expected, word_text(seen_word), word_text(expected[34:0])));
    next_expected++;
    words_received++;
  endfunction

  // STIMULUS
  task automatic drive_idle();
    next_in_valid = 1'b0;
    if (in_gap_pct > 0) next_in_beat = 27'($urandom);
    else next_in_beat = '0;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      drive_idle();
      next_cycle();
      last_progress = cycle;
    end
  endtask

  task automatic send_beat(logic [31:0] word);
    do begin
      if ($urandom_range(99) < in_gap_pct) begin
        drive_idle();
      end else begin
        next_in_valid = 1'b1;
        next_in_beat = {word[26], word[25], word[24], word[23:0]};
      end
      next_cycle();
    end while (!in_taken);
  endtask

  // Holds rst_n low for RESET_CYCLES. The release goes out with the inputs of the next command's
  // first cycle.
  task automatic apply_reset(bit from_command);
    next_rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      drive_idle();
      next_cycle();
      last_progress = cycle;
    end
    next_rst_n = 1'b1;
    awaiting_ready = 1;
    ready_limit = next_test_mode ? 2 : 5;
    if (from_command) begin
      next_expected = boundary[reset_count] + 1;
      reset_count++;
    end
  endtask

  task automatic reset_while_held(int high_cycles);
    int seen = 0;
    hold_out = 1;
    while (seen < (high_cycles > 0 ? high_cycles : 1)) begin
      drive_idle();
      next_cycle();
      if (seen_out_valid) begin
        seen++;
        last_progress = cycle;
      end else begin
        seen = 0;
      end
    end
    apply_reset(1);
    hold_out = 0;
  endtask

  task automatic drain(int target);
    while (next_expected < target) begin
      drive_idle();
      next_cycle();
    end
  endtask

  task automatic finish_run();
    int frames;
    int mean;
    drain(out_end);
    repeat (END_IDLE_CYCLES) begin
      drive_idle();
      next_cycle();
      last_progress = cycle;
      if (seen_out_valid) fail($sformatf("unexpected word %s after every expected word", word_text(seen_word)));
    end
    if (case_name == "workload") begin
      frames = frame_sop_cycle.size();
      if (frames < FIRST_TIMED_FRAME + 2) fail($sformatf("only %0d frames accepted, too few to time", frames));
      mean = (frame_sop_cycle[frames - 1] - frame_sop_cycle[FIRST_TIMED_FRAME] + (frames - 1 - FIRST_TIMED_FRAME) / 2) / (frames - 1 - FIRST_TIMED_FRAME);
      $display("FIGURE frame_cycles %0d", mean);
      if (in_gap_pct == 0 && out_stall_pct == 0 && mean > FRAME_CYCLES_LIMIT) fail($sformatf("a frame every %0d cycles, more than %0d", mean, FRAME_CYCLES_LIMIT));
    end
    if (failed) return;
    $display("case %s: %0d words received in %0d cycles", case_name, words_received, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    logic [31:0] word;

    if (!$value$plusargs("case=%s", case_name)) fail("no +case=NAME given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("in_gap_pct=%d", in_gap_pct));
    void'($value$plusargs("out_stall_pct=%d", out_stall_pct));
    void'($value$plusargs("test_mode=%d", test_mode_arg));
    void'($urandom(seed));

    foreach (in_words[i]) in_words[i] = {4'hE, 28'h0};
    foreach (expected_words[i]) expected_words[i] = {4'hE, 36'h0};
    load_file({"tests/cases/", case_name, ".in.hex"}, 0);
    load_file({"tests/cases/", case_name, ".out.hex"}, 1);
    prepare_case();

    // A test-mode run keeps test_mode high up to its first reset command, whose reset then
    // goes through the synchronizer.
    next_test_mode = test_mode_arg != 0;
    next_cycle();
    next_cycle();
    apply_reset(0);

    for (int ip = 0; ip < IN_DEPTH; ip++) begin
      word = in_words[ip];
      case (word[31:28])
        CMD_BEAT: send_beat(word);
        CMD_IDLE: idle_cycles(int'(word[23:0]));
        CMD_RESET: begin
          next_test_mode = 1'b0;
          idle_cycles(int'(word[15:0]));
          apply_reset(1);
        end
        CMD_RESET_HELD: begin
          next_test_mode = 1'b0;
          reset_while_held(int'(word[15:0]));
        end
        CMD_DRAIN: drain(drain_target[ip]);
        CMD_END: finish_run();
        default: fail($sformatf("input word %0d has an unknown command", ip));
      endcase
      if (failed || word[31:28] == CMD_END) break;
    end
  end

endmodule
