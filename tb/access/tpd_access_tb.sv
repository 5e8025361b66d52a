// SRAM reads and writes and write store loads of both engines against the pass schedule.
module tpd_access_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_DEPTH = 1 << 18;
  localparam int FRAME_BEATS = 512;
  localparam int CFG_BEATS = 2;
  localparam int RESET_CYCLES = 8;
  localparam int END_IDLE_CYCLES = 100;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int NUM_ENGINES = 2;
  localparam int NUM_CH_SRAMS = 3;
  localparam int NUM_EXT_SRAMS = 4;

  localparam logic [3:0] CMD_BEAT = 4'h0;
  localparam logic [3:0] CMD_IDLE = 4'h1;
  localparam logic [3:0] CMD_RESET = 4'h2;
  localparam logic [3:0] CMD_DRAIN = 4'h4;
  localparam logic [3:0] CMD_END = 4'hF;

  // SCHEDULE FIGURES
  // A pass reads every tile of the frame once in every channel SRAM, band after band in a row
  // pass (8 groups each) and group after group in a column pass (16 bands each), at address
  // {buffer, band, group}. The extrinsic SRAMs are read with them at {0, band, group}, except in
  // the first pass of a frame, which has no extrinsic input and reads none.
  localparam int BANDS = 16;
  localparam int GROUPS = 8;
  localparam int TILES = BANDS * GROUPS;                           // reads of each SRAM a pass
  localparam int FIRST_PASS_EXT_READS = 0;
  localparam int LATER_PASS_EXT_READS = TILES;

  // A row pass delivers 4 rows a band and a column pass 8 columns a group, 64 vectors either way.
  // Row r of band b loads the row-r gates of quarters 2 (b mod 2) and 2 (b mod 2) + 1, column c of
  // a group the nibble-column (c mod 2) gates of quarter c / 2, 16 gates a vector in both passes.
  localparam int ROWS_PER_BAND = 4;
  localparam int COLUMNS_PER_GROUP = 8;
  localparam int VECTORS = 64;
  localparam int GATES = 128;                                      // [quarter][sram][row][nibble column]
  localparam int GATES_PER_VECTOR = 16;
  localparam int LOADS_PER_PASS = VECTORS * GATES_PER_VECTOR / GATES;

  // Every pass writes each extrinsic word {0, tile} once in every extrinsic SRAM, except the
  // frame's last scheduled pass, the column pass of its last iteration, which writes none. A frame
  // that stops early writes its last pass. Channel beat k of a frame is written to {buffer,
  // k[8:5], k[2:0]}, byte lane k[4:3], value bit c of SRAM j from bit 3c + j of the beat.
  localparam int PASS_EXT_WRITES = TILES;
  localparam int LAST_PASS_EXT_WRITES = 0;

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

  real period_ns = 5.918;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SRAM READ PORTS
  // Taken at the macro pins, where a read costs power whatever the engine does with its data.
  logic ch_men [NUM_ENGINES][NUM_CH_SRAMS];
  logic ch_ren [NUM_ENGINES][NUM_CH_SRAMS];
  logic [7:0] ch_addr [NUM_ENGINES][NUM_CH_SRAMS];
  logic ext_men [NUM_ENGINES][NUM_EXT_SRAMS];
  logic ext_ren [NUM_ENGINES][NUM_EXT_SRAMS];
  logic [7:0] ext_addr [NUM_ENGINES][NUM_EXT_SRAMS];

  // SRAM WRITE PORTS
  logic ch_wmen [NUM_ENGINES][NUM_CH_SRAMS];
  logic ch_wwen [NUM_ENGINES][NUM_CH_SRAMS];
  logic [7:0] ch_waddr [NUM_ENGINES][NUM_CH_SRAMS];
  logic [31:0] ch_wmask [NUM_ENGINES][NUM_CH_SRAMS];
  logic [31:0] ch_wdata [NUM_ENGINES][NUM_CH_SRAMS];
  logic ext_wmen [NUM_ENGINES][NUM_EXT_SRAMS];
  logic ext_wwen [NUM_ENGINES][NUM_EXT_SRAMS];
  logic [7:0] ext_waddr [NUM_ENGINES][NUM_EXT_SRAMS];
  logic [31:0] ext_wmask [NUM_ENGINES][NUM_EXT_SRAMS];

  // DELIVERED VECTORS
  logic vector_valid [NUM_ENGINES];
  logic [2:0] vector_slot [NUM_ENGINES];

  // STORE GATES
  logic [GATES-1:0] store_clock [NUM_ENGINES];
  int store_edges [NUM_ENGINES][GATES];

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    assign ch_men[e][0] = dut.gen_engine[e].u_engine.u_ch_sram0.u_macro.B_MEN;
    assign ch_men[e][1] = dut.gen_engine[e].u_engine.u_ch_sram1.u_macro.B_MEN;
    assign ch_men[e][2] = dut.gen_engine[e].u_engine.u_ch_sram2.u_macro.B_MEN;
    assign ch_ren[e][0] = dut.gen_engine[e].u_engine.u_ch_sram0.u_macro.B_REN;
    assign ch_ren[e][1] = dut.gen_engine[e].u_engine.u_ch_sram1.u_macro.B_REN;
    assign ch_ren[e][2] = dut.gen_engine[e].u_engine.u_ch_sram2.u_macro.B_REN;
    assign ch_addr[e][0] = dut.gen_engine[e].u_engine.u_ch_sram0.u_macro.B_ADDR;
    assign ch_addr[e][1] = dut.gen_engine[e].u_engine.u_ch_sram1.u_macro.B_ADDR;
    assign ch_addr[e][2] = dut.gen_engine[e].u_engine.u_ch_sram2.u_macro.B_ADDR;

    assign ext_men[e][0] = dut.gen_engine[e].u_engine.u_ext_sram0.u_macro.B_MEN;
    assign ext_men[e][1] = dut.gen_engine[e].u_engine.u_ext_sram1.u_macro.B_MEN;
    assign ext_men[e][2] = dut.gen_engine[e].u_engine.u_ext_sram2.u_macro.B_MEN;
    assign ext_men[e][3] = dut.gen_engine[e].u_engine.u_ext_sram3.u_macro.B_MEN;
    assign ext_ren[e][0] = dut.gen_engine[e].u_engine.u_ext_sram0.u_macro.B_REN;
    assign ext_ren[e][1] = dut.gen_engine[e].u_engine.u_ext_sram1.u_macro.B_REN;
    assign ext_ren[e][2] = dut.gen_engine[e].u_engine.u_ext_sram2.u_macro.B_REN;
    assign ext_ren[e][3] = dut.gen_engine[e].u_engine.u_ext_sram3.u_macro.B_REN;
    assign ext_addr[e][0] = dut.gen_engine[e].u_engine.u_ext_sram0.u_macro.B_ADDR;
    assign ext_addr[e][1] = dut.gen_engine[e].u_engine.u_ext_sram1.u_macro.B_ADDR;
    assign ext_addr[e][2] = dut.gen_engine[e].u_engine.u_ext_sram2.u_macro.B_ADDR;
    assign ext_addr[e][3] = dut.gen_engine[e].u_engine.u_ext_sram3.u_macro.B_ADDR;

    assign ch_wmen[e][0] = dut.gen_engine[e].u_engine.u_ch_sram0.u_macro.A_MEN;
    assign ch_wmen[e][1] = dut.gen_engine[e].u_engine.u_ch_sram1.u_macro.A_MEN;
    assign ch_wmen[e][2] = dut.gen_engine[e].u_engine.u_ch_sram2.u_macro.A_MEN;
    assign ch_wwen[e][0] = dut.gen_engine[e].u_engine.u_ch_sram0.u_macro.A_WEN;
    assign ch_wwen[e][1] = dut.gen_engine[e].u_engine.u_ch_sram1.u_macro.A_WEN;
    assign ch_wwen[e][2] = dut.gen_engine[e].u_engine.u_ch_sram2.u_macro.A_WEN;
    assign ch_waddr[e][0] = dut.gen_engine[e].u_engine.u_ch_sram0.u_macro.A_ADDR;
    assign ch_waddr[e][1] = dut.gen_engine[e].u_engine.u_ch_sram1.u_macro.A_ADDR;
    assign ch_waddr[e][2] = dut.gen_engine[e].u_engine.u_ch_sram2.u_macro.A_ADDR;
    assign ch_wmask[e][0] = dut.gen_engine[e].u_engine.u_ch_sram0.u_macro.A_BM;
    assign ch_wmask[e][1] = dut.gen_engine[e].u_engine.u_ch_sram1.u_macro.A_BM;
    assign ch_wmask[e][2] = dut.gen_engine[e].u_engine.u_ch_sram2.u_macro.A_BM;
    assign ch_wdata[e][0] = dut.gen_engine[e].u_engine.u_ch_sram0.u_macro.A_DIN;
    assign ch_wdata[e][1] = dut.gen_engine[e].u_engine.u_ch_sram1.u_macro.A_DIN;
    assign ch_wdata[e][2] = dut.gen_engine[e].u_engine.u_ch_sram2.u_macro.A_DIN;

    assign ext_wmen[e][0] = dut.gen_engine[e].u_engine.u_ext_sram0.u_macro.A_MEN;
    assign ext_wmen[e][1] = dut.gen_engine[e].u_engine.u_ext_sram1.u_macro.A_MEN;
    assign ext_wmen[e][2] = dut.gen_engine[e].u_engine.u_ext_sram2.u_macro.A_MEN;
    assign ext_wmen[e][3] = dut.gen_engine[e].u_engine.u_ext_sram3.u_macro.A_MEN;
    assign ext_wwen[e][0] = dut.gen_engine[e].u_engine.u_ext_sram0.u_macro.A_WEN;
    assign ext_wwen[e][1] = dut.gen_engine[e].u_engine.u_ext_sram1.u_macro.A_WEN;
    assign ext_wwen[e][2] = dut.gen_engine[e].u_engine.u_ext_sram2.u_macro.A_WEN;
    assign ext_wwen[e][3] = dut.gen_engine[e].u_engine.u_ext_sram3.u_macro.A_WEN;
    assign ext_waddr[e][0] = dut.gen_engine[e].u_engine.u_ext_sram0.u_macro.A_ADDR;
    assign ext_waddr[e][1] = dut.gen_engine[e].u_engine.u_ext_sram1.u_macro.A_ADDR;
    assign ext_waddr[e][2] = dut.gen_engine[e].u_engine.u_ext_sram2.u_macro.A_ADDR;
    assign ext_waddr[e][3] = dut.gen_engine[e].u_engine.u_ext_sram3.u_macro.A_ADDR;
    assign ext_wmask[e][0] = dut.gen_engine[e].u_engine.u_ext_sram0.u_macro.A_BM;
    assign ext_wmask[e][1] = dut.gen_engine[e].u_engine.u_ext_sram1.u_macro.A_BM;
    assign ext_wmask[e][2] = dut.gen_engine[e].u_engine.u_ext_sram2.u_macro.A_BM;
    assign ext_wmask[e][3] = dut.gen_engine[e].u_engine.u_ext_sram3.u_macro.A_BM;

    assign vector_valid[e] = dut.gen_engine[e].u_engine.vector_valid;
    assign vector_slot[e] = dut.gen_engine[e].u_engine.vector_slot;

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      for (genvar sram = 0; sram < 4; sram++) begin : g_sram
        for (genvar row = 0; row < 4; row++) begin : g_row
          for (genvar half = 0; half < 2; half++) begin : g_half
            localparam int GATE = 32*quarter + 8*sram + 2*row + half;

            assign store_clock[e][GATE] =
              dut.gen_engine[e].u_engine.u_tile_out.g_quarter[quarter].g_sram[sram].g_row[row].g_half[half].gclk;

            initial store_edges[e][GATE] = 0;
            always @(posedge store_clock[e][GATE]) store_edges[e][GATE]++;
          end
        end
      end
    end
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
  int output_order[$];               // engine of each frame not yet out, in arrival order

  // reads, by pass of each engine
  typedef struct {
    int pass;                        // pass count of the engine since reset
    bit buffer;
    int ext_reads [NUM_EXT_SRAMS];
  } pass_reads_t;

  int ch_reads [NUM_ENGINES];        // since reset
  bit pass_buffer [NUM_ENGINES];
  int pass_ext_reads [NUM_ENGINES][NUM_EXT_SRAMS];
  bit [TILES-1:0] pass_ext_seen [NUM_ENGINES][NUM_EXT_SRAMS];
  pass_reads_t read_passes [NUM_ENGINES][$];

  // store loads
  int vectors [NUM_ENGINES];         // since reset
  bit vector_pending [NUM_ENGINES];  // a vector was delivered in the last cycle
  int vector_index [NUM_ENGINES];
  int last_store_edges [NUM_ENGINES][GATES];
  int pass_loads [NUM_ENGINES][GATES];

  // writes
  typedef struct {
    int beat;
    logic [23:0] values;
  } frame_beat_t;

  frame_beat_t ch_beats [NUM_ENGINES][$];   // accepted frame beats not yet written
  bit ch_buffer [NUM_ENGINES];
  bit written_buffers [NUM_ENGINES][$];     // buffer of each written frame not yet closed
  int ext_writes [NUM_ENGINES][NUM_EXT_SRAMS][int];              // by pass since reset
  bit [TILES-1:0] ext_written [NUM_ENGINES][NUM_EXT_SRAMS][int];

  // totals
  int frames_checked [NUM_ENGINES];
  int passes_expected [NUM_ENGINES];
  int store_passes_checked [NUM_ENGINES];
  longint ext_reads_checked [NUM_ENGINES];
  longint ch_reads_checked [NUM_ENGINES];
  longint loads_checked [NUM_ENGINES];
  longint ch_writes_checked [NUM_ENGINES];
  longint ext_writes_checked [NUM_ENGINES];
  int quiet_last_passes [NUM_ENGINES];
  int written_last_passes [NUM_ENGINES];

  function automatic void fail(string check, string why);
    if (failed) return;
    failed = 1;
    $display("ACCESS BENCH FAIL case %s cycle %0d [%s]: %s", case_name, cycle, check, why);
    $error("%s", why);
    $finish;
  endfunction

  function automatic void clear_engines();
    output_order.delete();
    packet_open = 0;
    next_engine = 0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      ch_reads[e] = 0;
      read_passes[e].delete();
      vectors[e] = 0;
      vector_pending[e] = 0;
      ch_beats[e].delete();
      written_buffers[e].delete();
      for (int s = 0; s < NUM_EXT_SRAMS; s++) begin
        ext_writes[e][s].delete();
        ext_written[e][s].delete();
      end
      for (int g = 0; g < GATES; g++) pass_loads[e][g] = 0;
    end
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
    if (!packet_cfg) ch_beats[next_engine].push_back('{beat: packet_beat, values: in_data});
    last = packet_cfg ? CFG_BEATS - 1 : FRAME_BEATS - 1;
    if (eop || packet_beat == last) begin
      if (eop && packet_beat == last && !packet_cfg) begin
        output_order.push_back(next_engine);
        next_engine = !next_engine;
      end
      packet_open = 0;
    end
  endfunction

  // FRAME CHECK
  // A status word closes its frame. The frame ran two passes an iteration, row pass first, and
  // its passes are the oldest ones of its engine not yet given to a frame.
  function automatic void check_frame(int e, int iterations, bit stopped);
    pass_reads_t record;
    int expected;
    int writes;
    bit buffer;
    bit last;
    if (iterations < 1 || iterations > 4) begin
      fail("extrinsic reads", $sformatf("status word %08h gives %0d iterations", out_data, iterations));
      return;
    end
    if (read_passes[e].size() < 2 * iterations) begin
      fail("extrinsic reads", $sformatf("engine %0d frame %0d ended after %0d iterations but read only %0d whole passes",
                                        e, frames_checked[e], iterations, read_passes[e].size()));
      return;
    end
    for (int p = 0; p < 2 * iterations; p++) begin
      record = read_passes[e].pop_front();
      if (p == 0) buffer = record.buffer;
      if (p == 0 && record.pass % 2 != 0)
        fail("extrinsic reads", $sformatf("engine %0d frame %0d starts with a column pass", e, frames_checked[e]));
      if (record.buffer != buffer)
        fail("extrinsic reads", $sformatf("engine %0d frame %0d pass %0d reads frame buffer %0d, its first pass read %0d",
                                          e, frames_checked[e], p, record.buffer, buffer));
      expected = p == 0 ? FIRST_PASS_EXT_READS : LATER_PASS_EXT_READS;
      for (int s = 0; s < NUM_EXT_SRAMS; s++) begin
        if (record.ext_reads[s] != expected)
          fail("extrinsic reads", $sformatf("engine %0d frame %0d pass %0d (%s) read extrinsic SRAM %0d %0d times, expected %0d",
                                            e, frames_checked[e], p, p % 2 ? "column" : "row", s, record.ext_reads[s], expected));
        ext_reads_checked[e] += record.ext_reads[s];
      end

      // extrinsic writes
      last = p == 2 * iterations - 1;
      expected = last && !stopped ? LAST_PASS_EXT_WRITES : PASS_EXT_WRITES;
      for (int s = 0; s < NUM_EXT_SRAMS; s++) begin
        writes = ext_writes[e][s].exists(record.pass) ? ext_writes[e][s][record.pass] : 0;
        if (writes != expected)
          fail("extrinsic writes", $sformatf("engine %0d frame %0d pass %0d (%s%s) wrote extrinsic SRAM %0d %0d times, expected %0d",
                                             e, frames_checked[e], p, p % 2 ? "column" : "row",
                                             last ? (stopped ? ", last, stopped early" : ", last") : "", s, writes, expected));
        ext_writes_checked[e] += writes;
        ext_writes[e][s].delete(record.pass);
        ext_written[e][s].delete(record.pass);
      end
      if (last && expected == 0) quiet_last_passes[e]++;
      if (last && expected != 0) written_last_passes[e]++;
    end

    // channel buffer
    if (written_buffers[e].size() == 0)
      fail("channel writes", $sformatf("engine %0d frame %0d was decoded but never written whole", e, frames_checked[e]));
    else if (written_buffers[e].pop_front() != buffer)
      fail("channel writes", $sformatf("engine %0d frame %0d reads frame buffer %0d, not the one it was written into",
                                       e, frames_checked[e], buffer));
    frames_checked[e]++;
    passes_expected[e] += 2 * iterations;
  endfunction

  // OUTPUT WORD
  function automatic void take_word();
    int e;
    if (!out_status) return;
    if (output_order.size() == 0) begin
      fail("frames", $sformatf("status word %08h with no frame outstanding", out_data));
      return;
    end
    e = output_order.pop_front();
    if (out_data[24] !== 1'(e)) fail("frames", $sformatf("status word %08h names engine %0d, expected %0d", out_data, out_data[24], e));
    check_frame(e, int'(out_data[22:20]), out_data[23]);
  endfunction

  // READ CHECK
  // Sampled in the cycle before the edge at which the macros take the read.
  function automatic void check_reads(int e);
    bit ch_read;
    bit ext_read;
    int tile;
    int pass;
    logic [6:0] expected_tile;
    pass_reads_t record;

    for (int k = 0; k < NUM_CH_SRAMS; k++) begin
      if ($isunknown({ch_men[e][k], ch_ren[e][k]}))
        fail("channel reads", $sformatf("engine %0d channel SRAM %0d read enables are unknown", e, k));
      if (ch_men[e][k] !== ch_ren[e][k] || ch_men[e][k] !== ch_men[e][0] || ch_addr[e][k] !== ch_addr[e][0])
        fail("channel reads", $sformatf("engine %0d channel SRAM %0d read port differs from SRAM 0", e, k));
    end
    ch_read = ch_men[e][0];

    tile = ch_reads[e] % TILES;
    pass = ch_reads[e] / TILES;
    if (pass % 2 == 0) expected_tile = 7'(GROUPS * (tile / GROUPS) + tile % GROUPS);
    else expected_tile = 7'(GROUPS * (tile % BANDS) + tile / BANDS);

    if (ch_read) begin
      if (ch_addr[e][0][6:0] !== expected_tile)
        fail("channel reads", $sformatf("engine %0d pass %0d read %0d is at tile %0d, expected %0d",
                                        e, pass, tile, ch_addr[e][0][6:0], expected_tile));
      if (tile == 0) begin
        pass_buffer[e] = ch_addr[e][0][7];
        for (int s = 0; s < NUM_EXT_SRAMS; s++) begin
          pass_ext_reads[e][s] = 0;
          pass_ext_seen[e][s] = '0;
        end
      end else if (ch_addr[e][0][7] !== pass_buffer[e]) begin
        fail("channel reads", $sformatf("engine %0d pass %0d changes frame buffer at read %0d", e, pass, tile));
      end
    end

    for (int s = 0; s < NUM_EXT_SRAMS; s++) begin
      if ($isunknown({ext_men[e][s], ext_ren[e][s]}))
        fail("extrinsic reads", $sformatf("engine %0d extrinsic SRAM %0d read enables are unknown", e, s));
      if (ext_men[e][s] !== ext_ren[e][s])
        fail("extrinsic reads", $sformatf("engine %0d extrinsic SRAM %0d has B_MEN %b and B_REN %b", e, s, ext_men[e][s], ext_ren[e][s]));
      ext_read = ext_men[e][s] | ext_ren[e][s];
      if (!ext_read) continue;
      if (!ch_read) begin
        fail("extrinsic reads", $sformatf("engine %0d extrinsic SRAM %0d read at %0d in a cycle with no tile read",
                                          e, s, ext_addr[e][s]));
        continue;
      end
      if (ext_addr[e][s] !== {1'b0, expected_tile})
        fail("extrinsic reads", $sformatf("engine %0d extrinsic SRAM %0d read at %0d with tile %0d", e, s, ext_addr[e][s], expected_tile));
      if (pass_ext_seen[e][s][expected_tile])
        fail("extrinsic reads", $sformatf("engine %0d extrinsic SRAM %0d read tile %0d twice in pass %0d", e, s, expected_tile, pass));
      pass_ext_seen[e][s][expected_tile] = 1'b1;
      pass_ext_reads[e][s]++;
    end

    if (!ch_read) return;
    ch_reads[e]++;
    ch_reads_checked[e]++;
    if (tile == TILES - 1) begin
      record.pass = pass;
      record.buffer = pass_buffer[e];
      for (int s = 0; s < NUM_EXT_SRAMS; s++) record.ext_reads[s] = pass_ext_reads[e][s];
      read_passes[e].push_back(record);
    end
  endfunction

  // WRITE CHECK
  // Sampled in the cycle before the edge at which the macros take the write. An extrinsic write
  // belongs to the pass of the last vector delivered, since a pass's first write follows its
  // third vector and its last one leaves long before the next pass's first vector.
  function automatic void check_writes(int e);
    frame_beat_t beat;
    int lane;
    int pass;
    logic [31:0] mask;

    // channel SRAMs
    for (int k = 0; k < NUM_CH_SRAMS; k++) begin
      if ($isunknown({ch_wmen[e][k], ch_wwen[e][k]}))
        fail("channel writes", $sformatf("engine %0d channel SRAM %0d write enables are unknown", e, k));
      if (ch_wmen[e][k] !== ch_wwen[e][k] || ch_wmen[e][k] !== ch_wmen[e][0] || ch_waddr[e][k] !== ch_waddr[e][0]
          || ch_wmask[e][k] !== ch_wmask[e][0])
        fail("channel writes", $sformatf("engine %0d channel SRAM %0d write port differs from SRAM 0", e, k));
    end
    if (ch_wmen[e][0]) begin
      if (ch_beats[e].size() == 0) begin
        fail("channel writes", $sformatf("engine %0d channel SRAMs written at %0d with no frame beat outstanding", e, ch_waddr[e][0]));
        return;
      end
      beat = ch_beats[e].pop_front();
      lane = beat.beat / 8 % 4;
      mask = 32'hFF << 8 * lane;
      if (ch_waddr[e][0][6:0] !== {4'(beat.beat / 32), 3'(beat.beat % 8)} || ch_wmask[e][0] !== mask)
        fail("channel writes", $sformatf("engine %0d frame beat %0d written at %0d with mask %08h, expected tile %0d mask %08h",
                                         e, beat.beat, ch_waddr[e][0], ch_wmask[e][0], {4'(beat.beat / 32), 3'(beat.beat % 8)}, mask));
      for (int k = 0; k < NUM_CH_SRAMS; k++) begin
        for (int c = 0; c < 8; c++) begin
          if (ch_wdata[e][k][8*lane + c] !== beat.values[3*c + k])
            fail("channel writes", $sformatf("engine %0d frame beat %0d value %0d bit %0d written as %b", e, beat.beat, c, k,
                                             ch_wdata[e][k][8*lane + c]));
        end
      end
      if (beat.beat == 0) ch_buffer[e] = ch_waddr[e][0][7];
      else if (ch_waddr[e][0][7] !== ch_buffer[e])
        fail("channel writes", $sformatf("engine %0d frame beat %0d changes frame buffer", e, beat.beat));
      if (beat.beat == FRAME_BEATS - 1) written_buffers[e].push_back(ch_buffer[e]);
      ch_writes_checked[e]++;
    end

    // extrinsic SRAMs
    for (int s = 0; s < NUM_EXT_SRAMS; s++) begin
      if ($isunknown({ext_wmen[e][s], ext_wwen[e][s]}))
        fail("extrinsic writes", $sformatf("engine %0d extrinsic SRAM %0d write enables are unknown", e, s));
      if (ext_wmen[e][s] !== ext_wwen[e][s])
        fail("extrinsic writes", $sformatf("engine %0d extrinsic SRAM %0d has A_MEN %b and A_WEN %b", e, s, ext_wmen[e][s], ext_wwen[e][s]));
      if (!ext_wmen[e][s]) continue;
      if (vectors[e] == 0) begin
        fail("extrinsic writes", $sformatf("engine %0d extrinsic SRAM %0d written at %0d before any vector", e, s, ext_waddr[e][s]));
        continue;
      end
      pass = (vectors[e] - 1) / VECTORS;
      if (ext_wmask[e][s] !== '1 || ext_waddr[e][s][7] !== 1'b0)
        fail("extrinsic writes", $sformatf("engine %0d extrinsic SRAM %0d written at %0d with mask %08h", e, s, ext_waddr[e][s], ext_wmask[e][s]));
      if (!ext_writes[e][s].exists(pass)) begin
        ext_writes[e][s][pass] = 0;
        ext_written[e][s][pass] = '0;
      end
      if (ext_written[e][s][pass][ext_waddr[e][s][6:0]])
        fail("extrinsic writes", $sformatf("engine %0d extrinsic SRAM %0d word %0d written twice in pass %0d", e, s, ext_waddr[e][s], pass));
      ext_written[e][s][pass][ext_waddr[e][s][6:0]] = 1'b1;
      ext_writes[e][s][pass]++;
    end
  endfunction

  // STORE CHECK
  // A gate must open at exactly the edges at which a vector is delivered to its words, which are
  // the edges that follow the cycles with vector_valid high.
  function automatic bit gate_expected(bit column, int index, int gate);
    int quarter = gate / 32;
    int row = (gate / 2) % 4;
    int half = gate % 2;
    int band;
    if (column) return quarter == (index % COLUMNS_PER_GROUP) / 2 && half == index % 2;
    band = index / ROWS_PER_BAND;
    return quarter / 2 == band % 2 && row == index % ROWS_PER_BAND;
  endfunction

  function automatic void check_store(int e);
    int edges;
    int gates_loaded;
    bit column;
    bit expected;
    int index;
    int pass;
    string what;

    if ($isunknown(store_clock[e]))
      fail("store loads", $sformatf("engine %0d store gate clocks are unknown", e));

    column = ((vectors[e] - 1) / VECTORS) % 2 == 1;
    index = vector_index[e];
    what = !vector_pending[e] ? "an edge with no vector" :
           column ? $sformatf("column %0d of group %0d", index % COLUMNS_PER_GROUP, index / COLUMNS_PER_GROUP) :
                    $sformatf("row %0d of band %0d", index % ROWS_PER_BAND, index / ROWS_PER_BAND);
    gates_loaded = 0;
    for (int g = 0; g < GATES; g++) begin
      edges = store_edges[e][g] - last_store_edges[e][g];
      last_store_edges[e][g] = store_edges[e][g];
      if (!checking) continue;
      expected = vector_pending[e] && gate_expected(column, index, g);
      if (edges > 1 || (edges == 1 && !expected))
        fail("store loads", $sformatf("engine %0d store gate quarter %0d SRAM %0d row %0d nibble column %0d loaded at %s",
                                      e, g / 32, (g / 8) % 4, (g / 2) % 4, g % 2, what));
      if (edges == 0 && expected)
        fail("store loads", $sformatf("engine %0d store gate quarter %0d SRAM %0d row %0d nibble column %0d missed %s",
                                      e, g / 32, (g / 8) % 4, (g / 2) % 4, g % 2, what));
      if (edges == 1) begin
        pass_loads[e][g]++;
        gates_loaded++;
      end
    end
    loads_checked[e] += gates_loaded;
    if (vector_pending[e] && gates_loaded != GATES_PER_VECTOR)
      fail("store loads", $sformatf("engine %0d %s loaded %0d store gates, expected %0d", e, what, gates_loaded, GATES_PER_VECTOR));

    // whole pass
    if (vector_pending[e] && index == VECTORS - 1) begin
      for (int g = 0; g < GATES; g++) begin
        if (pass_loads[e][g] != LOADS_PER_PASS)
          fail("store loads", $sformatf("engine %0d store gate %0d loaded %0d times in a %s pass, expected %0d",
                                        e, g, pass_loads[e][g], column ? "column" : "row", LOADS_PER_PASS));
        pass_loads[e][g] = 0;
      end
      store_passes_checked[e]++;
    end

    // vector of this cycle
    vector_pending[e] = 0;
    if (!checking) return;
    if ($isunknown(vector_valid[e])) begin
      fail("store loads", $sformatf("engine %0d vector_valid is unknown", e));
      return;
    end
    if (!vector_valid[e]) return;
    index = vectors[e] % VECTORS;
    pass = vectors[e] / VECTORS;
    column = pass % 2 == 1;
    if (vector_slot[e] !== 3'(column ? index % COLUMNS_PER_GROUP : index % ROWS_PER_BAND))
      fail("store loads", $sformatf("engine %0d vector %0d of pass %0d has slot %0d", e, index, pass, vector_slot[e]));
    if (ch_reads[e] == 0 || (ch_reads[e] - 1) / TILES != pass)
      fail("store loads", $sformatf("engine %0d vector %0d of pass %0d arrives while the SRAMs read pass %0d",
                                    e, index, pass, (ch_reads[e] - 1) / TILES));
    vector_pending[e] = 1;
    vector_index[e] = index;
    vectors[e]++;
  endfunction

  // CYCLE
  // Inputs change an eighth of a period after the rising edge, and the SRAM pins and gated clocks
  // are sampled at five eighths, so each sample sees exactly one edge of clk.
  task automatic next_cycle();
    bit out_taken;
    bit reset_start;
    @(posedge clk);
    #(period_ns / 8.0);
    cycle++;
    if (!rst_n && next_rst_n) checking = 1;
    reset_start = rst_n && !next_rst_n;
    rst_n = next_rst_n;
    in_valid = next_in_valid;
    {in_cfg, in_sop, in_eop, in_data} = next_in_beat;

    #(period_ns / 2.0);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      check_store(e);
      if (checking) begin
        check_reads(e);
        check_writes(e);
      end
    end

    // The synchronized reset reaches the engines a few edges after rst_n falls, so the checks rest
    // from the sample after it falls to its release. This sample's edge came before the reset.
    if (reset_start) begin
      clear_engines();
      checking = 0;
    end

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
    if (cycle - last_progress > WATCHDOG_CYCLES) fail("frames", $sformatf("watchdog: no progress for %0d cycles", WATCHDOG_CYCLES));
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
      $display("engine %0d: %0d frames, %0d passes, %0d channel and %0d extrinsic reads, %0d store loads checked",
               e, frames_checked[e], store_passes_checked[e], ch_reads_checked[e], ext_reads_checked[e], loads_checked[e]);
      $display("engine %0d: %0d channel and %0d extrinsic writes checked, %0d last passes without writes, %0d stopped early",
               e, ch_writes_checked[e], ext_writes_checked[e], quiet_last_passes[e], written_last_passes[e]);
      if (ch_beats[e].size() != 0 || written_buffers[e].size() != 0)
        fail("channel writes", $sformatf("engine %0d has %0d frame beats not written and %0d written frames not decoded",
                                         e, ch_beats[e].size(), written_buffers[e].size()));
      for (int s = 0; s < NUM_EXT_SRAMS; s++) begin
        if (ext_writes[e][s].num() != 0)
          fail("extrinsic writes", $sformatf("engine %0d extrinsic SRAM %0d has writes in passes that no frame accounts for", e, s));
      end
      if (frames_checked[e] == 0) fail("frames", $sformatf("engine %0d decoded no frame", e));
      if (read_passes[e].size() != 0 || ch_reads[e] % TILES != 0)
        fail("extrinsic reads", $sformatf("engine %0d read passes that no frame accounts for", e));
      if (store_passes_checked[e] != passes_expected[e] || vectors[e] != VECTORS * passes_expected[e])
        fail("store loads", $sformatf("engine %0d delivered %0d vectors in %0d passes, expected %0d passes",
                                      e, vectors[e], store_passes_checked[e], passes_expected[e]));
    end
    if (failed) return;
    $display("ACCESS BENCH PASS case %s", case_name);
    $finish;
  endtask

  // MAIN
  initial begin
    logic [31:0] word;
    int fd;

    if (!$value$plusargs("case=%s", case_name)) fail("setup", "no +case=NAME given");
    foreach (in_words[i]) in_words[i] = {4'hE, 28'h0};
    fd = $fopen({"tests/cases/", case_name, ".in.hex"}, "r");
    if (fd == 0) fail("setup", $sformatf("cannot open tests/cases/%s.in.hex", case_name));
    else $fclose(fd);
    $readmemh({"tests/cases/", case_name, ".in.hex"}, in_words);

    // Nothing is checked before the first reset has ended.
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
        default: fail("setup", $sformatf("input word %0d has a command %h that this testbench does not take", ip, word[31:28]));
      endcase
    end
  end

endmodule
