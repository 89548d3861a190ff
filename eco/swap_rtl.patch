diff -ru a/rtl/top/cgra_in_adapter.sv b/rtl/top/cgra_in_adapter.sv
--- a/rtl/top/cgra_in_adapter.sv
+++ b/rtl/top/cgra_in_adapter.sv
@@ -15,7 +15,7 @@
   output logic        link_valid,
   output logic        deliver_ok,
   output logic        swap_ok,
-  output logic        swap_ok_stalled
+  output logic [2:0]  end_words
 );
 
   localparam int Depth = 4;             // D_IN beats
@@ -169,25 +169,32 @@
   // loaded before the swap decide the first steps after it. So the lane tells the sequencer
   // whether a swap in the step that this report decides finds W_IN words of the next packet,
   // or its tlast beat, in the FIFO. The beats after the first tlast beat are the next
-  // packet's, and a drained lane holds nothing else. When no step falls between this
-  // report and the swap, a lane that is not drained stays in its packet, so only a drained
-  // lane needs the next packet's words then.
+  // packet's, and a drained lane holds nothing else.
+  // A lane that is not drained reaches its packet end before the swap only if the steps in
+  // flight deliver every word up to the end of its first tlast beat. The second report
+  // gives those words, up to P + 3 = 6 (any more than the P + 2 steps in flight), and 0
+  // for a drained lane. The sequencer compares them with the steps it has sent.
   logic       at_packet_end;
   logic       past_end;
   logic [2:0] next_beats;
   logic       next_last;
+  logic [2:0] end_beats;
+  logic [4:0] words_to_end;
 
   always_comb begin
     logic [1:0] index;
     past_end = drained;
     next_beats = '0;
     next_last = 1'b0;
+    end_beats = '0;
     for (int offset = 0; offset < Depth; offset++) begin
       index = read_ptr + 2'(offset);
       if (3'(offset) < count) begin
         if (past_end) begin
           next_beats = next_beats + 3'd1;
           next_last = next_last | entry_last[index];
+        end else begin
+          end_beats = end_beats + 3'd1;
         end
         past_end = past_end | entry_last[index];
       end
@@ -195,6 +202,7 @@
   end
 
   assign at_packet_end = drained | holds_last;
+  assign words_to_end = {end_beats, 2'b00} - 5'(word_ptr);
 
   always_ff @(posedge core_clk) begin
     if (reset) begin
@@ -205,10 +213,12 @@
   end
 
   always_ff @(posedge core_clk) begin
-    if (reset) begin
-      swap_ok_stalled <= 1'b1;
+    if (reset | drained | ~holds_last) begin
+      end_words <= '0;
+    end else if (words_to_end > 5'(ReportDelay)) begin
+      end_words <= 3'(ReportDelay + 1);
     end else begin
-      swap_ok_stalled <= ~enable | ~drained | holds_last | (held_words >= 5'(Watermark));
+      end_words <= words_to_end[2:0];
     end
   end
 
diff -ru a/rtl/top/cgra_sequencer.sv b/rtl/top/cgra_sequencer.sv
--- a/rtl/top/cgra_sequencer.sv
+++ b/rtl/top/cgra_sequencer.sv
@@ -6,7 +6,7 @@
   input  logic        halt,
   input  logic [3:0]  deliver_ok,       // inbound lanes
   input  logic [3:0]  swap_ok,          // inbound lanes, for a swap
-  input  logic [3:0]  swap_ok_stalled,  // inbound lanes, for a swap after stalled steps
+  input  logic [11:0] end_words,        // inbound lanes, words to the end of the packet, up to 6
   input  logic [1:0]  accept_ok,        // outbound streams
   input  logic        loader_busy,
   input  logic        commit_set,
@@ -34,7 +34,8 @@
   logic        commit_ready;
   logic        swap_ready;
   logic [3:0]  stall_history;           // stage-0 stall of the four cycles before
-  logic        steps_in_flight;
+  logic [2:0]  steps_in_flight;
+  logic [3:0]  lane_ready;
   logic        stall_next;
   logic        swap_next;
 
@@ -46,13 +47,22 @@
   // steps is never followed by a second swap of the same shadow.
   assign commit_ready = commit & ~commit_clear & ~loader_busy;
 
-  // A context that has ended waits, stalled, until every lane at a packet end holds the
-  // start of its next packet. A lane report of cycle t is read here in t + 1 and decides
-  // the lane's step in t + 5, and the steps of t to t + 4 were sent in the five cycles
-  // before. When all five were stalled, a lane that is not drained is still in its packet
-  // at the swap, and its other report applies.
-  assign steps_in_flight = ~(stall & (&stall_history));
-  assign swap_ready = commit_ready & (&(swap_ok | (swap_ok_stalled & {4{~steps_in_flight}})));
+  // A context that has ended waits, stalled, until every lane is ready: a lane at a packet
+  // end must hold the start of its next packet. A lane report of cycle t is read here in
+  // t + 1 and decides the lane's step in t + 5, and the steps of t to t + 4 were sent in
+  // the five cycles before. A lane that holds more words up to the end of its packet than
+  // those steps can deliver is still in its packet at the swap, and is ready too.
+  always_comb begin
+    steps_in_flight = 3'(!stall);
+    for (int i = 0; i < 4; i++) begin
+      steps_in_flight = steps_in_flight + 3'(!stall_history[i]);
+    end
+    for (int k = 0; k < 4; k++) begin
+      lane_ready[k] = swap_ok[k] | (end_words[3 * k +: 3] > steps_in_flight);
+    end
+  end
+
+  assign swap_ready = commit_ready & (&lane_ready);
 
   assign stall_next = core_reset | halt | ~&deliver_ok | ~&accept_ok | (context_done & ~swap_ready);
   assign swap_next = context_done & ~stall_next;
diff -ru a/rtl/top/cgra_top.sv b/rtl/top/cgra_top.sv
--- a/rtl/top/cgra_top.sv
+++ b/rtl/top/cgra_top.sv
@@ -163,7 +163,7 @@
   logic       sequencer_rst_n;
   logic [3:0] deliver_ok;
   logic [3:0] swap_ok;
-  logic [3:0] swap_ok_stalled;
+  logic [11:0] end_words;
   logic [1:0] accept_ok;
 
   cgra_sequencer u_sequencer (
@@ -173,7 +173,7 @@
     .halt            (halt),
     .deliver_ok      (deliver_ok),
     .swap_ok         (swap_ok),
-    .swap_ok_stalled (swap_ok_stalled),
+    .end_words       (end_words),
     .accept_ok       (accept_ok),
     .loader_busy     (loader_busy),
     .commit_set      (commit_set),
@@ -921,7 +921,7 @@
       .link_valid      (in_link_valid[k]),
       .deliver_ok      (deliver_ok[k]),
       .swap_ok         (swap_ok[k]),
-      .swap_ok_stalled (swap_ok_stalled[k])
+      .end_words       (end_words[3 * k +: 3])
     );
   end
 
