diff -ru a/rtl/top/cgra_csr_core.sv b/rtl/top/cgra_csr_core.sv
--- a/rtl/top/cgra_csr_core.sv
+++ b/rtl/top/cgra_csr_core.sv
@@ -210,19 +210,26 @@
 
   logic rdata_clk;
 
+  // The core reset leaves the read data alone, because the cfg side can take it in the
+  // cycles before it sees the core in reset. It loads only when a request is acted on.
   cgra_clock_gate u_gate_rdata (
     .clk         (core_clk),
-    .enable      (core_reset | act),
+    .enable      (act),
     .test_enable (scan_en),
     .gated_clk   (rdata_clk)
   );
 
   always_ff @(posedge rdata_clk) begin
-    if (core_reset) begin
-      ack_rdata <= '0;
-    end else begin
-      ack_rdata <= read_value;
-    end
+    ack_rdata <= read_value;
   end
 
+`ifndef SYNTHESIS
+  // READ DATA CROSSING
+  // The cfg side takes ack_rdata without a synchronizer, until two cfg_clk edges after a
+  // core reset has cleared the acknowledge flag, so it may change only when a request is
+  // acted on.
+  assert property (@(posedge core_clk) disable iff (scan_en) !act |=> $stable(ack_rdata))
+    else $error("ack_rdata changed at a core_clk edge that acted on no request");
+`endif
+
 endmodule
diff -ru a/rtl/top/cgra_in_adapter.sv b/rtl/top/cgra_in_adapter.sv
--- a/rtl/top/cgra_in_adapter.sv
+++ b/rtl/top/cgra_in_adapter.sv
@@ -13,11 +13,14 @@
   output logic        axis_tready,
   output logic [15:0] link_data,
   output logic        link_valid,
-  output logic        deliver_ok
+  output logic        deliver_ok,
+  output logic        swap_ok,
+  output logic        swap_ok_stalled
 );
 
   localparam int Depth = 4;             // D_IN beats
   localparam int Watermark = 6;         // W_IN words
+  localparam int ReportDelay = 5;       // cycles from the enable at the edge to a step that its report decides
 
   // EDGE REGISTERS
   logic stall_reg;
@@ -37,6 +40,18 @@
 
   assign step = ~stall_reg;
 
+  // ENABLE HISTORY
+  // A disabled lane reports without reading its count, so delivery starts only in a step
+  // that a report of the enabled lane decided.
+  logic [ReportDelay-1:0] enable_history;
+  logic                   deliver_enable;
+
+  always_ff @(posedge core_clk) begin
+    enable_history <= {enable_history[ReportDelay-2:0], enable};
+  end
+
+  assign deliver_enable = enable & enable_history[ReportDelay-1];
+
   // FIFO CONTROL
   logic [1:0] write_ptr;
   logic [1:0] read_ptr;
@@ -53,7 +68,7 @@
 
   // A drained lane resumes in the swap step itself, so the first word of the next packet
   // reaches the tile in the first step of the new context.
-  assign deliver = step & enable & (count != '0) & (~drained | swap_reg);
+  assign deliver = step & deliver_enable & (count != '0) & (~drained | swap_reg);
   assign pop = deliver & (word_ptr == 2'd3);
 
   always_ff @(posedge core_clk) begin
@@ -149,4 +164,52 @@
     end
   end
 
+  // SWAP REPORTS
+  // A lane at a packet end delivers the next packet from the swap step on, and the reports
+  // loaded before the swap decide the first steps after it. So the lane tells the sequencer
+  // whether a swap in the step that this report decides finds W_IN words of the next packet,
+  // or its tlast beat, in the FIFO. The beats after the first tlast beat are the next
+  // packet's, and a drained lane holds nothing else. When no step falls between this
+  // report and the swap, a lane that is not drained stays in its packet, so only a drained
+  // lane needs the next packet's words then.
+  logic       at_packet_end;
+  logic       past_end;
+  logic [2:0] next_beats;
+  logic       next_last;
+
+  always_comb begin
+    logic [1:0] index;
+    past_end = drained;
+    next_beats = '0;
+    next_last = 1'b0;
+    for (int offset = 0; offset < Depth; offset++) begin
+      index = read_ptr + 2'(offset);
+      if (3'(offset) < count) begin
+        if (past_end) begin
+          next_beats = next_beats + 3'd1;
+          next_last = next_last | entry_last[index];
+        end
+        past_end = past_end | entry_last[index];
+      end
+    end
+  end
+
+  assign at_packet_end = drained | holds_last;
+
+  always_ff @(posedge core_clk) begin
+    if (reset) begin
+      swap_ok <= 1'b1;
+    end else begin
+      swap_ok <= ~enable | ~at_packet_end | next_last | ({next_beats, 2'b00} >= 5'(Watermark));
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (reset) begin
+      swap_ok_stalled <= 1'b1;
+    end else begin
+      swap_ok_stalled <= ~enable | ~drained | holds_last | (held_words >= 5'(Watermark));
+    end
+  end
+
 endmodule
diff -ru a/rtl/top/cgra_out_adapter.sv b/rtl/top/cgra_out_adapter.sv
--- a/rtl/top/cgra_out_adapter.sv
+++ b/rtl/top/cgra_out_adapter.sv
@@ -20,6 +20,7 @@
 
   localparam int Depth = 8;             // D_OUT beats
   localparam int Watermark = 6;         // W_OUT free beats
+  localparam int ReportDelay = 5;       // cycles from the enable at the edge to a step that its report decides
 
   // EDGE REGISTERS
   logic        stall_reg;
@@ -44,6 +45,19 @@
 
   assign step = ~stall_reg;
 
+  // ENABLE HISTORY
+  // The reports that decide the next steps were loaded before the enable reached the edge,
+  // when a disabled stream reported without reading its count. Packing starts only in a
+  // step that a report of the enabled stream decided, so every beat it closes has room.
+  logic [ReportDelay-1:0] enable_history;
+  logic                   pack_enable;
+
+  always_ff @(posedge core_clk) begin
+    enable_history <= {enable_history[ReportDelay-2:0], enable};
+  end
+
+  assign pack_enable = enable & enable_history[ReportDelay-1];
+
   // Packets of one to three words would close a padded beat per word and outrun the
   // acceptance report, so they are taken as four-word packets.
   assign short_packet = (packet_words != '0) & (packet_words < 16'd4);
@@ -105,8 +119,8 @@
   logic [15:0]      count_after_a;
   logic [3:0][15:0] merged;
 
-  assign take_a = step & enable & a_valid;
-  assign take_b = step & enable & b_valid;
+  assign take_a = step & pack_enable & a_valid;
+  assign take_b = step & pack_enable & b_valid;
 
   // At or above the last index, so that lowering OUTk_WORDS in mid-packet closes the packet.
   assign a_last = packets_on & (packet_count >= last_index);
diff -ru a/rtl/top/cgra_sequencer.sv b/rtl/top/cgra_sequencer.sv
--- a/rtl/top/cgra_sequencer.sv
+++ b/rtl/top/cgra_sequencer.sv
@@ -5,6 +5,8 @@
   input  logic        scan_en,
   input  logic        halt,
   input  logic [3:0]  deliver_ok,       // inbound lanes
+  input  logic [3:0]  swap_ok,          // inbound lanes, for a swap
+  input  logic [3:0]  swap_ok_stalled,  // inbound lanes, for a swap after stalled steps
   input  logic [1:0]  accept_ok,        // outbound streams
   input  logic        loader_busy,
   input  logic        commit_set,
@@ -30,6 +32,9 @@
   logic        context_done;
   logic        commit_clear;
   logic        commit_ready;
+  logic        swap_ready;
+  logic [3:0]  stall_history;           // stage-0 stall of the four cycles before
+  logic        steps_in_flight;
   logic        stall_next;
   logic        swap_next;
 
@@ -41,7 +46,15 @@
   // steps is never followed by a second swap of the same shadow.
   assign commit_ready = commit & ~commit_clear & ~loader_busy;
 
-  assign stall_next = core_reset | halt | ~&deliver_ok | ~&accept_ok | (context_done & ~commit_ready);
+  // A context that has ended waits, stalled, until every lane at a packet end holds the
+  // start of its next packet. A lane report of cycle t is read here in t + 1 and decides
+  // the lane's step in t + 5, and the steps of t to t + 4 were sent in the five cycles
+  // before. When all five were stalled, a lane that is not drained is still in its packet
+  // at the swap, and its other report applies.
+  assign steps_in_flight = ~(stall & (&stall_history));
+  assign swap_ready = commit_ready & (&(swap_ok | (swap_ok_stalled & {4{~steps_in_flight}})));
+
+  assign stall_next = core_reset | halt | ~&deliver_ok | ~&accept_ok | (context_done & ~swap_ready);
   assign swap_next = context_done & ~stall_next;
 
   // STAGE 0
@@ -55,11 +68,13 @@
       swap <= 1'b0;
       ended <= 1'b1;
       running <= 1'b0;
+      stall_history <= '1;
     end else begin
       stall <= stall_next;
       swap <= swap_next;
       ended <= context_done;
       running <= running | swap;
+      stall_history <= {stall_history[2:0], stall};
     end
   end
 
diff -ru a/rtl/top/cgra_top.sv b/rtl/top/cgra_top.sv
--- a/rtl/top/cgra_top.sv
+++ b/rtl/top/cgra_top.sv
@@ -162,24 +162,28 @@
   logic       sequencer_swap;
   logic       sequencer_rst_n;
   logic [3:0] deliver_ok;
+  logic [3:0] swap_ok;
+  logic [3:0] swap_ok_stalled;
   logic [1:0] accept_ok;
 
   cgra_sequencer u_sequencer (
-    .core_clk    (core_clk),
-    .core_reset  (core_reset),
-    .scan_en     (scan_en),
-    .halt        (halt),
-    .deliver_ok  (deliver_ok),
-    .accept_ok   (accept_ok),
-    .loader_busy (loader_busy),
-    .commit_set  (commit_set),
-    .ctx_length  (ctx_length),
-    .stall       (sequencer_stall),
-    .swap        (sequencer_swap),
-    .rst_n       (sequencer_rst_n),
-    .commit      (commit),
-    .running     (running),
-    .swap_count  (swap_count)
+    .core_clk        (core_clk),
+    .core_reset      (core_reset),
+    .scan_en         (scan_en),
+    .halt            (halt),
+    .deliver_ok      (deliver_ok),
+    .swap_ok         (swap_ok),
+    .swap_ok_stalled (swap_ok_stalled),
+    .accept_ok       (accept_ok),
+    .loader_busy     (loader_busy),
+    .commit_set      (commit_set),
+    .ctx_length      (ctx_length),
+    .stall           (sequencer_stall),
+    .swap            (sequencer_swap),
+    .rst_n           (sequencer_rst_n),
+    .commit          (commit),
+    .running         (running),
+    .swap_count      (swap_count)
   );
 
   // DISTRIBUTION HUB (STAGE 1)
@@ -902,20 +906,22 @@
 
   for (genvar k = 0; k < 4; k++) begin : gen_in
     cgra_in_adapter u_in_adapter (
-      .core_clk    (core_clk),
-      .core_reset  (core_reset),
-      .scan_en     (scan_en),
-      .stall       (in_stall[k]),
-      .swap        (in_swap[k]),
-      .rst_n       (in_rst_n[k]),
-      .lane_enable (in_enable[k]),
-      .axis_tdata  (in_tdata[k]),
-      .axis_tvalid (in_tvalid[k]),
-      .axis_tlast  (in_tlast[k]),
-      .axis_tready (in_tready[k]),
-      .link_data   (in_link_data[k]),
-      .link_valid  (in_link_valid[k]),
-      .deliver_ok  (deliver_ok[k])
+      .core_clk        (core_clk),
+      .core_reset      (core_reset),
+      .scan_en         (scan_en),
+      .stall           (in_stall[k]),
+      .swap            (in_swap[k]),
+      .rst_n           (in_rst_n[k]),
+      .lane_enable     (in_enable[k]),
+      .axis_tdata      (in_tdata[k]),
+      .axis_tvalid     (in_tvalid[k]),
+      .axis_tlast      (in_tlast[k]),
+      .axis_tready     (in_tready[k]),
+      .link_data       (in_link_data[k]),
+      .link_valid      (in_link_valid[k]),
+      .deliver_ok      (deliver_ok[k]),
+      .swap_ok         (swap_ok[k]),
+      .swap_ok_stalled (swap_ok_stalled[k])
     );
   end
 
