--- a/model/model_tile.sv
+++ b/model/model_tile.sv
@@ -114,7 +114,7 @@
     apply_mask[4] = {12'd0, {5{apply[19]}}, {5{apply[18]}}, {5{apply[17]}}, {5{apply[16]}}};
     apply_mask[5] = {2'b00, {5{apply[25]}}, {5{apply[24]}}, {5{apply[23]}}, {5{apply[22]}}, {5{apply[21]}}, {5{apply[20]}}};
     apply_mask[6] = {{16{apply[26]}}, 1'b0, {5{apply[11]}}, {5{apply[10]}}, {5{apply[9]}}};
-    apply_mask[7] = {9'd0, {7{apply[4]}}, {8{apply[3]}}, {8{apply[2]}}};
+    apply_mask[7] = {8'd0, {8{apply[4]}}, {8{apply[3]}}, {8{apply[2]}}};
     apply_mask[8] = {15'd0, {17{apply[0]}}};
     apply_mask[9] = {15'd0, {17{apply[1]}}};
     apply_mask[10] = {15'd0, {17{apply[5]}}};
@@ -184,6 +184,7 @@
   logic [4:0]  shifter_amount;
   logic        shifter_sat8;
   logic        shifter_source;
+  logic        shifter_relu;
   logic [7:0]  mac_length [2];
   logic        mac_load [2];
   logic [7:0]  mac_start [2];     // from the shadow, loaded when the group is applied
@@ -215,6 +216,7 @@
     shifter_amount = active[7][20:16];
     shifter_sat8 = active[7][21];
     shifter_source = active[7][22];
+    shifter_relu = active[7][23];
     for (int unit = 0; unit < 2; unit++) begin
       mac_length[unit] = active[8 + unit][7:0];
       mac_load[unit] = active[8 + unit][16];
@@ -255,6 +257,7 @@
   logic        shifter_operand_valid;
   logic [4:0]  shifter_operand_amount;
   logic        shifter_operand_sat8;
+  logic        shifter_operand_relu;
   logic [31:0] shifter_operand_context;
   logic [15:0] shifter_result;
   logic        shifter_valid;
@@ -465,7 +468,8 @@
   function automatic logic [15:0] shift_round(
     input logic [31:0] x,
     input logic [4:0]  amount,
-    input logic        sat8
+    input logic        sat8,
+    input logic        relu
   );
     logic signed [32:0] rounded;
     logic signed [32:0] high_limit;
@@ -475,7 +479,7 @@
       rounded = (rounded + (33'sd1 <<< (amount - 5'd1))) >>> amount;
     end
     high_limit = sat8 ? 33'sd127 : 33'sd32767;
-    low_limit = sat8 ? -33'sd128 : -33'sd32768;
+    low_limit = relu ? 33'sd0 : sat8 ? -33'sd128 : -33'sd32768;
     if (rounded > high_limit) begin
       return high_limit[15:0];
     end
@@ -633,6 +637,7 @@
       shifter_operand_valid <= 1'b0;
       shifter_operand_amount <= '0;
       shifter_operand_sat8 <= 1'b0;
+      shifter_operand_relu <= 1'b0;
       shifter_operand_context <= '0;
       shifter_result <= '0;
       shifter_valid <= 1'b0;
@@ -723,10 +728,12 @@
       shifter_operand_valid <= shifter_take_valid;
       shifter_operand_amount <= shifter_amount;
       shifter_operand_sat8 <= shifter_sat8;
+      shifter_operand_relu <= shifter_relu;
       shifter_operand_context <= group_context[GROUP_SHIFTER];
       shifter_valid <= shifter_operand_valid;
       if (shifter_operand_valid) begin
-        shifter_result <= shift_round(shifter_operand, shifter_operand_amount, shifter_operand_sat8);
+        shifter_result <= shift_round(shifter_operand, shifter_operand_amount, shifter_operand_sat8,
+                                      shifter_operand_relu);
         shifter_context <= shifter_operand_context;
       end
 
--- a/tb/cgra_tb.sv
+++ b/tb/cgra_tb.sv
@@ -2748,6 +2748,752 @@
     group_done("resets acting directly in test mode", group_errors);
   endtask
 
+  // TILE ON ITS OWN PINS
+  // COMMIT refuses shadow writes until every group of a swap is applied, so the register
+  // port can't land a write on a group copy. This tile and its model take stall, swap and
+  // the configuration port from the bench, and their clock runs only while a case uses them.
+  logic             direct_clock_on = 1'b0;
+  logic             direct_clk;
+  logic             direct_rst_n = 1'b1;
+  logic             direct_stall = 1'b1;
+  logic             direct_swap = 1'b0;
+  logic             direct_cfg_we = 1'b0;
+  logic [7:0]       direct_cfg_addr = '0;
+  logic [31:0]      direct_cfg_wdata = '0;
+  logic [3:0][15:0] direct_in_data = '0;
+  logic [3:0]       direct_in_valid = '0;
+  logic [3:0][15:0] dut_direct_out_data;
+  logic [3:0]       dut_direct_out_valid;
+  logic [3:0][15:0] mdl_direct_out_data;
+  logic [3:0]       mdl_direct_out_valid;
+  logic [3:0][31:0] mdl_direct_out_context;
+  logic [3:0]       direct_scan_out;
+  logic [31:0]      direct_resteer_count;
+  logic [31:0]      direct_mac_pairs;
+  bit               judge_direct = 1'b0;
+  int               direct_compared = 0;
+
+  // The enable changes while core_clk is low, so the gated clock has no glitch.
+  assign direct_clk = core_clk & direct_clock_on;
+
+  cgra_tile direct_tile (
+    .core_clk         (direct_clk),
+    .rst_n            (core_rst_n & direct_rst_n),
+    .link_n_in_data   (direct_in_data[DIR_N]),
+    .link_n_in_valid  (direct_in_valid[DIR_N]),
+    .link_n_out_data  (dut_direct_out_data[DIR_N]),
+    .link_n_out_valid (dut_direct_out_valid[DIR_N]),
+    .link_e_in_data   (direct_in_data[DIR_E]),
+    .link_e_in_valid  (direct_in_valid[DIR_E]),
+    .link_e_out_data  (dut_direct_out_data[DIR_E]),
+    .link_e_out_valid (dut_direct_out_valid[DIR_E]),
+    .link_s_in_data   (direct_in_data[DIR_S]),
+    .link_s_in_valid  (direct_in_valid[DIR_S]),
+    .link_s_out_data  (dut_direct_out_data[DIR_S]),
+    .link_s_out_valid (dut_direct_out_valid[DIR_S]),
+    .link_w_in_data   (direct_in_data[DIR_W]),
+    .link_w_in_valid  (direct_in_valid[DIR_W]),
+    .link_w_out_data  (dut_direct_out_data[DIR_W]),
+    .link_w_out_valid (dut_direct_out_valid[DIR_W]),
+    .stall            (direct_stall),
+    .swap             (direct_swap),
+    .cfg_we           (direct_cfg_we),
+    .cfg_addr         (direct_cfg_addr),
+    .cfg_wdata        (direct_cfg_wdata),
+    .scan_en          (1'b0),
+    .scan_in          (4'd0),
+    .scan_out         (direct_scan_out)
+  );
+
+  model_tile direct_model (
+    .core_clk         (direct_clk),
+    .rst_n            (core_rst_n & direct_rst_n),
+    .link_in_data     (direct_in_data),
+    .link_in_valid    (direct_in_valid),
+    .link_in_context  ('0),
+    .link_out_data    (mdl_direct_out_data),
+    .link_out_valid   (mdl_direct_out_valid),
+    .link_out_context (mdl_direct_out_context),
+    .stall            (direct_stall),
+    .swap             (direct_swap),
+    .cfg_we           (direct_cfg_we),
+    .cfg_addr         (direct_cfg_addr),
+    .cfg_wdata        (direct_cfg_wdata),
+    .resteer_count    (direct_resteer_count),
+    .mac_pairs        (direct_mac_pairs)
+  );
+
+  always @(negedge core_clk) begin
+    if (judge_direct) begin
+      for (int d = 0; d < 4; d++) begin
+        direct_compared++;
+        if (dut_direct_out_valid[d] !== mdl_direct_out_valid[d])
+          fail($sformatf("direct tile link %0d valid: design %b, model %b", d, dut_direct_out_valid[d],
+                         mdl_direct_out_valid[d]));
+        else if (dut_direct_out_valid[d] === 1'b1 && dut_direct_out_data[d] !== mdl_direct_out_data[d])
+          fail($sformatf("direct tile link %0d: design %h, model %h", d, dut_direct_out_data[d],
+                         mdl_direct_out_data[d]));
+      end
+    end
+  end
+
+  // Link n words of each cycle, and every link output after each edge
+  logic [16:0] direct_sent [$];
+  logic [16:0] direct_seen [4][$];
+
+  function automatic logic [15:0] direct_word(int index);
+    logic [31:0] h;
+    h = hash3(32'hD1EC_7000, index, 0);
+    if (index % 4 == 3)
+      return h[15:0];
+    return 16'($signed(h[9:0]));
+  endfunction
+
+  // One cycle: outputs of the last edge are kept, and the pins are set for the next edge.
+  task automatic direct_cycle(bit stream);
+    @(negedge core_clk);
+    for (int d = 0; d < 4; d++)
+      direct_seen[d].push_back({dut_direct_out_valid[d], dut_direct_out_data[d]});
+    direct_swap = 1'b0;
+    direct_cfg_we = 1'b0;
+    direct_in_valid[DIR_N] = stream;
+    direct_in_data[DIR_N] = stream ? direct_word(direct_sent.size()) : 16'h0;
+    direct_sent.push_back({stream, direct_in_data[DIR_N]});
+  endtask
+
+  task automatic direct_write(logic [7:0] address, logic [31:0] value);
+    direct_cfg_we = 1'b1;
+    direct_cfg_addr = address;
+    direct_cfg_wdata = value;
+  endtask
+
+  // SHADOW WRITE ON A GROUP COPY
+  // ALU 0 (group 2) waits 0 steps, ALU 1 (group 3) 1 and the shifter (group 4) 2. Word
+  // 0x07 holds A for the first context and B before the second swap, and C is written in
+  // the second swap's own cycle, so its write lands at group 2's copy. Group 2 must take
+  // B, groups 3 and 4 must take C two and three steps later, and the third swap gives
+  // group 2 C. Lane n words are summed with the constant by ALU 0, whose result goes east
+  // and into the shifter, which sends north; ALU 1 goes south.
+  localparam logic [15:0] DIRECT_CONSTANT = 16'hFF80;
+
+  task automatic direct_copy_collision();
+    tile_ctx_t words [3];
+    tile_ctx_t c;
+    int swaps [3];
+    int last_word;
+    int rectified;
+    int source;
+    logic [15:0] sum;
+    logic [15:0] want;
+    c = '0;
+    c.constant = DIRECT_CONSTANT;
+    c.sel[SNK_ALU0_A] = 5'(link_source(DIR_N));
+    c.sel[SNK_ALU0_B] = 5'(SRC_CONST);
+    c.sel[SNK_ALU1_A] = 5'(link_source(DIR_N));
+    c.sel[SNK_ALU1_B] = 5'(SRC_CONST);
+    c.sel[SNK_SHF_LO] = 5'(SRC_ALU0);
+    c.first[DIR_N] = 5'(SRC_SHIFTER);
+    c.first[DIR_E] = 5'(SRC_ALU0);
+    c.first[DIR_S] = 5'(SRC_ALU1);
+    c.delay[GRP_ALU0] = 6'd0;
+    c.delay[GRP_ALU1] = 6'd1;
+    c.delay[GRP_SHIFTER] = 6'd2;
+    words = '{c, c, c};
+    words[0].alu_op = {4'(OP_AND), 4'(OP_SUB)};
+    words[1].alu_op = {4'(OP_OR), 4'(OP_ADD)};
+    words[1].shift = 5'd2;
+    words[2].alu_op = {4'(OP_MAX), 4'(OP_XOR)};
+    words[2].alu_shift = {4'd3, 4'd5};
+    words[2].shift = 5'd1;
+    words[2].sat8 = 1'b1;
+    words[2].relu = 1'b1;
+    direct_sent.delete();
+    for (int d = 0; d < 4; d++)
+      direct_seen[d].delete();
+
+    // reset with the stall high, as the top does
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
+      direct_write(WORD_ADDR[i], ctx_word(words[0], WORD_ADDR[i]));
+    end
+    direct_cycle(1'b0);
+    direct_stall = 1'b0;
+
+    // first context on A
+    repeat (2)
+      direct_cycle(1'b1);
+    swaps[0] = direct_sent.size() - 1;
+    direct_swap = 1'b1;
+    repeat (8)
+      direct_cycle(1'b1);
+    direct_write(8'h07, ctx_word(words[1], 'h07));
+    repeat (8)
+      direct_cycle(1'b1);
+
+    // second swap with C written in the same cycle
+    swaps[1] = direct_sent.size() - 1;
+    direct_swap = 1'b1;
+    direct_write(8'h07, ctx_word(words[2], 'h07));
+    repeat (16)
+      direct_cycle(1'b1);
+    swaps[2] = direct_sent.size() - 1;
+    direct_swap = 1'b1;
+    repeat (12)
+      direct_cycle(1'b1);
+    last_word = direct_sent.size() - 1;
+    repeat (8)
+      direct_cycle(1'b0);
+    judge_direct = 1'b0;
+    direct_stall = 1'b1;
+    direct_clock_on = 1'b0;
+
+    // Word k enters the link input register at the edge that ends cycle k. Its ALU results
+    // leave at edge k + 2 and its shifter result at edge k + 4, seen at k + 3 and k + 5. A
+    // swap in cycle s gives group 2's fields to words from s + 1, and those of groups 3
+    // and 4 to words from s + 2, because an operand taken at group 4's copy edge keeps
+    // the old shifter controls.
+    rectified = 0;
+    for (int k = swaps[0] + 3; k <= last_word; k++) begin
+      source = (k > swaps[2]) ? 2 : (k > swaps[1]) ? 1 : 0;
+      sum = alu_ref(int'(words[source].alu_op[0]), direct_sent[k][15:0], DIRECT_CONSTANT,
+                    int'(words[source].alu_shift[0]));
+      expect_equal($sformatf("direct tile ALU 0 on word %0d", k), direct_seen[DIR_E][k + 3], {1'b1, sum});
+
+      source = (k > swaps[1] + 1) ? 2 : 0;
+      want = alu_ref(int'(words[source].alu_op[1]), direct_sent[k][15:0], DIRECT_CONSTANT,
+                     int'(words[source].alu_shift[1]));
+      expect_equal($sformatf("direct tile ALU 1 on word %0d", k), direct_seen[DIR_S][k + 3], {1'b1, want});
+
+      want = requantize_relu(32'($signed(sum)), int'(words[source].shift), words[source].sat8, words[source].relu);
+      expect_equal($sformatf("direct tile shifter on word %0d", k), direct_seen[DIR_N][k + 5], {1'b1, want});
+      if (words[source].relu && sum[15] && want == 16'h0)
+        rectified++;
+    end
+    $display("NOTE direct tile: %0d words after the colliding write, %0d negative sums rectified, %0d model comparisons",
+             last_word - swaps[1], rectified, direct_compared);
+    checks++;
+    if (rectified < 8)
+      fail("too few negative sums reached RELU on the direct tile");
+  endtask
+
+  // RELU
+  // Each case judges its words with the bench's own arithmetic, and the model comparison
+  // judges every output word besides, in the cases and between them.
+
+  // Operands around 0 and around both clamps of one shift and width, each as a pair of
+  // words: low half first for MAC LOAD, high half first for the crossbar halves.
+  function automatic word_q relu_operands(int shift, bit sat8, bit high_first, int salt);
+    logic signed [31:0] values [$];
+    logic signed [31:0] half;
+    logic signed [31:0] top;
+    word_q words;
+    half = (shift == 0) ? 32'sd0 : 32'sd1 <<< (shift - 1);
+    top = sat8 ? 32'sd127 : 32'sd32767;
+    values = '{-half - 32'sd1, -half, -32'sd1, 32'sd0, 32'sd1, half - 32'sd1, half,
+               top <<< shift, (top <<< shift) + half - 32'sd1, (top <<< shift) + half,
+               -((top + 32'sd1) <<< shift), -((top + 32'sd1) <<< shift) - half - 32'sd1,
+               32'sh7FFF_FFFF, 32'sh8000_0000};
+    foreach (values[i]) begin
+      words.push_back(high_first ? values[i][31:16] : values[i][15:0]);
+      words.push_back(high_first ? values[i][15:0] : values[i][31:16]);
+    end
+    words = {words, test_words(8, salt)};
+    return words;
+  endfunction
+
+  function automatic tile_ctx_t relu_mac_ctx(int unit, int shift, bit sat8, bit relu);
+    tile_ctx_t c;
+    c = shifter_ctx(unit, shift, sat8);
+    c.relu = relu;
+    return c;
+  endfunction
+
+  function automatic want_q relu_mac_want(word_q in, int shift, bit sat8, bit relu);
+    word_q w;
+    for (int i = 1; i < in.size(); i++)
+      w.push_back(requantize_relu({in[i], in[i-1]}, shift, sat8, relu));
+    return checked(w);
+  endfunction
+
+  // Lane word as the low half, and with high set, the word before it through ALU 0 as the high half
+  function automatic tile_ctx_t relu_halves_ctx(int unit, int shift, bit sat8, bit relu, bit high);
+    tile_ctx_t c;
+    c = '0;
+    c.sel[SNK_SHF_LO] = 5'(unit_in(unit));
+    if (high) begin
+      c.sel[SNK_ALU0_A] = 5'(unit_in(unit));
+      c.sel[SNK_SHF_HI] = 5'(SRC_ALU0);
+    end
+    c.shift = 5'(shift);
+    c.sat8 = sat8;
+    c.relu = relu;
+    c.first[unit_out(unit)] = 5'(SRC_SHIFTER);
+    return c;
+  endfunction
+
+  function automatic want_q relu_halves_want(word_q in, int shift, bit sat8, bit relu, bit high);
+    word_q w;
+    foreach (in[i])
+      w.push_back(requantize_relu((high && i > 0) ? {in[i-1], in[i]} : 32'($signed(in[i])), shift, sat8, relu));
+    return checked(w);
+  endfunction
+
+  // Sums of two pairs with the constant through the shifter, from one MAC while the other is idle
+  function automatic tile_ctx_t relu_sum_ctx(int unit, int mac, int shift, bit sat8);
+    tile_ctx_t c;
+    c = '0;
+    c.constant = 16'h0101;
+    c.sel[mac ? SNK_MAC1_A : SNK_MAC0_A] = 5'(unit_in(unit));
+    c.sel[mac ? SNK_MAC1_B : SNK_MAC0_B] = 5'(SRC_CONST);
+    c.mac_len[mac] = 8'd1;
+    c.src_mac = 1'b1;
+    c.shift = 5'(shift);
+    c.sat8 = sat8;
+    c.relu = 1'b1;
+    c.first[unit_out(unit)] = 5'(SRC_SHIFTER);
+    return c;
+  endfunction
+
+  // With the constant 0x0101 a word's product is the sum of its two bytes, so two words
+  // carry any sum from -512 to 508.
+  function automatic word_q relu_sum_words(int sums [$], int salt);
+    word_q words;
+    logic [7:0] bytes [4];
+    int rest;
+    int part;
+    foreach (sums[i]) begin
+      rest = sums[i];
+      for (int b = 0; b < 4; b++) begin
+        part = (rest > 127) ? 127 : (rest < -128) ? -128 : rest;
+        bytes[b] = 8'(part);
+        rest -= part;
+      end
+      words.push_back({bytes[1], bytes[0]});
+      words.push_back({bytes[3], bytes[2]});
+    end
+    words = {words, test_words(8, salt)};
+    return words;
+  endfunction
+
+  function automatic want_q relu_sum_want(word_q in, int shift, bit sat8);
+    word_q w;
+    for (int i = 0; i + 1 < in.size(); i += 2)
+      w.push_back(requantize_relu(32'(pair_product(in[i], 16'h0101)) + 32'(pair_product(in[i+1], 16'h0101)),
+                                  shift, sat8, 1'b1));
+    return checked(w);
+  endfunction
+
+  // One reset met with RELU active in both unit tiles and a packet in flight. The register
+  // port reset must leave RELU set, and after a core reset word 0x07 is left unwritten, so
+  // the shifter of (2,2) must pass negative words at its reset settings. In (1,3) register
+  // entries 0 and 4 are set before the reset, and after a core reset read port 2 feeds the
+  // shifter's high half while its group waits 60 steps, so the port must read entry 0.
+  task automatic relu_reset(string name, bit core, bit cfg);
+    tile_ctx_t c0;
+    tile_ctx_t c2;
+    word_q in0;
+    word_q in2;
+    want_q want2;
+    longint beats_before;
+    int timeout;
+    c0 = relu_halves_ctx(0, 1, 1'b0, 1'b1, 1'b1);
+    c2 = relu_halves_ctx(1, 2, 1'b1, 1'b1, 1'b0);
+    c2.constant = 16'h7FFF;
+    c2.sel[SNK_RFW0] = 5'(SRC_CONST);
+    c2.rf_write[0] = 5'd4;
+    c2.sel[SNK_ALU0_A] = 5'(SRC_CONST);
+    c2.sel[SNK_ALU0_B] = 5'(SRC_CONST);
+    c2.alu_op[0] = 4'(OP_XOR);
+    c2.sel[SNK_RFW0 + 1] = 5'(SRC_ALU0);
+    c2.rf_write[1] = 5'd0;
+    in0 = test_words(24, 120 + 2 * core + cfg);
+    in2 = test_words(24, 130 + 2 * core + cfg);
+    run_case($sformatf("RELU set before the %s reset", name), c0, c2, in0, in2,
+             relu_halves_want(in0, 1, 1'b0, 1'b1, 1'b1), relu_halves_want(in2, 2, 1'b1, 1'b1, 1'b0));
+
+    // reset once the first results have left
+    wait_commit_clear();
+    beats_before = out_beats[0];
+    queue_words(0, test_words(48, 141), 1'b1);
+    queue_words(2, test_words(48, 143), 1'b1);
+    commit_context(UNIT_LENGTH);
+    timeout = 0;
+    while (out_beats[0] == beats_before && timeout < 2000) begin
+      @(negedge core_clk);
+      timeout++;
+    end
+    checks++;
+    if (out_beats[0] == beats_before)
+      fail($sformatf("no RELU results before the %s reset", name));
+    reset_pulse(core, cfg);
+
+    if (core) begin
+      for (int k = 0; k < 4; k++)
+        in_queue[k].delete();
+      out_words_set = '{-1, -1};
+      unit_lanes();
+      c0 = relu_halves_ctx(0, 0, 1'b0, 1'b0, 1'b0);
+      c2 = relu_halves_ctx(1, 0, 1'b0, 1'b0, 1'b0);
+      c2.sel[SNK_SHF_HI] = 5'(SRC_RF0 + 2);
+      c2.delay[GRP_RFR0 + 2] = 6'd60;
+    end else begin
+      wait_commit_clear();
+      core_cycles(100);
+    end
+    in0 = test_words(24, 150 + 2 * core + cfg);
+    in2 = test_words(24, 160 + 2 * core + cfg);
+    if (core) begin
+      want2.delete();
+      foreach (in2[i])
+        want2.push_back({1'b1, requantize({16'h0000, in2[i]}, 0, 1'b0)});
+    end else
+      want2 = relu_halves_want(in2, 2, 1'b1, 1'b1, 1'b0);
+    run_case($sformatf("RELU after the %s reset", name), c0, c2, in0, in2,
+             relu_halves_want(in0, core ? 0 : 1, 1'b0, !core, !core), want2);
+  endtask
+
+  // Port 1B reads memory 1 back, and the case's last shadow write is a delay word after
+  // word 0x0D, so port 1B must keep the settings written for it.
+  task automatic port_1b_readback();
+    tile_ctx_t c0;
+    word_q memory_words;
+    word_q in0;
+    word_q in2;
+    bit matched;
+    memory_words = test_words(8, 171);
+    c0 = '0;
+    c0.sel[SNK_MEM1A] = 5'(unit_in(0));
+    set_port(c0, PORT_1A, MODE_WRITE, 0, 1, 7);
+    in2 = test_words(4, 173);
+    run_case("memory 1 set-up", c0, pass_ctx(1), memory_words, in2, dont_care(0), checked(in2));
+
+    c0 = '0;
+    c0.sel[SNK_ALU0_A] = 5'(SRC_MEM1B);
+    c0.sel[SNK_ALU0_B] = 5'(unit_in(0));
+    c0.alu_op[0] = 4'(OP_AND);
+    set_port(c0, PORT_1B, MODE_READ, 0, 1, 7);
+    c0.delay[GRP_CONST] = 6'd1;
+    c0.first[unit_out(0)] = 5'(SRC_ALU0);
+    in0 = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
+    run_case("port 1B read back", c0, pass_ctx(1), in0, in2, dont_care(8), checked(in2));
+
+    // reads run in every step, so the packet sees the eight words in some rotation
+    matched = 1'b0;
+    for (int rotation = 0; rotation < 8; rotation++) begin
+      bit same;
+      same = 1'b1;
+      for (int i = 0; i < 8; i++)
+        if (checked_words[0][i] !== memory_words[(i + rotation) % 8])
+          same = 1'b0;
+      matched |= same;
+    end
+    checks++;
+    if (!matched)
+      fail("port 1B does not read back memory 1");
+  endtask
+
+  // Lane 0 streams through ALU 0, which sets each word's sign bit, into the shifter of
+  // (2,2), so every operand in flight at a swap is negative and a RELU that acts a step
+  // early or late changes a word. Group 4 waits 0 steps at some swaps and more at others.
+  // The east link, through (3,2) to lane b, swaps between the shifter and ALU 0 after 20
+  // steps. The lane withholds words and the stream is often not ready, and HALT stalls the
+  // array around every other commit.
+  task automatic relu_swaps();
+    tile_ctx_t contexts [16];
+    longint start;
+    int zeros;
+    int negatives;
+    for (int t = 0; t < 16; t++)
+      contexts[t] = idle_ctx();
+    contexts[UNIT0].constant = 16'h8000;
+    contexts[UNIT0].sel[SNK_ALU0_A] = 5'(unit_in(0));
+    contexts[UNIT0].sel[SNK_ALU0_B] = 5'(SRC_CONST);
+    contexts[UNIT0].alu_op[0] = 4'(OP_OR);
+    contexts[UNIT0].sel[SNK_SHF_LO] = 5'(SRC_ALU0);
+    contexts[UNIT0].first[unit_out(0)] = 5'(SRC_SHIFTER);
+    contexts[UNIT0].delay[GRP_FIRST + DIR_E] = 6'd20;
+    contexts[tile_number(3, 2)].first[DIR_N] = 5'(link_source(DIR_W));
+    wait_commit_clear();
+    for (int k = 0; k < 4; k++)
+      in_queue[k].delete();
+    csr_write(REG_CTRL, 32'h310);
+    csr_write(REG_OUT0_WORDS, 32'd0);
+    out_words_set[0] = 0;
+    in_mode[0] = IN_LANE;
+    in_withhold_pct[0] = 25;
+    out_ready_pct[0] = 60;
+    start = out_words[0].size();
+    for (int j = 0; j < 8; j++) begin
+      contexts[UNIT0].relu = (j % 2 == 0);
+      contexts[UNIT0].shift = 5'((j % 2 == 0) ? 0 : j);
+      contexts[UNIT0].sat8 = (j % 4 == 3);
+      contexts[UNIT0].delay[GRP_SHIFTER] = 6'((j % 4 < 2) ? 0 : 2 + j);
+      contexts[UNIT0].first[DIR_E] = 5'((j % 2 == 0) ? SRC_SHIFTER : SRC_ALU0);
+      if (j > 0)
+        wait_commit_clear();
+      write_contexts(contexts);
+      if (j % 2 == 1) begin
+        csr_write(REG_CTRL, 32'h311);
+        commit_context(L_MIN + 4 * j);
+        core_cycles(20 + random_below(30));
+        csr_write(REG_CTRL, 32'h310);
+      end else
+        commit_context(240);
+    end
+    wait_commit_clear();
+    core_cycles(150);
+
+    zeros = 0;
+    negatives = 0;
+    for (int i = int'(start); i < out_words[0].size(); i++) begin
+      if (out_words[0][i] === 16'h0)
+        zeros++;
+      if (out_words[0][i][15] === 1'b1)
+        negatives++;
+    end
+    $display("NOTE %0d zero and %0d negative words across RELU swaps", zeros, negatives);
+    checks++;
+    if (zeros < 200 || negatives < 100)
+      fail("too few words across RELU swaps");
+  endtask
+
+  // ROUTES INTO MEMORY AND REGISTER WRITE PORTS
+  // Memory 1 port A takes lane words from the shifter. The words also go south to (2,1),
+  // which sends them back north into write port 1 of (2,2), so entry 9 ends with the
+  // last word. Memory 0 port A takes entry 9 from read port 3 in every step, so all
+  // eight of its words end as that last word too.
+  localparam int ROUTE_ENTRY = 9;
+
+  task automatic route_readback(output word_q memory_words);
+    tile_ctx_t contexts [16];
+    word_q in2;
+    logic [15:0] offset;
+    bit matched;
+    memory_words = test_words(8, 175);
+    in2 = test_words(4, 177);
+    for (int t = 0; t < 16; t++)
+      contexts[t] = idle_ctx();
+    contexts[UNIT0].sel[SNK_SHF_LO] = 5'(unit_in(0));
+    contexts[UNIT0].sel[SNK_MEM1A] = 5'(SRC_SHIFTER);
+    set_port(contexts[UNIT0], PORT_1A, MODE_WRITE, 0, 1, 7);
+    contexts[UNIT0].first[DIR_S] = 5'(unit_in(0));
+    contexts[tile_number(2, 1)].first[DIR_N] = 5'(link_source(DIR_N));
+    contexts[UNIT0].sel[SNK_RFW0 + 1] = 5'(link_source(DIR_S));
+    contexts[UNIT0].rf_write[1] = 5'(ROUTE_ENTRY);
+    contexts[UNIT0].rf_read[3] = 5'(ROUTE_ENTRY);
+    contexts[UNIT0].sel[SNK_MEM0A] = 5'(SRC_RF0 + 3);
+    set_port(contexts[UNIT0], PORT_0A, MODE_WRITE, 0, 1, 7);
+    contexts[UNIT2] = pass_ctx(1);
+    run_case_contexts("route set-up", contexts, memory_words, in2, dont_care(0), checked(in2));
+
+    // MAC 0 loads {port 1B word, lane word}, and ALU 1 adds its high half to the sum of
+    // memory 0 and entry 9. Tile (3,2) writes its own word 0x0D after (2,2) does, with
+    // other port 1B settings, so (2,2) must take only the word written to it.
+    for (int t = 0; t < 16; t++)
+      contexts[t] = idle_ctx();
+    contexts[UNIT0].sel[SNK_MAC0_A] = 5'(SRC_MEM1B);
+    contexts[UNIT0].sel[SNK_MAC0_B] = 5'(unit_in(0));
+    contexts[UNIT0].mac_load[0] = 1'b1;
+    set_port(contexts[UNIT0], PORT_1B, MODE_READ, 0, 1, 7);
+    set_port(contexts[UNIT0], PORT_0B, MODE_READ, 0, 1, 7);
+    contexts[UNIT0].rf_read[0] = 5'(ROUTE_ENTRY);
+    contexts[UNIT0].sel[SNK_ALU0_A] = 5'(SRC_MEM0B);
+    contexts[UNIT0].sel[SNK_ALU0_B] = 5'(SRC_RF0);
+    contexts[UNIT0].alu_op[0] = 4'(OP_ADD);
+    contexts[UNIT0].sel[SNK_ALU1_A] = 5'(SRC_MAC0_HI);
+    contexts[UNIT0].sel[SNK_ALU1_B] = 5'(SRC_ALU0);
+    contexts[UNIT0].alu_op[1] = 4'(OP_ADD);
+    contexts[UNIT0].first[unit_out(0)] = 5'(SRC_ALU1);
+    set_port(contexts[tile_number(3, 2)], PORT_1B, MODE_READ, 8, 1, 7);
+    contexts[UNIT2] = pass_ctx(1);
+    run_case_contexts("route read-back", contexts, test_words(8, 179), in2, dont_care(8), checked(in2));
+
+    // port 1B reads in every step, so the packet sees memory 1 in some rotation
+    offset = 16'(2 * memory_words[7]);
+    matched = 1'b0;
+    for (int rotation = 0; rotation < 8; rotation++) begin
+      bit same;
+      same = 1'b1;
+      for (int i = 0; i < 8; i++)
+        if (checked_words[0][i] - offset !== memory_words[(i + rotation) % 8])
+          same = 1'b0;
+      matched |= same;
+    end
+    checks++;
+    if (!matched)
+      fail("memory 1, memory 0 and entry 9 do not read back as written");
+  endtask
+
+  // APPLY AFTER A STALL
+  // Lanes 0 and 2 are empty at the swap, so they stop the array once their reports have
+  // travelled, and the tiles stall with the swap counter at STALL_COUNT until words are
+  // queued. The north link's first select and the east link's second select wait exactly
+  // that many steps, so both must apply at the end of the first step after the stall.
+  // Port 1B goes on reading memory 1 from the read-back until it goes idle 7 steps later,
+  // which leaves eight words on each link. Tile (3,2) forwards the east words to lane b.
+  localparam int STALL_COUNT = 6;
+
+  task automatic stalled_apply(word_q memory_words);
+    tile_ctx_t contexts [16];
+    want_q want;
+    logic [15:0] words [8];
+    int first_read;
+    int timeout;
+    for (int t = 0; t < 16; t++)
+      contexts[t] = idle_ctx();
+    contexts[UNIT0].first[DIR_N] = 5'(SRC_MEM1B);
+    contexts[UNIT0].delay[GRP_FIRST + DIR_N] = 6'(STALL_COUNT);
+    contexts[UNIT0].second[DIR_E] = 5'(SRC_MEM1B);
+    contexts[UNIT0].delay[GRP_SECOND + DIR_E] = 6'(STALL_COUNT);
+    contexts[UNIT0].delay[GRP_MEM1B] = 6'(STALL_COUNT + 7);
+    contexts[tile_number(3, 2)].first[DIR_N] = 5'(link_source(DIR_W));
+    wait_commit_clear();
+    write_contexts(contexts);
+    csr_write(REG_OUT0_WORDS, 32'd16);
+    out_words_set[0] = 16;
+    clear_outputs();
+    commit_context(L_MIN);
+    core_cycles(60);
+
+    // both lanes leave their drained state at the swap, so both are given a last beat
+    queue_words(0, test_words(4, 181), 1'b1);
+    queue_words(2, test_words(4, 183), 1'b1);
+    timeout = 0;
+    while (!(1'b1 inside {out_beat_last[0]}) && timeout < 2000) begin
+      @(negedge core_clk);
+      timeout++;
+    end
+
+    // Port 1B read in all but the swap step of the read-back's context, then once in the
+    // swap step and in each step after it here. Lane b's words arrive two steps after
+    // lane a's, which packs them as a0 a1 a2 b0 a3 b1 ... a7 b5 b6 b7.
+    first_read = (UNIT_LENGTH - 1 + STALL_COUNT) % 8;
+    for (int i = 0; i < 8; i++)
+      words[i] = memory_words[(first_read + i) % 8];
+    for (int step = 0; step < 10; step++) begin
+      if (step < 8)
+        want.push_back({1'b1, words[step]});
+      if (step >= 2)
+        want.push_back({1'b1, words[step - 2]});
+    end
+    check_packet("link selects applied after a stall", 0, want);
+  endtask
+
+  // SHADOW WORD 0x07 ON THE REGISTER PORT
+  // Tile (0,0) gets every field of word 0x07 set, RELU among them, and the unit tiles
+  // keep the RELU words of the last case. Their TILE and BROADCAST addresses must read
+  // 0, while 0x0007 reads SWAP_COUNT, which the two halves cases move on by two.
+  task automatic relu_word_reads(output logic [31:0] swaps);
+    wait_commit_clear();
+    shadow_write(0, 'h07, 32'h00FF_FFFF);
+    csr_expect("TILE read of word 0x07 in (2,2)", tile_addr(UNIT0, 'h07), 32'h0);
+    csr_expect("TILE read of word 0x07 in (1,3)", tile_addr(UNIT2, 'h07), 32'h0);
+    csr_expect("TILE read of word 0x07 in (0,0)", tile_addr(0, 'h07), 32'h0);
+    csr_expect("BROADCAST read of word 0x07", broadcast_addr('h07), 32'h0);
+    csr_read(16'h0007, swaps);
+    checks++;
+    if (swaps == 32'h0)
+      fail("0x0007 reads 0 after the RELU cases");
+  endtask
+
+  task automatic test_relu();
+    int group_errors;
+    word_q in0;
+    word_q in2;
+    logic [31:0] swaps;
+    group_errors = errors;
+    direct_copy_collision();
+    group_done("shadow write on a group copy", group_errors);
+    unit_lanes();
+
+    // MAC LOAD operands, INT8 in (2,2) and INT16 in (1,3)
+    group_errors = errors;
+    for (int i = 0; i < 3; i++) begin
+      int shifts0 [3] = '{0, 4, 13};
+      int shifts2 [3] = '{0, 4, 9};
+      in0 = relu_operands(shifts0[i], 1'b1, 1'b0, 81 + 2 * i);
+      in2 = relu_operands(shifts2[i], 1'b0, 1'b0, 91 + 2 * i);
+      run_case($sformatf("RELU on MAC results, s=%0d and %0d", shifts0[i], shifts2[i]),
+               relu_mac_ctx(0, shifts0[i], 1'b1, 1'b1), relu_mac_ctx(1, shifts2[i], 1'b0, 1'b1), in0, in2,
+               relu_mac_want(in0, shifts0[i], 1'b1, 1'b1), relu_mac_want(in2, shifts2[i], 1'b0, 1'b1));
+    end
+    in0 = relu_operands(6, 1'b0, 1'b0, 87);
+    in2 = test_words(24, 97);
+    run_case("RELU on MAC results, s=6 and 31", relu_mac_ctx(0, 6, 1'b0, 1'b1), relu_mac_ctx(1, 31, 1'b1, 1'b1),
+             in0, in2, relu_mac_want(in0, 6, 1'b0, 1'b1), relu_mac_want(in2, 31, 1'b1, 1'b1));
+    group_done("RELU on MAC results", group_errors);
+
+    // sums that round to -1, to 0 from below, and around 0, from MAC 1 in (2,2) and MAC 0 in (1,3)
+    group_errors = errors;
+    in0 = relu_sum_words('{-5, -4, -1, 0, 3, 4, 508, -512}, 101);
+    in2 = relu_sum_words('{-1, 0, 1, 127, 128, -128, -129, -512}, 103);
+    run_case("RELU on MAC sums", relu_sum_ctx(0, 1, 3, 1'b0), relu_sum_ctx(1, 0, 0, 1'b1), in0, in2,
+             relu_sum_want(in0, 3, 1'b0), relu_sum_want(in2, 0, 1'b1));
+    group_done("RELU on MAC sums", group_errors);
+
+    group_errors = errors;
+    relu_word_reads(swaps);
+    group_done("word 0x07 reads 0", group_errors);
+
+    // crossbar halves in (2,2), and a low half alone in (1,3)
+    group_errors = errors;
+    for (int i = 0; i < 2; i++) begin
+      int shift0;
+      shift0 = i ? 2 : 4;
+      in0 = relu_operands(shift0, 1'(i), 1'b1, 105 + 2 * i);
+      in2 = '{16'hFFFE, 16'hFFFF, 16'h0000, 16'h0001, 16'h0002, 16'h00FD, 16'h00FE, 16'h00FF,
+              16'hFF00, 16'hFF01, 16'h8000, 16'h7FFF};
+      in2 = {in2, test_words(12, 109 + 2 * i)};
+      run_case($sformatf("RELU on crossbar halves, SAT8=%0d", i),
+               relu_halves_ctx(0, shift0, 1'(i), 1'b1, 1'b1), relu_halves_ctx(1, 1, 1'(1 - i), 1'b1, 1'b0),
+               in0, in2, relu_halves_want(in0, shift0, 1'(i), 1'b1, 1'b1),
+               relu_halves_want(in2, 1, 1'(1 - i), 1'b1, 1'b0));
+    end
+    group_done("RELU on crossbar halves", group_errors);
+
+    group_errors = errors;
+    csr_expect("SWAP_COUNT two swaps later", 16'h0007, swaps + 32'd2);
+    group_done("0x0007 still reads SWAP_COUNT", group_errors);
+
+    group_errors = errors;
+    port_1b_readback();
+    group_done("port 1B settings after later writes", group_errors);
+
+    begin
+      word_q memory_words;
+      group_errors = errors;
+      route_readback(memory_words);
+      group_done("memory and register write routes", group_errors);
+      group_errors = errors;
+      stalled_apply(memory_words);
+      group_done("field group applied after a stall", group_errors);
+    end
+
+    group_errors = errors;
+    relu_reset("register port", 1'b0, 1'b1);
+    group_done("RELU kept over a register port reset", group_errors);
+    group_errors = errors;
+    relu_reset("core", 1'b1, 1'b0);
+    group_done("RELU cleared by a core reset", group_errors);
+    group_errors = errors;
+    relu_reset("both", 1'b1, 1'b1);
+    group_done("RELU cleared by both resets", group_errors);
+
+    // Last, because its words fill the stream up to the context's end.
+    group_errors = errors;
+    relu_swaps();
+    group_done("RELU travels with its operand", group_errors);
+  endtask
+
   // RUN SELECTION
   longint watchdog_ns = 60000;
 
@@ -2758,6 +3504,8 @@
       "workload", "stall", "reset_core", "array": watchdog_ns = 40000;
       default: watchdog_ns = 20000;
     endcase
+    if ($test$plusargs("relu"))
+      watchdog_ns = watchdog_ns + 20000;
     #(watchdog_ns * 1ns);
     $display("ERROR watchdog expired in test %s", test_name);
     $display("BENCH FAIL");
@@ -2782,8 +3530,13 @@
       "array":    test_array();
       "reset_cfg": test_reset_cfg();
       "reset_both": test_reset_both();
+      "relu":     test_relu();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    // +relu runs the RELU cases after another test, because the bench has no room left
+    // for a run of their own.
+    if (test_name != "relu" && $test$plusargs("relu"))
+      test_relu();
     core_cycles(8);
     $display("NOTE %0d checks, %0d reset-window checks", checks, reset_rule_checks);
     if (errors == 0)
--- a/tb/cgra_tb_pkg.sv
+++ b/tb/cgra_tb_pkg.sv
@@ -151,6 +151,7 @@
     logic [4:0]       shift;
     logic             sat8;
     logic             src_mac;
+    logic             relu;
     logic [1:0][7:0]  mac_len;
     logic [1:0][7:0]  mac_start;
     logic [1:0]       mac_load;
@@ -184,6 +185,7 @@
         w[20:16] = c.shift;
         w[21]    = c.sat8;
         w[22]    = c.src_mac;
+        w[23]    = c.relu;
       end
       'h08, 'h09: begin
         w[7:0]  = c.mac_len[address - 'h08];
@@ -251,6 +253,16 @@
     return y[15:0];
   endfunction
 
+  // RELU clamps the requantized word below at 0.
+  function automatic logic [15:0] requantize_relu(logic signed [31:0] x, int shift, bit sat8, bit relu);
+    /* verilator no_inline_task */
+    logic [15:0] y;
+    y = requantize(x, shift, sat8);
+    if (relu && y[15])
+      y = 16'h0;
+    return y;
+  endfunction
+
   function automatic logic [15:0] alu_ref(int op, logic [15:0] a, logic [15:0] b, int shift);
     /* verilator no_inline_task */
     logic signed [16:0] s;
