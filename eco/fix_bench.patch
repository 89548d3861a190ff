diff -ru a/model/cgra_model.sv b/model/cgra_model.sv
--- a/model/cgra_model.sv
+++ b/model/cgra_model.sv
@@ -122,30 +122,34 @@
   logic [15:0] out0_words;
   logic [15:0] out1_words;
   logic [3:0]  lane_can_deliver;
+  logic [3:0]  lane_can_swap;
+  logic [3:0]  lane_can_swap_stalled;
   logic [1:0]  stream_can_accept;
   logic        loader_in_flight;
 
   model_sequencer u_sequencer (
-    .core_clk          (core_clk),
-    .core_reset        (core_reset),
-    .request           (request),
-    .request_we        (request_we),
-    .request_addr      (request_addr),
-    .request_wdata     (request_wdata),
-    .read_data         (read_data),
-    .lane_can_deliver  (lane_can_deliver),
-    .stream_can_accept (stream_can_accept),
-    .loader_in_flight  (loader_in_flight),
-    .stall             (stall_stage0),
-    .swap              (swap_stage0),
-    .loader_we         (loader_we_stage0),
-    .loader_tiles      (loader_tiles_stage0),
-    .loader_addr       (loader_addr_stage0),
-    .loader_wdata      (loader_wdata_stage0),
-    .lane_enable       (lane_enable),
-    .stream_enable     (stream_enable),
-    .out0_words        (out0_words),
-    .out1_words        (out1_words)
+    .core_clk              (core_clk),
+    .core_reset            (core_reset),
+    .request               (request),
+    .request_we            (request_we),
+    .request_addr          (request_addr),
+    .request_wdata         (request_wdata),
+    .read_data             (read_data),
+    .lane_can_deliver      (lane_can_deliver),
+    .lane_can_swap         (lane_can_swap),
+    .lane_can_swap_stalled (lane_can_swap_stalled),
+    .stream_can_accept     (stream_can_accept),
+    .loader_in_flight      (loader_in_flight),
+    .stall                 (stall_stage0),
+    .swap                  (swap_stage0),
+    .loader_we             (loader_we_stage0),
+    .loader_tiles          (loader_tiles_stage0),
+    .loader_addr           (loader_addr_stage0),
+    .loader_wdata          (loader_wdata_stage0),
+    .lane_enable           (lane_enable),
+    .stream_enable         (stream_enable),
+    .out0_words            (out0_words),
+    .out1_words            (out1_words)
   );
 
   // DISTRIBUTION STAGES
@@ -321,20 +325,22 @@
 
   for (genvar lane = 0; lane < 4; lane++) begin : g_in_adapter
     model_in_adapter u_in_adapter (
-      .core_clk     (core_clk),
-      .core_reset   (core_reset),
-      .rst_n        (!reset_stage[2]),
-      .stall        (stall_stage[2]),
-      .swap         (swap_stage[2]),
-      .enable       (lane_enable[lane]),
-      .tdata        (in_tdata[lane]),
-      .tvalid       (in_tvalid[lane]),
-      .tlast        (in_tlast[lane]),
-      .tready       (in_tready[lane]),
-      .link_data    (lane_data[lane]),
-      .link_valid   (lane_valid[lane]),
-      .link_context (lane_context[lane]),
-      .can_deliver  (lane_can_deliver[lane])
+      .core_clk         (core_clk),
+      .core_reset       (core_reset),
+      .rst_n            (!reset_stage[2]),
+      .stall            (stall_stage[2]),
+      .swap             (swap_stage[2]),
+      .enable           (lane_enable[lane]),
+      .tdata            (in_tdata[lane]),
+      .tvalid           (in_tvalid[lane]),
+      .tlast            (in_tlast[lane]),
+      .tready           (in_tready[lane]),
+      .link_data        (lane_data[lane]),
+      .link_valid       (lane_valid[lane]),
+      .link_context     (lane_context[lane]),
+      .can_deliver      (lane_can_deliver[lane]),
+      .can_swap         (lane_can_swap[lane]),
+      .can_swap_stalled (lane_can_swap_stalled[lane])
     );
   end
 
diff -ru a/model/model_csr.sv b/model/model_csr.sv
--- a/model/model_csr.sv
+++ b/model/model_csr.sv
@@ -100,19 +100,25 @@
       request_meta <= 1'b0;
       request_seen <= 1'b0;
       acknowledge_flag <= 1'b0;
-      read_hold <= '0;
     end else begin
       request_meta <= request_flag;
       request_seen <= request_meta;
       if (request) begin
         acknowledge_flag <= 1'b1;
-        read_hold <= held_we ? 32'd0 : read_data;
       end else if (!request_seen) begin
         acknowledge_flag <= 1'b0;
       end
     end
   end
 
+  // The core reset leaves the held read data alone, since the cfg side can still
+  // take it until it sees the core in reset.
+  always_ff @(posedge core_clk) begin
+    if (request) begin
+      read_hold <= held_we ? 32'd0 : read_data;
+    end
+  end
+
   assign request = request_seen && !acknowledge_flag && !core_reset;
   assign request_we = held_we;
   assign request_addr = held_addr;
diff -ru a/model/model_in_adapter.sv b/model/model_in_adapter.sv
--- a/model/model_in_adapter.sv
+++ b/model/model_in_adapter.sv
@@ -13,11 +13,14 @@
   output logic [15:0] link_data,
   output logic        link_valid,
   output logic [31:0] link_context,
-  output logic        can_deliver
+  output logic        can_deliver,
+  output logic        can_swap,
+  output logic        can_swap_stalled
 );
 
   localparam int DEPTH = 4;      // D_IN beats
   localparam int WATERMARK = 6;  // W_IN words
+  localparam int LOOP = 5;       // cycles from a report to the step it decides
 
   // EDGE REGISTERS
 
@@ -37,6 +40,15 @@
 
   assign step = !reset_q && !stall_q;
 
+  // The reports that decide the first LOOP steps after the enable reaches the edge
+  // were loaded while the lane was disabled, so the lane delivers only once its own
+  // report has had time to stall the array.
+  logic [LOOP-1:0] enable_history;
+
+  always_ff @(posedge core_clk) begin
+    enable_history <= {enable_history[LOOP-2:0], enable_q};
+  end
+
   // BEAT FIFO
 
   logic [63:0] beat_data [DEPTH];
@@ -58,7 +70,7 @@
   assign tready = enable_q && (count < 3'(DEPTH)) && !core_reset;
   assign push = tvalid && tready;
   assign swap_step = step && swap_q;
-  assign deliver = step && enable_q && (!drained || swap_q) && (count != 3'd0);
+  assign deliver = step && enable_q && enable_history[LOOP-1] && (!drained || swap_q) && (count != 3'd0);
   assign pop = deliver && (word_index == 2'd3);
   assign tail = head + count[1:0];
 
@@ -78,6 +90,27 @@
     end
   end
 
+  // The beats after the first tlast beat belong to the next packet, and a
+  // drained lane holds no other beats.
+  int   next_beats;
+  logic next_last;
+  logic past_last;
+
+  always_comb begin
+    next_beats = 0;
+    next_last = 1'b0;
+    past_last = drained;
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      if (entry < int'(count)) begin
+        if (past_last) begin
+          next_beats = next_beats + 1;
+          next_last = next_last || beat_last[2'(int'(head) + entry)];
+        end
+        past_last = past_last || beat_last[2'(int'(head) + entry)];
+      end
+    end
+  end
+
   // A drained lane sends again from the swap step on, so the first word of
   // the next packet leaves in the swap step.
   always_ff @(posedge core_clk) begin
@@ -91,6 +124,8 @@
       link_valid <= 1'b0;
       link_context <= '0;
       can_deliver <= 1'b1;
+      can_swap <= 1'b1;
+      can_swap_stalled <= 1'b1;
     end else begin
       if (push) begin
         beat_data[tail] <= tdata;
@@ -119,6 +154,16 @@
       end
 
       can_deliver <= !enable_q || drained || holds_last || (words_held >= WATERMARK);
+
+      // A lane at a packet end lets the swap go only when the next packet's
+      // first W_IN words, or its whole, are in the FIFO, since the reports
+      // loaded before the swap decide its first steps.
+      can_swap <= !enable_q || !(drained || holds_last) || next_last
+                  || (4 * next_beats >= WATERMARK);
+
+      // When the array makes no step before the swap, only a drained lane is
+      // at a packet end there, and all it holds is the next packet.
+      can_swap_stalled <= !enable_q || !drained || holds_last || (words_held >= WATERMARK);
     end
   end
 
diff -ru a/model/model_out_adapter.sv b/model/model_out_adapter.sv
--- a/model/model_out_adapter.sv
+++ b/model/model_out_adapter.sv
@@ -19,6 +19,7 @@
 
   localparam int DEPTH = 8;       // D_OUT beats
   localparam int WATERMARK = 6;   // W_OUT free beats
+  localparam int LOOP = 5;        // cycles from a report to the step it decides
 
   // EDGE REGISTERS
 
@@ -43,6 +44,18 @@
 
   assign step = !reset_q && !stall_q;
 
+  // A disabled stream reports that it can accept whatever its FIFO holds, and those
+  // reports decide the first LOOP steps after the enable reaches the edge. The stream
+  // packs only from the first step that a report of the enabled stream decided.
+  logic [LOOP-1:0] enable_history;
+  logic            packing;
+
+  always_ff @(posedge core_clk) begin
+    enable_history <= {enable_history[LOOP-2:0], enable_q};
+  end
+
+  assign packing = step && enable_q && enable_history[LOOP-1];
+
   // STATE
 
   logic [15:0] lane_data [2];     // input registers, lane a then lane b
@@ -84,7 +97,7 @@
       push_last[slot] = 1'b0;
     end
 
-    if (step && enable_q) begin
+    if (packing) begin
       for (int lane = 0; lane < 2; lane++) begin
         if (lane_valid[lane]) begin
           next_beat[16 * next_beat_words +: 16] = lane_data[lane];
diff -ru a/model/model_sequencer.sv b/model/model_sequencer.sv
--- a/model/model_sequencer.sv
+++ b/model/model_sequencer.sv
@@ -8,6 +8,8 @@
   input  logic [31:0] request_wdata,
   output logic [31:0] read_data,
   input  logic [3:0]  lane_can_deliver,
+  input  logic [3:0]  lane_can_swap,
+  input  logic [3:0]  lane_can_swap_stalled,
   input  logic [1:0]  stream_can_accept,
   input  logic        loader_in_flight,   // a write in distribution stage 1 or 2
   output logic        stall,              // stage 0
@@ -25,6 +27,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4347_5241;
   localparam logic [15:0] L_MIN = 16'd68;
   localparam logic [6:0]  COMMIT_STEPS = 7'd67;  // P + 64
+  localparam int          LOOP = 5;             // cycles from a lane report to the step it decides
 
   // REGISTERS
 
@@ -38,6 +41,7 @@
   logic [15:0] steps_left;        // steps of the active context still to come
   logic        commit_tracking;   // counting steps since the swap step
   logic [6:0]  commit_age;
+  int          stalled_before;    // stage-0 stalls in a row before this cycle, up to LOOP - 1
 
   // ADDRESS DECODE
 
@@ -78,6 +82,7 @@
   logic [15:0] steps_left_next;
   logic        context_ended;
   logic        swap_ready;
+  logic        no_steps_sent;
   logic        lane_blocked;
   logic        stream_blocked;
   logic        stall_next;
@@ -95,12 +100,19 @@
       end
     end
     context_ended = (steps_left_next == 16'd0);
-    swap_ready = commit && !commit_tracking && !loader_we && !loader_in_flight;
+    // A lane report read now was loaded in the cycle before, and the lane's
+    // steps from that cycle up to the swap are the stage-0 decisions of this
+    // cycle and the four before it. When none of them is a step, the lane's
+    // stalled report tells whether it may swap.
+    no_steps_sent = stall && (stalled_before >= LOOP - 1);
+    swap_ready = commit && !commit_tracking && !loader_we && !loader_in_flight
+                 && &(lane_can_swap | (lane_can_swap_stalled & {4{no_steps_sent}}));
     // A disabled lane or stream always reports that it can go on.
     lane_blocked = |(~lane_can_deliver);
     stream_blocked = |(~stream_can_accept);
-    // A committed swap held back by the loader keeps the array stalled too,
-    // since the context has no steps left to run.
+    // A committed swap held back by the loader or by a lane that waits for
+    // its next packet keeps the array stalled too, since the context has no
+    // steps left to run.
     stall_next = halt || lane_blocked || stream_blocked || (context_ended && !swap_ready);
     swap_next = !stall_next && context_ended;
   end
@@ -127,6 +139,7 @@
       commit_tracking <= 1'b0;
       commit_age <= '0;
       stall <= 1'b1;
+      stalled_before <= LOOP - 1;
       swap <= 1'b0;
       loader_we <= 1'b0;
       loader_tiles <= '0;
@@ -149,6 +162,7 @@
         end
       end
       stall <= stall_next;
+      stalled_before <= stall ? ((stalled_before < LOOP - 1) ? stalled_before + 1 : stalled_before) : 0;
       swap <= swap_next;
 
       // register writes
diff -ru a/tb/cgra_tb.sv b/tb/cgra_tb.sv
--- a/tb/cgra_tb.sv
+++ b/tb/cgra_tb.sv
@@ -361,13 +361,16 @@
 
   // INBOUND STREAMS
   localparam int IN_IDLE   = 0;
-  localparam int IN_LANE   = 1;   // lane_word() by index, never a tlast
+  localparam int IN_LANE   = 1;   // lane_word() by index, tlast only on in_last_beat
   localparam int IN_QUEUE  = 2;
   localparam int IN_RANDOM = 3;   // hashed data and tvalid in every cycle
 
   int          in_mode [4];
   int          in_withhold_pct [4];
   longint      in_beat_index [4];
+  longint      in_last_beat [4];     // IN_LANE beat that carries tlast, -1 for none
+  int          in_pause [4];         // cycles that tvalid stays low after that beat
+  longint      in_resume_cycle [4];
   logic [64:0] in_queue [4][$];    // {tlast, tdata}
   bit          in_tready_seen [4];
   longint      in_beats_taken [4];
@@ -377,6 +380,9 @@
       in_mode[k] = IN_IDLE;
       in_withhold_pct[k] = 0;
       in_beat_index[k] = 0;
+      in_last_beat[k] = -1;
+      in_pause[k] = 0;
+      in_resume_cycle[k] = 0;
       in_tready_seen[k] = 1'b0;
       in_beats_taken[k] = 0;
     end
@@ -393,20 +399,25 @@
       // beat taken at the last rising edge
       if (in_tvalid[k] && in_tready_seen[k]) begin
         in_beats_taken[k]++;
-        if (in_mode[k] == IN_LANE)
+        if (in_mode[k] == IN_LANE) begin
+          if (in_beat_index[k] == in_last_beat[k])
+            in_resume_cycle[k] = core_cycle + in_pause[k];
           in_beat_index[k]++;
+        end
         else if (in_mode[k] == IN_QUEUE && in_queue[k].size() > 0)
           void'(in_queue[k].pop_front());
       end
 
       // next beat, held until taken
       if (in_mode[k] == IN_LANE) begin
-        if (!in_tvalid[k] && in_withhold_pct[k] > 0 && random_below(100) < in_withhold_pct[k])
+        if (core_cycle < in_resume_cycle[k])
+          in_tvalid[k] = 1'b0;
+        else if (!in_tvalid[k] && in_withhold_pct[k] > 0 && random_below(100) < in_withhold_pct[k])
           in_tvalid[k] = 1'b0;
         else begin
           in_tvalid[k] = 1'b1;
           in_tdata[k] = lane_beat(k, in_beat_index[k]);
-          in_tlast[k] = 1'b0;
+          in_tlast[k] = (in_beat_index[k] == in_last_beat[k]);
         end
       end else if (in_mode[k] == IN_RANDOM) begin
         in_tvalid[k] = hash3(32'(core_cycle), k, 3)[0];
@@ -444,6 +455,7 @@
 
   // OUTBOUND STREAMS
   int          out_ready_pct [2];
+  int          out_grant [2];        // beats to take even while out_ready_pct holds tready low
   bit          out_valid_seen [2];
   logic [63:0] out_data_seen [2];
   bit          out_last_seen [2];
@@ -463,6 +475,7 @@
   initial
     for (int k = 0; k < 2; k++) begin
       out_ready_pct[k] = 100;
+      out_grant[k] = 0;
       out_valid_seen[k] = 1'b0;
       out_beats[k] = 0;
       window_beats[k] = 0;
@@ -473,6 +486,8 @@
       // beat given at the last rising edge
       if (out_valid_seen[k] && out_tready[k]) begin
         out_beats[k]++;
+        if (out_grant[k] > 0)
+          out_grant[k]--;
         if (core_cycle >= window_from && core_cycle < window_to)
           window_beats[k]++;
         for (int w = 0; w < 4; w++) begin
@@ -486,7 +501,7 @@
       out_valid_seen[k] = collect_outputs && (dut_out_tvalid[k] === 1'b1);
       out_data_seen[k] = dut_out_tdata[k];
       out_last_seen[k] = dut_out_tlast[k];
-      out_tready[k] = (out_ready_pct[k] >= 100) || (random_below(100) < out_ready_pct[k]);
+      out_tready[k] = (out_ready_pct[k] >= 100) || (random_below(100) < out_ready_pct[k]) || (out_grant[k] > 0);
     end
   end
 
@@ -693,10 +708,13 @@
   // order of words on a stream follows the root output step, lane a before lane b.
   longint workload_start = 0;    // first swap step of the workload, in lane words
   int     first_context_steps = 1024;
+  int     second_context_steps = 4096;
   int     shift_a = 10;
   bit     sat8_a = 1'b1;
   int     shift_b = 6;
   bit     sat8_b = 1'b0;
+  int     shift_c = 8;
+  bit     sat8_c = 1'b1;
   longint expect_key [2];
   int     expect_lane [2];
   longint results_checked [2];
@@ -712,7 +730,9 @@
       sum = sum + 32'(pair_product(lane_word(seed_g, chain, base + j), weight_word(seed_g, chain, depth, mac, j)));
     if (pixel < first_context_steps / SUM_PAIRS)
       return requantize(sum, shift_a, sat8_a);
-    return requantize(sum, shift_b, sat8_b);
+    if (pixel < (first_context_steps + second_context_steps) / SUM_PAIRS)
+      return requantize(sum, shift_b, sat8_b);
+    return requantize(sum, shift_c, sat8_c);
   endfunction
 
   // Next (chain, depth, mac, pixel) due on a stream.
@@ -2075,7 +2095,7 @@
 
     group_errors = errors;
     read_reset_sweep();
-    group_done("core reset over a read of ID", group_errors);
+    group_done("core reset over a read", group_errors);
     expect_equal("handshake edge violations", edge_violations, 0);
   endtask
 
@@ -2124,56 +2144,65 @@
     if (!core_rst_n && core_fall_core_edges == 1)
       core_second_edge_ps = now_ps();
 
-  // The fall moves 487 ps later each time, from 1.5 ns to 14.6 ns after csr_req rises.
-  // That spans every cfg_clk edge at which the read can still be acknowledged after
-  // the fall, and puts the fall in several phases of core_clk around each.
+  // The fall lies in each core_clk cycle of a read of OUT0_WORDS, from csr_req to one cycle
+  // after the transfer closes, as over a write, and OUT0_WORDS holds a new value each
+  // time. A read that the core acted on before the reset returns that value wherever the
+  // cfg side takes it, since the core reset leaves the read data alone. One that the reset
+  // met first is carried out after it and returns 0.
   task automatic read_reset_sweep();
     int taken_before_fall;
     int taken_before_clear;
     int taken_after_clear;
     int taken_after_release;
+    int k;
     taken_before_fall = 0;
     taken_before_clear = 0;
     taken_after_clear = 0;
     taken_after_release = 0;
+    sweep_start(1'b0);
     read_sweep_active = 1'b1;
-    for (int k = 0; k < 28; k++) begin
+    for (k = 0; k < sweep_points; k++) begin
       logic [31:0] value;
+      logic [31:0] written;
       logic [31:0] want;
       bit acknowledged;
-      cfg_cycles(3);
-      core_cycles(random_below(4));
+      longint ack_ps;
+      core_cycles(10 + random_below(8));
+      written = 32'(16'h8000 | 16'(16'h0123 * k + 16'h0011));
+      csr_write(REG_OUT0_WORDS, written);
       fork
-        csr_access(1'b0, REG_ID, '0, value, acknowledged);
+        begin
+          csr_access(1'b0, REG_OUT0_WORDS, '0, value, acknowledged);
+          ack_ps = now_ps();
+        end
         begin
           wait (csr_req === 1'b1);
-          #((1500 + k * 487) * 1ps);
+          sweep_fall_ps = core_sweep_fall(now_ps(), k, 1'b1, 1'b0);
+          #((sweep_fall_ps - now_ps()) * 1ps);
           reset_pulse(1'b1, 1'b0);
         end
       join
 
       // sort by where the cfg side took the data
-      want = ID_VALUE;
+      want = (ack_ps < reset_release_ps) ? written : 32'h0;
       if (take_ps < core_fall_ps)
         taken_before_fall++;
       else if (!take_in_reset)
         taken_after_release++;
       else if (take_core_count < 3)
         taken_before_clear++;
-      else begin
-        want = 32'h0;
+      else
         taken_after_clear++;
-      end
       checks++;
       if (!acknowledged)
-        fail($sformatf("read of ID with the reset %0d ps after csr_req not acknowledged", 1500 + k * 487));
+        fail($sformatf("read of OUT0_WORDS with the reset at point %0d not acknowledged", k));
       else if (value !== want)
-        fail($sformatf("ID read with the reset %0d ps after csr_req taken at %0d ps, cfg edge %0d and %0d core edges after core_rst_n fell at %0d ps (second core edge %0d ps): got 0x%0h, expected 0x%0h",
-                       1500 + k * 487, take_ps, take_cfg_count, take_core_count, core_fall_ps, core_second_edge_ps, value, want));
+        fail($sformatf("OUT0_WORDS read with the reset at point %0d taken at %0d ps, cfg edge %0d and %0d core edges after core_rst_n fell at %0d ps (second core edge %0d ps): got 0x%0h, expected 0x%0h",
+                       k, take_ps, take_cfg_count, take_core_count, core_fall_ps, core_second_edge_ps, value, want));
     end
     read_sweep_active = 1'b0;
-    $display("NOTE ID reads taken before the core reset %0d, before its third core edge %0d, after it %0d, after the release %0d",
-             taken_before_fall, taken_before_clear, taken_after_clear, taken_after_release);
+    $display("NOTE OUT0_WORDS reads over %0d points taken before the core reset %0d, before its third core edge %0d, after it %0d, after the release %0d",
+             k, taken_before_fall, taken_before_clear, taken_after_clear, taken_after_release);
 
     // both outcomes of the window must have been reached
     checks++;
@@ -2317,7 +2346,11 @@
 
   // STALLS AND BACK-PRESSURE
   // The workload again with inbound lanes that withhold data, outbound streams that
-  // are often not ready, HALT pulses, and the swap due while HALT stalls the array.
+  // are often not ready, HALT pulses, and a swap due while HALT stalls the array. Each
+  // lane's words up to the last activation of context A form one packet, and the next
+  // packet starts 24 to 63 cycles after its last beat is taken. B is committed while A
+  // runs, so the array must stall at that swap until every lane holds B's words. Lane 0
+  // pauses longest, so that its report alone holds the swap while B's first beats arrive.
   task automatic test_stall();
     tile_ctx_t contexts [16];
     logic [31:0] resteer_at_start;
@@ -2349,12 +2382,17 @@
 
     workload_start = longint'(LOAD_CONTEXTS) * LOAD_LENGTH;
     first_context_steps = 256;
+    second_context_steps = 256;
     for (int s = 0; s < 2; s++) begin
       expect_key[s] = 0;
       expect_lane[s] = 0;
       results_checked[s] = 0;
       beats_seen_workload[s] = 0;
     end
+    for (int k = 0; k < 4; k++) begin
+      in_last_beat[k] = (workload_start + first_context_steps) / 4 - 1;
+      in_pause[k] = 63 - 13 * k;
+    end
     clear_outputs();
     workload_checking = 1'b1;
     for (int ch = 0; ch < CHAINS; ch++)
@@ -2367,8 +2405,17 @@
       for (int d = 0; d < CHAIN_LENGTH[ch]; d++)
         contexts[chain_tile(ch, d)] = workload_context(ch, d, shift_b, sat8_b);
     write_contexts(contexts);
+    commit_context(second_context_steps);
+    wait_commit_clear();
+    csr_expect("SWAP_COUNT after a late packet", REG_SWAP_COUNT, LOAD_CONTEXTS + 2);
+    group_done("next packet late at a swap", group_errors);
 
-    // context A runs out, then the swap is due under HALT
+    // context B runs out, then the swap into C is due under HALT
+    group_errors = errors;
+    for (int ch = 0; ch < CHAINS; ch++)
+      for (int d = 0; d < CHAIN_LENGTH[ch]; d++)
+        contexts[chain_tile(ch, d)] = workload_context(ch, d, shift_c, sat8_c);
+    write_contexts(contexts);
     quiet = 0;
     while (quiet < 300) begin
       beats_before = out_beats[0] + out_beats[1];
@@ -2378,13 +2425,13 @@
     csr_write(REG_CTRL, 32'h3F1);
     commit_context(512);
     core_cycles(200);
-    csr_expect("SWAP_COUNT while HALT holds a due swap", REG_SWAP_COUNT, LOAD_CONTEXTS + 1);
+    csr_expect("SWAP_COUNT while HALT holds a due swap", REG_SWAP_COUNT, LOAD_CONTEXTS + 2);
     csr_write(REG_CTRL, 32'h3F0);
     wait_commit_clear();
-    csr_expect("SWAP_COUNT after HALT", REG_SWAP_COUNT, LOAD_CONTEXTS + 2);
+    csr_expect("SWAP_COUNT after HALT", REG_SWAP_COUNT, LOAD_CONTEXTS + 3);
     group_done("swap due while the array is stalled", group_errors);
 
-    // HALT pulses and back-pressure through context B
+    // HALT pulses and back-pressure through context C
     group_errors = errors;
     for (int i = 0; i < 6; i++) begin
       core_cycles(150 + random_below(100));
@@ -2400,12 +2447,183 @@
     end
     workload_checking = 1'b0;
     $display("NOTE %0d and %0d results checked under stalls", results_checked[0], results_checked[1]);
-    if (results_checked[0] < 640 || results_checked[1] < 640)
+    if (results_checked[0] < 960 || results_checked[1] < 960)
       fail("too few workload results under stalls");
     if (result_errors != 0)
       fail($sformatf("%0d workload results wrong under stalls", result_errors));
     expect_equal("resteer_count under stalls", resteer_count - resteer_at_start, 0);
     group_done("results under stalls and back-pressure", group_errors);
+
+    group_errors = errors;
+    enable_with_few_words();
+    group_done("lane enabled with few words buffered", group_errors);
+    group_errors = errors;
+    enable_over_full_stream();
+    group_done("stream enabled over a full FIFO", group_errors);
+  endtask
+
+  // ENABLES IN A RUNNING CONTEXT
+  // After a core reset, tiles (2,2) and (3,2) pass lanes 0 and 1 to lanes a and b of
+  // axis_out0, and tile (1,3) passes lane 2 to axis_out1 with a constant as the second
+  // select of its east link, so every bubble of lane 2 leaves as that constant.
+  localparam logic [15:0] BUBBLE_WORD = 16'hB0B0;
+
+  task automatic enable_setup();
+    tile_ctx_t contexts [16];
+    for (int k = 0; k < 4; k++) begin
+      in_mode[k] = IN_IDLE;
+      in_withhold_pct[k] = 0;
+      in_last_beat[k] = -1;
+      in_queue[k].delete();
+    end
+    out_ready_pct[0] = 100;
+    out_ready_pct[1] = 100;
+    core_cycles(4);
+    reset_pulse(1'b1, 1'b0);
+    for (int t = 0; t < 16; t++)
+      contexts[t] = idle_ctx();
+    contexts[tile_number(2, 2)].first[DIR_N] = 5'(link_source(DIR_N));
+    contexts[tile_number(3, 2)].first[DIR_N] = 5'(link_source(DIR_N));
+    contexts[UNIT2].first[DIR_E] = 5'(link_source(DIR_E));
+    contexts[UNIT2].second[DIR_E] = 5'(SRC_CONST);
+    contexts[UNIT2].constant = BUBBLE_WORD;
+    write_contexts(contexts);
+  endtask
+
+  // Lane 2 takes one beat, is disabled, and is enabled again while the array runs, with
+  // the rest of its packet a little late. Once its first word has left, the lane must
+  // deliver every word without a bubble between them.
+  task automatic enable_with_few_words();
+    word_q words;
+    word_q seen;
+    int first;
+    int last;
+    enable_setup();
+    csr_write(REG_CTRL, 32'h341);
+    commit_context(3000);
+    clear_outputs();
+    words = test_words(20, 191);
+    in_mode[2] = IN_QUEUE;
+    queue_words(2, words[0:3], 1'b0);
+    wait (in_queue[2].size() == 0);
+    csr_write(REG_CTRL, 32'h301);
+    csr_write(REG_CTRL, 32'h300);
+    core_cycles(30);
+    csr_write(REG_CTRL, 32'h340);
+    core_cycles(20);
+    queue_words(2, words[4:19], 1'b0);
+    core_cycles(100);
+    csr_write(REG_CTRL, 32'h300);
+    core_cycles(60);
+
+    foreach (out_words[1][i])
+      seen.push_back(out_words[1][i]);
+    first = 0;
+    while (first < seen.size() && seen[first] === BUBBLE_WORD)
+      first++;
+    last = seen.size() - 1;
+    while (last >= first && seen[last] === BUBBLE_WORD)
+      last--;
+    checks++;
+    if (first < 8 || seen.size() - last < 8)
+      fail($sformatf("lane 2 enabled with 4 words: %0d bubbles before its words and %0d after", first, seen.size() - 1 - last));
+    else if (last - first + 1 != words.size())
+      fail($sformatf("lane 2 enabled with 4 words: %0d words from its first to its last, %0d sent", last - first + 1, words.size()));
+    else
+      foreach (words[i])
+        expect_equal($sformatf("lane 2 word %0d after the enable", i), seen[first + i], words[i]);
+  endtask
+
+  // OUTBOUND ENABLE OVER A FULL FIFO
+  // Lanes a and b of axis_out0 bring a word each in every step into five-word packets
+  // while tready is low, until the report stalls the array with seven or eight beats held.
+  // The stream is disabled for 60 cycles while the array runs on, enabled again, and
+  // tready rises 20 cycles later. The last trial lets one beat go first if eight are held.
+  // The lanes and the stream are first enabled under HALT, so that no step meets them.
+  // The model judges every beat, and every packet must leave whole, with the lane words
+  // in order.
+  localparam int ENABLE_TRIALS = 4;
+
+  task automatic enable_over_full_stream();
+    logic [15:0] sent [$];
+    int held;
+    int held_eight;
+    int held_seven;
+    int position;
+    int gaps;
+    int beats;
+    csr_write(REG_OUT0_WORDS, 32'd5);
+    out_ready_pct[0] = 0;
+    clear_outputs();
+    in_beat_index[0] = 0;
+    in_beat_index[1] = 0;
+    in_mode[0] = IN_LANE;
+    in_mode[1] = IN_LANE;
+    csr_write(REG_CTRL, 32'h001);
+    csr_write(REG_CTRL, 32'h131);
+    core_cycles(10);
+    csr_write(REG_CTRL, 32'h130);
+    held_eight = 0;
+    held_seven = 0;
+    for (int trial = 0; trial < ENABLE_TRIALS; trial++) begin
+      core_cycles(50);
+      if (trial == ENABLE_TRIALS - 1) begin
+        out_grant[0] = int'(model.u_out_adapter0.count) - 7;
+        wait (out_grant[0] <= 0);
+      end
+      csr_write(REG_CTRL, 32'h030);
+      core_cycles(60);
+      held = int'(model.u_out_adapter0.count);
+      $display("NOTE stream enabled with %0d beats held and %0d words of its packet built", held,
+               model.u_out_adapter0.packet_count);
+      held_eight += (held == 8);
+      held_seven += (held == 7);
+      csr_write(REG_CTRL, 32'h130);
+      core_cycles(20);
+      out_ready_pct[0] = 100;
+      core_cycles(24 + 3 * trial);
+      out_ready_pct[0] = 0;
+    end
+    out_ready_pct[0] = 100;
+    core_cycles(40);
+    checks++;
+    if (held_eight == 0 || held_seven == 0)
+      fail($sformatf("the stream was enabled %0d times over eight beats and %0d times over seven", held_eight, held_seven));
+
+    // lane words in the order they were sent, lane a first
+    for (longint i = 0; i < 4 * in_beat_index[0]; i++)
+      for (int k = 0; k < 2; k++)
+        sent.push_back(lane_word(seed_g, k, i));
+    beats = out_beat_last[0].size();
+    while (beats > 0 && !out_beat_last[0][beats - 1])
+      beats--;
+    gaps = 0;
+    position = 0;
+    for (int b = 0; b < beats; b++) begin
+      expect_equal($sformatf("tlast of beat %0d after the enables", b), out_beat_last[0][b], b % 2);
+      for (int w = 0; w < 4; w++) begin
+        logic [15:0] word;
+        int next;
+        word = out_beat_words[0][4 * b + w];
+        if (b % 2 == 1 && w > 0)
+          expect_equal("padding after the enables", word, 16'h0);
+        else begin
+          next = position;
+          while (next < sent.size() && sent[next] !== word)
+            next++;
+          if (next == sent.size()) begin
+            fail($sformatf("axis_out0 word %h of beat %0d after the enables out of order", word, b));
+            return;
+          end
+          if (next > position)
+            gaps++;
+          position = next + 1;
+        end
+      end
+    end
+    checks++;
+    if (beats < 40 || gaps > ENABLE_TRIALS)
+      fail($sformatf("%0d packets and %0d gaps in the lane words after the enables", beats / 2, gaps));
   endtask
 
   // REGISTERS AND COMMIT RULES
@@ -2985,6 +3203,66 @@
       fail("too few negative sums reached RELU on the direct tile");
   endtask
 
+  // LINK GROUP APPLIED AFTER A STALL ON THE DIRECT TILE
+  // The south link's second select, the constant, waits DIRECT_DELAY steps after the swap.
+  // Every step from the swap on is followed by three stalled cycles, so the tile is stalled
+  // at each value of its swap counter, the delay among them. The constant may leave only
+  // from the step after the delay's own, which the model comparison judges.
+  localparam int DIRECT_DELAY = 4;
+  localparam logic [15:0] DIRECT_SOUTH_WORD = 16'h5E7C;
+
+  task automatic direct_stalled_apply();
+    tile_ctx_t c;
+    int words;
+    c = '0;
+    c.constant = DIRECT_SOUTH_WORD;
+    c.second[DIR_S] = 5'(SRC_CONST);
+    c.delay[GRP_SECOND + DIR_S] = 6'(DIRECT_DELAY);
+    direct_sent.delete();
+    for (int d = 0; d < 4; d++)
+      direct_seen[d].delete();
+
+    direct_stall = 1'b1;
+    direct_rst_n = 1'b0;
+    direct_clock_on = 1'b1;
+    repeat (4)
+      direct_cycle(1'b0);
+    direct_rst_n = 1'b1;
+    repeat (2)
+      direct_cycle(1'b0);
+    judge_direct = 1'b1;
+    for (int i = 0; i < NUM_WORDS; i++) begin
+      direct_cycle(1'b0);
+      direct_write(WORD_ADDR[i], ctx_word(c, WORD_ADDR[i]));
+    end
+    direct_cycle(1'b0);
+
+    // swap step, then single steps between stalls
+    direct_stall = 1'b0;
+    direct_swap = 1'b1;
+    for (int step = 0; step < 2 * DIRECT_DELAY; step++) begin
+      direct_cycle(1'b0);
+      direct_stall = 1'b1;
+      repeat (3)
+        direct_cycle(1'b0);
+      direct_stall = 1'b0;
+    end
+    direct_stall = 1'b1;
+    repeat (8)
+      direct_cycle(1'b0);
+    judge_direct = 1'b0;
+    direct_clock_on = 1'b0;
+
+    words = 0;
+    foreach (direct_seen[DIR_S][i])
+      if (direct_seen[DIR_S][i] === {1'b1, DIRECT_SOUTH_WORD})
+        words++;
+    $display("NOTE direct tile: constant seen on the south link in %0d cycles", words);
+    checks++;
+    if (words == 0)
+      fail("direct tile: the delayed south select never applied");
+  endtask
+
   // RELU
   // Each case judges its words with the bench's own arithmetic, and the model comparison
   // judges every output word besides, in the cases and between them.
@@ -3334,13 +3612,14 @@
   endtask
 
   // APPLY AFTER A STALL
-  // Lanes 0 and 2 are empty at the swap, so they stop the array once their reports have
-  // travelled, and the tiles stall with the swap counter at STALL_COUNT until words are
-  // queued. The north link's first select and the east link's second select wait exactly
-  // that many steps, so both must apply at the end of the first step after the stall.
-  // Port 1B goes on reading memory 1 from the read-back until it goes idle 7 steps later,
-  // which leaves eight words on each link. Tile (3,2) forwards the east words to lane b.
-  localparam int STALL_COUNT = 6;
+  // Lanes 0 and 2 are drained and hold the first two beats of their next packets, which
+  // lets the swap go. They run dry after those eight words, so the tiles stall with the
+  // swap counter at STALL_COUNT until the packets' last beats are queued. The north link's
+  // first select and the east link's second select wait exactly that many steps, so both
+  // must apply at the end of the first step after the stall. Port 1B goes on reading
+  // memory 1 from the read-back until it goes idle 7 steps later, which leaves eight words
+  // on each link. Tile (3,2) forwards the east words to lane b.
+  localparam int STALL_COUNT = 8;
 
   task automatic stalled_apply(word_q memory_words);
     tile_ctx_t contexts [16];
@@ -3361,12 +3640,12 @@
     csr_write(REG_OUT0_WORDS, 32'd16);
     out_words_set[0] = 16;
     clear_outputs();
+    queue_words(0, test_words(8, 181), 1'b0);
+    queue_words(2, test_words(8, 183), 1'b0);
     commit_context(L_MIN);
     core_cycles(60);
-
-    // both lanes leave their drained state at the swap, so both are given a last beat
-    queue_words(0, test_words(4, 181), 1'b1);
-    queue_words(2, test_words(4, 183), 1'b1);
+    queue_words(0, test_words(4, 185), 1'b1);
+    queue_words(2, test_words(4, 187), 1'b1);
     timeout = 0;
     while (!(1'b1 inside {out_beat_last[0]}) && timeout < 2000) begin
       @(negedge core_clk);
@@ -3413,6 +3692,9 @@
     group_errors = errors;
     direct_copy_collision();
     group_done("shadow write on a group copy", group_errors);
+    group_errors = errors;
+    direct_stalled_apply();
+    group_done("link group applied after a stall", group_errors);
     unit_lanes();
 
     // MAC LOAD operands, INT8 in (2,2) and INT16 in (1,3)
