--- a/rtl/tpd.sv
+++ b/rtl/tpd.sv
@@ -46,6 +46,7 @@
   logic [NUM_ENGINES-1:0]            frame_load;
   logic                              frame_load_index;
   frame_cfg_t                        frame_load_cfg;
+  logic [6:0]                        frame_load_drops;
 
   logic [NUM_ENGINES-1:0]            res_valid;
   result_info_t [NUM_ENGINES-1:0]    res_info;
@@ -117,7 +118,8 @@
     .ch_wr_values(ch_wr_values),
     .frame_load(frame_load),
     .frame_load_index(frame_load_index),
-    .frame_load_cfg(frame_load_cfg)
+    .frame_load_cfg(frame_load_cfg),
+    .frame_load_drops(frame_load_drops)
   );
 
   // ENGINES
@@ -138,6 +140,7 @@
       .frame_load(frame_load[e]),
       .frame_load_index(frame_load_index),
       .frame_load_cfg(frame_load_cfg),
+      .frame_load_drops(frame_load_drops),
       .res_valid(res_valid[e]),
       .res_info(res_info[e]),
       .res_rd_addr(res_rd_addr),
--- a/rtl/tpd_dispatch.sv
+++ b/rtl/tpd_dispatch.sv
@@ -24,7 +24,8 @@
   output logic [23:0]            ch_wr_values,
   output logic [NUM_ENGINES-1:0] frame_load,
   output logic                   frame_load_index,
-  output frame_cfg_t             frame_load_cfg
+  output frame_cfg_t             frame_load_cfg,
+  output logic [6:0]             frame_load_drops
 );
 
   logic                   in_ready_q;
@@ -41,6 +42,7 @@
   logic                   open_next;
   logic                   frame_last_next;
   frame_cfg_t             cfg_current;
+  logic [6:0]             drop_count;
 
   logic [NUM_ENGINES-1:0] buf_free_q;
   logic [NUM_ENGINES-1:0] buf_index_q;
@@ -73,6 +75,7 @@
   logic [NUM_ENGINES-1:0] frame_load_q;
   logic                   frame_load_index_q;
   frame_cfg_t             frame_load_cfg_q;
+  logic [6:0]             frame_load_drops_q;
 
   // PORT REGISTERS
   always_ff @(posedge clk or negedge rst_n) begin
@@ -108,7 +111,8 @@
     .frame_done(frame_done),
     .open_next(open_next),
     .frame_last_next(frame_last_next),
-    .cfg_current(cfg_current)
+    .cfg_current(cfg_current),
+    .drop_count(drop_count)
   );
 
   // ENGINE BUFFER STATE
@@ -230,6 +234,7 @@
       frame_load_q <= '0;
       frame_load_index_q <= 1'b0;
       frame_load_cfg_q <= CFG_RESET;
+      frame_load_drops_q <= 7'd0;
     end else begin
       done_q <= frame_done;
       for (int e = 0; e < NUM_ENGINES; e++) begin
@@ -240,6 +245,7 @@
         load_engine_q <= next_engine_q;
         frame_load_index_q <= claimed_q;
         frame_load_cfg_q <= frame_cfg_q;
+        frame_load_drops_q <= drop_count;
       end
     end
   end
@@ -247,5 +253,6 @@
   assign frame_load = frame_load_q;
   assign frame_load_index = frame_load_index_q;
   assign frame_load_cfg = frame_load_cfg_q;
+  assign frame_load_drops = frame_load_drops_q;
 
 endmodule
--- a/rtl/tpd_engine.sv
+++ b/rtl/tpd_engine.sv
@@ -21,6 +21,7 @@
   input  logic frame_load,
   input  logic frame_load_index,
   input  frame_cfg_t frame_load_cfg,
+  input  logic [6:0] frame_load_drops,
 
   // RESULT
   output logic res_valid,
@@ -76,6 +77,7 @@
     .frame_load(frame_load),
     .frame_load_index(frame_load_index),
     .frame_load_cfg(frame_load_cfg),
+    .frame_load_drops(frame_load_drops),
     .clock_enable(clock_enable),
     .res_valid(res_valid),
     .res_info(res_info),
--- a/rtl/tpd_iter_ctrl.sv
+++ b/rtl/tpd_iter_ctrl.sv
@@ -12,6 +12,7 @@
   input  logic frame_load,
   input  logic frame_load_index,
   input  frame_cfg_t frame_load_cfg,
+  input  logic [6:0] frame_load_drops,
   output logic clock_enable,           // the engine clock runs in the next cycle
 
   // RESULT
@@ -46,6 +47,7 @@
   // the cycle of frame_load and its gate can be enabled from a register.
   logic busy;
   frame_cfg_t buffer_cfg [2];
+  logic [6:0] buffer_drops [2];
   logic [1:0] waiting;
   logic head;                          // older waiting buffer when both wait
   logic active_buffer;
@@ -68,8 +70,11 @@
     if (!rst_n) begin
       buffer_cfg[0] <= CFG_RESET;
       buffer_cfg[1] <= CFG_RESET;
+      buffer_drops[0] <= 7'd0;
+      buffer_drops[1] <= 7'd0;
     end else if (frame_load) begin
       buffer_cfg[frame_load_index] <= frame_load_cfg;
+      buffer_drops[frame_load_index] <= frame_load_drops;
     end
   end
 
@@ -225,6 +230,7 @@
       res_info <= '0;
     end else if (finish) begin
       res_valid <= 1'b1;
+      res_info.drops <= buffer_drops[active_buffer];
       res_info.seq <= cfg.seq;
       res_info.iterations <= {1'b0, iteration} + 3'd1;
       res_info.early_stopped <= stop_early;
--- a/rtl/tpd_packer.sv
+++ b/rtl/tpd_packer.sv
@@ -278,7 +278,7 @@
     end
   end
 
-  assign status_word = {7'd0, engine_q, info_q.early_stopped, info_q.iterations, info_q.col_code, info_q.row_code, info_q.seq};
+  assign status_word = {info_q.drops, engine_q, info_q.early_stopped, info_q.iterations, info_q.col_code, info_q.row_code, info_q.seq};
 
   always_ff @(posedge data_clk) begin
     if (c_valid_q) begin
--- a/rtl/tpd_parser.sv
+++ b/rtl/tpd_parser.sv
@@ -15,7 +15,8 @@
   output logic        frame_done,       // the beat completes a frame packet
   output logic        open_next,        // a packet is open after this beat
   output logic        frame_last_next,  // an open frame packet expects its last beat next
-  output frame_cfg_t  cfg_current       // configuration in effect, sequence number zero
+  output frame_cfg_t  cfg_current,      // configuration in effect, sequence number zero
+  output logic [6:0]  drop_count        // packets dropped since the last frame's last beat
 );
 
   localparam logic [8:0] FRAME_LAST = 9'd511;
@@ -47,6 +48,12 @@
   logic [2:0]  beta_q;
   logic [23:0] scales_q;
 
+  logic [6:0]  drops_q;
+  logic [6:0]  drops_n;
+  logic        drop_open;
+  logic        drop_closing;
+  logic        drop_codes;
+
   // BEAT DECODE
   assign in_packet = beat_sop | open_q;
   assign is_frame = beat_sop ? ~beat_cfg : frame_q;
@@ -94,6 +101,29 @@
     end
   end
 
+  // DROPPED PACKETS
+  // An in_sop beat can drop the open packet and, with in_eop, its own one-beat packet, so a beat adds up to 2.
+  assign drop_open = beat_valid & beat_sop & open_q;
+  assign drop_closing = beat_valid & in_packet & closing & ~complete;
+  assign drop_codes = cfg_done & ~cfg_codes_ok;
+
+  always_comb begin
+    drops_n = drops_q;
+    if (drop_open && drops_n != 7'd127) drops_n = drops_n + 7'd1;
+    if ((drop_closing || drop_codes) && drops_n != 7'd127) drops_n = drops_n + 7'd1;
+    if (frame_done) drops_n = 7'd0;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drops_q <= 7'd0;
+    end else begin
+      drops_q <= drops_n;
+    end
+  end
+
+  assign drop_count = drops_q;
+
   // CONFIGURATION
   assign cfg_codes_ok = (cfg_word_q[1:0] != 2'd3) & (cfg_word_q[3:2] != 2'd3);
 
--- a/rtl/tpd_pkg.sv
+++ b/rtl/tpd_pkg.sv
@@ -26,6 +26,7 @@
 
   // RESULT OF ONE FRAME
   typedef struct packed {
+    logic [6:0] drops;       // packets dropped since the previous frame
     logic [15:0] seq;
     logic [2:0] iterations;  // 1 to 4
     logic early_stopped;
