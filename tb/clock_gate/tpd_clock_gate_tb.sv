module tpd_clock_gate_tb;
  import tpd_pkg::*;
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

  // The stage registers leave reset with their valids, a few edges after rst_n rises.
  localparam int RESET_MARGIN = 4;
  localparam int SCAN_CYCLES = 16;

  localparam logic [3:0] CMD_BEAT = 4'h0;
  localparam logic [3:0] CMD_IDLE = 4'h1;
  localparam logic [3:0] CMD_RESET = 4'h2;
  localparam logic [3:0] CMD_DRAIN = 4'h4;
  localparam logic [3:0] CMD_END = 4'hF;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(16'h0000), .scan_out(scan_out),
    .in_data(in_data), .in_valid(in_valid), .in_ready(in_ready), .in_sop(in_sop), .in_eop(in_eop), .in_cfg(in_cfg),
    .out_data(out_data), .out_valid(out_valid), .out_ready(1'b1), .out_sop(out_sop), .out_eop(out_eop),
    .out_status(out_status)
  );

  real period_ns = 5.918;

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


  // STAGE GATES
  // Each engine's transform output, both search stages and the soft output stage load through a
  // gate on the free-running clock. A bank is flattened in the order of its registers, next to the
  // data it takes at an open edge, and goes with the valid that rises in the cycle after a load.
  localparam int NUM_STAGES = 4;
  localparam int BANK_BITS = 1408;
  localparam string STAGE_NAME [NUM_STAGES] = '{"u_fht.u_out_gate", "u_search.u_first_gate", "u_search.u_out_gate",
                                                 "u_soft_out.u_stage_gate"};

  logic stage_clock [NUM_ENGINES][NUM_STAGES];
  logic stage_enable [NUM_ENGINES][NUM_STAGES];
  logic stage_valid [NUM_ENGINES][NUM_STAGES];
  logic [BANK_BITS-1:0] bank [NUM_ENGINES][NUM_STAGES];
  logic [BANK_BITS-1:0] bank_next [NUM_ENGINES][NUM_STAGES];
  int stage_edges [NUM_ENGINES][NUM_STAGES];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_stage
    logic [BANK_BITS-1:0] fht_bank, fht_next;
    logic [BANK_BITS-1:0] first_bank, first_next;
    logic [BANK_BITS-1:0] search_bank, search_next;
    logic [BANK_BITS-1:0] soft_bank, soft_next;

    assign stage_clock[e][0] = dut.gen_engine[e].u_engine.u_fht.u_out_gate.gclk;
    assign stage_clock[e][1] = dut.gen_engine[e].u_engine.u_search.u_first_gate.gclk;
    assign stage_clock[e][2] = dut.gen_engine[e].u_engine.u_search.u_out_gate.gclk;
    assign stage_clock[e][3] = dut.gen_engine[e].u_engine.u_soft_out.u_stage_gate.gclk;
    assign stage_enable[e][0] = dut.gen_engine[e].u_engine.u_fht.u_out_gate.enable;
    assign stage_enable[e][1] = dut.gen_engine[e].u_engine.u_search.u_first_gate.enable;
    assign stage_enable[e][2] = dut.gen_engine[e].u_engine.u_search.u_out_gate.enable;
    assign stage_enable[e][3] = dut.gen_engine[e].u_engine.u_soft_out.u_stage_gate.enable;
    assign stage_valid[e][0] = dut.gen_engine[e].u_engine.u_fht.out_valid;
    assign stage_valid[e][1] = dut.gen_engine[e].u_engine.u_search.valid_q;
    assign stage_valid[e][2] = dut.gen_engine[e].u_engine.u_search.out_valid;
    assign stage_valid[e][3] = dut.gen_engine[e].u_engine.u_soft_out.out_valid;

    // transform output register
    always_comb begin
      fht_bank = '0;
      fht_next = '0;
      for (int position = 0; position < 64; position++) begin
        fht_bank[(F_WIDTH-1)*position +: F_WIDTH-1] = dut.gen_engine[e].u_engine.u_fht.f_high_q[position];
        fht_next[(F_WIDTH-1)*position +: F_WIDTH-1] = dut.gen_engine[e].u_engine.u_fht.f_next[F_WIDTH*position + 1 +: F_WIDTH-1];
      end
      fht_bank[832 +: 64] = dut.gen_engine[e].u_engine.u_fht.f_parity_q;
      for (int position = 0; position < 64; position++) begin
        fht_next[832 + position] = dut.gen_engine[e].u_engine.u_fht.f_next[F_WIDTH*position];
      end
      fht_bank[896 +: 64*Y_WIDTH] = dut.gen_engine[e].u_engine.u_fht.out_y;
      fht_next[896 +: 64*Y_WIDTH] = {dut.gen_engine[e].u_engine.u_fht.y_q, dut.gen_engine[e].u_engine.u_fht.a_y};
    end

    // search first stage
    always_comb begin
      first_bank = '0;
      first_next = '0;
      first_bank[0 +: 64*Y_WIDTH] = dut.gen_engine[e].u_engine.u_search.y_q;
      first_next[0 +: 64*Y_WIDTH] = dut.gen_engine[e].u_engine.u_search.in_y;
      for (int group = 0; group < 8; group++) begin
        for (int place = 0; place < 4; place++) begin
          first_bank[512 + (MAG_WIDTH-1)*(4*group + place) +: MAG_WIDTH-1] =
            dut.gen_engine[e].u_engine.u_search.group_high_q[group][place];
          first_next[512 + (MAG_WIDTH-1)*(4*group + place) +: MAG_WIDTH-1] =
            dut.gen_engine[e].u_engine.u_search.group_mag[group][MAG_WIDTH*place + 1 +: MAG_WIDTH-1];
        end
        first_next[896 + group] = dut.gen_engine[e].u_engine.u_search.group_mag[group][0];
        first_next[904 + 16*group +: 16] = dut.gen_engine[e].u_engine.u_search.group_tag[group];
      end
      first_bank[896 +: 8] = dut.gen_engine[e].u_engine.u_search.group_parity_q;
      first_bank[904 +: 128] = dut.gen_engine[e].u_engine.u_search.group_tag_q;
    end

    // search output register
    always_comb begin
      search_bank = '0;
      search_next = '0;
      search_bank[0 +: 64*Y_WIDTH] = dut.gen_engine[e].u_engine.u_search.out_y;
      search_next[0 +: 64*Y_WIDTH] = dut.gen_engine[e].u_engine.u_search.y_q;
      search_bank[512 +: 32] = dut.gen_engine[e].u_engine.u_search.out_neg;
      search_next[512 +: 32] = dut.gen_engine[e].u_engine.u_search.neg_next;
      for (int place = 0; place < 4; place++) begin
        search_bank[544 + 6*place +: 6] = dut.gen_engine[e].u_engine.u_search.index_word0_q[place];
        search_next[544 + 6*place +: 6] = dut.gen_engine[e].u_engine.u_search.index_next[6*place +: 6];
        search_bank[568 + 5*place +: 5] = dut.gen_engine[e].u_engine.u_search.index_word1_q[place];
        search_next[568 + 5*place +: 5] = dut.gen_engine[e].u_engine.u_search.index_next[6*(4 + place) +: 5];
      end
      for (int word = 2; word < 8; word++) begin
        for (int place = 0; place < 4; place++) begin
          search_bank[588 + 3*(4*(word - 2) + place) +: 3] = dut.gen_engine[e].u_engine.u_search.index_short_q[word][place];
          search_next[588 + 3*(4*(word - 2) + place) +: 3] = dut.gen_engine[e].u_engine.u_search.index_next[6*(4*word + place) +: 3];
        end
      end
      for (int word = 0; word < 8; word++) begin
        for (int place = 0; place < 4; place++) begin
          search_bank[660 + (MAG_WIDTH-1)*(4*word + place) +: MAG_WIDTH-1] =
            dut.gen_engine[e].u_engine.u_search.mag_high_q[word][place];
          search_next[660 + (MAG_WIDTH-1)*(4*word + place) +: MAG_WIDTH-1] =
            dut.gen_engine[e].u_engine.u_search.mag_next[MAG_WIDTH*(4*word + place) + 1 +: MAG_WIDTH-1];
        end
        search_next[1044 + word] = dut.gen_engine[e].u_engine.u_search.mag_next[MAG_WIDTH*4*word];
      end
      search_bank[1044 +: 8] = dut.gen_engine[e].u_engine.u_search.mag_parity_q;
    end

    // soft output stage
    always_comb begin
      soft_bank = '0;
      soft_next = '0;
      soft_bank[0 +: 3] = dut.gen_engine[e].u_engine.u_soft_out.beta_q;
      soft_next[0 +: 3] = dut.gen_engine[e].u_engine.u_soft_out.in_beta;
      soft_bank[3 +: 64] = dut.gen_engine[e].u_engine.u_soft_out.out_hard;
      soft_next[3 +: 64] = dut.gen_engine[e].u_engine.u_soft_out.hard;
      soft_bank[67] = dut.gen_engine[e].u_engine.u_soft_out.out_disagree;
      soft_next[67] = dut.gen_engine[e].u_engine.u_soft_out.disagree;
      for (int position = 0; position < 64; position++) begin
        soft_bank[68 + 8*position +: 8] = dut.gen_engine[e].u_engine.u_soft_out.margin_q[position];
        soft_next[68 + 8*position +: 8] = dut.gen_engine[e].u_engine.u_soft_out.position_margin[position];
        soft_bank[580 + (Y_WIDTH+1)*position +: Y_WIDTH+1] = dut.gen_engine[e].u_engine.u_soft_out.y_term_q[position];
        soft_next[580 + (Y_WIDTH+1)*position +: Y_WIDTH+1] = dut.gen_engine[e].u_engine.u_soft_out.y_term[position];
        soft_bank[1156 + position] = dut.gen_engine[e].u_engine.u_soft_out.fallback_q[position];
        soft_next[1156 + position] = dut.gen_engine[e].u_engine.u_soft_out.competitor[position] == 2'd0;
      end
    end

    assign bank[e][0] = fht_bank;
    assign bank[e][1] = first_bank;
    assign bank[e][2] = search_bank;
    assign bank[e][3] = soft_bank;
    assign bank_next[e][0] = fht_next;
    assign bank_next[e][1] = first_next;
    assign bank_next[e][2] = search_next;
    assign bank_next[e][3] = soft_next;

    for (genvar stage = 0; stage < NUM_STAGES; stage++) begin : g_count
      initial stage_edges[e][stage] = 0;
      always @(posedge stage_clock[e][stage]) stage_edges[e][stage]++;
    end
  end

  // EVERY GATE
  // Gates in the order engine, corner-turn banks, A store slots, the four stages, write store and
  // result words, for each engine, then the packer's.
  localparam int ENGINE_GATES = 1 + 16 + 8 + NUM_STAGES + 128 + 32;
  localparam int NUM_GATES = NUM_ENGINES * ENGINE_GATES + 1;

  logic gate_clock [NUM_GATES];
  string gate_name [NUM_GATES];
  int gate_edges [NUM_GATES];
  int last_gate_edges [NUM_GATES];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_gate
    localparam int BASE = e * ENGINE_GATES;

    assign gate_clock[BASE] = dut.gen_engine[e].u_engine.u_clock_gate.gclk;
    for (genvar k = 0; k < 16; k++) begin : g_bank
      assign gate_clock[BASE + 1 + k] = dut.gen_engine[e].u_engine.u_tile_in.g_bank[k].u_clock_gate.gclk;
    end
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      assign gate_clock[BASE + 17 + slot] = dut.gen_engine[e].u_engine.u_fht.g_slot[slot].u_slot_gate.gclk;
    end
    for (genvar stage = 0; stage < NUM_STAGES; stage++) begin : g_stage
      assign gate_clock[BASE + 25 + stage] = stage_clock[e][stage];
    end
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      for (genvar sram = 0; sram < 4; sram++) begin : g_sram
        for (genvar row = 0; row < 4; row++) begin : g_row
          for (genvar half = 0; half < 2; half++) begin : g_half
            assign gate_clock[BASE + 29 + 32*quarter + 8*sram + 2*row + half] =
              dut.gen_engine[e].u_engine.u_tile_out.g_quarter[quarter].g_sram[sram].g_row[row].g_half[half].u_clock_gate.gclk;
          end
        end
      end
    end
    for (genvar k = 0; k < 32; k++) begin : g_result
      assign gate_clock[BASE + 157 + k] = dut.gen_engine[e].u_engine.g_result[k].u_clock_gate.gclk;
    end
  end

  assign gate_clock[NUM_GATES - 1] = dut.u_packer.u_clock_gate.gclk;

  for (genvar g = 0; g < NUM_GATES; g++) begin : g_gate_count
    initial gate_edges[g] = 0;
    always @(posedge gate_clock[g]) gate_edges[g]++;
  end

  initial begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      string engine = $sformatf("gen_engine[%0d].u_engine", e);
      int base = e * ENGINE_GATES;
      gate_name[base] = {engine, ".u_clock_gate"};
      for (int k = 0; k < 16; k++) gate_name[base + 1 + k] = $sformatf("%s.u_tile_in.g_bank[%0d].u_clock_gate", engine, k);
      for (int slot = 0; slot < 8; slot++) gate_name[base + 17 + slot] = $sformatf("%s.u_fht.g_slot[%0d].u_slot_gate", engine, slot);
      for (int stage = 0; stage < NUM_STAGES; stage++) gate_name[base + 25 + stage] = {engine, ".", STAGE_NAME[stage]};
      for (int k = 0; k < 128; k++)
        gate_name[base + 29 + k] = $sformatf("%s.u_tile_out.g_quarter[%0d].g_sram[%0d].g_row[%0d].g_half[%0d].u_clock_gate",
                                             engine, k / 32, (k / 8) % 4, (k / 2) % 4, k % 2);
      for (int k = 0; k < 32; k++) gate_name[base + 157 + k] = $sformatf("%s.g_result[%0d].u_clock_gate", engine, k);
    end
    gate_name[NUM_GATES - 1] = "u_packer.u_clock_gate";
  end

  // STATE
  string case_name;
  logic [31:0] in_words [IN_DEPTH];
  int cycle = 0;
  int last_progress = 0;
  bit failed = 0;
  bit checking = 0;
  logic next_rst_n = 1'b1;
  logic next_scan = 1'b0;            // test_mode and scan_en
  bit scan_before = 0;               // scan_en at the last sample, so at the gates' last edge
  int release_cycle = 0;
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

  // stage gates and scan
  int last_stage_edges [NUM_ENGINES][NUM_STAGES];
  logic last_enable [NUM_ENGINES][NUM_STAGES];
  logic [BANK_BITS-1:0] last_bank [NUM_ENGINES][NUM_STAGES];
  logic [BANK_BITS-1:0] last_next [NUM_ENGINES][NUM_STAGES];
  int stage_loads [NUM_ENGINES][NUM_STAGES];
  int stage_holds [NUM_ENGINES][NUM_STAGES];
  int scan_checked = 0;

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

  // STAGE GATE CHECK
  // A stage's valid rises in exactly the cycles that follow a load of its bank, so its gate must
  // pass the edge that starts a cycle with the valid high and stop every other, unless scan_en
  // was high. The gate must also follow its own enable pin, and the bank must take the data of
  // the last sample at a passed edge and hold its value at a stopped one.
  function automatic void check_stages();
    int edges;
    bit expected;
    bit stage_checking;
    string gate;
    stage_checking = checking && rst_n && cycle - release_cycle >= RESET_MARGIN;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int g = 0; g < NUM_STAGES; g++) begin
        edges = stage_edges[e][g] - last_stage_edges[e][g];
        last_stage_edges[e][g] = stage_edges[e][g];
        gate = $sformatf("engine %0d %s", e, STAGE_NAME[g]);
        if (stage_checking) begin
          expected = stage_valid[e][g] === 1'b1 || scan_before;
          if ($isunknown({stage_clock[e][g], stage_enable[e][g], stage_valid[e][g]}))
            fail($sformatf("%s clock, enable or valid is unknown", gate));
          else if (edges > 1)
            fail($sformatf("%s clock gave %0d edges in one cycle", gate, edges));
          else if (!scan_before && edges != int'(last_enable[e][g]))
            fail($sformatf("%s clock does not follow its enable pin", gate));
          else if (edges == 1 && !expected)
            fail($sformatf("%s clock ran while its bank holds (valid low)", gate));
          else if (edges == 0 && expected)
            fail($sformatf("%s clock stopped where its bank loads (valid high)", gate));
          else if (edges == 1 && bank[e][g] !== last_next[e][g])
            fail($sformatf("%s bank differs from its data at the passed edge", gate));
          else if (edges == 0 && bank[e][g] !== last_bank[e][g])
            fail($sformatf("%s bank changed at a stopped edge", gate));
          if (edges == 1) stage_loads[e][g]++;
          else stage_holds[e][g]++;
        end
        last_enable[e][g] = stage_enable[e][g];
        last_bank[e][g] = bank[e][g];
        last_next[e][g] = bank_next[e][g];
      end
    end
  endfunction

  // SCAN CHECK
  // Every gate of the block passes every edge once scan_en has been high through a low phase.
  function automatic void check_scan();
    int edges;
    for (int g = 0; g < NUM_GATES; g++) begin
      edges = gate_edges[g] - last_gate_edges[g];
      last_gate_edges[g] = gate_edges[g];
      if (scan_before && edges != 1) fail($sformatf("%s gave %0d edges in a scan shift cycle", gate_name[g], edges));
    end
    if (scan_before) scan_checked++;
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
    if (!rst_n && next_rst_n) release_cycle = cycle;
    rst_n = next_rst_n;
    test_mode = next_scan;
    scan_en = next_scan;
    in_valid = next_in_valid;
    {in_cfg, in_sop, in_eop, in_data} = next_in_beat;

    #(period_ns / 2.0);
    check_gates();
    check_scan();
    check_stages();
    if (!rst_n || scan_en || scan_before) foreach (quiet_since[e]) quiet_since[e] = cycle;
    scan_before = scan_en;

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

    // shift, then every gate closes again
    next_scan = 1'b1;
    idle_cycles(SCAN_CYCLES);
    next_scan = 1'b0;
    idle_cycles(IDLE_MARGIN + 20);

    for (int e = 0; e < NUM_ENGINES; e++) begin
      $display("engine %0d: %0d frames, stopped in %0d idle cycles, running in %0d decoding cycles",
               e, frames_done[e], idle_checked[e], run_checked[e]);
      if (frames_done[e] == 0) fail($sformatf("engine %0d decoded no frame", e));
      if (idle_checked[e] < MIN_CHECKED || run_checked[e] < MIN_CHECKED)
        fail($sformatf("engine %0d was checked in too few cycles", e));
      for (int g = 0; g < NUM_STAGES; g++) begin
        $display("engine %0d %s: loaded at %0d edges, held at %0d", e, STAGE_NAME[g], stage_loads[e][g], stage_holds[e][g]);
        if (stage_loads[e][g] < MIN_CHECKED || stage_holds[e][g] < MIN_CHECKED)
          fail($sformatf("engine %0d %s was checked in too few cycles", e, STAGE_NAME[g]));
      end
    end
    $display("scan shift: %0d gates passed the clock in %0d cycles", NUM_GATES, scan_checked);
    if (scan_checked < SCAN_CYCLES - 1) fail($sformatf("scan shift was checked in %0d cycles only", scan_checked));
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
