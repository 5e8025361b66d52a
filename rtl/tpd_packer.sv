// Output packer: engine results in frame order as decoded-bit and status packets.
module tpd_packer
  import tpd_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear_n,   // synchronous clear of out_valid
  input  logic                              scan_en,

  // results of the engines
  input  logic [NUM_ENGINES-1:0]            res_valid,
  input  result_info_t [NUM_ENGINES-1:0]    res_info,
  output logic [4:0]                        res_rd_addr,
  input  logic [NUM_ENGINES-1:0][31:0]      res_rd_data,
  output logic [NUM_ENGINES-1:0]            res_release,

  // output stream
  output logic [31:0]                       out_data,
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic                              out_sop,
  output logic                              out_eop,
  output logic                              out_status
);

  typedef enum logic [1:0] {
    PACK_IDLE,
    PACK_READ,
    PACK_FLUSH
  } pack_state_t;

  logic                   data_clk;
  logic                   gate_enable_q;
  logic                   ready_next;
  logic                   start_next;

  logic [NUM_ENGINES-1:0] res_valid_q;
  logic [NUM_ENGINES-1:0] release_wait_q;
  logic [NUM_ENGINES-1:0] release_wait_n;
  logic [NUM_ENGINES-1:0] release_now;
  logic [NUM_ENGINES-1:0] res_release_q;

  pack_state_t            state_q;
  pack_state_t            state_n;
  logic                   engine_q;
  logic                   engine_n;
  logic                   engine_ready;
  result_info_t           engine_info;
  logic [31:0]            engine_word;
  logic                   start;
  logic                   finish;
  result_info_t           info_q;
  logic [4:0]             last_word_q;
  logic [4:0]             word_q;
  logic                   data_done_q;
  logic [4:0]             res_rd_addr_q;
  logic [1:0]             credit_q;
  logic                   issue;
  logic                   issue_data;
  logic                   issue_status;
  logic                   leave;
  logic [31:0]            status_word;

  logic                   a_valid_q;        // read issued
  logic                   a_status_q;
  logic                   a_sop_q;
  logic                   a_eop_q;
  logic                   b_valid_q;        // address registered in the engine
  logic                   b_status_q;
  logic                   b_sop_q;
  logic                   b_eop_q;
  logic                   c_valid_q;        // read word at the engine's output
  logic                   c_status_q;
  logic                   c_sop_q;
  logic                   c_eop_q;
  logic                   d_valid_q;        // word captured
  logic                   d_status_q;
  logic                   d_sop_q;
  logic                   d_eop_q;
  logic [31:0]            d_data_q;

  logic                   push;
  logic                   main_load;
  logic                   d_valid_n;
  logic                   out_valid_n;
  logic                   skid_valid_n;
  logic                   out_valid_q;
  logic                   out_sop_q;
  logic                   out_eop_q;
  logic                   out_status_q;
  logic [31:0]            out_data_q;
  logic                   skid_valid_q;
  logic                   skid_sop_q;
  logic                   skid_eop_q;
  logic                   skid_status_q;
  logic [31:0]            skid_data_q;

  // Last word of the decoded-bit packet, ceil(K_row * K_col / 32) - 1.
  function automatic logic [4:0] last_word(input logic [1:0] row_code, input logic [1:0] col_code);
    logic [4:0] result;
    case ({row_code, col_code})
      4'b0000: result = 5'd1;
      4'b0001: result = 5'd2;
      4'b0010: result = 5'd6;
      4'b0100: result = 5'd2;
      4'b0101: result = 5'd4;
      4'b0110: result = 5'd11;
      4'b1000: result = 5'd6;
      4'b1001: result = 5'd11;
      default: result = 5'd31;
    endcase
    return result;
  endfunction

  // DATA CLOCK GATE
  // The enable is a register loaded with the next state of what keeps the data registers busy:
  // a frame starting or under way, and a word in the capture, skid or output register.
  if (NUM_ENGINES > 1) begin : gen_ready_next
    assign ready_next = res_valid[engine_n] & ~release_wait_n[engine_n];
  end else begin : gen_ready_next_single
    assign ready_next = res_valid[0] & ~release_wait_n[0];
  end

  assign start_next = (state_n == PACK_IDLE) & ready_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= start_next | (state_n != PACK_IDLE) | d_valid_n | skid_valid_n | out_valid_n;
    end
  end

  tpd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable_q),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  // ENGINE STATUS
  // After a release the engine is not offered again until its registered
  // res_valid has been seen low, whatever the engine's own latency.
  assign release_wait_n = release_now | (release_wait_q & res_valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= '0;
      release_wait_q <= '0;
      res_release_q <= '0;
    end else begin
      res_valid_q <= res_valid;
      release_wait_q <= release_wait_n;
      res_release_q <= release_now;
    end
  end

  assign res_release = res_release_q;

  if (NUM_ENGINES > 1) begin : gen_alternate
    assign engine_ready = res_valid_q[engine_q] & ~release_wait_q[engine_q];
    assign engine_info = res_info[engine_q];
    assign engine_word = res_rd_data[engine_q];
  end else begin : gen_single
    assign engine_ready = res_valid_q[0] & ~release_wait_q[0];
    assign engine_info = res_info[0];
    assign engine_word = res_rd_data[0];
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_release
    assign release_now[e] = finish & (engine_q == 1'(e));
  end

  // FRAME SEQUENCE
  // Frames are taken from engine 0, 1, 0, ... as the dispatcher loads them.
  // A frame ends when its status word reaches the capture register.
  assign start = (state_q == PACK_IDLE) & engine_ready;
  assign finish = (state_q == PACK_FLUSH) & c_valid_q & c_status_q;

  always_comb begin
    state_n = state_q;
    engine_n = engine_q;
    case (state_q)
      PACK_IDLE: begin
        if (start) begin
          state_n = PACK_READ;
        end
      end
      PACK_READ: begin
        if (issue_status) begin
          state_n = PACK_FLUSH;
        end
      end
      default: begin
        if (finish) begin
          state_n = PACK_IDLE;
          engine_n = (NUM_ENGINES > 1) ? ~engine_q : 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= PACK_IDLE;
      engine_q <= 1'b0;
    end else begin
      state_q <= state_n;
      engine_q <= engine_n;
    end
  end

  always_ff @(posedge data_clk) begin
    if (start) begin
      info_q <= engine_info;
      last_word_q <= last_word(engine_info.row_code, engine_info.col_code);
    end
  end

  // READ ISSUE
  // Every issued word owns one of three places (capture, skid and output
  // registers) until it leaves the block, so a captured word always has room.
  assign issue = (state_q == PACK_READ) & (credit_q != 2'd0);
  assign issue_data = issue & ~data_done_q;
  assign issue_status = issue & data_done_q;
  assign leave = out_valid_q & out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= 5'd0;
      data_done_q <= 1'b0;
      res_rd_addr_q <= 5'd0;
      credit_q <= 2'd3;
    end else begin
      credit_q <= credit_q - 2'(issue) + 2'(leave);
      if (start) begin
        word_q <= 5'd0;
        data_done_q <= 1'b0;
      end else if (issue_data) begin
        word_q <= word_q + 5'd1;
        data_done_q <= (word_q == last_word_q);
        res_rd_addr_q <= word_q;
      end
    end
  end

  assign res_rd_addr = res_rd_addr_q;

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_status_q <= 1'b0;
      a_sop_q <= 1'b0;
      a_eop_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_status_q <= 1'b0;
      b_sop_q <= 1'b0;
      b_eop_q <= 1'b0;
      c_valid_q <= 1'b0;
      c_status_q <= 1'b0;
      c_sop_q <= 1'b0;
      c_eop_q <= 1'b0;
    end else begin
      a_valid_q <= issue;
      a_status_q <= issue_status;
      a_sop_q <= issue_status | (issue_data & (word_q == 5'd0));
      a_eop_q <= issue_status | (issue_data & (word_q == last_word_q));
      b_valid_q <= a_valid_q;
      b_status_q <= a_status_q;
      b_sop_q <= a_sop_q;
      b_eop_q <= a_eop_q;
      c_valid_q <= b_valid_q;
      c_status_q <= b_status_q;
      c_sop_q <= b_sop_q;
      c_eop_q <= b_eop_q;
    end
  end

  assign status_word = {info_q.drops, engine_q, info_q.early_stopped, info_q.iterations, info_q.col_code, info_q.row_code, info_q.seq};

  always_ff @(posedge data_clk) begin
    if (c_valid_q) begin
      d_data_q <= c_status_q ? status_word : engine_word;
      d_status_q <= c_status_q;
      d_sop_q <= c_sop_q;
      d_eop_q <= c_eop_q;
    end
  end

  // OUTPUT SKID BUFFER
  // out_ready only selects what the output and skid registers load.
  assign push = d_valid_q & ~skid_valid_q;
  assign main_load = ~out_valid_q | out_ready;
  assign d_valid_n = c_valid_q | (d_valid_q & ~push);
  assign out_valid_n = main_load ? skid_valid_q | d_valid_q : out_valid_q;
  assign skid_valid_n = main_load ? 1'b0 : skid_valid_q | push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      d_valid_q <= d_valid_n;
      skid_valid_q <= skid_valid_n;
    end
  end

  // out_valid takes a synchronous clear, so that it falls only right after a clock edge, in time
  // for the receiver.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_n;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= 32'd0;
      out_sop_q <= 1'b0;
      out_eop_q <= 1'b0;
      out_status_q <= 1'b0;
    end else if (main_load) begin
      if (skid_valid_q) begin
        out_data_q <= skid_data_q;
        out_sop_q <= skid_sop_q;
        out_eop_q <= skid_eop_q;
        out_status_q <= skid_status_q;
      end else if (d_valid_q) begin
        out_data_q <= d_data_q;
        out_sop_q <= d_sop_q;
        out_eop_q <= d_eop_q;
        out_status_q <= d_status_q;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (push && !main_load) begin
      skid_data_q <= d_data_q;
      skid_sop_q <= d_sop_q;
      skid_eop_q <= d_eop_q;
      skid_status_q <= d_status_q;
    end
  end

  assign out_data = out_data_q;
  assign out_valid = out_valid_q;
  assign out_sop = out_sop_q;
  assign out_eop = out_eop_q;
  assign out_status = out_status_q;

endmodule
