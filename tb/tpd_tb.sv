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
  localparam int FIRST_TIMED_FRAME = 8;     // the 9th accepted frame: the first eight fill empty buffers
  localparam int FRAME_CYCLES_LIMIT = 675;
  localparam int DROPPED_MAX = 127;

  localparam logic [3:0] CMD_BEAT = 4'h0;
  localparam logic [3:0] CMD_IDLE = 4'h1;
  localparam logic [3:0] CMD_RESET = 4'h2;
  localparam logic [3:0] CMD_RESET_HELD = 4'h3;
  localparam logic [3:0] CMD_DRAIN = 4'h4;
  localparam logic [3:0] CMD_HOLD_OUTPUT = 4'h5;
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
  string case_dir = "tests/cases/";    // +cases=DIR/ reads another build's case files
  int seed = 1;
  int in_gap_pct = 0;
  int out_stall_pct = 0;
  int test_mode_arg = 0;

  // CASE FILES
  logic [31:0] in_words [IN_DEPTH];
  logic [39:0] expected_words [OUT_DEPTH];
  int boundary[$];
  int drain_target[int];
  int status_dropped[int];    // dropped-packet count of each status word, by expected word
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
  int hold_end = 0;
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

  // PACKET RULES
  // The bench follows the parser on its own, for the dropped-packet count of every status word
  // and for in_ready inside a packet.
  typedef struct {
    bit open;
    bit is_cfg;
    bit bad_codes;
    int beat;
    int dropped;
  } parser_t;

  parser_t run_parser;

  function automatic parser_t parser_cleared();
    parser_t parser;
    parser.open = 0;
    parser.is_cfg = 0;
    parser.bad_codes = 0;
    parser.beat = 0;
    parser.dropped = 0;
    return parser;
  endfunction

  // Returns 1 where the beat is the last of a frame, which then takes the count in frame_dropped.
  function automatic bit parse_beat(inout parser_t parser, input logic [26:0] beat_word, output int frame_dropped);
    bit sop;
    bit eop;
    int last;
    int adds;
    bit frame_done;
    sop = beat_word[25];
    eop = beat_word[24];
    adds = 0;
    frame_done = 0;
    if (sop) begin
      if (parser.open) adds++;
      parser.open = 1;
      parser.is_cfg = beat_word[26];
      parser.bad_codes = beat_word[1:0] == 2'd3 || beat_word[3:2] == 2'd3;
      parser.beat = 0;
    end else if (parser.open) begin
      parser.beat++;
    end
    last = parser.is_cfg ? CFG_BEATS - 1 : FRAME_BEATS - 1;
    if (parser.open && (eop || parser.beat == last)) begin
      if (!eop || parser.beat != last) adds++;
      else if (parser.is_cfg) adds += int'(parser.bad_codes);
      else frame_done = 1;
      parser.open = 0;
    end
    frame_dropped = parser.dropped;
    if (frame_done) parser.dropped = 0;
    else parser.dropped = parser.dropped + adds > DROPPED_MAX ? DROPPED_MAX : parser.dropped + adds;
    return frame_done;
  endfunction

  function automatic string status_text(logic [31:0] data);
    return $sformatf("seq %0d row code %0d column code %0d iterations %0d early stop %0d engine %0d dropped %0d",
                     data[15:0], data[17:16], data[19:18], data[22:20], data[23], data[24], data[31:25]);
  endfunction

  function automatic string status_difference(logic [31:0] got, logic [31:0] want);
    string names = "";
    if (got[15:0] !== want[15:0]) names = {names, ", sequence number"};
    if (got[19:16] !== want[19:16]) names = {names, ", codes"};
    if (got[22:20] !== want[22:20]) names = {names, ", iterations"};
    if (got[23] !== want[23]) names = {names, ", early stop"};
    if (got[24] !== want[24]) names = {names, ", engine"};
    return names.len() > 0 ? names.substr(2, names.len() - 1) : "no field";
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

  // A drain waits for the output of every frame completed since the last reset. Frames and
  // their dropped-packet counts follow the packet rules, and the count of each frame must
  // equal the one in its expected status word.
  function automatic void prepare_case();
    int resets = 0;
    int segment_start = 0;
    int frames = 0;
    parser_t parser;
    int frame_dropped;
    int status_index;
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

    parser = parser_cleared();
    for (int i = 0; i < IN_DEPTH; i++) begin
      word = in_words[i];
      case (word[31:28])
        CMD_BEAT: begin
          if (parse_beat(parser, word[26:0], frame_dropped)) begin
            frames++;
            status_index = after_status_words(segment_start, frames) - 1;
            if (status_index < 0) fail($sformatf("input word %0d ends frame %0d after reset %0d, which has no status word in the expected list", i, frames, resets));
            status_dropped[status_index] = frame_dropped;
            if (expected_words[status_index][39:36] == EXP_WORD && int'(expected_words[status_index][31:25]) != frame_dropped)
              fail($sformatf("expected word %0d gives dropped-packet count %0d, the packet rules %0d", status_index, expected_words[status_index][31:25], frame_dropped));
          end
        end
        CMD_IDLE, CMD_HOLD_OUTPUT: ;
        CMD_RESET, CMD_RESET_HELD: begin
          if (resets >= boundary.size()) fail("more resets in the input than boundaries in the expected list");
          segment_start = boundary[resets] + 1;
          resets++;
          frames = 0;
          parser = parser_cleared();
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
    for (int i = 0; i < out_end; i++)
      if (expected_words[i][39:36] != EXP_BOUNDARY && expected_words[i][34] && !status_dropped.exists(i))
        fail($sformatf("expected word %0d is a status word of no frame in the input", i));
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
    int frame_dropped;

    @(posedge clk);
    #(period_ns / 8.0);
    cycle++;
    if (rst_n && !next_rst_n) reset_fall_cycle = cycle;
    if (!rst_n && next_rst_n) reset_rise_cycle = cycle;
    rst_n = next_rst_n;
    test_mode = next_test_mode;
    in_valid = next_in_valid;
    {in_cfg, in_sop, in_eop, in_data} = next_in_beat;
    if (!reset_acted || hold_out || cycle < hold_end) out_ready = 1'b0;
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

    // in_ready inside a packet
    if (rst_n && reset_acted && run_parser.open && seen_in_ready !== 1'b1)
      fail($sformatf("in_ready is low inside an open %s packet after its beat %0d", run_parser.is_cfg ? "configuration" : "frame", run_parser.beat));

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
      void'(parse_beat(run_parser, {in_cfg, in_sop, in_eop, in_data}, frame_dropped));
    end
    if (cycle < hold_end) last_progress = cycle;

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
    if (expected[39:36] == EXP_FLAGS && seen_word[34:32] !== expected[34:32])
      fail($sformatf("flag mismatch at expected word %0d: got %s, expected sop %0d eop %0d status %0d", next_expected,
                     word_text(seen_word), expected[33], expected[32], expected[34]));
    if (expected[39:36] == EXP_WORD && seen_word[34:32] !== expected[34:32])
      fail($sformatf("mismatch at expected word %0d: got %s, expected %s", next_expected, word_text(seen_word), word_text(expected[34:0])));

    // The count is checked on status words whose other fields the case leaves open too.
    if (expected[34] && seen_word[31:25] !== 7'(status_dropped[next_expected]))
      fail($sformatf("dropped-packet count (status bits 31:25) mismatch at expected word %0d: got %0d, expected %0d (got %s)",
                     next_expected, seen_word[31:25], status_dropped[next_expected], status_text(seen_word[31:0])));
    if (expected[39:36] == EXP_WORD && expected[34] && seen_word !== expected[34:0])
      fail($sformatf("status mismatch at expected word %0d in %s: got %s, expected %s", next_expected,
                     status_difference(seen_word[31:0], expected[31:0]), status_text(seen_word[31:0]), status_text(expected[31:0])));
    if (expected[39:36] == EXP_WORD && seen_word !== expected[34:0])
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
    run_parser = parser_cleared();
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
    void'($value$plusargs("cases=%s", case_dir));
    void'($urandom(seed));

    foreach (in_words[i]) in_words[i] = {4'hE, 28'h0};
    foreach (expected_words[i]) expected_words[i] = {4'hE, 36'h0};
    load_file({case_dir, case_name, ".in.hex"}, 0);
    load_file({case_dir, case_name, ".out.hex"}, 1);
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
        CMD_HOLD_OUTPUT: hold_end = cycle + int'(word[23:0]);
        CMD_END: finish_run();
        default: fail($sformatf("input word %0d has an unknown command", ip));
      endcase
      if (failed || word[31:28] == CMD_END) break;
    end
  end

endmodule
