// Frame queue, pass sequencing, read addresses and early stop of one engine.
module tpd_iter_ctrl
  import tpd_pkg::*;
(
  input  logic clk,                    // free-running, for the frame queue
  input  logic eng_clk,
  input  logic rst_n,

  // FRAME BUFFERS
  output logic buf_free,
  output logic buf_index,
  input  logic frame_load,
  input  logic frame_load_index,
  input  frame_cfg_t frame_load_cfg,
  input  logic [6:0] frame_load_drops,
  output logic clock_enable,           // the engine clock runs in the next cycle

  // RESULT
  output logic res_valid,
  output result_info_t res_info,
  input  logic res_release,

  // READS
  output logic ch_rd_en,
  output logic [7:0] ch_rd_addr,
  output logic ext_rd_en,
  output logic [7:0] ext_rd_addr,
  output logic group_first_read,
  output logic [3:0] read_tile,        // tile within the group
  output logic [1:0] read_rotation,    // band mod 4

  // PASS
  output logic pass_column,
  output logic pass_first,
  output logic pass_last,              // the frame's last pass, whose extrinsic values nothing reads
  output logic [2:0] pass_scale,
  output logic [1:0] pass_code,
  output logic [2:0] beta,
  output logic [1:0] row_code,
  output logic [1:0] col_code,
  input  logic pass_done,              // last write of the pass issued this cycle
  input  logic vector_valid,
  input  logic vector_disagree
);

  // FRAME QUEUE
  // The queue takes a frame on the free-running clock, so that the engine clock need not run in
  // the cycle of frame_load and its gate can be enabled from a register.
  logic busy;
  frame_cfg_t buffer_cfg [2];
  logic [6:0] buffer_drops [2];
  logic [1:0] waiting;
  logic head;                          // older waiting buffer when both wait
  logic active_buffer;
  logic start;
  logic start_buffer;
  logic finish;
  logic [1:0] in_use;
  frame_cfg_t cfg;

  assign start = !busy && (waiting != 2'b00) && !res_valid;
  assign start_buffer = (waiting == 2'b11) ? head : waiting[1];
  assign cfg = buffer_cfg[active_buffer];

  assign in_use[0] = waiting[0] | (busy & !active_buffer);
  assign in_use[1] = waiting[1] | (busy & active_buffer);
  assign buf_free = !(in_use[0] & in_use[1]);
  assign buf_index = in_use[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_cfg[0] <= CFG_RESET;
      buffer_cfg[1] <= CFG_RESET;
      buffer_drops[0] <= 7'd0;
      buffer_drops[1] <= 7'd0;
    end else if (frame_load) begin
      buffer_cfg[frame_load_index] <= frame_load_cfg;
      buffer_drops[frame_load_index] <= frame_load_drops;
    end
  end

  logic [1:0] waiting_next;

  always_comb begin
    waiting_next = waiting;
    if (start) waiting_next[start_buffer] = 1'b0;
    if (frame_load) waiting_next[frame_load_index] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 2'b00;
      head <= 1'b0;
    end else begin
      waiting <= waiting_next;
      if (waiting_next == 2'b11) head <= frame_load ? !frame_load_index : head;
    end
  end

  // READ COUNTER
  logic reading;
  logic [6:0] read_count;
  logic [2:0] half;                    // half-iteration h
  logic [2:0] next_half;
  logic next_pass;

  // READ ISSUE
  // The SRAM read pins are driven from registers loaded with the counter's next state, so that
  // no logic lies between them and the long wires to the macros.
  logic load_pass;
  logic next_reading;
  logic [6:0] next_count;
  logic next_column;
  logic next_first;
  logic next_buffer;
  logic [3:0] next_band;
  logic [2:0] next_group;

  assign load_pass = start || next_pass;
  assign next_reading = load_pass || (reading && read_count != 7'd127);
  assign next_count = load_pass ? 7'd0 : (reading ? read_count + 7'd1 : read_count);
  assign next_column = load_pass ? next_half[0] : pass_column;
  assign next_first = load_pass ? next_half == 3'd0 : pass_first;
  assign next_buffer = start ? start_buffer : active_buffer;
  assign next_band = next_column ? next_count[3:0] : next_count[6:3];
  assign next_group = next_column ? next_count[6:4] : next_count[2:0];

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_rd_en <= 1'b0;
      ext_rd_en <= 1'b0;
      group_first_read <= 1'b0;
    end else begin
      ch_rd_en <= next_reading;
      ext_rd_en <= next_reading && !next_first;
      group_first_read <= next_reading && (next_column ? next_count[3:0] == 4'd0 : next_count[2:0] == 3'd0);
    end
  end

  always_ff @(posedge eng_clk) begin
    ch_rd_addr <= {next_buffer, next_band, next_group};
    ext_rd_addr <= {1'b0, next_band, next_group};
    read_tile <= next_column ? next_band : {1'b0, next_group};
    read_rotation <= next_band[1:0];
  end

  // PASS END AND EARLY STOP
  logic pass_disagree;
  logic row_disagree;
  logic disagree_total;
  logic [1:0] iteration;
  logic last_iteration;
  logic stop_early;

  assign disagree_total = pass_disagree | (vector_valid & vector_disagree);
  assign iteration = half[2:1];
  assign last_iteration = iteration == cfg.iter_m1;
  assign stop_early = cfg.early_stop & !last_iteration & !row_disagree & !disagree_total;
  assign finish = pass_done & pass_column & (last_iteration | stop_early);
  assign next_pass = pass_done & !finish;

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      active_buffer <= 1'b0;
      reading <= 1'b0;
      read_count <= '0;
      half <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        active_buffer <= start_buffer;
        half <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (next_pass) begin
        half <= half + 3'd1;
      end

      reading <= next_reading;
      read_count <= next_count;
    end
  end

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_disagree <= 1'b0;
      row_disagree <= 1'b0;
    end else begin
      if (pass_done) begin
        pass_disagree <= 1'b0;
      end else if (vector_valid & vector_disagree) begin
        pass_disagree <= 1'b1;
      end
      if (pass_done & !pass_column) row_disagree <= disagree_total;
    end
  end

  // PASS PARAMETERS
  logic [23:0] next_scales;
  logic [1:0] next_row_code;
  logic [1:0] next_col_code;
  logic [1:0] next_iter_m1;

  assign next_scales = start ? buffer_cfg[start_buffer].scales : cfg.scales;
  assign next_row_code = start ? buffer_cfg[start_buffer].row_code : cfg.row_code;
  assign next_col_code = start ? buffer_cfg[start_buffer].col_code : cfg.col_code;
  assign next_half = start ? 3'd0 : half + 3'd1;
  assign next_iter_m1 = start ? buffer_cfg[start_buffer].iter_m1 : cfg.iter_m1;

  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_column <= 1'b0;
      pass_first <= 1'b1;
      pass_last <= 1'b0;
      pass_scale <= '0;
      pass_code <= '0;
    end else if (start || next_pass) begin
      pass_column <= next_half[0];
      pass_first <= next_half == 3'd0;
      pass_last <= next_half == {next_iter_m1, 1'b1};
      pass_scale <= next_scales[3*next_half +: 3];
      pass_code <= next_half[0] ? next_col_code : next_row_code;
    end
  end

  assign beta = cfg.beta;
  assign row_code = cfg.row_code;
  assign col_code = cfg.col_code;

  // RESULT
  always_ff @(posedge eng_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_info <= '0;
    end else if (finish) begin
      res_valid <= 1'b1;
      res_info.drops <= buffer_drops[active_buffer];
      res_info.seq <= cfg.seq;
      res_info.iterations <= {1'b0, iteration} + 3'd1;
      res_info.early_stopped <= stop_early;
      res_info.col_code <= cfg.col_code;
      res_info.row_code <= cfg.row_code;
    end else if (res_release) begin
      res_valid <= 1'b0;
    end
  end

  // ENGINE CLOCK ENABLE
  // Loaded with the next state of the registers that keep the engine running.
  logic busy_next;
  logic res_valid_next;

  assign busy_next = start | (busy & !finish);
  assign res_valid_next = finish | (res_valid & !res_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= busy_next | (waiting_next != 2'b00) | res_valid_next;
    end
  end

endmodule
