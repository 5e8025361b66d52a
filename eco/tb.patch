--- a/tb/tpd_tb.sv
+++ b/tb/tpd_tb.sv
@@ -11,12 +11,14 @@
   localparam int WATCHDOG_CYCLES = 5000;
   localparam int FIRST_TIMED_FRAME = 3;     // the 4th accepted frame
   localparam int FRAME_CYCLES_LIMIT = 675;
+  localparam int DROPPED_MAX = 127;
 
   localparam logic [3:0] CMD_BEAT = 4'h0;
   localparam logic [3:0] CMD_IDLE = 4'h1;
   localparam logic [3:0] CMD_RESET = 4'h2;
   localparam logic [3:0] CMD_RESET_HELD = 4'h3;
   localparam logic [3:0] CMD_DRAIN = 4'h4;
+  localparam logic [3:0] CMD_HOLD_OUTPUT = 4'h5;
   localparam logic [3:0] CMD_END = 4'hF;
   localparam logic [3:0] EXP_WORD = 4'h0;
   localparam logic [3:0] EXP_BOUNDARY = 4'h1;
@@ -73,6 +75,7 @@
 
   // RUN SETTINGS
   string case_name;
+  string case_dir = "tests/cases/";    // +cases=DIR/ reads another build's case files
   int seed = 1;
   int in_gap_pct = 0;
   int out_stall_pct = 0;
@@ -83,6 +86,7 @@
   logic [39:0] expected_words [OUT_DEPTH];
   int boundary[$];
   int drain_target[int];
+  int status_dropped[int];    // dropped-packet count of each status word, by expected word
   int out_end;
 
   // STATE
@@ -96,6 +100,7 @@
   bit awaiting_ready = 0;
   int ready_limit = 0;
   bit hold_out = 0;
+  int hold_end = 0;
   bit in_taken = 0;
   bit out_taken = 0;
   int words_received = 0;
@@ -130,6 +135,77 @@
     return $sformatf("data %08h sop %0d eop %0d status %0d", word[31:0], word[33], word[32], word[34]);
   endfunction
 
+  // PACKET RULES
+  // The bench follows the parser on its own, for the dropped-packet count of every status word
+  // and for in_ready inside a packet.
+  typedef struct {
+    bit open;
+    bit is_cfg;
+    bit bad_codes;
+    int beat;
+    int dropped;
+  } parser_t;
+
+  parser_t run_parser;
+
+  function automatic parser_t parser_cleared();
+    parser_t parser;
+    parser.open = 0;
+    parser.is_cfg = 0;
+    parser.bad_codes = 0;
+    parser.beat = 0;
+    parser.dropped = 0;
+    return parser;
+  endfunction
+
+  // Returns 1 where the beat is the last of a frame, which then takes the count in frame_dropped.
+  function automatic bit parse_beat(inout parser_t parser, input logic [26:0] beat_word, output int frame_dropped);
+    bit sop;
+    bit eop;
+    int last;
+    int adds;
+    bit frame_done;
+    sop = beat_word[25];
+    eop = beat_word[24];
+    adds = 0;
+    frame_done = 0;
+    if (sop) begin
+      if (parser.open) adds++;
+      parser.open = 1;
+      parser.is_cfg = beat_word[26];
+      parser.bad_codes = beat_word[1:0] == 2'd3 || beat_word[3:2] == 2'd3;
+      parser.beat = 0;
+    end else if (parser.open) begin
+      parser.beat++;
+    end
+    last = parser.is_cfg ? CFG_BEATS - 1 : FRAME_BEATS - 1;
+    if (parser.open && (eop || parser.beat == last)) begin
+      if (!eop || parser.beat != last) adds++;
+      else if (parser.is_cfg) adds += int'(parser.bad_codes);
+      else frame_done = 1;
+      parser.open = 0;
+    end
+    frame_dropped = parser.dropped;
+    if (frame_done) parser.dropped = 0;
+    else parser.dropped = parser.dropped + adds > DROPPED_MAX ? DROPPED_MAX : parser.dropped + adds;
+    return frame_done;
+  endfunction
+
+  function automatic string status_text(logic [31:0] data);
+    return $sformatf("seq %0d row code %0d column code %0d iterations %0d early stop %0d engine %0d dropped %0d",
+                     data[15:0], data[17:16], data[19:18], data[22:20], data[23], data[24], data[31:25]);
+  endfunction
+
+  function automatic string status_difference(logic [31:0] got, logic [31:0] want);
+    string names = "";
+    if (got[15:0] !== want[15:0]) names = {names, ", sequence number"};
+    if (got[19:16] !== want[19:16]) names = {names, ", codes"};
+    if (got[22:20] !== want[22:20]) names = {names, ", iterations"};
+    if (got[23] !== want[23]) names = {names, ", early stop"};
+    if (got[24] !== want[24]) names = {names, ", engine"};
+    return names.len() > 0 ? names.substr(2, names.len() - 1) : "no field";
+  endfunction
+
   // CASE LOADING
   function automatic void load_file(string path, bit wide);
     int fd;
@@ -152,16 +228,16 @@
     return index;
   endfunction
 
-  // A drain waits for the output of every frame completed since the last reset. Frames are
-  // counted with the packet rules of the interface specification.
+  // A drain waits for the output of every frame completed since the last reset. Frames and
+  // their dropped-packet counts follow the packet rules, and the count of each frame must
+  // equal the one in its expected status word.
   function automatic void prepare_case();
     int resets = 0;
     int segment_start = 0;
     int frames = 0;
-    bit open = 0;
-    bit is_cfg = 0;
-    int beat = 0;
-    int last_beat;
+    parser_t parser;
+    int frame_dropped;
+    int status_index;
     int in_end = -1;
     logic [31:0] word;
 
@@ -179,32 +255,27 @@
     end
     if (out_end < 0) fail("expected list has no end");
 
+    parser = parser_cleared();
     for (int i = 0; i < IN_DEPTH; i++) begin
       word = in_words[i];
       case (word[31:28])
         CMD_BEAT: begin
-          if (word[25]) begin
-            open = 1;
-            is_cfg = word[26];
-            beat = 0;
-          end else if (open) begin
-            beat++;
-          end
-          if (open) begin
-            last_beat = is_cfg ? CFG_BEATS - 1 : FRAME_BEATS - 1;
-            if (word[24] || beat == last_beat) begin
-              if (word[24] && beat == last_beat && !is_cfg) frames++;
-              open = 0;
-            end
+          if (parse_beat(parser, word[26:0], frame_dropped)) begin
+            frames++;
+            status_index = after_status_words(segment_start, frames) - 1;
+            if (status_index < 0) fail($sformatf("input word %0d ends frame %0d after reset %0d, which has no status word in the expected list", i, frames, resets));
+            status_dropped[status_index] = frame_dropped;
+            if (expected_words[status_index][39:36] == EXP_WORD && int'(expected_words[status_index][31:25]) != frame_dropped)
+              fail($sformatf("expected word %0d gives dropped-packet count %0d, the packet rules %0d", status_index, expected_words[status_index][31:25], frame_dropped));
           end
         end
-        CMD_IDLE: ;
+        CMD_IDLE, CMD_HOLD_OUTPUT: ;
         CMD_RESET, CMD_RESET_HELD: begin
           if (resets >= boundary.size()) fail("more resets in the input than boundaries in the expected list");
           segment_start = boundary[resets] + 1;
           resets++;
           frames = 0;
-          open = 0;
+          parser = parser_cleared();
         end
         CMD_DRAIN: begin
           drain_target[i] = after_status_words(segment_start, frames);
@@ -219,6 +290,9 @@
     end
     if (in_end < 0) fail("input list has no end");
     if (resets != boundary.size()) fail("fewer resets in the input than boundaries in the expected list");
+    for (int i = 0; i < out_end; i++)
+      if (expected_words[i][39:36] != EXP_BOUNDARY && expected_words[i][34] && !status_dropped.exists(i))
+        fail($sformatf("expected word %0d is a status word of no frame in the input", i));
   endfunction
 
   // CYCLE
@@ -234,6 +308,7 @@
     logic [36:0] early;
     logic [36:0] late;
     bit direct_reset;
+    int frame_dropped;
 
     @(posedge clk);
     #(period_ns / 8.0);
@@ -244,7 +319,7 @@
     test_mode = next_test_mode;
     in_valid = next_in_valid;
     {in_cfg, in_sop, in_eop, in_data} = next_in_beat;
-    if (!reset_acted || hold_out) out_ready = 1'b0;
+    if (!reset_acted || hold_out || cycle < hold_end) out_ready = 1'b0;
     else out_ready = $urandom_range(99) >= out_stall_pct;
 
     #(period_ns / 8.0);
@@ -270,6 +345,10 @@
       if (out_valid !== 1'b0) fail("out_valid is not low while the reset is applied");
     end
 
+    // in_ready inside a packet
+    if (rst_n && reset_acted && run_parser.open && seen_in_ready !== 1'b1)
+      fail($sformatf("in_ready is low inside an open %s packet after its beat %0d", run_parser.is_cfg ? "configuration" : "frame", run_parser.beat));
+
     // release
     if (rst_n && awaiting_ready) begin
       if (in_ready === 1'b1) awaiting_ready = 0;
@@ -295,7 +374,9 @@
     if (in_taken) begin
       last_progress = cycle;
       if (in_sop && !in_cfg) frame_sop_cycle.push_back(cycle);
+      void'(parse_beat(run_parser, {in_cfg, in_sop, in_eop, in_data}, frame_dropped));
     end
+    if (cycle < hold_end) last_progress = cycle;
 
     held = reset_acted && seen_out_valid && !out_taken;
     held_word = seen_word;
@@ -311,11 +392,20 @@
       fail($sformatf("word %s received beyond the words expected before reset %0d", word_text(seen_word), reset_count + 1));
     if (expected[39:36] == CMD_END)
       fail($sformatf("unexpected word %s after every expected word", word_text(seen_word)));
-    if (expected[39:36] == EXP_FLAGS) begin
-      if (seen_word[34:32] !== expected[34:32])
-        fail($sformatf("flag mismatch at expected word %0d: got %s, expected sop %0d eop %0d status %0d", next_expected,
-                       word_text(seen_word), expected[33], expected[32], expected[34]));
-    end else if (seen_word !== expected[34:0])
+    if (expected[39:36] == EXP_FLAGS && seen_word[34:32] !== expected[34:32])
+      fail($sformatf("flag mismatch at expected word %0d: got %s, expected sop %0d eop %0d status %0d", next_expected,
+                     word_text(seen_word), expected[33], expected[32], expected[34]));
+    if (expected[39:36] == EXP_WORD && seen_word[34:32] !== expected[34:32])
+      fail($sformatf("mismatch at expected word %0d: got %s, expected %s", next_expected, word_text(seen_word), word_text(expected[34:0])));
+
+    // The count is checked on status words whose other fields the case leaves open too.
+    if (expected[34] && seen_word[31:25] !== 7'(status_dropped[next_expected]))
+      fail($sformatf("dropped-packet count (status bits 31:25) mismatch at expected word %0d: got %0d, expected %0d (got %s)",
+                     next_expected, seen_word[31:25], status_dropped[next_expected], status_text(seen_word[31:0])));
+    if (expected[39:36] == EXP_WORD && expected[34] && seen_word !== expected[34:0])
+      fail($sformatf("status mismatch at expected word %0d in %s: got %s, expected %s", next_expected,
+                     status_difference(seen_word[31:0], expected[31:0]), status_text(seen_word[31:0]), status_text(expected[31:0])));
+    if (expected[39:36] == EXP_WORD && seen_word !== expected[34:0])
       fail($sformatf("mismatch at expected word %0d: got %s, expected %s", next_expected, word_text(seen_word), word_text(expected[34:0])));
     next_expected++;
     words_received++;
@@ -352,6 +442,7 @@
   // first cycle.
   task automatic apply_reset(bit from_command);
     next_rst_n = 1'b0;
+    run_parser = parser_cleared();
     repeat (RESET_CYCLES) begin
       drive_idle();
       next_cycle();
@@ -422,12 +513,13 @@
     void'($value$plusargs("in_gap_pct=%d", in_gap_pct));
     void'($value$plusargs("out_stall_pct=%d", out_stall_pct));
     void'($value$plusargs("test_mode=%d", test_mode_arg));
+    void'($value$plusargs("cases=%s", case_dir));
     void'($urandom(seed));
 
     foreach (in_words[i]) in_words[i] = {4'hE, 28'h0};
     foreach (expected_words[i]) expected_words[i] = {4'hE, 36'h0};
-    load_file({"tests/cases/", case_name, ".in.hex"}, 0);
-    load_file({"tests/cases/", case_name, ".out.hex"}, 1);
+    load_file({case_dir, case_name, ".in.hex"}, 0);
+    load_file({case_dir, case_name, ".out.hex"}, 1);
     prepare_case();
 
     // A test-mode run keeps test_mode high up to its first reset command, whose reset then
@@ -452,6 +544,7 @@
           reset_while_held(int'(word[15:0]));
         end
         CMD_DRAIN: drain(drain_target[ip]);
+        CMD_HOLD_OUTPUT: hold_end = cycle + int'(word[23:0]);
         CMD_END: finish_run();
         default: fail($sformatf("input word %0d has an unknown command", ip));
       endcase
