diff -ru a/model/cgra_model.sv b/model/cgra_model.sv
--- a/model/cgra_model.sv
+++ b/model/cgra_model.sv
@@ -123,7 +123,7 @@
   logic [15:0] out1_words;
   logic [3:0]  lane_can_deliver;
   logic [3:0]  lane_can_swap;
-  logic [3:0]  lane_can_swap_stalled;
+  logic [19:0] lane_packet_words;
   logic [1:0]  stream_can_accept;
   logic        loader_in_flight;
 
@@ -137,7 +137,7 @@
     .read_data             (read_data),
     .lane_can_deliver      (lane_can_deliver),
     .lane_can_swap         (lane_can_swap),
-    .lane_can_swap_stalled (lane_can_swap_stalled),
+    .lane_packet_words     (lane_packet_words),
     .stream_can_accept     (stream_can_accept),
     .loader_in_flight      (loader_in_flight),
     .stall                 (stall_stage0),
@@ -340,7 +340,7 @@
       .link_context     (lane_context[lane]),
       .can_deliver      (lane_can_deliver[lane]),
       .can_swap         (lane_can_swap[lane]),
-      .can_swap_stalled (lane_can_swap_stalled[lane])
+      .packet_words     (lane_packet_words[5 * lane +: 5])
     );
   end
 
diff -ru a/model/model_in_adapter.sv b/model/model_in_adapter.sv
--- a/model/model_in_adapter.sv
+++ b/model/model_in_adapter.sv
@@ -15,7 +15,7 @@
   output logic [31:0] link_context,
   output logic        can_deliver,
   output logic        can_swap,
-  output logic        can_swap_stalled
+  output logic [4:0]  packet_words    // words up to the end of the first tlast beat
 );
 
   localparam int DEPTH = 4;      // D_IN beats
@@ -95,16 +95,20 @@
   int   next_beats;
   logic next_last;
   logic past_last;
+  int   words_to_first_end;
 
   always_comb begin
     next_beats = 0;
     next_last = 1'b0;
     past_last = drained;
+    words_to_first_end = -int'(word_index);
     for (int entry = 0; entry < DEPTH; entry++) begin
       if (entry < int'(count)) begin
         if (past_last) begin
           next_beats = next_beats + 1;
           next_last = next_last || beat_last[2'(int'(head) + entry)];
+        end else begin
+          words_to_first_end = words_to_first_end + 4;
         end
         past_last = past_last || beat_last[2'(int'(head) + entry)];
       end
@@ -125,7 +129,7 @@
       link_context <= '0;
       can_deliver <= 1'b1;
       can_swap <= 1'b1;
-      can_swap_stalled <= 1'b1;
+      packet_words <= '0;
     end else begin
       if (push) begin
         beat_data[tail] <= tdata;
@@ -161,9 +165,10 @@
       can_swap <= !enable_q || !(drained || holds_last) || next_last
                   || (4 * next_beats >= WATERMARK);
 
-      // When the array makes no step before the swap, only a drained lane is
-      // at a packet end there, and all it holds is the next packet.
-      can_swap_stalled <= !enable_q || !drained || holds_last || (words_held >= WATERMARK);
+      // A lane that is not drained ends its packet before the swap only when
+      // the steps sent before it deliver every word up to the end of its first
+      // tlast beat; the sequencer compares the two.
+      packet_words <= (drained || !holds_last) ? 5'd0 : 5'(words_to_first_end);
     end
   end
 
diff -ru a/model/model_sequencer.sv b/model/model_sequencer.sv
--- a/model/model_sequencer.sv
+++ b/model/model_sequencer.sv
@@ -9,7 +9,7 @@
   output logic [31:0] read_data,
   input  logic [3:0]  lane_can_deliver,
   input  logic [3:0]  lane_can_swap,
-  input  logic [3:0]  lane_can_swap_stalled,
+  input  logic [19:0] lane_packet_words,   // per lane, words up to its packet end if not drained
   input  logic [1:0]  stream_can_accept,
   input  logic        loader_in_flight,   // a write in distribution stage 1 or 2
   output logic        stall,              // stage 0
@@ -41,7 +41,7 @@
   logic [15:0] steps_left;        // steps of the active context still to come
   logic        commit_tracking;   // counting steps since the swap step
   logic [6:0]  commit_age;
-  int          stalled_before;    // stage-0 stalls in a row before this cycle, up to LOOP - 1
+  logic [LOOP-2:0] stall_past;   // stage-0 stall of the LOOP - 1 cycles before this one
 
   // ADDRESS DECODE
 
@@ -82,7 +82,8 @@
   logic [15:0] steps_left_next;
   logic        context_ended;
   logic        swap_ready;
-  logic        no_steps_sent;
+  int          steps_sent;
+  logic [3:0]  lane_ready;
   logic        lane_blocked;
   logic        stream_blocked;
   logic        stall_next;
@@ -102,11 +103,15 @@
     context_ended = (steps_left_next == 16'd0);
     // A lane report read now was loaded in the cycle before, and the lane's
     // steps from that cycle up to the swap are the stage-0 decisions of this
-    // cycle and the four before it. When none of them is a step, the lane's
-    // stalled report tells whether it may swap.
-    no_steps_sent = stall && (stalled_before >= LOOP - 1);
-    swap_ready = commit && !commit_tracking && !loader_we && !loader_in_flight
-                 && &(lane_can_swap | (lane_can_swap_stalled & {4{no_steps_sent}}));
+    // cycle and the four before it. A lane is ready when its report says so,
+    // or when it holds more words up to its packet end than those steps take,
+    // since it is then still in its packet at the swap.
+    steps_sent = int'(!stall);
+    for (int i = 0; i < LOOP - 1; i++)
+      steps_sent = steps_sent + int'(!stall_past[i]);
+    for (int k = 0; k < 4; k++)
+      lane_ready[k] = lane_can_swap[k] || (int'(lane_packet_words[5 * k +: 5]) > steps_sent);
+    swap_ready = commit && !commit_tracking && !loader_we && !loader_in_flight && &lane_ready;
     // A disabled lane or stream always reports that it can go on.
     lane_blocked = |(~lane_can_deliver);
     stream_blocked = |(~stream_can_accept);
@@ -139,7 +144,7 @@
       commit_tracking <= 1'b0;
       commit_age <= '0;
       stall <= 1'b1;
-      stalled_before <= LOOP - 1;
+      stall_past <= '1;
       swap <= 1'b0;
       loader_we <= 1'b0;
       loader_tiles <= '0;
@@ -162,7 +167,7 @@
         end
       end
       stall <= stall_next;
-      stalled_before <= stall ? ((stalled_before < LOOP - 1) ? stalled_before + 1 : stalled_before) : 0;
+      stall_past <= {stall_past[LOOP-3:0], stall};
       swap <= swap_next;
 
       // register writes
diff -ru a/tb/cgra_tb.sv b/tb/cgra_tb.sv
--- a/tb/cgra_tb.sv
+++ b/tb/cgra_tb.sv
@@ -2460,6 +2460,7 @@
     group_errors = errors;
     enable_over_full_stream();
     group_done("stream enabled over a full FIFO", group_errors);
+    test_packets_past_context();
   endtask
 
   // ENABLES IN A RUNNING CONTEXT
@@ -2626,6 +2627,169 @@
       fail($sformatf("%0d packets and %0d gaps in the lane words after the enables", beats / 2, gaps));
   endtask
 
+  // PACKETS THAT RUN PAST THEIR CONTEXT
+  // Lane 0 (through tile (2,2) to lane a of axis_out0) carries packets back to back.
+  // Packet j starts in the swap step of context 2j and runs k > 0 words into context 2j + 1,
+  // after which the lane is drained until the swap into context 2j + 2, where packet j + 1
+  // starts. No swap may wait: the next packet is queued right behind (as a source with
+  // tvalid high throughout) or during context 2j + 1, long before the lane needs it, and
+  // a lane in the middle of its packet at the swap needs none of it. Some trials halt the
+  // array over the last steps of context 2j, so that only some of the five steps before
+  // the swap are sent. The model counts the cycles in which an ended context waits for a
+  // lane, and the design's ports are held to the model in every cycle. Every word of lane 0
+  // must leave on axis_out0 in order.
+  // Packets are whole beats, so packet_steps + past is a multiple of four.
+  typedef struct {
+    int packet_steps;     // context 2j
+    int past;             // words of packet j in context 2j + 1
+    bit behind;           // packet j + 1 queued right behind packet j
+    int halt_at;          // halt when the model has this many steps of context 2j left, or -1
+  } past_trial_t;
+
+  int  swap_wait_cycles = 0;
+  bit  swap_wait_counting = 1'b0;
+  int  swaps_on_end_words [6];     // swaps that only the words to a packet end allowed, by steps sent
+  int  swaps_on_next_packet = 0;   // swaps of a lane at its packet end that held the next packet
+
+  always @(negedge core_clk) begin
+    if (swap_wait_counting) begin
+      if (model.u_sequencer.context_ended === 1'b1 && model.u_sequencer.commit === 1'b1
+          && model.u_sequencer.swap_ready !== 1'b1 && model.u_sequencer.halt !== 1'b1
+          && model.u_sequencer.lane_blocked !== 1'b1 && model.u_sequencer.stream_blocked !== 1'b1)
+        swap_wait_cycles++;
+      if (model.u_sequencer.swap_next === 1'b1 && model.lane_enable[0] === 1'b1) begin
+        if (model.lane_can_swap[0] !== 1'b1)
+          swaps_on_end_words[model.u_sequencer.steps_sent]++;
+        else if (model.g_in_adapter[0].u_in_adapter.holds_last === 1'b1
+                 || model.g_in_adapter[0].u_in_adapter.drained === 1'b1)
+          swaps_on_next_packet++;
+      end
+    end
+  end
+
+  task automatic packets_past_context(input logic [31:0] ctrl, input past_trial_t trials [$],
+                                      input int tail_steps, input int salt, output int waits);
+    word_q packets [$];
+    word_q sent;
+    word_q seen;
+    longint swaps_before;
+    int queued;
+    enable_setup();
+    csr_write(REG_OUT0_WORDS, 32'd0);
+    clear_outputs();
+    for (int j = 0; j <= trials.size(); j++)
+      packets.push_back(test_words((j < trials.size()) ? trials[j].packet_steps + trials[j].past : 64,
+                                   salt + j));
+    in_mode[0] = IN_QUEUE;
+    queue_words(0, packets[0], 1'b1);
+    queued = 1;
+    if (trials[0].behind) begin
+      queue_words(0, packets[1], 1'b1);
+      queued = 2;
+    end
+    swap_wait_cycles = 0;
+    swap_wait_counting = 1'b1;
+    swaps_before = model.u_sequencer.swap_count;
+    csr_write(REG_CTRL, ctrl);
+    commit_context(trials[0].packet_steps);
+    for (int j = 0; j < trials.size(); j++) begin
+      wait (model.u_sequencer.swap_count == swaps_before + 2 * j + 1);
+      wait_commit_clear();
+      commit_context(tail_steps);
+      if (trials[j].halt_at >= 0) begin
+        while (model.u_sequencer.steps_left > 16'(trials[j].halt_at))
+          @(negedge core_clk);
+        csr_write(REG_CTRL, ctrl | 32'h1);
+        csr_write(REG_CTRL, ctrl);
+      end
+      wait (model.u_sequencer.swap_count == swaps_before + 2 * j + 2);
+      if (queued == j + 1) begin
+        queue_words(0, packets[j + 1], 1'b1);
+        queued++;
+      end
+      if (j + 1 < trials.size() && trials[j + 1].behind && queued == j + 2) begin
+        queue_words(0, packets[j + 2], 1'b1);
+        queued++;
+      end
+      wait_commit_clear();
+      if (j + 1 < trials.size())
+        commit_context(trials[j + 1].packet_steps);
+    end
+    wait (model.u_sequencer.swap_count == swaps_before + 2 * trials.size());
+    core_cycles(tail_steps + 60);
+    swap_wait_counting = 1'b0;
+    waits = swap_wait_cycles;
+    csr_write(REG_CTRL, 32'h0);
+
+    if (ctrl[8] == 1'b0)
+      return;
+    for (int j = 0; j < trials.size(); j++)
+      foreach (packets[j][i])
+        sent.push_back(packets[j][i]);
+    foreach (out_words[0][i])
+      seen.push_back(out_words[0][i]);
+    checks++;
+    if (seen.size() < sent.size())
+      fail($sformatf("lane 0 over packets past their context: %0d words on axis_out0, %0d sent", seen.size(), sent.size()));
+    else
+      foreach (sent[i])
+        if (seen[i] !== sent[i]) begin
+          fail($sformatf("lane 0 word %0d over packets past their context: axis_out0 %h, sent %h", i, seen[i], sent[i]));
+          break;
+        end
+  endtask
+
+  task automatic test_packets_past_context();
+    past_trial_t trials [$];
+    int waits;
+    int group_errors;
+    for (int s = 0; s < 6; s++)
+      swaps_on_end_words[s] = 0;
+    swaps_on_next_packet = 0;
+
+    // 1,384 words over a context of 1,376 steps with the next packets right behind, lane 0
+    // alone enabled, then with axis_out0 enabled too, so that its words are checked; and
+    // 1,216 words over 1,212 steps, where one beat of the next packet fits behind the first.
+    group_errors = errors;
+    trials = '{'{1376, 8, 1'b1, -1}};
+    packets_past_context(32'h010, trials, 200, 700, waits);
+    expect_equal("cycles a swap waited, 1,384 words over 1,376 steps, lane 0 alone", waits, 0);
+    trials = '{'{1376, 8, 1'b1, -1}, '{1212, 4, 1'b1, -1}};
+    packets_past_context(32'h110, trials, 200, 710, waits);
+    expect_equal("cycles a swap waited, 1,384 words over 1,376 steps and 1,216 over 1,212", waits, 0);
+    group_done("packets that run a few words past their context", group_errors);
+
+    // Every overrun from 1 to 9 words, the next packet right behind after an odd one and
+    // late after an even one. (A packet that ends with its context leaves the lane drained,
+    // and the next one starts in the following swap step, as the workload runs check.)
+    group_errors = errors;
+    trials.delete();
+    for (int k = 1; k <= 9; k++)
+      trials.push_back('{160 - k, k, k % 2 == 1, -1});
+    packets_past_context(32'h110, trials, 150, 720, waits);
+    expect_equal("cycles a swap waited, overruns of 1 to 9 words", waits, 0);
+    group_done("overruns of 1 to 9 words", group_errors);
+
+    // HALT over the last steps of a context, with the next packet late: fewer than five
+    // steps come before the swap, and a lane whose packet runs 1 to 4 words past the
+    // context end is still in it at the swap.
+    group_errors = errors;
+    trials.delete();
+    for (int k = 1; k <= 4; k++)
+      for (int at = 4; at <= 13; at += 3)
+        trials.push_back('{156 - k, k, 1'b0, at});
+    packets_past_context(32'h110, trials, 150, 730, waits);
+    expect_equal("cycles a swap waited, HALT before a context end", waits, 0);
+    $display("NOTE swaps allowed by the words to a packet end, by steps sent 0 to 5: %0d %0d %0d %0d %0d %0d; by the next packet: %0d",
+             swaps_on_end_words[0], swaps_on_end_words[1], swaps_on_end_words[2],
+             swaps_on_end_words[3], swaps_on_end_words[4], swaps_on_end_words[5], swaps_on_next_packet);
+    checks++;
+    if (swaps_on_end_words[5] < 3 || swaps_on_end_words[1] + swaps_on_end_words[2]
+        + swaps_on_end_words[3] + swaps_on_end_words[4] < 4 || swaps_on_next_packet < 10)
+      fail("the trials did not reach each kind of swap readiness");
+    group_done("HALT before the end of a context whose packet runs on", group_errors);
+  endtask
+
   // REGISTERS AND COMMIT RULES
   task automatic test_commit();
     int group_errors;
@@ -3783,7 +3947,8 @@
     #1ps;
     // simulated time; every run ends well inside it
     case (test_name)
-      "workload", "stall", "reset_core", "array": watchdog_ns = 40000;
+      "workload", "reset_core", "array": watchdog_ns = 40000;
+      "stall":    watchdog_ns = 60000;
       default: watchdog_ns = 20000;
     endcase
     if ($test$plusargs("relu"))
