// Shifts a pseudo-random pattern through every scan chain of the netlist and checks what leaves each scan_out.
module tpd_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 64;      // shifted beyond the longest chain
  localparam int RESET_CYCLES = 4;
  localparam real PERIOD_NS = 40.0;      // scan clock of the shift constraints

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic in_ready;
  logic [31:0] out_data;
  logic out_valid;
  logic out_sop;
  logic out_eop;
  logic out_status;

  tpd dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .in_data(24'h000000), .in_valid(1'b0), .in_ready(in_ready), .in_sop(1'b0), .in_eop(1'b0), .in_cfg(1'b0),
    .out_data(out_data), .out_valid(out_valid), .out_ready(1'b0), .out_sop(out_sop), .out_eop(out_eop),
    .out_status(out_status)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CHAIN FILE
  // One line a chain from the chain tracer: number, length, inversion parity and reset image (last flop first).
  int length [CHAINS];
  bit inverting [CHAINS];
  string image [CHAINS];

  task automatic read_chains(string path, int length_offset);
    int file;
    int chain;
    int chain_length;
    int parity;
    string bits;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN SHIFT FAIL: cannot open chain file %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d %s", chain, chain_length, parity, bits) != 4 || chain != line
          || bits.len() != chain_length)
        $fatal(1, "SCAN SHIFT FAIL: line %0d of %s is not chain %0d", line + 1, path, line);
      length[chain] = chain_length + length_offset;
      inverting[chain] = parity[0];
      image[chain] = bits;
    end
    $fclose(file);
  endtask

  // PATTERN
  // A 16-bit maximal LFSR a chain, each from its own seed, so no stretch of a chain's input repeats within a run.
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT AND CHECK
  logic [15:0] state [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int image_checked [CHAINS];
  int image_mismatches [CHAINS];
  int first_fault [CHAINS];

  function automatic void note_fault(int chain, int cycle);
    if (first_fault[chain] < 0) first_fault[chain] = cycle;
  endfunction

  initial begin
    string chain_file;
    int length_offset;
    int cycles;
    int failed;

    length_offset = 0;
    cycles = 0;
    failed = 0;
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    void'($value$plusargs("length_offset=%d", length_offset));
    read_chains(chain_file, length_offset);
    foreach (length[chain]) begin
      if (length[chain] + EXTRA_CYCLES > cycles) cycles = length[chain] + EXTRA_CYCLES;
      state[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      if (state[chain] == 0) state[chain] = 16'h0001;
      first_fault[chain] = -1;
    end

    // Reset with the shift enable high, released between clock edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Cycle m drives bit m of each chain's pattern, which the first flop takes at the next rising edge. In cycle m
    // scan_out shows the reset image while m is below the chain's length and bit m - length after that.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (state[chain]) begin
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
        state[chain] = lfsr_step(state[chain]);
      end
      #(PERIOD_NS / 4);
      foreach (length[chain]) begin
        logic bit_out;
        bit_out = scan_out[chain];
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(bit_out)) begin
            unknowns[chain]++;
            note_fault(chain, cycle);
          end else if (bit_out !== (sent[chain][cycle - length[chain]] ^ inverting[chain])) begin
            mismatches[chain]++;
            note_fault(chain, cycle);
          end
        end else if (cycle < image[chain].len() && image[chain][cycle] != "x") begin
          image_checked[chain]++;
          if (bit_out !== logic'(image[chain][cycle] == "1")) begin
            image_mismatches[chain]++;
            note_fault(chain, cycle);
          end
        end
      end
      @(posedge clk);
      #(PERIOD_NS / 4);
    end

    // REPORT
    foreach (length[chain]) begin
      bit pass;
      pass = compared[chain] >= EXTRA_CYCLES && mismatches[chain] == 0 && unknowns[chain] == 0
             && image_mismatches[chain] == 0;
      $display("chain %2d  length %4d  %s  %0d bits compared, %0d wrong, %0d unknown  reset image %0d bits, %0d wrong%s  %s",
               chain, length[chain], inverting[chain] ? "inverting" : "non-inverting", compared[chain],
               mismatches[chain], unknowns[chain], image_checked[chain], image_mismatches[chain],
               first_fault[chain] >= 0 ? $sformatf("  first fault in cycle %0d", first_fault[chain]) : "",
               pass ? "PASS" : "FAIL");
      if (!pass) failed++;
    end
    if (failed > 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end
endmodule
