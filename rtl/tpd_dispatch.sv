// Input dispatcher: port registers, flow control and frame buffer fill.
module tpd_dispatch
  import tpd_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear_n,   // synchronous clear of in_ready

  // input stream
  input  logic [23:0]            in_data,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_sop,
  input  logic                   in_eop,
  input  logic                   in_cfg,

  // frame buffers of the engines
  input  logic [NUM_ENGINES-1:0] buf_free,
  input  logic [NUM_ENGINES-1:0] buf_index,
  output logic [NUM_ENGINES-1:0] ch_wr_en,
  output logic [7:0]             ch_wr_addr,
  output logic [1:0]             ch_wr_row,
  output logic [23:0]            ch_wr_values,
  output logic [NUM_ENGINES-1:0] frame_load,
  output logic                   frame_load_index,
  output frame_cfg_t             frame_load_cfg,
  output logic [6:0]             frame_load_drops
);

  logic                   in_ready_q;
  logic                   beat_valid_q;
  logic                   beat_sop_q;
  logic                   beat_eop_q;
  logic                   beat_cfg_q;
  logic [23:0]            beat_data_q;

  logic                   frame_start;
  logic                   frame_write;
  logic [8:0]             frame_beat;
  logic                   frame_done;
  logic                   open_next;
  logic                   frame_last_next;
  frame_cfg_t             cfg_current;
  logic [6:0]             drop_count;

  logic [NUM_ENGINES-1:0] buf_free_q;
  logic [NUM_ENGINES-1:0] buf_index_q;
  logic [NUM_ENGINES-1:0] pending_q;
  logic [NUM_ENGINES-1:0] pending_index_q;
  logic [NUM_ENGINES-1:0] load_now;
  logic [NUM_ENGINES-1:0] load_seen;
  logic [NUM_ENGINES-1:0] pending_n;
  logic [NUM_ENGINES-1:0] free_n;

  logic                   next_engine_q;
  logic                   next_engine_n;
  logic                   free_next;
  logic                   free_after;
  logic                   claim_index;
  logic                   claimed_q;
  logic                   frame_buffer;
  frame_cfg_t             frame_cfg_q;
  logic [15:0]            seq_q;

  logic                   last_beat_in;
  logic                   in_ready_n;

  logic [NUM_ENGINES-1:0] ch_wr_en_q;
  logic [7:0]             ch_wr_addr_q;
  logic [1:0]             ch_wr_row_q;
  logic [23:0]            ch_wr_values_q;
  logic                   done_q;
  logic                   load_engine_q;
  logic [NUM_ENGINES-1:0] frame_load_q;
  logic                   frame_load_index_q;
  frame_cfg_t             frame_load_cfg_q;
  logic [6:0]             frame_load_drops_q;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_sop_q <= 1'b0;
      beat_eop_q <= 1'b0;
      beat_cfg_q <= 1'b0;
    end else begin
      beat_valid_q <= in_valid & in_ready_q;
      beat_sop_q <= in_sop;
      beat_eop_q <= in_eop;
      beat_cfg_q <= in_cfg;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= in_data;
  end

  // PARSER
  tpd_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid_q),
    .beat_data(beat_data_q),
    .beat_sop(beat_sop_q),
    .beat_eop(beat_eop_q),
    .beat_cfg(beat_cfg_q),
    .frame_start(frame_start),
    .frame_write(frame_write),
    .frame_beat(frame_beat),
    .frame_done(frame_done),
    .open_next(open_next),
    .frame_last_next(frame_last_next),
    .cfg_current(cfg_current),
    .drop_count(drop_count)
  );

  // ENGINE BUFFER STATE
  // A loaded buffer is held as taken until the engine's registered status no
  // longer offers it, because that status follows frame_load only after the
  // engine's own latency. Reset values match the engines' reset state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_free_q <= '1;
      buf_index_q <= '0;
    end else begin
      buf_free_q <= buf_free;
      buf_index_q <= buf_index;
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_buffer_state
    assign load_now[e] = frame_done & (next_engine_q == 1'(e));
    assign load_seen[e] = ~buf_free_q[e] | (buf_index_q[e] != pending_index_q[e]);
    assign pending_n[e] = load_now[e] | (pending_q[e] & ~load_seen[e]);
    assign free_n[e] = buf_free_q[e] & ~pending_n[e];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      pending_index_q <= '0;
    end else begin
      pending_q <= pending_n;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (load_now[e]) begin
          pending_index_q[e] <= claimed_q;
        end
      end
    end
  end

  // ENGINE ALTERNATION
  if (NUM_ENGINES > 1) begin : gen_alternate
    assign next_engine_n = next_engine_q ^ frame_done;
    assign free_next = free_n[next_engine_n];
    assign free_after = free_n[~next_engine_n];
    assign claim_index = buf_index_q[next_engine_q];
  end else begin : gen_single
    assign next_engine_n = 1'b0;
    assign free_next = free_n[0];
    assign free_after = 1'b0;
    assign claim_index = buf_index_q[0];
  end

  // FLOW CONTROL
  // in_ready for the next cycle must also cover the beat taken at this edge,
  // which the parser has not seen yet. Only the last beat of a frame can
  // close a packet and leave the next engine without a free buffer, so that
  // one case looks at the pins.
  assign last_beat_in = in_valid & in_ready_q & in_eop & ~in_sop;
  assign in_ready_n = open_next ? ~(last_beat_in & frame_last_next & ~free_after) : free_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_engine_q <= 1'b0;
    end else begin
      next_engine_q <= next_engine_n;
    end
  end

  // in_ready takes a synchronous clear, so that it falls only right after a clock edge, in time
  // for the source.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= in_ready_n;
    end
  end

  assign in_ready = in_ready_q;

  // FRAME CLAIM
  // The frame takes its engine's free buffer and the configuration in
  // effect at its in_sop beat. No other frame can complete while it is open,
  // so the current sequence number is the one it will get.
  assign frame_buffer = frame_start ? claim_index : claimed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed_q <= 1'b0;
      frame_cfg_q <= CFG_RESET;
    end else if (frame_start) begin
      claimed_q <= claim_index;
      frame_cfg_q <= cfg_current;
      frame_cfg_q.seq <= seq_q;
    end
  end

  // CHANNEL WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_wr_en_q <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        ch_wr_en_q[e] <= frame_write & (next_engine_q == 1'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_write) begin
      ch_wr_addr_q <= {frame_buffer, frame_beat[8:5], frame_beat[2:0]};
      ch_wr_row_q <= frame_beat[4:3];
      ch_wr_values_q <= beat_data_q;
    end
  end

  assign ch_wr_en = ch_wr_en_q;
  assign ch_wr_addr = ch_wr_addr_q;
  assign ch_wr_row = ch_wr_row_q;
  assign ch_wr_values = ch_wr_values_q;

  // FRAME LOAD
  // frame_load follows the frame's last write by one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_q <= 16'd0;
      done_q <= 1'b0;
      load_engine_q <= 1'b0;
      frame_load_q <= '0;
      frame_load_index_q <= 1'b0;
      frame_load_cfg_q <= CFG_RESET;
      frame_load_drops_q <= 7'd0;
    end else begin
      done_q <= frame_done;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        frame_load_q[e] <= done_q & (load_engine_q == 1'(e));
      end
      if (frame_done) begin
        seq_q <= seq_q + 16'd1;
        load_engine_q <= next_engine_q;
        frame_load_index_q <= claimed_q;
        frame_load_cfg_q <= frame_cfg_q;
        frame_load_drops_q <= drop_count;
      end
    end
  end

  assign frame_load = frame_load_q;
  assign frame_load_index = frame_load_index_q;
  assign frame_load_cfg = frame_load_cfg_q;
  assign frame_load_drops = frame_load_drops_q;

endmodule
