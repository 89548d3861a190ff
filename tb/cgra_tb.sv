`timescale 1ns/1ps

module cgra_tb;

  import cgra_tb_pkg::*;

  // RUN OPTIONS
  string test_name = "workload";
  real core_period_ns = 1.176;
  int core_period_ps;
  int cfg_period_ps = 4000;
  int cfg_phase_ps;
  int errors = 0;
  int checks = 0;
  int unsigned rng;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  // REGISTER PORT
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        dut_csr_ack;
  logic [31:0] dut_csr_rdata;
  logic        mdl_csr_ack;
  logic [31:0] mdl_csr_rdata;

  // STREAMS
  logic [63:0] in_tdata [4];
  logic        in_tvalid [4];
  logic        in_tlast [4];
  logic        dut_in_tready [4];
  logic        mdl_in_tready [4];
  logic [63:0] dut_out_tdata [2];
  logic        dut_out_tvalid [2];
  logic        dut_out_tlast [2];
  logic [63:0] mdl_out_tdata [2];
  logic        mdl_out_tvalid [2];
  logic        mdl_out_tlast [2];
  logic        out_tready [2];

  // TEST PORTS
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] dut_scan_out;
  logic [8:0] mdl_scan_out;

  // MODEL COUNTERS
  logic [31:0] resteer_count;
  logic [31:0] mac_pairs;

  initial begin
    for (int k = 0; k < 4; k++) begin
      in_tdata[k] = '0;
      in_tvalid[k] = 1'b0;
      in_tlast[k] = 1'b0;
    end
    for (int k = 0; k < 2; k++)
      out_tready[k] = 1'b0;
  end

  // DESIGN AND MODEL
  cgra_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (dut_csr_ack),
    .csr_rdata         (dut_csr_rdata),
    .axis_in0_tdata    (in_tdata[0]),
    .axis_in0_tvalid   (in_tvalid[0]),
    .axis_in0_tlast    (in_tlast[0]),
    .axis_in0_tready   (dut_in_tready[0]),
    .axis_in1_tdata    (in_tdata[1]),
    .axis_in1_tvalid   (in_tvalid[1]),
    .axis_in1_tlast    (in_tlast[1]),
    .axis_in1_tready   (dut_in_tready[1]),
    .axis_in2_tdata    (in_tdata[2]),
    .axis_in2_tvalid   (in_tvalid[2]),
    .axis_in2_tlast    (in_tlast[2]),
    .axis_in2_tready   (dut_in_tready[2]),
    .axis_in3_tdata    (in_tdata[3]),
    .axis_in3_tvalid   (in_tvalid[3]),
    .axis_in3_tlast    (in_tlast[3]),
    .axis_in3_tready   (dut_in_tready[3]),
    .axis_out0_tdata   (dut_out_tdata[0]),
    .axis_out0_tvalid  (dut_out_tvalid[0]),
    .axis_out0_tlast   (dut_out_tlast[0]),
    .axis_out0_tready  (out_tready[0]),
    .axis_out1_tdata   (dut_out_tdata[1]),
    .axis_out1_tvalid  (dut_out_tvalid[1]),
    .axis_out1_tlast   (dut_out_tlast[1]),
    .axis_out1_tready  (out_tready[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (dut_scan_out)
  );

  cgra_model model (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (mdl_csr_ack),
    .csr_rdata         (mdl_csr_rdata),
    .axis_in0_tdata    (in_tdata[0]),
    .axis_in0_tvalid   (in_tvalid[0]),
    .axis_in0_tlast    (in_tlast[0]),
    .axis_in0_tready   (mdl_in_tready[0]),
    .axis_in1_tdata    (in_tdata[1]),
    .axis_in1_tvalid   (in_tvalid[1]),
    .axis_in1_tlast    (in_tlast[1]),
    .axis_in1_tready   (mdl_in_tready[1]),
    .axis_in2_tdata    (in_tdata[2]),
    .axis_in2_tvalid   (in_tvalid[2]),
    .axis_in2_tlast    (in_tlast[2]),
    .axis_in2_tready   (mdl_in_tready[2]),
    .axis_in3_tdata    (in_tdata[3]),
    .axis_in3_tvalid   (in_tvalid[3]),
    .axis_in3_tlast    (in_tlast[3]),
    .axis_in3_tready   (mdl_in_tready[3]),
    .axis_out0_tdata   (mdl_out_tdata[0]),
    .axis_out0_tvalid  (mdl_out_tvalid[0]),
    .axis_out0_tlast   (mdl_out_tlast[0]),
    .axis_out0_tready  (out_tready[0]),
    .axis_out1_tdata   (mdl_out_tdata[1]),
    .axis_out1_tvalid  (mdl_out_tvalid[1]),
    .axis_out1_tlast   (mdl_out_tlast[1]),
    .axis_out1_tready  (out_tready[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (mdl_scan_out),
    .resteer_count     (resteer_count),
    .mac_pairs         (mac_pairs)
  );

  // REPORTING
  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic expect_equal(string what, logic [63:0] got, logic [63:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endtask

  task automatic group_done(string name, int errors_before);
    $display("CHECK %-34s %s", name, (errors == errors_before) ? "ok" : "FAILED");
  endtask

  function automatic int random_below(int limit);
    rng = rng * 32'd1103515245 + 32'd12345;
    return int'((rng >> 8) % limit);
  endfunction

  // CLOCK GENERATION
  // Both clocks sit on a picosecond grid that keeps every cfg_clk edge off the
  // core_clk edges: core edges fall on multiples of 588 ps, cfg edges on odd picoseconds.
  initial begin
    string text;
    int unsigned seed_value;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed_g = seed_value;
    rng = seed_value * 32'd2654435761 + 32'd7;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = int'(core_period_ns * 1000.0);
    if (core_period_ps % 2 != 0)
      core_period_ps = core_period_ps + 1;
    cfg_phase_ps = 2 * random_below(1000) + 1;
  end

  initial begin
    #1ps;
    forever begin
      #((core_period_ps / 2) * 1ps);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1ps;
    #(cfg_phase_ps * 1ps);
    forever begin
      cfg_clk = ~cfg_clk;
      #((cfg_period_ps / 2) * 1ps);
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // The product goes through a real variable: Verilator truncates $realtime to
  // whole time units when it is scaled inside one expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    now = now * 1000.0;
    return longint'(now);
  endfunction

  // JUDGING WINDOW
  // Outputs are judged once both resets have acted: the start state is random.
  bit judge_core = 1'b0;
  bit judge_cfg = 1'b0;
  bit skip_rdata_compare = 1'b0;

  // DESIGN AGAINST MODEL
  always @(negedge core_clk) begin
    if (judge_core) begin
      for (int k = 0; k < 4; k++)
        if (dut_in_tready[k] !== mdl_in_tready[k])
          fail($sformatf("axis_in%0d_tready: design %b, model %b", k, dut_in_tready[k], mdl_in_tready[k]));
      for (int k = 0; k < 2; k++) begin
        if (dut_out_tvalid[k] !== mdl_out_tvalid[k])
          fail($sformatf("axis_out%0d_tvalid: design %b, model %b", k, dut_out_tvalid[k], mdl_out_tvalid[k]));
        else if (dut_out_tvalid[k] === 1'b1) begin
          if (dut_out_tdata[k] !== mdl_out_tdata[k])
            fail($sformatf("axis_out%0d_tdata: design %h, model %h", k, dut_out_tdata[k], mdl_out_tdata[k]));
          if (dut_out_tlast[k] !== mdl_out_tlast[k])
            fail($sformatf("axis_out%0d_tlast: design %b, model %b", k, dut_out_tlast[k], mdl_out_tlast[k]));
        end
      end
    end
  end

  // csr_rdata holds between acknowledges, so it is compared in every cycle. After a
  // read whose outcome may differ, it is compared again from the next acknowledge.
  bit rdata_unjudged = 1'b0;

  always @(negedge cfg_clk) begin
    if (judge_cfg) begin
      if (dut_csr_ack === 1'b1)
        rdata_unjudged = skip_rdata_compare;
      if (dut_csr_ack !== mdl_csr_ack)
        fail($sformatf("csr_ack: design %b, model %b", dut_csr_ack, mdl_csr_ack));
      else if (!rdata_unjudged && !skip_rdata_compare && dut_csr_rdata !== mdl_csr_rdata)
        fail($sformatf("csr_rdata: design %h, model %h", dut_csr_rdata, mdl_csr_rdata));
    end
  end

  // HANDSHAKE OUTPUTS CHANGE ONLY AT THEIR OWN CLOCK
  function automatic bit at_core_rise();
    return (now_ps() - 1 - core_period_ps / 2) % core_period_ps == 0;
  endfunction

  function automatic bit at_cfg_rise();
    return (now_ps() - 1 - cfg_phase_ps) % cfg_period_ps == 0;
  endfunction

  int edge_violations = 0;

  task automatic edge_rule(string name, bit own_clock_rise);
    if (judge_core && judge_cfg && !test_mode && !own_clock_rise) begin
      edge_violations++;
      fail($sformatf("%s changed away from its clock's rising edge (%0d ps)", name, now_ps()));
    end
  endtask

  always @(dut_in_tready[0]) edge_rule("axis_in0_tready", at_core_rise());
  always @(dut_in_tready[1]) edge_rule("axis_in1_tready", at_core_rise());
  always @(dut_in_tready[2]) edge_rule("axis_in2_tready", at_core_rise());
  always @(dut_in_tready[3]) edge_rule("axis_in3_tready", at_core_rise());
  always @(dut_out_tvalid[0]) edge_rule("axis_out0_tvalid", at_core_rise());
  always @(dut_out_tvalid[1]) edge_rule("axis_out1_tvalid", at_core_rise());
  always @(dut_csr_ack) edge_rule("csr_ack", at_cfg_rise());

  // RESET WINDOWS
  // Edges counted from each reset pin's fall and rise, for the rules of the reset section.
  int core_fall_core_edges = 0;
  int core_fall_cfg_edges = 0;
  int core_rise_core_edges = 99;
  int core_rise_cfg_edges = 99;
  int cfg_fall_cfg_edges = 0;
  int reset_rule_checks = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_fall_core_edges <= core_fall_core_edges + 1;
    else
      core_rise_core_edges <= core_rise_core_edges + 1;
  end

  always @(posedge cfg_clk) begin
    if (!core_rst_n)
      core_fall_cfg_edges <= core_fall_cfg_edges + 1;
    else
      core_rise_cfg_edges <= core_rise_cfg_edges + 1;
    if (!cfg_rst_n)
      cfg_fall_cfg_edges <= cfg_fall_cfg_edges + 1;
  end

  always @(negedge core_rst_n) begin
    core_fall_core_edges = 0;
    core_fall_cfg_edges = 0;
  end

  always @(posedge core_rst_n) begin
    core_rise_core_edges = 0;
    core_rise_cfg_edges = 0;
  end

  always @(negedge cfg_rst_n)
    cfg_fall_cfg_edges = 0;

  // Handshakes stay low from the second core edge after the fall until the release
  // has passed its synchronizer. In test mode the pin acts directly, from the first edge.
  always @(negedge core_clk) begin
    if (judge_core && ((!core_rst_n && core_fall_core_edges >= (test_mode ? 1 : 2)) ||
                       (core_rst_n && !test_mode && core_rise_core_edges < 2))) begin
      reset_rule_checks++;
      for (int k = 0; k < 4; k++)
        if (dut_in_tready[k] !== 1'b0 || mdl_in_tready[k] !== 1'b0)
          fail($sformatf("axis_in%0d_tready high during core reset", k));
      for (int k = 0; k < 2; k++)
        if (dut_out_tvalid[k] !== 1'b0 || mdl_out_tvalid[k] !== 1'b0)
          fail($sformatf("axis_out%0d_tvalid high during core reset", k));
    end
  end

  always @(negedge cfg_clk) begin
    if (judge_cfg) begin
      if (!test_mode && ((!core_rst_n && core_fall_cfg_edges >= 4) || (core_rst_n && core_rise_cfg_edges < 2))) begin
        reset_rule_checks++;
        if (dut_csr_ack !== 1'b0 || mdl_csr_ack !== 1'b0)
          fail("csr_ack raised while the core domain is in reset");
      end
      if (!cfg_rst_n && cfg_fall_cfg_edges >= (test_mode ? 1 : 3)) begin
        reset_rule_checks++;
        if (dut_csr_ack !== 1'b0 || mdl_csr_ack !== 1'b0)
          fail("csr_ack raised during the register port reset");
      end
    end
  end

  // INBOUND STREAMS
  localparam int IN_IDLE   = 0;
  localparam int IN_LANE   = 1;   // lane_word() by index, never a tlast
  localparam int IN_QUEUE  = 2;
  localparam int IN_RANDOM = 3;   // hashed data and tvalid in every cycle

  int          in_mode [4];
  int          in_withhold_pct [4];
  longint      in_beat_index [4];
  logic [64:0] in_queue [4][$];    // {tlast, tdata}
  bit          in_tready_seen [4];
  longint      in_beats_taken [4];

  initial
    for (int k = 0; k < 4; k++) begin
      in_mode[k] = IN_IDLE;
      in_withhold_pct[k] = 0;
      in_beat_index[k] = 0;
      in_tready_seen[k] = 1'b0;
      in_beats_taken[k] = 0;
    end

  function automatic logic [63:0] lane_beat(int lane, longint beat);
    logic [63:0] data;
    for (int w = 0; w < 4; w++)
      data[16*w +: 16] = lane_word(seed_g, lane, 4 * beat + w);
    return data;
  endfunction

  always @(negedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      // beat taken at the last rising edge
      if (in_tvalid[k] && in_tready_seen[k]) begin
        in_beats_taken[k]++;
        if (in_mode[k] == IN_LANE)
          in_beat_index[k]++;
        else if (in_mode[k] == IN_QUEUE && in_queue[k].size() > 0)
          void'(in_queue[k].pop_front());
      end

      // next beat, held until taken
      if (in_mode[k] == IN_LANE) begin
        if (!in_tvalid[k] && in_withhold_pct[k] > 0 && random_below(100) < in_withhold_pct[k])
          in_tvalid[k] = 1'b0;
        else begin
          in_tvalid[k] = 1'b1;
          in_tdata[k] = lane_beat(k, in_beat_index[k]);
          in_tlast[k] = 1'b0;
        end
      end else if (in_mode[k] == IN_RANDOM) begin
        in_tvalid[k] = hash3(32'(core_cycle), k, 3)[0];
        in_tdata[k] = {hash3(32'(core_cycle), k, 1), hash3(32'(core_cycle), k, 2)};
        in_tlast[k] = hash3(32'(core_cycle), k, 4)[0];
      end else if (in_mode[k] == IN_QUEUE && in_queue[k].size() > 0) begin
        if (!in_tvalid[k] && in_withhold_pct[k] > 0 && random_below(100) < in_withhold_pct[k])
          in_tvalid[k] = 1'b0;
        else begin
          in_tvalid[k] = 1'b1;
          in_tdata[k] = in_queue[k][0][63:0];
          in_tlast[k] = in_queue[k][0][64];
        end
      end else begin
        in_tvalid[k] = 1'b0;
        in_tdata[k] = '0;
        in_tlast[k] = 1'b0;
      end
      in_tready_seen[k] = (dut_in_tready[k] === 1'b1);
    end
  end

  task automatic queue_words(int lane, logic [15:0] words [$], bit last);
    logic [64:0] beat;
    int count;
    count = words.size();
    for (int b = 0; b < (count + 3) / 4; b++) begin
      beat = '0;
      for (int w = 0; w < 4; w++)
        beat[16*w +: 16] = (4 * b + w < count) ? words[4*b+w] : 16'h0;
      beat[64] = last && (b == (count + 3) / 4 - 1);
      in_queue[lane].push_back(beat);
    end
  endtask

  // OUTBOUND STREAMS
  int          out_ready_pct [2];
  bit          out_valid_seen [2];
  logic [63:0] out_data_seen [2];
  bit          out_last_seen [2];
  logic [15:0] out_words [2][$];
  logic [15:0] out_beat_words [2][$];
  bit          out_beat_last [2][$];
  longint      out_beats [2];
  longint      window_beats [2];
  longint      window_from = -1;
  longint      window_to = -1;
  bit          workload_checking = 1'b0;

  // No beat is collected before the power-on reset has acted, because the start state
  // is random and a beat of it can transfer at the first two core edges.
  bit          collect_outputs = 1'b0;

  initial
    for (int k = 0; k < 2; k++) begin
      out_ready_pct[k] = 100;
      out_valid_seen[k] = 1'b0;
      out_beats[k] = 0;
      window_beats[k] = 0;
    end

  always @(negedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      // beat given at the last rising edge
      if (out_valid_seen[k] && out_tready[k]) begin
        out_beats[k]++;
        if (core_cycle >= window_from && core_cycle < window_to)
          window_beats[k]++;
        for (int w = 0; w < 4; w++) begin
          out_words[k].push_back(out_data_seen[k][16*w +: 16]);
          out_beat_words[k].push_back(out_data_seen[k][16*w +: 16]);
        end
        out_beat_last[k].push_back(out_last_seen[k]);
        if (workload_checking)
          check_workload_beat(k, out_data_seen[k], out_last_seen[k]);
      end
      out_valid_seen[k] = collect_outputs && (dut_out_tvalid[k] === 1'b1);
      out_data_seen[k] = dut_out_tdata[k];
      out_last_seen[k] = dut_out_tlast[k];
      out_tready[k] = (out_ready_pct[k] >= 100) || (random_below(100) < out_ready_pct[k]);
    end
  end

  task automatic clear_outputs();
    for (int k = 0; k < 2; k++) begin
      out_words[k].delete();
      out_beat_words[k].delete();
      out_beat_last[k].delete();
    end
  endtask

  // REGISTER PORT REQUESTER
  bit csr_abort = 1'b0;     // set by a test to drop a request at a cfg reset

  // Requests are served one at a time by a single process, so that callers stay small.
  logic [48:0] csr_commands [$];     // {we, address, data}
  longint      csr_issued = 0;
  longint      csr_completed = 0;
  logic [31:0] csr_last_rdata;
  bit          csr_last_acknowledged;

  initial forever begin
    logic [48:0] command;
    wait (csr_commands.size() > 0);
    command = csr_commands[0];
    @(negedge cfg_clk);
    csr_req = 1'b1;
    csr_we = command[48];
    csr_addr = command[47:32];
    csr_wdata = command[31:0];
    csr_last_acknowledged = 1'b0;
    csr_last_rdata = '0;
    forever begin
      @(negedge cfg_clk);
      if (dut_csr_ack === 1'b1) begin
        csr_last_acknowledged = 1'b1;
        csr_last_rdata = dut_csr_rdata;
        break;
      end
      if (csr_abort)
        break;
    end
    // the acknowledge edge completes the transfer
    @(negedge cfg_clk);
    csr_req = 1'b0;
    csr_we = 1'b0;
    void'(csr_commands.pop_front());
    csr_completed++;
  end

  task automatic csr_access(input bit we, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acknowledged);
    longint ticket;
    ticket = csr_issued;
    csr_issued++;
    csr_commands.push_back({we, address, data});
    wait (csr_completed > ticket);
    rdata = csr_last_rdata;
    acknowledged = csr_last_acknowledged;
  endtask

  task automatic csr_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit acknowledged;
    csr_access(1'b1, address, data, rdata, acknowledged);
    if (acknowledged && rdata !== 32'h0)
      fail($sformatf("csr_rdata 0x%0h on a write to 0x%04h", rdata, address));
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    bit acknowledged;
    csr_access(1'b0, address, '0, data, acknowledged);
  endtask

  task automatic csr_expect(string what, logic [15:0] address, logic [31:0] want);
    logic [31:0] data;
    csr_read(address, data);
    expect_equal(what, data, want);
  endtask

  // SHADOW MIRROR
  // The bench keeps each tile's shadow as written, so that it writes only the
  // words that change and can broadcast words that most tiles share.
  logic [31:0] mirror [16][22];
  logic [15:0] ctx_length_mirror = '0;
  int          shadow_writes = 0;

  task automatic clear_mirror();
    for (int t = 0; t < 16; t++)
      for (int w = 0; w < 22; w++)
        mirror[t][w] = '0;
    ctx_length_mirror = '0;
  endtask

  task automatic shadow_write(int tile, int word, logic [31:0] value);
    csr_write(tile_addr(tile, word), value);
    mirror[tile][word] = value;
    shadow_writes++;
  endtask

  task automatic broadcast_write(int word, logic [31:0] value);
    csr_write(broadcast_addr(word), value);
    for (int t = 0; t < 16; t++)
      mirror[t][word] = value;
    shadow_writes++;
  endtask

  typedef logic [47:0] write_q [$];   // {address, data}
  typedef logic [31:0] mirror_t [16][22];

  // Words to write for a new set of contexts: a broadcast where it saves writes,
  // then the tiles that still differ.
  function automatic write_q plan_writes(tile_ctx_t contexts [16], mirror_t shadow);
    write_q plan;
    logic [31:0] want [16];
    logic [31:0] best;
    int best_count;
    int count;
    int stale;
    int address;
    for (int i = 0; i < NUM_WORDS; i++) begin
      address = WORD_ADDR[i];
      stale = 0;
      for (int t = 0; t < 16; t++) begin
        want[t] = ctx_word(contexts[t], address);
        if (want[t] !== shadow[t][address])
          stale++;
      end
      if (stale == 0)
        continue;
      best = want[0];
      best_count = 0;
      for (int t = 0; t < 16; t++) begin
        count = 0;
        for (int u = 0; u < 16; u++)
          if (want[u] === want[t])
            count++;
        if (count > best_count) begin
          best_count = count;
          best = want[t];
        end
      end
      if (1 + (16 - best_count) < stale) begin
        plan.push_back({broadcast_addr(address), best});
        for (int t = 0; t < 16; t++)
          shadow[t][address] = best;
      end
      for (int t = 0; t < 16; t++)
        if (want[t] !== shadow[t][address])
          plan.push_back({tile_addr(t, address), want[t]});
    end
    return plan;
  endfunction

  task automatic write_contexts(tile_ctx_t contexts [16]);
    write_q plan;
    plan = plan_writes(contexts, mirror);
    foreach (plan[i])
      if (plan[i][47:40] == 8'h20)
        broadcast_write(int'(plan[i][39:32]), plan[i][31:0]);
      else
        shadow_write(int'(plan[i][43:40]), int'(plan[i][39:32]), plan[i][31:0]);
  endtask

  task automatic write_tile(int tile, tile_ctx_t c);
    for (int i = 0; i < NUM_WORDS; i++)
      if (ctx_word(c, WORD_ADDR[i]) !== mirror[tile][WORD_ADDR[i]])
        shadow_write(tile, WORD_ADDR[i], ctx_word(c, WORD_ADDR[i]));
  endtask

  // CONTEXT SEQUENCING
  task automatic commit_context(int length);
    if (length != ctx_length_mirror) begin
      csr_write(REG_CTX_LENGTH, 32'(length));
      ctx_length_mirror = 16'(length);
    end
    csr_write(REG_COMMIT, 32'h1);
  endtask

  task automatic wait_commit_clear(int limit = 20000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      csr_read(REG_STATUS, status);
      polls++;
      if (polls > limit) begin
        fail("COMMIT never cleared");
        return;
      end
    end while (status[STATUS_COMMIT] !== 1'b0);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // WORKLOAD SCOREBOARD
  // Results leave each chain root in a fixed slot of every 16 steps. The expected
  // order of words on a stream follows the root output step, lane a before lane b.
  longint workload_start = 0;    // first swap step of the workload, in lane words
  int     first_context_steps = 1024;
  int     shift_a = 10;
  bit     sat8_a = 1'b1;
  int     shift_b = 6;
  bit     sat8_b = 1'b0;
  longint expect_key [2];
  int     expect_lane [2];
  longint results_checked [2];
  longint result_errors = 0;
  longint beats_seen_workload [2];

  function automatic logic [15:0] workload_result(int chain, int depth, int mac, longint pixel);
    logic signed [31:0] sum;
    longint base;
    sum = 0;
    base = workload_start + SUM_PAIRS * pixel;
    for (int j = 0; j < SUM_PAIRS; j++)
      sum = sum + 32'(pair_product(lane_word(seed_g, chain, base + j), weight_word(seed_g, chain, depth, mac, j)));
    if (pixel < first_context_steps / SUM_PAIRS)
      return requantize(sum, shift_a, sat8_a);
    return requantize(sum, shift_b, sat8_b);
  endfunction

  // Next (chain, depth, mac, pixel) due on a stream.
  task automatic next_expected(int stream, output int chain, output int depth, output int mac, output longint pixel);
    bit found;
    found = 1'b0;
    while (!found) begin
      chain = 2 * stream + expect_lane[stream];
      for (int d = 0; d < CHAIN_LENGTH[chain] && !found; d++)
        for (int m = 0; m < 2 && !found; m++)
          if (expect_key[stream] >= slot_offset(chain, d, m) &&
              (expect_key[stream] - slot_offset(chain, d, m)) % SUM_PAIRS == 0) begin
            found = 1'b1;
            depth = d;
            mac = m;
            pixel = (expect_key[stream] - slot_offset(chain, d, m)) / SUM_PAIRS;
          end
      if (expect_lane[stream] == 1) begin
        expect_lane[stream] = 0;
        expect_key[stream]++;
      end else
        expect_lane[stream] = 1;
    end
  endtask

  task automatic check_workload_beat(int stream, logic [63:0] data, bit last);
    int chain;
    int depth;
    int mac;
    longint pixel;
    logic [15:0] want;
    checks++;
    if (last !== (beats_seen_workload[stream] % 4 == 3)) begin
      result_errors++;
      fail($sformatf("axis_out%0d beat %0d: tlast %b", stream, beats_seen_workload[stream], last));
    end
    beats_seen_workload[stream]++;
    for (int w = 0; w < 4; w++) begin
      next_expected(stream, chain, depth, mac, pixel);
      want = workload_result(chain, depth, mac, pixel);
      results_checked[stream]++;
      if (data[16*w +: 16] !== want) begin
        result_errors++;
        fail($sformatf("axis_out%0d result of tile (%0d,%0d) MAC %0d pixel %0d: got %h, expected %h",
                       stream, CHAIN_X[chain][depth], CHAIN_Y[chain][depth], mac, pixel,
                       data[16*w +: 16], want));
      end
    end
  endtask

  function automatic int chain_tile(int chain, int depth);
    return tile_number(CHAIN_X[chain][depth], CHAIN_Y[chain][depth]);
  endfunction

  // THROUGHPUT WORKLOAD
  task automatic test_workload();
    tile_ctx_t contexts [16];
    longint window_cycles;
    logic [31:0] pairs_at_start;
    logic [31:0] resteer_at_start;
    logic [31:0] value;
    real macs_per_cycle;
    int group_errors;

    group_errors = errors;
    csr_write(REG_CTRL, 32'h3F0);
    csr_write(REG_OUT0_WORDS, 32'd16);
    csr_write(REG_OUT1_WORDS, 32'd16);
    for (int k = 0; k < 4; k++)
      in_mode[k] = IN_LANE;
    resteer_at_start = resteer_count;

    // weight loading
    for (int k = 0; k < LOAD_CONTEXTS; k++) begin
      for (int ch = 0; ch < CHAINS; ch++)
        for (int d = 0; d < CHAIN_LENGTH[ch]; d++)
          contexts[chain_tile(ch, d)] = load_context(ch, d, d >= k);
      if (k > 0)
        wait_commit_clear();
      write_contexts(contexts);
      commit_context(LOAD_LENGTH);
    end
    wait_commit_clear();
    group_done("weights loaded through the lanes", group_errors);

    // context A
    group_errors = errors;
    workload_start = longint'(LOAD_CONTEXTS) * LOAD_LENGTH;
    for (int s = 0; s < 2; s++) begin
      expect_key[s] = 0;
      expect_lane[s] = 0;
      results_checked[s] = 0;
      beats_seen_workload[s] = 0;
    end
    clear_outputs();
    workload_checking = 1'b1;
    for (int ch = 0; ch < CHAINS; ch++)
      for (int d = 0; d < CHAIN_LENGTH[ch]; d++)
        contexts[chain_tile(ch, d)] = workload_context(ch, d, shift_a, sat8_a);
    write_contexts(contexts);
    commit_context(first_context_steps);
    wait_commit_clear();

    // measured window with loader traffic and a swap inside
    @(negedge core_clk);
    window_from = core_cycle + 1;
    window_to = window_from + 4096;
    window_cycles = window_to - window_from;
    @(negedge core_clk);
    pairs_at_start = mac_pairs;
    csr_expect("SWAP_COUNT as the window opens", REG_SWAP_COUNT, LOAD_CONTEXTS + 1);
    for (int ch = 0; ch < CHAINS; ch++)
      for (int d = 0; d < CHAIN_LENGTH[ch]; d++)
        contexts[chain_tile(ch, d)] = workload_context(ch, d, shift_b, sat8_b);
    for (int t = 0; t < 16; t++)
      shadow_write(t, 'h07, ctx_word(contexts[t], 'h07));
    write_contexts(contexts);
    commit_context(4096);
    while (core_cycle < window_to)
      @(negedge core_clk);
    macs_per_cycle = real'((window_beats[0] + window_beats[1]) * 4 * SUM_PAIRS * 2) / real'(window_cycles);
    $display("FIGURE macs_per_cycle %0.2f", macs_per_cycle);
    $display("NOTE window %0d cycles, %0d and %0d beats, model MAC pairs %0d",
             window_cycles, window_beats[0], window_beats[1], mac_pairs - pairs_at_start);
    if (macs_per_cycle < 64.0)
      fail($sformatf("throughput %0.2f MACs per cycle, below 64", macs_per_cycle));
    if (real'(mac_pairs - pairs_at_start) * 2.0 / real'(window_cycles) < 63.5)
      fail("model MAC pair count below 64 MACs per cycle in the window");
    group_done("throughput over the window", group_errors);

    // results
    group_errors = errors;
    core_cycles(64);
    workload_checking = 1'b0;
    $display("NOTE %0d and %0d results checked", results_checked[0], results_checked[1]);
    if (results_checked[0] < 4096 || results_checked[1] < 4096)
      fail("too few workload results");
    if (result_errors != 0)
      fail($sformatf("%0d workload results wrong", result_errors));
    group_done("convolution results", group_errors);

    group_errors = errors;
    expect_equal("resteer_count over the workload", resteer_count - resteer_at_start, 0);
    csr_expect("SWAP_COUNT", REG_SWAP_COUNT, LOAD_CONTEXTS + 2);
    csr_read(REG_STATUS, value);
    expect_equal("STATUS after the workload", value & 32'h303, 32'h2);
    group_done("swap delays along the chains", group_errors);
  endtask

  // UNIT CASES
  // Tile (2,2) takes lane 0 on its north input and answers on axis_out0 lane a;
  // tile (1,3) does the same with lane 2, its east side and axis_out1.
  localparam int UNIT0 = 10;
  localparam int UNIT2 = 13;
  localparam int UNIT_LENGTH = 96;

  typedef logic [15:0] word_q [$];
  typedef logic [16:0] want_q [$];   // {checked, word}

  int out_words_set [2] = '{-1, -1};
  word_q checked_words [2];

  function automatic int unit_in(int unit);
    return (unit == 0) ? link_source(DIR_N) : link_source(DIR_E);
  endfunction

  function automatic int unit_out(int unit);
    return (unit == 0) ? DIR_N : DIR_E;
  endfunction

  function automatic tile_ctx_t idle_ctx();
    tile_ctx_t c;
    c = '0;
    return c;
  endfunction

  task automatic unit_lanes();
    csr_write(REG_CTRL, 32'h350);
    for (int k = 0; k < 4; k++) begin
      in_mode[k] = IN_QUEUE;
      in_queue[k].delete();
    end
  endtask

  // Checks one packet of a stream: the words, zero padding, and tlast on its last beat only.
  task automatic check_packet(string name, int stream, want_q want);
    int beats;
    int count;
    int i;
    logic [15:0] got;
    count = want.size();
    beats = (count + 3) / 4;
    if (out_beat_last[stream].size() < beats) begin
      fail($sformatf("%s: axis_out%0d gave %0d beats, expected %0d", name, stream, out_beat_last[stream].size(), beats));
      return;
    end
    for (int b = 0; b < beats; b++)
      expect_equal($sformatf("%s: tlast of beat %0d", name, b), out_beat_last[stream][b], b == beats - 1);
    checked_words[stream].delete();
    for (i = 0; i < 4 * beats; i++) begin
      got = out_beat_words[stream][i];
      checked_words[stream].push_back(got);
      if (i >= count)
        expect_equal($sformatf("%s: padding word %0d", name, i), got, 16'h0);
      else if (want[i][16])
        expect_equal($sformatf("%s: word %0d", name, i), got, want[i][15:0]);
    end
    for (int b = 0; b < beats; b++)
      void'(out_beat_last[stream].pop_front());
    for (i = 0; i < 4 * beats; i++)
      void'(out_beat_words[stream].pop_front());
  endtask

  // One context on both unit tiles, a packet with tlast on each lane, one
  // closed packet expected on each outbound stream.
  task automatic run_case(string name, tile_ctx_t unit_ctx0, tile_ctx_t unit_ctx2,
                          word_q in0, word_q in2, want_q want0, want_q want2,
                          input int length = UNIT_LENGTH);
    tile_ctx_t contexts [16];
    for (int t = 0; t < 16; t++)
      contexts[t] = idle_ctx();
    contexts[UNIT0] = unit_ctx0;
    contexts[UNIT2] = unit_ctx2;
    run_case_contexts(name, contexts, in0, in2, want0, want2, length);
  endtask

  // Cases are run by one process, so that each call site stays small.
  string     case_name;
  tile_ctx_t case_contexts [16];
  word_q     case_in0;
  word_q     case_in2;
  want_q     case_want0;
  want_q     case_want2;
  int        case_length;
  longint    cases_issued = 0;
  longint    cases_done = 0;

  task automatic run_case_contexts(string name, tile_ctx_t contexts [16],
                                   word_q in0, word_q in2, want_q want0, want_q want2,
                                   input int length = UNIT_LENGTH);
    longint ticket;
    case_name = name;
    case_contexts = contexts;
    case_in0 = in0;
    case_in2 = in2;
    case_want0 = want0;
    case_want2 = want2;
    case_length = length;
    ticket = cases_issued;
    cases_issued++;
    wait (cases_done > ticket);
  endtask

  initial forever begin
    int timeout;
    wait (cases_issued > cases_done);
    wait_commit_clear();
    write_contexts(case_contexts);
    if (out_words_set[0] != case_want0.size()) begin
      csr_write(REG_OUT0_WORDS, 32'(case_want0.size()));
      out_words_set[0] = case_want0.size();
    end
    if (out_words_set[1] != case_want2.size()) begin
      csr_write(REG_OUT1_WORDS, 32'(case_want2.size()));
      out_words_set[1] = case_want2.size();
    end
    clear_outputs();
    queue_words(0, case_in0, 1'b1);
    queue_words(2, case_in2, 1'b1);
    commit_context(case_length);
    timeout = 0;
    while (((case_want0.size() > 0 && !(1'b1 inside {out_beat_last[0]})) ||
            (case_want2.size() > 0 && !(1'b1 inside {out_beat_last[1]}))) && timeout < 20000) begin
      @(negedge core_clk);
      timeout++;
    end
    if (case_want0.size() > 0)
      check_packet({case_name, ", unit (2,2)"}, 0, case_want0);
    if (case_want2.size() > 0)
      check_packet({case_name, ", unit (1,3)"}, 1, case_want2);
    cases_done++;
  end

  function automatic want_q checked(word_q words);
    want_q w;
    foreach (words[i])
      w.push_back({1'b1, words[i]});
    return w;
  endfunction

  // A packet of extreme and random words, a multiple of four long.
  function automatic word_q test_words(int count, int salt);
    word_q w;
    logic [15:0] corner [12] = '{16'h0000, 16'h0001, 16'h7FFF, 16'h8000, 16'hFFFF, 16'h8001,
                                 16'h7FFE, 16'h00FF, 16'hFF00, 16'h0080, 16'h8080, 16'h7F7F};
    for (int i = 0; i < count; i++)
      if (i < 12 && salt % 2 == 0)
        w.push_back(corner[(i + salt) % 12]);
      else
        w.push_back(hash3(32'h7E57_0000 + salt, i, 0)[15:0]);
    return w;
  endfunction

  // ALU with the constant as operand b
  function automatic tile_ctx_t alu_ctx(int unit, int op, logic [15:0] constant, int shift);
    tile_ctx_t c;
    c = '0;
    c.sel[SNK_ALU0_A] = 5'(unit_in(unit));
    c.sel[SNK_ALU0_B] = 5'(SRC_CONST);
    c.alu_op[0] = 4'(op);
    c.alu_shift[0] = 4'(shift);
    c.constant = constant;
    c.first[unit_out(unit)] = 5'(SRC_ALU0);
    return c;
  endfunction

  function automatic want_q alu_want(word_q in, int op, logic [15:0] constant, int shift);
    word_q w;
    foreach (in[i])
      w.push_back(alu_ref(op, in[i], constant, shift));
    return checked(w);
  endfunction

  // MAC m on pairs (word i, word i-1), result low half first, high half a step later through ALU 1
  function automatic tile_ctx_t mac_ctx(int unit, int mac, int len, int start, bit load);
    tile_ctx_t c;
    c = '0;
    c.sel[SNK_ALU0_A] = 5'(unit_in(unit));
    c.sel[mac ? SNK_MAC1_A : SNK_MAC0_A] = 5'(unit_in(unit));
    c.sel[mac ? SNK_MAC1_B : SNK_MAC0_B] = 5'(SRC_ALU0);
    c.mac_len[mac] = 8'(len);
    c.mac_start[mac] = 8'(start);
    c.mac_load[mac] = load;
    c.sel[SNK_ALU1_A] = 5'(mac ? SRC_MAC1_HI : SRC_MAC0_HI);
    c.first[unit_out(unit)] = 5'(mac ? SRC_MAC1_LO : SRC_MAC0_LO);
    c.second[unit_out(unit)] = 5'(SRC_ALU1);
    return c;
  endfunction

  // Accumulator values after each last pair; a sum that began before any first pair is not checked.
  function automatic want_q mac_want(word_q in, int len, int start, bit load, bit halves);
    want_q w;
    logic signed [31:0] acc;
    bit known;
    int count;
    bit first;
    bit last;
    count = start;
    known = 1'b0;
    acc = 0;
    for (int i = 1; i < in.size(); i++) begin
      first = (count == 0);
      last = (count == len);
      if (first) begin
        acc = load ? {in[i], in[i-1]} : 32'(pair_product(in[i], in[i-1]));
        known = 1'b1;
      end else
        acc = sat32(34'(acc) + 34'(pair_product(in[i], in[i-1])));
      if (last) begin
        if (halves) begin
          w.push_back({known, acc[15:0]});
          w.push_back({known, acc[31:16]});
        end else
          w.push_back({known, 16'(acc)});
      end
      count = last ? 0 : (count + 1) % 256;
    end
    return w;
  endfunction

  // Shifter on MAC results loaded as {word i, word i-1} with LEN 0
  function automatic tile_ctx_t shifter_ctx(int unit, int shift, bit sat8);
    tile_ctx_t c;
    c = mac_ctx(unit, 0, 0, 0, 1'b1);
    c.sel[SNK_ALU1_A] = 5'(SRC_NONE);
    c.second = '0;
    c.src_mac = 1'b1;
    c.shift = 5'(shift);
    c.sat8 = sat8;
    c.first[unit_out(unit)] = 5'(SRC_SHIFTER);
    return c;
  endfunction

  function automatic want_q shifter_want(word_q in, int shift, bit sat8);
    word_q w;
    for (int i = 1; i < in.size(); i++)
      w.push_back(requantize({in[i], in[i-1]}, shift, sat8));
    return checked(w);
  endfunction

  // ARITHMETIC
  task automatic test_arith();
    int group_errors;
    word_q in0;
    word_q in2;
    logic [15:0] constant0;
    logic [15:0] constant2;
    int shift;
    unit_lanes();

    // every ALU operation, two constants each
    group_errors = errors;
    for (int op = 0; op < 16; op++) begin
      in0 = test_words(16, op);
      in2 = test_words(16, op + 1);
      constant0 = (op % 2 == 0) ? 16'h7FF0 : 16'h8005;
      constant2 = hash3(32'hC0_0000, op, 0)[15:0];
      shift = (op == OP_SHL || op == OP_SRA || op == OP_SRL) ? 1 + op % 15 : 0;
      if (op == OP_MERGE) begin
        // a alone and b alone, since a constant b is valid in every step
        tile_ctx_t c0;
        tile_ctx_t c2;
        c0 = alu_ctx(0, op, constant0, 0);
        c0.sel[SNK_ALU0_B] = 5'(SRC_NONE);
        c2 = alu_ctx(1, op, constant2, 0);
        c2.sel[SNK_ALU0_A] = 5'(SRC_NONE);
        c2.sel[SNK_ALU0_B] = 5'(unit_in(1));
        run_case("MERGE", c0, c2, in0, in2, checked(in0), checked(in2));
      end else
        run_case($sformatf("ALU operation %0d", op),
                 alu_ctx(0, op, constant0, shift), alu_ctx(1, op, constant2, 15 - shift),
                 in0, in2, alu_want(in0, op, constant0, shift), alu_want(in2, op, constant2, 15 - shift));
    end
    in0 = '{16'h7FFF, 16'h7FFF, 16'h8000, 16'h8000, 16'hFFFF, 16'h0001, 16'h4000, 16'h4000};
    run_case("ADDS saturation", alu_ctx(0, OP_ADDS, 16'h7FFF, 0), alu_ctx(1, OP_ADDS, 16'h8000, 0),
             in0, in0, alu_want(in0, OP_ADDS, 16'h7FFF, 0), alu_want(in0, OP_ADDS, 16'h8000, 0));
    group_done("ALU operations and ADDS saturation", group_errors);

    // shifter at s = 0, 1, 31 and one more, INT8 and INT16
    group_errors = errors;
    for (int i = 0; i < 4; i++) begin
      int shifts [4] = '{0, 1, 31, 9};
      in0 = test_words(16, 2 * i);
      in2 = test_words(16, 2 * i + 20);
      run_case($sformatf("shifter s=%0d", shifts[i]),
               shifter_ctx(0, shifts[i], 1'b1), shifter_ctx(1, shifts[i], 1'b0), in0, in2,
               shifter_want(in0, shifts[i], 1'b1), shifter_want(in2, shifts[i], 1'b0));
    end
    begin
      // crossbar halves: high half from ALU 0, then high half missing
      tile_ctx_t c0;
      tile_ctx_t c2;
      word_q w0;
      word_q w2;
      c0 = '0;
      c0.sel[SNK_ALU0_A] = 5'(unit_in(0));
      c0.sel[SNK_SHF_LO] = 5'(unit_in(0));
      c0.sel[SNK_SHF_HI] = 5'(SRC_ALU0);
      c0.shift = 5'd4;
      c0.first[unit_out(0)] = 5'(SRC_SHIFTER);
      c2 = '0;
      c2.sel[SNK_SHF_LO] = 5'(unit_in(1));
      c2.shift = 5'd1;
      c2.sat8 = 1'b1;
      c2.first[unit_out(1)] = 5'(SRC_SHIFTER);
      in0 = test_words(16, 6);
      in2 = test_words(16, 8);
      foreach (in0[i])
        w0.push_back(requantize((i == 0) ? 32'($signed(in0[0])) : {in0[i-1], in0[i]}, 4, 1'b0));
      foreach (in2[i])
        w2.push_back(requantize(32'($signed(in2[i])), 1, 1'b1));
      run_case("shifter on crossbar halves", c0, c2, in0, in2, checked(w0), checked(w2));
    end
    group_done("shifter rounding and saturation", group_errors);

    // accumulator: LOAD near both limits, then products past them
    group_errors = errors;
    in0 = '{16'hFF00, 16'h7FFF, 16'h7F81, 16'h7F81, 16'h7F81, 16'h0100, 16'h8000, 16'h7F81,
            16'h807F, 16'h7F81, 16'h8080, 16'h8080, 16'h8080, 16'h7F7F, 16'h8080, 16'h7F7F};
    in2 = '{16'h0100, 16'h8000, 16'h7F81, 16'h8080, 16'h7F7F, 16'hFF00, 16'h7FFF, 16'h8181,
            16'h8181, 16'h8181, 16'h7F7F, 16'h7F7F, 16'h1234, 16'h8765, 16'h7F7F, 16'h8080};
    run_case("MAC LOAD and saturation", mac_ctx(0, 0, 3, 0, 1'b1), mac_ctx(1, 1, 3, 0, 1'b1),
             in0, in2, mac_want(in0, 3, 0, 1'b1, 1'b1), mac_want(in2, 3, 0, 1'b1, 1'b1));
    in0 = test_words(32, 5);
    in2 = test_words(32, 7);
    run_case("MAC sums", mac_ctx(0, 1, 4, 0, 1'b0), mac_ctx(1, 0, 1, 0, 1'b0),
             in0, in2, mac_want(in0, 4, 0, 1'b0, 1'b1), mac_want(in2, 1, 0, 1'b0, 1'b1));
    run_case("MAC START", mac_ctx(0, 0, 2, 1, 1'b0), mac_ctx(1, 1, 3, 2, 1'b1),
             in0, in2, mac_want(in0, 2, 1, 1'b0, 1'b1), mac_want(in2, 3, 2, 1'b1, 1'b1));
    group_done("MAC accumulation, LOAD and overflow", group_errors);
  endtask

  function automatic tile_ctx_t pass_ctx(int unit);
    tile_ctx_t c;
    c = '0;
    c.first[unit_out(unit)] = 5'(unit_in(unit));
    return c;
  endfunction

  function automatic want_q dont_care(int count);
    want_q w;
    for (int i = 0; i < count; i++)
      w.push_back(17'h0);
    return w;
  endfunction

  // COLLISIONS AND ORDERING
  // REGISTER WRITE OVER A STALL
  // Lane 2 runs west and south from (1,3) to tile (0,1), where one write port takes each
  // word into entry 7 + port and read port 0 returns the entry, XORed with the word then
  // arriving. A HALT pulse in mid-packet leaves the next word waiting at the write operand
  // through every stall cycle, and the entry must still get the word taken in the step.
  localparam int STALL_TILE = 4;
  localparam logic [15:0] STALL_SEED_WORD = 16'hA5C3;

  function automatic void stall_route(output tile_ctx_t contexts [16]);
    for (int t = 0; t < 16; t++)
      contexts[t] = idle_ctx();
    contexts[tile_number(1, 3)].first[DIR_W] = 5'(link_source(DIR_E));
    contexts[tile_number(1, 3)].first[DIR_E] = 5'(link_source(DIR_W));
    contexts[tile_number(0, 3)].first[DIR_S] = 5'(link_source(DIR_E));
    contexts[tile_number(0, 3)].first[DIR_E] = 5'(link_source(DIR_S));
    contexts[tile_number(0, 2)].first[DIR_S] = 5'(link_source(DIR_N));
    contexts[tile_number(0, 2)].first[DIR_N] = 5'(link_source(DIR_S));
  endfunction

  task automatic register_stall_setup();
    tile_ctx_t contexts [16];
    word_q in2;
    for (int t = 0; t < 16; t++)
      contexts[t] = idle_ctx();
    contexts[STALL_TILE].constant = STALL_SEED_WORD;
    for (int port = 0; port < 3; port++) begin
      contexts[STALL_TILE].sel[SNK_RFW0 + port] = 5'(SRC_CONST);
      contexts[STALL_TILE].rf_write[port] = 5'(7 + port);
    end
    contexts[UNIT2] = pass_ctx(1);
    in2 = test_words(4, 23);
    run_case_contexts("stall entries set-up", contexts, test_words(4, 25), in2, dont_care(0), checked(in2));
  endtask

  task automatic register_write_over_stall(int port);
    tile_ctx_t contexts [16];
    word_q in2;
    want_q want;
    longint taken;
    longint beats_before;
    stall_route(contexts);
    contexts[STALL_TILE].sel[SNK_RFW0 + port] = 5'(link_source(DIR_N));
    contexts[STALL_TILE].rf_write[port] = 5'(7 + port);
    contexts[STALL_TILE].rf_read[0] = 5'(7 + port);
    contexts[STALL_TILE].sel[SNK_ALU0_A] = 5'(SRC_RF0);
    contexts[STALL_TILE].sel[SNK_ALU0_B] = 5'(link_source(DIR_N));
    contexts[STALL_TILE].alu_op[0] = 4'(OP_XOR);
    contexts[STALL_TILE].first[DIR_N] = 5'(SRC_ALU0);
    in2 = test_words(48, 31 + 2 * port);
    foreach (in2[j])
      want.push_back({1'b1, ((j < 2) ? STALL_SEED_WORD : in2[j-2]) ^ in2[j]});

    // The FIFO holds four beats before the swap, so a sixth beat taken means words are moving.
    taken = in_beats_taken[2];
    beats_before = out_beats[1];
    fork
      run_case_contexts($sformatf("register write port %0d over a stall", port), contexts,
                        test_words(4, 27), in2, dont_care(0), want);
      begin
        wait (in_beats_taken[2] >= taken + 6);
        csr_write(REG_CTRL, 32'h351);
        checks++;
        if (out_beats[1] - beats_before >= 10)
          fail($sformatf("HALT set after the packet through tile (0,1) had passed, port %0d", port));
        core_cycles(6);
        csr_write(REG_CTRL, 32'h350);
      end
    join
  endtask

  task automatic test_collisions();
    int group_errors;
    tile_ctx_t c0;
    word_q in0;
    word_q in2;
    word_q memory_words;
    want_q want;
    logic [15:0] constant;
    logic [15:0] previous;
    int rotation;
    bit matched;
    unit_lanes();
    constant = 16'hC35A;

    // known contents for register entry 3 and memory 0 word 5
    group_errors = errors;
    c0 = '0;
    c0.constant = constant;
    c0.sel[SNK_RFW0] = 5'(SRC_CONST);
    c0.rf_write[0] = 5'd3;
    c0.sel[SNK_MEM0A] = 5'(SRC_CONST);
    set_port(c0, PORT_0A, MODE_WRITE, 5, 0, 0);
    in2 = test_words(4, 3);
    run_case("entry set-up", c0, pass_ctx(1), test_words(4, 1), in2, dont_care(0), checked(in2));

    // port B writes word 21 while port A reads word 5, and register read port 2
    // feeds MAC 1; MAC 0's high half reaches the shifter through the crossbar
    begin
      tile_ctx_t c2;
      word_q shifter_in;
      c0 = '0;
      c0.constant = ~constant;
      c0.sel[SNK_MEM0B] = 5'(SRC_CONST);
      set_port(c0, PORT_0B, MODE_WRITE, 21, 0, 0);
      set_port(c0, PORT_0A, MODE_READ, 5, 0, 0);
      c0.sel[SNK_ALU0_A] = 5'(SRC_MEM0A);
      c0.sel[SNK_ALU0_B] = 5'(unit_in(0));
      c0.alu_op[0] = 4'(OP_XOR);
      c0.rf_read[2] = 5'd3;
      c0.sel[SNK_MAC1_A] = 5'(SRC_RF0 + 2);
      c0.sel[SNK_MAC1_B] = 5'(SRC_ALU0);
      c0.mac_load[1] = 1'b1;
      c0.first[unit_out(0)] = 5'(SRC_MAC1_LO);
      c2 = '0;
      c2.sel[SNK_MAC0_A] = 5'(unit_in(1));
      c2.sel[SNK_MAC0_B] = 5'(SRC_CONST);
      c2.mac_load[0] = 1'b1;
      c2.sel[SNK_SHF_LO] = 5'(SRC_MAC0_HI);
      c2.first[unit_out(1)] = 5'(SRC_SHIFTER);
      in0 = test_words(16, 21);
      shifter_in = test_words(16, 60);
      want.delete();
      foreach (in0[j])
        want.push_back({1'b1, constant ^ in0[j]});
      run_case("port B beside a stored word", c0, c2, in0, shifter_in, want, checked(shifter_in));
    end
    group_done("stored words beside other writes", group_errors);

    // both memory ports on one address at one edge: port A kept
    group_errors = errors;
    c0 = '0;
    c0.sel[SNK_ALU0_A] = 5'(unit_in(0));
    c0.sel[SNK_MEM0A] = 5'(unit_in(0));
    c0.sel[SNK_MEM0B] = 5'(SRC_ALU0);
    set_port(c0, PORT_0A, MODE_WRITE, 0, 1, 7);
    set_port(c0, PORT_0B, MODE_WRITE, 1, 1, 7);
    memory_words = test_words(8, 11);
    run_case("both ports write", c0, pass_ctx(1), memory_words, in2, dont_care(0), checked(in2));
    c0 = '0;
    c0.sel[SNK_ALU0_A] = 5'(SRC_MEM0A);
    c0.sel[SNK_ALU0_B] = 5'(unit_in(0));
    c0.alu_op[0] = 4'(OP_AND);
    set_port(c0, PORT_0A, MODE_READ, 0, 1, 7);
    c0.first[unit_out(0)] = 5'(SRC_ALU0);
    in0 = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
    run_case("memory read back", c0, pass_ctx(1), in0, in2, dont_care(8), checked(in2));
    // reads run in every step, so the packet sees the eight words in some rotation
    matched = 1'b0;
    for (rotation = 0; rotation < 8; rotation++) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < 8; i++)
        if (checked_words[0][i] !== memory_words[(i + rotation) % 8])
          same = 1'b0;
      matched |= same;
    end
    checks++;
    if (!matched)
      fail("memory 0 after a write by both ports does not hold port A's words");
    group_done("memory write by both ports", group_errors);

    // read and write of one address in one step: the old word
    group_errors = errors;
    previous = memory_words[5];
    c0 = '0;
    c0.sel[SNK_MEM0A] = 5'(unit_in(0));
    set_port(c0, PORT_0A, MODE_WRITE, 5, 0, 0);
    set_port(c0, PORT_0B, MODE_READ, 5, 0, 0);
    c0.sel[SNK_ALU0_A] = 5'(SRC_MEM0B);
    c0.sel[SNK_ALU0_B] = 5'(unit_in(0));
    c0.alu_op[0] = 4'(OP_PACK);
    c0.first[unit_out(0)] = 5'(SRC_ALU0);
    in0 = test_words(16, 13);
    want.delete();
    foreach (in0[j])
      want.push_back({1'b1, (j < 3) ? previous[7:0] : in0[j-3][7:0], in0[j][7:0]});
    run_case("memory read during write", c0, pass_ctx(1), in0, in2, want, checked(in2));
    group_done("memory read during a write", group_errors);

    // three register write ports on one entry, and a read in the cycle of a write
    group_errors = errors;
    c0 = '0;
    c0.constant = 16'h5A5A;
    c0.sel[SNK_ALU0_A] = 5'(unit_in(0));
    c0.sel[SNK_RFW0] = 5'(SRC_ALU0);
    c0.sel[SNK_RFW0 + 1] = 5'(unit_in(0));
    c0.sel[SNK_RFW0 + 2] = 5'(SRC_CONST);
    c0.rf_write = {5'd3, 5'd3, 5'd3};
    c0.rf_read[0] = 5'd3;
    c0.sel[SNK_ALU1_A] = 5'(SRC_RF0);
    c0.sel[SNK_ALU1_B] = 5'(unit_in(0));
    c0.alu_op[1] = 4'(OP_PACK);
    c0.first[unit_out(0)] = 5'(SRC_ALU1);
    in0 = test_words(16, 15);
    want.delete();
    foreach (in0[j])
      if (j == 0)
        want.push_back(17'h0);
      else if (j == 1)
        want.push_back({1'b1, 8'h5A, in0[j][7:0]});
      else if (j == 2)
        want.push_back({1'b1, in0[0][7:0], in0[j][7:0]});
      else
        want.push_back({1'b1, in0[j-3][7:0], in0[j][7:0]});
    run_case("register write ports", c0, pass_ctx(1), in0, in2, want, checked(in2));
    group_done("register write priority and read", group_errors);

    // register writes in tile (0,1) held across a HALT stall
    group_errors = errors;
    register_stall_setup();
    for (int port = 0; port < 3; port++)
      register_write_over_stall(port);
    group_done("register write held over a stall", group_errors);

    // link output with both selects valid: the first is sent
    group_errors = errors;
    c0 = '0;
    c0.sel[SNK_ALU0_A] = 5'(unit_in(0));
    c0.first[unit_out(0)] = 5'(unit_in(0));
    c0.second[unit_out(0)] = 5'(SRC_ALU0);
    in0 = test_words(12, 17);
    want = checked(in0);
    want.push_back({1'b1, in0[11]});
    run_case("link output selects", c0, pass_ctx(1), in0, in2, want, checked(in2));
    group_done("link output first over second", group_errors);

    // both MAC results in one step: the shifter takes MAC 0's
    group_errors = errors;
    c0 = '0;
    c0.constant = 16'h0102;
    c0.sel[SNK_MAC0_A] = 5'(unit_in(0));
    c0.sel[SNK_MAC0_B] = 5'(SRC_CONST);
    c0.sel[SNK_MAC1_A] = 5'(unit_in(0));
    c0.sel[SNK_MAC1_B] = 5'(unit_in(0));
    c0.mac_len[0] = 8'd1;
    c0.src_mac = 1'b1;
    c0.first[unit_out(0)] = 5'(SRC_SHIFTER);
    in0 = test_words(16, 19);
    want.delete();
    foreach (in0[j])
      if (j % 2 == 1)
        want.push_back({1'b1, requantize(32'(pair_product(in0[j-1], 16'h0102)) + 32'(pair_product(in0[j], 16'h0102)), 0, 1'b0)});
      else
        want.push_back({1'b1, requantize(32'(pair_product(in0[j], in0[j])), 0, 1'b0)});
    run_case("shifter with both MAC results", c0, pass_ctx(1), in0, in2, want, checked(in2));
    group_done("MAC 0 first at the shifter", group_errors);
  endtask

  // LINKS WITH BUBBLES
  // MAC results with gaps travel a loop that leaves and enters a tile on every side.
  task automatic test_links();
    int group_errors;
    tile_ctx_t contexts [16];
    word_q in0;
    word_q in2;
    want_q want0;
    want_q want2;
    int lengths [3] = '{0, 1, 2};
    unit_lanes();

    // second select of a south link, and first selects left at their reset value
    // This case runs first, because (3,2) must keep word 0x03 as reset left it: its
    // south output then stays idle although its west input carries the lane.
    group_errors = errors;
    for (int t = 0; t < 16; t++)
      contexts[t] = idle_ctx();
    contexts[UNIT0].second[DIR_S] = 5'(link_source(DIR_N));
    contexts[UNIT0].first[DIR_E] = 5'(link_source(DIR_N));
    contexts[UNIT0].first[DIR_N] = 5'(link_source(DIR_S));
    contexts[tile_number(2, 1)].first[DIR_N] = 5'(link_source(DIR_N));
    contexts[tile_number(3, 1)].first[DIR_N] = 5'(link_source(DIR_N));
    contexts[tile_number(3, 2)].second[DIR_N] = 5'(link_source(DIR_S));
    contexts[UNIT2] = pass_ctx(1);
    in0 = test_words(20, 35);
    in2 = test_words(8, 36);
    run_case_contexts("south second select", contexts, in0, in2, checked(in0), checked(in2));
    group_done("second select and reset selects", group_errors);

    for (int r = 0; r < 3; r++) begin
      group_errors = errors;
      for (int t = 0; t < 16; t++)
        contexts[t] = idle_ctx();
      // (2,2) west, (1,2) south, (1,1) east, (2,1) north, back into (2,2) from the south
      contexts[UNIT0].constant = 16'h0101;
      contexts[UNIT0].sel[SNK_MAC0_A] = 5'(link_source(DIR_N));
      contexts[UNIT0].sel[SNK_MAC0_B] = 5'(SRC_CONST);
      contexts[UNIT0].mac_len[0] = 8'(lengths[r]);
      contexts[UNIT0].first[DIR_W] = 5'(SRC_MAC0_LO);
      contexts[UNIT0].first[DIR_N] = 5'(link_source(DIR_S));
      contexts[tile_number(1, 2)].first[DIR_S] = 5'(link_source(DIR_E));
      contexts[tile_number(1, 1)].first[DIR_E] = 5'(link_source(DIR_N));
      contexts[tile_number(2, 1)].first[DIR_N] = 5'(link_source(DIR_W));
      // (1,3) west, (0,3) south, (0,2) east, (1,2) north, back into (1,3) from the south
      contexts[UNIT2].constant = 16'hFF01;
      contexts[UNIT2].sel[SNK_MAC1_A] = 5'(link_source(DIR_E));
      contexts[UNIT2].sel[SNK_MAC1_B] = 5'(SRC_CONST);
      contexts[UNIT2].mac_len[1] = 8'(2 - lengths[r]);
      contexts[UNIT2].first[DIR_W] = 5'(SRC_MAC1_LO);
      contexts[UNIT2].first[DIR_E] = 5'(link_source(DIR_S));
      contexts[tile_number(0, 3)].first[DIR_S] = 5'(link_source(DIR_E));
      contexts[tile_number(0, 2)].first[DIR_E] = 5'(link_source(DIR_N));
      contexts[tile_number(1, 2)].first[DIR_N] = 5'(link_source(DIR_W));
      in0 = test_words(24, 30 + r);
      in2 = test_words(24, 40 + r);
      want0 = mac_const_want(in0, 16'h0101, lengths[r]);
      want2 = mac_const_want(in2, 16'hFF01, 2 - lengths[r]);
      run_case_contexts($sformatf("bubble loop, sums of %0d and %0d", lengths[r] + 1, 3 - lengths[r]),
                        contexts, in0, in2, want0, want2);
      group_done($sformatf("links with 1 in %0d words valid", lengths[r] + 1), group_errors);
    end

    operand_valid_bits();
  endtask

  // OPERAND VALID BITS
  // Sinks on sources that are idle between their valid words: the south link's second
  // select on memory 1 port B, register write port 2 on memory 0 port B, and ALU 1
  // operand b on MAC 0's high half.
  localparam logic [15:0] VALID_CONSTANT = 16'h5AC3;
  localparam int VALID_ENTRY = 11;

  task automatic operand_valid_bits();
    int group_errors;
    tile_ctx_t contexts [16];
    tile_ctx_t c0;
    tile_ctx_t c2;
    word_q memory_words;
    word_q in0;
    word_q in2;
    want_q want0;
    want_q want2;
    want_q sums;

    // memory 1 words 0 to 7 from lane 0, register entry 11 from the constant
    // Port 0B reads word 9 while port 0A writes it, so its read register is left
    // holding the last lane word, a valid word that must not reach entry 11 later.
    group_errors = errors;
    memory_words = test_words(8, 62);
    c0 = '0;
    c0.sel[SNK_MEM1A] = 5'(unit_in(0));
    set_port(c0, PORT_1A, MODE_WRITE, 0, 1, 7);
    c0.sel[SNK_MEM0A] = 5'(unit_in(0));
    set_port(c0, PORT_0A, MODE_WRITE, 9, 0, 0);
    set_port(c0, PORT_0B, MODE_READ, 9, 0, 0);
    c0.constant = VALID_CONSTANT;
    c0.sel[SNK_RFW0 + 2] = 5'(SRC_CONST);
    c0.rf_write[2] = 5'(VALID_ENTRY);
    in2 = test_words(4, 63);
    run_case("valid operand set-up", c0, pass_ctx(1), memory_words, in2, dont_care(0), checked(in2));

    // register write port 2 on memory 0 port B, which is idle: entry 11 keeps the constant
    // The select waits 2 steps, since port 0B's last read is still valid in the first
    // step after the swap. Until then the port writes the constant, as before.
    c0 = '0;
    c0.constant = VALID_CONSTANT;
    c0.sel[SNK_RFW0 + 2] = 5'(SRC_MEM0B);
    c0.rf_write[2] = 5'(VALID_ENTRY);
    c0.delay[GRP_RFW0 + 2] = 6'd2;
    c0.rf_read[0] = 5'(VALID_ENTRY);
    c0.sel[SNK_ALU0_A] = 5'(SRC_RF0);
    c0.sel[SNK_ALU0_B] = 5'(unit_in(0));
    c0.alu_op[0] = 4'(OP_XOR);
    c0.first[unit_out(0)] = 5'(SRC_ALU0);
    in0 = test_words(16, 65);
    want0.delete();
    foreach (in0[j])
      want0.push_back({1'b1, VALID_CONSTANT ^ in0[j]});

    // ALU 1 MERGE with b alone, on MAC 0's high half after each sum of three pairs
    c2 = mac_ctx(1, 0, 2, 0, 1'b1);
    c2.sel[SNK_ALU1_A] = 5'(SRC_NONE);
    c2.sel[SNK_ALU1_B] = 5'(SRC_MAC0_HI);
    c2.alu_op[1] = 4'(OP_MERGE);
    c2.first[unit_out(1)] = 5'(SRC_ALU1);
    c2.second = '0;
    in2 = test_words(16, 66);
    sums = mac_want(in2, 2, 0, 1'b1, 1'b1);
    want2.delete();
    for (int i = 1; i < sums.size(); i += 2)
      want2.push_back(sums[i]);
    run_case("idle memory port and MAC between sums", c0, c2, in0, in2, want0, want2);
    group_done("bubbles at a write port and ALU 1 b", group_errors);

    // second select of (2,2) south on memory 1 port B, delay 3, looped back through (2,1)
    // Port 1B reads word k-1 into its register in step k after the swap, and the select
    // acts from step 4, so the first word out is word 2. The packet holds the first 48
    // words. This case runs last, because the words that follow fill the stream up to the
    // context's end, and the last of them wait in the loop for the next swap.
    group_errors = errors;
    for (int t = 0; t < 16; t++)
      contexts[t] = idle_ctx();
    set_port(contexts[UNIT0], PORT_1B, MODE_READ, 0, 1, 7);
    contexts[UNIT0].second[DIR_S] = 5'(SRC_MEM1B);
    contexts[UNIT0].delay[GRP_SECOND + DIR_S] = 6'd3;
    contexts[UNIT0].first[DIR_N] = 5'(link_source(DIR_S));
    contexts[tile_number(2, 1)].first[DIR_N] = 5'(link_source(DIR_N));
    contexts[UNIT2] = pass_ctx(1);
    in2 = test_words(4, 64);
    want0.delete();
    for (int j = 0; j < 48; j++)
      want0.push_back({1'b1, memory_words[(j + 2) % 8]});
    run_case_contexts("south second select on memory reads", contexts, test_words(4, 67), in2,
                      want0, checked(in2), L_MIN);
    group_done("second select from its swap delay on", group_errors);
  endtask

  function automatic want_q mac_const_want(word_q in, logic [15:0] constant, int len);
    want_q w;
    logic signed [31:0] acc;
    for (int i = 0; i < in.size(); i++) begin
      if (i % (len + 1) == 0)
        acc = 32'(pair_product(in[i], constant));
      else
        acc = sat32(34'(acc) + 34'(pair_product(in[i], constant)));
      if (i % (len + 1) == len)
        w.push_back({1'b1, acc[15:0]});
    end
    return w;
  endfunction

  // FINITE STREAMS
  task automatic test_tlast();
    int group_errors;
    word_q first0;
    word_q second0;
    word_q in2;
    want_q want;
    unit_lanes();

    // the last words of a packet get through, the next packet waits for the next context
    group_errors = errors;
    first0 = test_words(12, 51);
    second0 = test_words(8, 52);
    in2 = test_words(20, 53);
    wait_commit_clear();
    write_tile(UNIT0, pass_ctx(0));
    write_tile(UNIT2, pass_ctx(1));
    csr_write(REG_OUT0_WORDS, 32'd6);
    csr_write(REG_OUT1_WORDS, 32'd5);
    clear_outputs();
    queue_words(0, first0, 1'b1);
    queue_words(0, second0, 1'b1);
    queue_words(2, in2, 1'b1);
    commit_context(UNIT_LENGTH);
    wait_commit_clear();
    core_cycles(100);
    expect_equal("beats on axis_out0 for one packet in", out_beat_last[0].size(), 4);
    expect_equal("beats on axis_out1 for one packet in", out_beat_last[1].size(), 8);
    want = checked(first0[0:5]);
    check_packet("first output packet", 0, want);
    want = checked(first0[6:11]);
    check_packet("second output packet", 0, want);
    for (int p = 0; p < 4; p++) begin
      want = checked(in2[5*p : 5*p+4]);
      check_packet("five-word packet", 1, want);
    end
    group_done("tlast drains a lane to the context end", group_errors);

    // the waiting packet in the next context, in whole beats
    group_errors = errors;
    csr_write(REG_OUT0_WORDS, 32'd4);
    queue_words(2, in2, 1'b1);
    commit_context(UNIT_LENGTH);
    wait_commit_clear();
    core_cycles(100);
    want = checked(second0[0:3]);
    check_packet("held packet", 0, want);
    want = checked(second0[4:7]);
    check_packet("held packet", 0, want);
    group_done("held packet in the next context", group_errors);

    // OUT0_WORDS = 0: full beats, tlast never set
    group_errors = errors;
    csr_write(REG_OUT0_WORDS, 32'd0);
    clear_outputs();
    first0 = test_words(8, 54);
    queue_words(0, first0, 1'b1);
    queue_words(2, in2, 1'b1);
    commit_context(UNIT_LENGTH);
    wait_commit_clear();
    core_cycles(100);
    expect_equal("beats with OUT0_WORDS = 0", out_beat_last[0].size(), 2);
    for (int i = 0; i < out_beat_words[0].size() && i < 8; i++)
      expect_equal("word with OUT0_WORDS = 0", out_beat_words[0][i], first0[i]);
    foreach (out_beat_last[0][b])
      expect_equal("tlast with OUT0_WORDS = 0", out_beat_last[0][b], 1'b0);
    group_done("outbound stream without packets", group_errors);
  endtask

  // RESETS
  // The core reset must last 8 core_clk and 4 cfg_clk cycles, the register port reset 4
  // cfg_clk cycles: both 16 ns at the nominal clocks.
  function automatic longint core_reset_min_ps();
    return (8 * core_period_ps > 4 * cfg_period_ps) ? 8 * core_period_ps : 4 * cfg_period_ps;
  endfunction

  function automatic longint cfg_reset_min_ps();
    return 4 * cfg_period_ps;
  endfunction

  logic [31:0] model_rdata_seen;
  always @(negedge cfg_clk)
    if (mdl_csr_ack === 1'b1)
      model_rdata_seen = mdl_csr_rdata;

  // Pass-through on every lane, with outbound back-pressure, in one long context.
  task automatic start_traffic();
    tile_ctx_t contexts [16];
    for (int t = 0; t < 16; t++)
      contexts[t] = idle_ctx();
    contexts[chain_tile(0, 0)].first[DIR_N] = 5'(link_source(DIR_N));
    contexts[chain_tile(1, 0)].first[DIR_N] = 5'(link_source(DIR_N));
    contexts[chain_tile(2, 0)].first[DIR_E] = 5'(link_source(DIR_E));
    contexts[chain_tile(3, 0)].first[DIR_E] = 5'(link_source(DIR_E));
    for (int k = 0; k < 4; k++)
      in_mode[k] = IN_LANE;
    out_ready_pct[0] = 70;
    out_ready_pct[1] = 70;
    csr_write(REG_CTRL, 32'h3F0);
    csr_write(REG_OUT0_WORDS, 32'd7);
    write_contexts(contexts);
    commit_context(60000);
  endtask

  // Test-mode pins move clear of every clock edge, so that the bench's own edge
  // counters never race the pin in one time step.
  task automatic avoid_edges();
    longint core_phase;
    longint cfg_phase;
    for (int i = 0; i < 8; i++) begin
      core_phase = (now_ps() - 1) % (core_period_ps / 2);
      cfg_phase = (now_ps() - 1 - cfg_phase_ps) % (cfg_period_ps / 2);
      if (core_phase > 30 && core_phase < core_period_ps / 2 - 30 && cfg_phase > 30 && cfg_phase < cfg_period_ps / 2 - 30)
        return;
      #(47ps);
    end
  endtask

  // PULSES OF THE MINIMUM LENGTH
  // A reset pin falls and rises at least 30 ps from every edge of both clocks, so that the
  // synchronizers and the bench's edge counters never see it in the time step of an edge.
  // The fall is placed to meet this at both ends, and the length is exactly the minimum.
  localparam longint EDGE_MARGIN_PS = 30;

  function automatic bit clear_of_edges(longint t);
    longint core_offset;
    longint cfg_offset;
    core_offset = (t - 1) % (core_period_ps / 2);
    cfg_offset = (t - 1 - cfg_phase_ps + cfg_period_ps) % (cfg_period_ps / 2);
    return core_offset >= EDGE_MARGIN_PS && core_offset <= core_period_ps / 2 - EDGE_MARGIN_PS &&
           cfg_offset >= EDGE_MARGIN_PS && cfg_offset <= cfg_period_ps / 2 - EDGE_MARGIN_PS;
  endfunction

  function automatic bit clear_pulse(longint fall, bit core, bit cfg);
    return clear_of_edges(fall) && (!core || clear_of_edges(fall + core_reset_min_ps())) &&
           (!cfg || clear_of_edges(fall + cfg_reset_min_ps()));
  endfunction

  // First clear fall in [from, to) at or after preferred, else from the window's start; -1 if none.
  function automatic longint clear_fall(longint from, longint to, longint preferred, bit core, bit cfg);
    for (longint t = preferred; t < to; t++)
      if (clear_pulse(t, core, cfg))
        return t;
    for (longint t = from; t < preferred && t < to; t++)
      if (clear_pulse(t, core, cfg))
        return t;
    return -1;
  endfunction

  longint reset_fall_ps = 0;
  longint reset_release_ps = 0;

  task automatic reset_pulse(bit core, bit cfg);
    longint fall;
    longint core_length;
    longint cfg_length;
    longint first;
    fall = clear_fall(now_ps(), now_ps() + cfg_period_ps, now_ps(), core, cfg);
    #((fall - now_ps()) * 1ps);
    reset_fall_ps = now_ps();
    core_length = core ? core_reset_min_ps() : 0;
    cfg_length = cfg ? cfg_reset_min_ps() : 0;
    first = (!core || (cfg && cfg_length < core_length)) ? cfg_length : core_length;
    if (core)
      core_rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;
    #(first * 1ps);
    if (core && core_length == first)
      core_rst_n = 1'b1;
    if (cfg && cfg_length == first)
      cfg_rst_n = 1'b1;
    if (!core_rst_n || !cfg_rst_n) begin
      #(((core_length > cfg_length) ? core_length - first : cfg_length - first) * 1ps);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    reset_release_ps = now_ps();
    if (core)
      clear_mirror();
  endtask

  // POWER-ON RESET
  // The first reset of a run meets the start state, which gate-level runs make random,
  // with stream beats offered at random. reset_core starts with the core reset alone, which
  // also closes the cfg side's handshake, reset_cfg with the register port reset alone and
  // then the core reset alone, and every other run with both at once. A domain is judged
  // from the edge at which the reset has forced its handshake outputs low: the second
  // core_clk edge for the streams, and the third cfg_clk edge of a register port reset or
  // the fourth of a core reset for csr_ack.
  bit judge_core_armed = 1'b0;
  bit judge_cfg_armed = 1'b0;
  int judge_cfg_edge = 0;

  always @(posedge core_clk)
    if (judge_core_armed && !core_rst_n && core_fall_core_edges == 1) begin
      judge_core <= 1'b1;
      collect_outputs <= 1'b1;
      judge_core_armed <= 1'b0;
    end

  always @(posedge cfg_clk)
    if (judge_cfg_armed && !core_rst_n && core_fall_cfg_edges == judge_cfg_edge - 1 ||
        judge_cfg_armed && !cfg_rst_n && cfg_fall_cfg_edges == judge_cfg_edge - 1) begin
      judge_cfg <= 1'b1;
      judge_cfg_armed <= 1'b0;
    end

  task automatic first_reset(bit core, bit cfg);
    if (core && !cfg && !judge_cfg)
      rdata_unjudged = 1'b1;    // csr_rdata keeps its start value until an acknowledge
    judge_core_armed = core;
    judge_cfg_armed = !judge_cfg;
    judge_cfg_edge = core ? 4 : 3;
    reset_pulse(core, cfg);
  endtask

  task automatic power_on_reset();
    for (int k = 0; k < 4; k++)
      in_mode[k] = IN_RANDOM;
    core_cycles(4);
    case (test_name)
      "reset_core": first_reset(1'b1, 1'b0);
      "reset_cfg": begin
        first_reset(1'b0, 1'b1);
        core_cycles(8);
        first_reset(1'b1, 1'b0);
      end
      default: first_reset(1'b1, 1'b1);
    endcase
    for (int k = 0; k < 4; k++)
      in_mode[k] = IN_IDLE;
    core_cycles(12);
  endtask

  // TRANSFER CLOSE
  // The model's cfg side shows where a transfer ends: in the cfg_clk cycle in which it sees
  // the core's acknowledge flag low again after csr_ack. A close that a reset forced does
  // not count. The longest transfer is taken from those that no reset met and that start
  // well clear of one. The next request can rise before the close.
  longint cfg_rise_ps = 0;
  longint transfer_start_ps = 0;
  bit     transfer_clean = 1'b0;
  longint transfer_close_ps = 0;
  longint closing_start_ps = 0;
  bit     closing = 1'b0;
  bit     closing_clean = 1'b0;
  longint longest_transfer_ps = 0;

  always @(posedge cfg_clk)
    cfg_rise_ps = now_ps();

  always @(posedge csr_req) begin
    transfer_start_ps = now_ps();
    transfer_clean = core_rst_n && cfg_rst_n && now_ps() - reset_release_ps > 8 * cfg_period_ps;
    transfer_close_ps = 0;
  end

  always @(negedge core_rst_n) begin
    transfer_clean = 1'b0;
    closing_clean = 1'b0;
  end

  always @(negedge cfg_rst_n) begin
    transfer_clean = 1'b0;
    closing_clean = 1'b0;
  end

  always @(negedge cfg_clk) begin
    if (mdl_csr_ack === 1'b1) begin
      closing = 1'b1;
      closing_start_ps = transfer_start_ps;
      closing_clean = transfer_clean;
    end else if (closing && model.u_csr.acknowledge_seen === 1'b0) begin
      closing = 1'b0;
      if (model.cfg_reset === 1'b0 && model.u_csr.core_reset_seen === 1'b0) begin
        transfer_close_ps = cfg_rise_ps;
        if (closing_clean && transfer_close_ps - closing_start_ps > longest_transfer_ps)
          longest_transfer_ps = transfer_close_ps - closing_start_ps;
      end
    end
  end

  // RESET SWEEP OVER A WRITE
  // A core_clk sweep puts one point in each core cycle of the transfer, counted back from
  // its expected close (csr_req plus the longest transfer), from the cycle of csr_req to
  // one cycle after the close. Points before csr_req move to the cycle of csr_req. A point
  // lies an eighth of a cycle further on each time, and in the cycle of the close it lies
  // before the close. A cfg_clk sweep puts point k in half cycle k from csr_req, 113 ps
  // after its edge, through one cycle after the close.
  int     sweep_points;
  longint sweep_longest_ps;
  int     sweep_inside;
  int     sweep_after;
  longint sweep_nearest_ps;
  longint sweep_fall_ps;

  function automatic longint core_sweep_fall(longint start, int k, bit core, bit cfg);
    longint first_edge;
    longint close;
    longint close_cycle;
    longint cycle;
    longint from;
    longint to;
    longint preferred;
    longint fall;
    first_edge = 1 + core_period_ps / 2;
    if (start >= first_edge)
      first_edge = first_edge + ((start - first_edge) / core_period_ps + 1) * core_period_ps;
    close = start + sweep_longest_ps;
    close_cycle = (close < first_edge) ? 0 : (close - first_edge) / core_period_ps + 1;
    cycle = close_cycle + 1 - (sweep_points - 1 - k);
    if (cycle < 0)
      cycle = 0;
    from = (cycle == 0) ? start : first_edge + (cycle - 1) * core_period_ps;
    to = (cycle == 0) ? first_edge : from + core_period_ps;
    preferred = (cycle == close_cycle) ? from + (close - from) / 2 : from + (k % 8) * core_period_ps / 8 + 37;
    fall = clear_fall(from, to, preferred, core, cfg);
    if (fall < 0)
      fall = clear_fall(to, to + core_period_ps, to, core, cfg);
    return fall;
  endfunction

  function automatic longint cfg_sweep_fall(longint start, int k, bit core, bit cfg);
    longint from;
    from = start + k * (cfg_period_ps / 2);
    return clear_fall(from, from + cfg_period_ps / 2, from + 113, core, cfg);
  endfunction

  // A transfer lasts a whole number of cfg_clk cycles, one more or less with the phase of
  // core_clk at the request, so reads at random phases find the longest.
  task automatic sweep_start(bit cfg_sweep);
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      core_cycles(random_below(8));
      csr_read(REG_ID, value);
    end
    sweep_longest_ps = longest_transfer_ps;
    if (cfg_sweep)
      sweep_points = 2 * (int'(sweep_longest_ps / cfg_period_ps) + 2);
    else
      sweep_points = int'(sweep_longest_ps / core_period_ps) + 3;
    sweep_inside = 0;
    sweep_after = 0;
    sweep_nearest_ps = 1000000;
  endtask

  // Writes value to OUT1_WORDS with a reset at point k; a dropped request is let go at the reset.
  task automatic reset_over_write(input int k, input logic [31:0] value, input bit core, input bit cfg,
                                  input bit cfg_sweep, input bit drop, output bit acknowledged,
                                  output longint ack_ps);
    logic [31:0] rdata;
    ack_ps = 0;
    csr_abort = 1'b0;
    fork
      begin
        csr_access(1'b1, REG_OUT1_WORDS, value, rdata, acknowledged);
        ack_ps = now_ps();
      end
      begin
        wait (csr_req === 1'b1);
        sweep_fall_ps = cfg_sweep ? cfg_sweep_fall(now_ps(), k, core, cfg) : core_sweep_fall(now_ps(), k, core, cfg);
        #((sweep_fall_ps - now_ps()) * 1ps);
        if (drop)
          csr_abort = 1'b1;
        reset_pulse(core, cfg);
      end
    join
    csr_abort = 1'b0;

    // sort the point against the transfer's close
    for (int i = 0; i < 6 && acknowledged && transfer_close_ps == 0; i++)
      cfg_cycles(1);
    if (transfer_close_ps != 0 && transfer_close_ps < sweep_fall_ps)
      sweep_after++;
    else begin
      sweep_inside++;
      if (transfer_close_ps > sweep_fall_ps && transfer_close_ps - sweep_fall_ps < sweep_nearest_ps)
        sweep_nearest_ps = transfer_close_ps - sweep_fall_ps;
    end
  endtask

  task automatic sweep_report(string name, int cycle_ps, int points);
    $display("NOTE %s: %0d points, %0d before the close and %0d after it; longest transfer %0d ps; nearest fall before a close %0d ps",
             name, points, sweep_inside, sweep_after, longest_transfer_ps, sweep_nearest_ps);
    checks++;
    if (longest_transfer_ps == 0)
      fail($sformatf("%s: no transfer was seen to close", name));
    if (sweep_nearest_ps >= cycle_ps)
      fail($sformatf("%s: no reset fell in the last cycle before a transfer closed", name));
    if (sweep_after == 0)
      fail($sformatf("%s: no reset fell after a transfer had closed", name));
  endtask

  task automatic test_reset_core();
    int group_errors;
    int k;
    longint beats_before;
    group_errors = errors;
    csr_expect("ID after a core reset from the start state", REG_ID, ID_VALUE);
    start_traffic();
    group_done("core reset alone from the start state", group_errors);

    // the assertion point swept over a register transfer, one core cycle further each time
    group_errors = errors;
    sweep_start(1'b0);
    for (k = 0; k < sweep_points; k++) begin
      longint ack_ps;
      logic [31:0] value;
      bit acknowledged;
      core_cycles(30 + random_below(20));
      // every fourth reset meets an array held by HALT, with its clock gates closed
      if (k % 4 == 3)
        csr_write(REG_CTRL, 32'h3F1);
      beats_before = out_beats[0] + out_beats[1] + in_beats_taken[0];
      reset_over_write(k, 32'(100 + k), 1'b1, 1'b0, 1'b0, 1'b0, acknowledged, ack_ps);
      checks++;
      if (k % 4 != 3 && out_beats[0] + out_beats[1] + in_beats_taken[0] == beats_before)
        fail("no stream traffic around the core reset");
      // a transfer acknowledged before the release was cleared by it, one met by it is redone
      csr_read(REG_OUT1_WORDS, value);
      expect_equal($sformatf("OUT1_WORDS written across a core reset at point %0d", k),
                   value, (ack_ps < reset_release_ps) ? 32'h0 : 32'(100 + k));
      csr_read(REG_CTRL, value);
      expect_equal("CTRL after a core reset", value, 32'h0);
      start_traffic();
    end
    sweep_report("core reset over a write", core_period_ps, k);
    group_done("core reset over a register transfer", group_errors);

    // streams in the first cycle after the reset
    group_errors = errors;
    core_cycles(40);
    in_beats_taken[0] = 0;
    reset_pulse(1'b1, 1'b0);
    csr_write(REG_CTRL, 32'h3F0);
    core_cycles(4);
    checks++;
    if (in_beats_taken[0] == 0)
      fail("no beat accepted after the core reset");
    csr_expect("ID in the first access after a core reset", REG_ID, ID_VALUE);
    group_done("first access after a core reset", group_errors);

    group_errors = errors;
    read_reset_sweep();
    group_done("core reset over a read of ID", group_errors);
    expect_equal("handshake edge violations", edge_violations, 0);
  endtask

  // READ MET BY THE CORE RESET
  // csr_rdata loads at the cfg_clk edge that raises csr_ack. The core edges counted
  // since core_rst_n fell are sampled at every cfg_clk edge and kept for that one.
  int     edge_core_count = 0;
  bit     edge_in_reset = 1'b0;
  longint edge_ps = 0;
  int     take_core_count = 0;
  int     take_cfg_count = 0;
  bit     take_in_reset = 1'b0;
  longint take_ps = 0;
  longint core_fall_ps = 0;
  longint core_second_edge_ps = 0;

  always @(posedge cfg_clk) begin
    edge_core_count = core_fall_core_edges;
    edge_in_reset = !core_rst_n;
    edge_ps = now_ps();
  end

  always @(negedge cfg_clk)
    if (dut_csr_ack === 1'b1) begin
      take_core_count = edge_core_count;
      take_cfg_count = core_fall_cfg_edges;
      take_in_reset = edge_in_reset;
      take_ps = edge_ps;
    end

  // csr_rdata holds between acknowledges
  bit          read_sweep_active = 1'b0;
  logic [31:0] held_rdata = '0;

  always @(negedge cfg_clk) begin
    if (read_sweep_active && edge_in_reset && dut_csr_ack !== 1'b1 && dut_csr_rdata !== held_rdata)
      fail($sformatf("csr_rdata changed to 0x%0h without csr_ack at %0d ps, cfg edge %0d and %0d core edges after core_rst_n fell at %0d ps (second core edge %0d ps)",
                     dut_csr_rdata, edge_ps, core_fall_cfg_edges, edge_core_count, core_fall_ps, core_second_edge_ps));
    held_rdata = dut_csr_rdata;
  end

  always @(negedge core_rst_n)
    core_fall_ps = now_ps();

  always @(posedge core_clk)
    if (!core_rst_n && core_fall_core_edges == 1)
      core_second_edge_ps = now_ps();

  // The fall moves 487 ps later each time, from 1.5 ns to 14.6 ns after csr_req rises.
  // That spans every cfg_clk edge at which the read can still be acknowledged after
  // the fall, and puts the fall in several phases of core_clk around each.
  task automatic read_reset_sweep();
    int taken_before_fall;
    int taken_before_clear;
    int taken_after_clear;
    int taken_after_release;
    taken_before_fall = 0;
    taken_before_clear = 0;
    taken_after_clear = 0;
    taken_after_release = 0;
    read_sweep_active = 1'b1;
    for (int k = 0; k < 28; k++) begin
      logic [31:0] value;
      logic [31:0] want;
      bit acknowledged;
      cfg_cycles(3);
      core_cycles(random_below(4));
      fork
        csr_access(1'b0, REG_ID, '0, value, acknowledged);
        begin
          wait (csr_req === 1'b1);
          #((1500 + k * 487) * 1ps);
          reset_pulse(1'b1, 1'b0);
        end
      join

      // sort by where the cfg side took the data
      want = ID_VALUE;
      if (take_ps < core_fall_ps)
        taken_before_fall++;
      else if (!take_in_reset)
        taken_after_release++;
      else if (take_core_count < 3)
        taken_before_clear++;
      else begin
        want = 32'h0;
        taken_after_clear++;
      end
      checks++;
      if (!acknowledged)
        fail($sformatf("read of ID with the reset %0d ps after csr_req not acknowledged", 1500 + k * 487));
      else if (value !== want)
        fail($sformatf("ID read with the reset %0d ps after csr_req taken at %0d ps, cfg edge %0d and %0d core edges after core_rst_n fell at %0d ps (second core edge %0d ps): got 0x%0h, expected 0x%0h",
                       1500 + k * 487, take_ps, take_cfg_count, take_core_count, core_fall_ps, core_second_edge_ps, value, want));
    end
    read_sweep_active = 1'b0;
    $display("NOTE ID reads taken before the core reset %0d, before its third core edge %0d, after it %0d, after the release %0d",
             taken_before_fall, taken_before_clear, taken_after_clear, taken_after_release);

    // both outcomes of the window must have been reached
    checks++;
    if (taken_before_clear == 0 || taken_after_clear == 0)
      fail("the sweep missed part of the window in which a read is acknowledged after the core reset");
  endtask

  task automatic check_either(string what, logic [15:0] address, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] value;
    skip_rdata_compare = 1'b1;
    csr_read(address, value);
    skip_rdata_compare = 1'b0;
    checks++;
    if (value !== old_value && value !== new_value)
      fail($sformatf("%s: design 0x%0h, neither 0x%0h nor 0x%0h", what, value, old_value, new_value));
    if (model_rdata_seen !== old_value && model_rdata_seen !== new_value)
      fail($sformatf("%s: model 0x%0h, neither 0x%0h nor 0x%0h", what, model_rdata_seen, old_value, new_value));
  endtask

  // Register port reset alone, swept over each half cfg_clk cycle of a transfer, or both
  // resets at once, swept over each core_clk cycle. The requester drops its request at
  // the reset at every other point, in a pattern that gives both choices at each phase.
  task automatic reset_sweep(bit with_core);
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit acknowledged;
    bit drop;
    longint beats_before;
    longint ack_ps;
    int cycle_ps;
    int k;
    old_value = 32'd1000;
    csr_write(REG_OUT1_WORDS, old_value);
    cycle_ps = with_core ? core_period_ps : cfg_period_ps;
    sweep_start(!with_core);
    for (k = 0; k < sweep_points; k++) begin
      core_cycles(20 + random_below(10));
      new_value = 32'(2000 + k);
      beats_before = out_beats[0] + out_beats[1];
      drop = with_core ? (k % 2 == 0) : ((k + k / 2) % 2 == 0);
      reset_over_write(k, new_value, with_core, 1'b1, !with_core, drop, acknowledged, ack_ps);
      if (!with_core) begin
        checks++;
        if (out_beats[0] + out_beats[1] == beats_before)
          fail("the array stopped during the register port reset");
      end

      // first access after the reset, then a known value again
      if (with_core && (!acknowledged || ack_ps < reset_release_ps))
        csr_expect($sformatf("OUT1_WORDS after both resets at point %0d", k), REG_OUT1_WORDS, 32'h0);
      else if (!acknowledged)
        check_either($sformatf("OUT1_WORDS after a dropped request at point %0d", k), REG_OUT1_WORDS,
                     old_value, new_value);
      else
        csr_expect("OUT1_WORDS held across the reset", REG_OUT1_WORDS, new_value);
      csr_write(REG_OUT1_WORDS, old_value);
      if (with_core)
        start_traffic();
    end
    sweep_report(with_core ? "both resets over a write" : "register port reset over a write", cycle_ps, k);
  endtask

  task automatic test_reset_cfg();
    int group_errors;
    group_errors = errors;
    start_traffic();
    reset_sweep(1'b0);
    csr_expect("ID after the register port resets", REG_ID, ID_VALUE);
    expect_equal("handshake edge violations", edge_violations, 0);
    group_done("register port reset over a transfer", group_errors);
  endtask

  task automatic test_reset_both();
    int group_errors;
    group_errors = errors;
    start_traffic();
    reset_sweep(1'b1);
    csr_expect("ID after both resets", REG_ID, ID_VALUE);
    expect_equal("handshake edge violations", edge_violations, 0);
    group_done("both resets over a transfer", group_errors);
    test_mode_resets();
  endtask

  // RESETS IN TEST MODE
  // With test_mode high each reset pin acts at the first edge of its own clock after it
  // falls. The core reset meets every lane with tready high, and the register port reset
  // falls in the cycle before a due acknowledge, which must then not be given.
  task automatic test_mode_resets();
    int group_errors;
    logic [31:0] value;
    longint due_cycle;

    group_errors = errors;
    for (int k = 0; k < 4; k++)
      in_mode[k] = IN_IDLE;
    core_cycles(60);
    for (int k = 0; k < 4; k++)
      expect_equal($sformatf("axis_in%0d_tready before the core reset", k), dut_in_tready[k], 1'b1);
    avoid_edges();
    test_mode = 1'b1;

    // core reset
    fork
      reset_pulse(1'b1, 1'b0);
      begin
        wait (core_rst_n === 1'b0);
        @(posedge core_clk);
        @(negedge core_clk);
        for (int k = 0; k < 4; k++)
          expect_equal($sformatf("axis_in%0d_tready one edge into a core reset in test mode", k), dut_in_tready[k], 1'b0);
      end
    join

    // register port reset over a due acknowledge
    fork
      csr_read(REG_ID, value);
      begin
        do
          @(negedge cfg_clk);
        while (!(model.u_csr.request_flag === 1'b1 && model.u_csr.acknowledge_seen === 1'b1));
        due_cycle = cfg_cycle;
        avoid_edges();
        fork
          reset_pulse(1'b0, 1'b1);
          begin
            wait (cfg_rst_n === 1'b0);
            expect_equal("register port reset placed before the due acknowledge", cfg_cycle, due_cycle);
            @(posedge cfg_clk);
            @(negedge cfg_clk);
            expect_equal("csr_ack one edge into a register port reset in test mode", dut_csr_ack, 1'b0);
          end
        join
      end
    join
    expect_equal("ID read held across the register port reset", value, ID_VALUE);

    avoid_edges();
    test_mode = 1'b0;
    group_done("resets acting at the first edge in test mode", group_errors);
  endtask

  // STALLS AND BACK-PRESSURE
  // The workload again with inbound lanes that withhold data, outbound streams that
  // are often not ready, HALT pulses, and the swap due while HALT stalls the array.
  task automatic test_stall();
    tile_ctx_t contexts [16];
    logic [31:0] resteer_at_start;
    longint beats_before;
    int quiet;
    int group_errors;

    group_errors = errors;
    csr_write(REG_CTRL, 32'h3F0);
    csr_write(REG_OUT0_WORDS, 32'd16);
    csr_write(REG_OUT1_WORDS, 32'd16);
    for (int k = 0; k < 4; k++) begin
      in_mode[k] = IN_LANE;
      in_withhold_pct[k] = 20 + 15 * k;
    end
    out_ready_pct[0] = 45;
    out_ready_pct[1] = 70;
    resteer_at_start = resteer_count;
    for (int k = 0; k < LOAD_CONTEXTS; k++) begin
      for (int ch = 0; ch < CHAINS; ch++)
        for (int d = 0; d < CHAIN_LENGTH[ch]; d++)
          contexts[chain_tile(ch, d)] = load_context(ch, d, d >= k);
      if (k > 0)
        wait_commit_clear();
      write_contexts(contexts);
      commit_context(LOAD_LENGTH);
    end
    wait_commit_clear();

    workload_start = longint'(LOAD_CONTEXTS) * LOAD_LENGTH;
    first_context_steps = 256;
    for (int s = 0; s < 2; s++) begin
      expect_key[s] = 0;
      expect_lane[s] = 0;
      results_checked[s] = 0;
      beats_seen_workload[s] = 0;
    end
    clear_outputs();
    workload_checking = 1'b1;
    for (int ch = 0; ch < CHAINS; ch++)
      for (int d = 0; d < CHAIN_LENGTH[ch]; d++)
        contexts[chain_tile(ch, d)] = workload_context(ch, d, shift_a, sat8_a);
    write_contexts(contexts);
    commit_context(first_context_steps);
    wait_commit_clear();
    for (int ch = 0; ch < CHAINS; ch++)
      for (int d = 0; d < CHAIN_LENGTH[ch]; d++)
        contexts[chain_tile(ch, d)] = workload_context(ch, d, shift_b, sat8_b);
    write_contexts(contexts);

    // context A runs out, then the swap is due under HALT
    quiet = 0;
    while (quiet < 300) begin
      beats_before = out_beats[0] + out_beats[1];
      @(negedge core_clk);
      quiet = (out_beats[0] + out_beats[1] == beats_before) ? quiet + 1 : 0;
    end
    csr_write(REG_CTRL, 32'h3F1);
    commit_context(512);
    core_cycles(200);
    csr_expect("SWAP_COUNT while HALT holds a due swap", REG_SWAP_COUNT, LOAD_CONTEXTS + 1);
    csr_write(REG_CTRL, 32'h3F0);
    wait_commit_clear();
    csr_expect("SWAP_COUNT after HALT", REG_SWAP_COUNT, LOAD_CONTEXTS + 2);
    group_done("swap due while the array is stalled", group_errors);

    // HALT pulses and back-pressure through context B
    group_errors = errors;
    for (int i = 0; i < 6; i++) begin
      core_cycles(150 + random_below(100));
      csr_write(REG_CTRL, 32'h3F1);
      core_cycles(random_below(40));
      csr_write(REG_CTRL, 32'h3F0);
    end
    quiet = 0;
    while (quiet < 300) begin
      beats_before = out_beats[0] + out_beats[1];
      @(negedge core_clk);
      quiet = (out_beats[0] + out_beats[1] == beats_before) ? quiet + 1 : 0;
    end
    workload_checking = 1'b0;
    $display("NOTE %0d and %0d results checked under stalls", results_checked[0], results_checked[1]);
    if (results_checked[0] < 640 || results_checked[1] < 640)
      fail("too few workload results under stalls");
    if (result_errors != 0)
      fail($sformatf("%0d workload results wrong under stalls", result_errors));
    expect_equal("resteer_count under stalls", resteer_count - resteer_at_start, 0);
    group_done("results under stalls and back-pressure", group_errors);
  endtask

  // REGISTERS AND COMMIT RULES
  task automatic test_commit();
    int group_errors;
    tile_ctx_t through;
    tile_ctx_t broken;
    logic [31:0] value;
    longint checked_words_count;

    group_errors = errors;
    csr_expect("ID", REG_ID, ID_VALUE);
    csr_expect("STATUS after reset", REG_STATUS, 32'h0);
    csr_expect("SWAP_COUNT after reset", REG_SWAP_COUNT, 32'h0);
    csr_write(REG_CTRL, 32'h3F1);
    csr_expect("CTRL", REG_CTRL, 32'h3F1);
    csr_write(16'h0100, 32'hFFFF_FFFF);
    csr_expect("unnamed address", 16'h0100, 32'h0);
    csr_expect("TILE range read", tile_addr(5, 3), 32'h0);
    csr_expect("BROADCAST range read", broadcast_addr(3), 32'h0);
    csr_write(REG_COMMIT, 32'h0);
    csr_expect("COMMIT written with bit 0 clear", REG_STATUS, 32'h0);
    group_done("register map", group_errors);

    // a commit below L_MIN is refused
    group_errors = errors;
    csr_write(REG_CTX_LENGTH, L_MIN - 1);
    csr_write(REG_COMMIT, 32'h1);
    csr_expect("STATUS after a short commit", REG_STATUS, 32'h1 << STATUS_ERR_COMMIT);
    csr_write(REG_STATUS, 32'h1 << STATUS_ERR_COMMIT);
    csr_expect("ERR_COMMIT cleared by writing 1", REG_STATUS, 32'h0);
    group_done("commit below L_MIN", group_errors);

    // a pass-through context at exactly L_MIN
    group_errors = errors;
    csr_write(REG_CTRL, 32'h110);
    csr_write(REG_OUT0_WORDS, 32'd0);
    in_mode[0] = IN_LANE;
    through = pass_ctx(0);
    write_tile(UNIT0, through);
    commit_context(L_MIN);
    csr_read(REG_STATUS, value);
    expect_equal("COMMIT set", value[STATUS_COMMIT], 1'b1);
    wait_commit_clear();
    csr_expect("STATUS with a context running", REG_STATUS, 32'h1 << STATUS_RUNNING);
    commit_context(2000);
    wait_commit_clear();

    // a third commit, pending while the long context runs, then writes that must not join it
    commit_context(L_MIN + 12);
    csr_write(REG_COMMIT, 32'h1);
    broken = through;
    broken.first[DIR_N] = 5'(SRC_CONST);
    broken.constant = 16'hDEAD;
    csr_write(tile_addr(UNIT0, 'h03), ctx_word(broken, 'h03));
    csr_write(broadcast_addr('h06), ctx_word(broken, 'h06));
    csr_write(REG_CTX_LENGTH, 32'd500);
    csr_read(REG_STATUS, value);
    expect_equal("STATUS after writes under COMMIT", value & 32'h303,
                 (32'h1 << STATUS_ERR_WRITE) | (32'h1 << STATUS_ERR_COMMIT) | (32'h1 << STATUS_RUNNING) | 32'h1);
    csr_expect("CTX_LENGTH kept under COMMIT", REG_CTX_LENGTH, L_MIN + 12);
    wait_commit_clear();
    csr_write(REG_STATUS, (32'h1 << STATUS_ERR_WRITE) | (32'h1 << STATUS_ERR_COMMIT));
    csr_expect("errors cleared", REG_STATUS, 32'h1 << STATUS_RUNNING);
    csr_expect("SWAP_COUNT", REG_SWAP_COUNT, 32'd3);
    core_cycles(150);

    // every word out is a lane word: the dropped route never took effect
    checked_words_count = out_words[0].size();
    for (int i = 0; i < out_words[0].size(); i++)
      expect_equal($sformatf("pass-through word %0d", i), out_words[0][i], lane_word(seed_g, 0, i));
    if (checked_words_count < 2000)
      fail("too few pass-through words");
    group_done("shadow writes after a commit dropped", group_errors);
  endtask

  // SWAP DELAYS AND WORK IN FLIGHT
  task automatic test_swap();
    int group_errors;
    tile_ctx_t contexts [16];
    logic [31:0] resteer_before;
    longint start;
    int count_a;
    int count_b;
    logic [15:0] want_a;
    logic [15:0] want_b;
    int length_a;
    int length_b;
    int t22;
    int t21;
    int t12;

    t22 = tile_number(2, 2);
    t21 = tile_number(2, 1);
    t12 = tile_number(1, 2);
    length_a = 80;
    length_b = 80;
    csr_write(REG_CTRL, 32'h110);
    csr_write(REG_OUT0_WORDS, 32'd0);
    in_mode[0] = IN_LANE;
    resteer_before = resteer_count;

    // two routes with delays that follow the wavefront:
    // A goes (2,2) south, (2,1) north, back into (2,2); B goes (2,2) west, an ADD in (1,2), back east
    group_errors = errors;
    for (int t = 0; t < 16; t++)
      contexts[t] = idle_ctx();
    contexts[t22].first[DIR_S] = 5'(link_source(DIR_N));
    contexts[t22].first[DIR_N] = 5'(link_source(DIR_S));
    contexts[t21].first[DIR_N] = 5'(link_source(DIR_N));
    contexts[t22].delay[GRP_FIRST + DIR_S] = 6'd1;
    contexts[t22].delay[GRP_FIRST + DIR_W] = 6'd1;
    contexts[t22].delay[GRP_FIRST + DIR_N] = 6'd5;
    contexts[t21].delay[GRP_FIRST + DIR_N] = 6'd3;
    contexts[t12].delay[GRP_ALU0] = 6'd3;
    contexts[t12].delay[GRP_FIRST + DIR_E] = 6'd4;
    write_contexts(contexts);
    commit_context(length_a);
    wait_commit_clear();
    contexts[t22].first[DIR_S] = 5'(SRC_NONE);
    contexts[t22].first[DIR_W] = 5'(link_source(DIR_N));
    contexts[t22].first[DIR_N] = 5'(link_source(DIR_W));
    contexts[t21].first[DIR_N] = 5'(SRC_NONE);
    contexts[t12].sel[SNK_ALU0_A] = 5'(link_source(DIR_E));
    contexts[t12].sel[SNK_ALU0_B] = 5'(SRC_CONST);
    contexts[t12].alu_op[0] = 4'(OP_ADD);
    contexts[t12].constant = 16'h0101;
    contexts[t12].first[DIR_E] = 5'(SRC_ALU0);
    write_contexts(contexts);
    commit_context(length_b);
    wait_commit_clear();
    core_cycles(200);
    expect_equal("resteer_count with delays on the wavefront", resteer_count - resteer_before, 0);
    for (int i = 0; i < length_a + length_b - 12; i++)
      expect_equal($sformatf("word %0d across the route change", i), out_words[0][i],
                   (i < length_a) ? lane_word(seed_g, 0, i) : 16'(lane_word(seed_g, 0, i) + 16'h0101));
    group_done("routes changed along the wavefront", group_errors);

    // register and memory writes in flight, with every delay 0 so that words cross contexts
    group_errors = errors;
    resteer_before = resteer_count;
    for (int t = 0; t < 16; t++)
      contexts[t] = idle_ctx();
    contexts[t22].first[DIR_N] = 5'(link_source(DIR_N));
    contexts[t22].sel[SNK_RFW0] = 5'(link_source(DIR_N));
    contexts[t22].rf_write[0] = 5'd3;
    contexts[t22].sel[SNK_MEM0A] = 5'(link_source(DIR_N));
    set_port(contexts[t22], PORT_0A, MODE_WRITE, 7, 0, 0);
    write_contexts(contexts);
    commit_context(L_MIN);
    wait_commit_clear();
    contexts[t22].rf_write[0] = 5'd9;
    set_port(contexts[t22], PORT_0A, MODE_WRITE, 12, 0, 0);
    write_contexts(contexts);
    commit_context(L_MIN);
    wait_commit_clear();
    core_cycles(100);
    checks++;
    if (resteer_count == resteer_before)
      fail("resteer_count did not count words that crossed a swap with delay 0");
    $display("NOTE resteer_count rose by %0d with delay 0", resteer_count - resteer_before);

    // read back: entries 3 and 9 on lanes a and b of axis_out0, then memory words 7 and 12
    csr_write(REG_CTRL, 32'h310);
    for (int t = 0; t < 16; t++)
      contexts[t] = idle_ctx();
    contexts[t22].rf_read[0] = 5'd3;
    contexts[t22].rf_read[1] = 5'd9;
    contexts[t22].first[DIR_N] = 5'(SRC_RF0);
    contexts[t22].first[DIR_E] = 5'(SRC_RF0 + 1);
    contexts[tile_number(3, 2)].first[DIR_N] = 5'(link_source(DIR_W));
    write_contexts(contexts);
    start = out_words[0].size();
    commit_context(L_MIN);
    wait_commit_clear();
    contexts[t22].first[DIR_N] = 5'(SRC_MEM0A);
    contexts[t22].first[DIR_E] = 5'(SRC_MEM0B);
    set_port(contexts[t22], PORT_0A, MODE_READ, 7, 0, 0);
    set_port(contexts[t22], PORT_0B, MODE_READ, 12, 0, 0);
    write_contexts(contexts);
    commit_context(L_MIN);
    wait_commit_clear();
    core_cycles(100);
    for (int pass = 0; pass < 2; pass++) begin
      // the last word each context took, two steps before its successor's swap step
      want_a = lane_word(seed_g, 0, length_a + length_b + L_MIN - 2);
      want_b = lane_word(seed_g, 0, length_a + length_b + 2 * L_MIN - 2);
      count_a = 0;
      count_b = 0;
      for (int i = int'(start); i < out_words[0].size(); i++) begin
        if (out_words[0][i] === want_a) count_a++;
        if (out_words[0][i] === want_b) count_b++;
      end
      checks++;
      if (count_a < 40 || count_b < 40)
        fail($sformatf("%s written across a swap: %0d and %0d words read back with the expected values",
                       pass ? "memory" : "registers", count_a, count_b));
    end
    group_done("writes in flight keep their addresses", group_errors);
  endtask

  // WHOLE ARRAY
  // Every tile runs the same kind of context, and each column folds its results
  // into the outbound streams, where the model comparison judges every word.
  int array_contexts = 0;

  task automatic array_streams();
    csr_write(REG_CTRL, 32'h3F0);
    csr_write(REG_OUT0_WORDS, 32'd8);
    csr_write(REG_OUT1_WORDS, 32'd8);
  endtask

  task automatic array_commit(tile_ctx_t contexts [16]);
    if (array_contexts > 0)
      wait_commit_clear();
    write_contexts(contexts);
    commit_context(ARRAY_LENGTH);
    array_contexts++;
  endtask

  task automatic array_phase(int phase, int count, int reset_at = -1);
    tile_ctx_t contexts [16];
    for (int j = 0; j < count; j++) begin
      for (int t = 0; t < 16; t++)
        contexts[t] = array_context(t, phase, j);

      // writes from the constant in flight when the core reset arrives
      if (j == reset_at - 1)
        for (int t = 0; t < 16; t++)
          for (int i = 0; i < 3; i++) begin
            contexts[t].sel[SNK_RFW0 + i] = 5'(SRC_CONST);
            contexts[t].rf_write[i] = 5'(16 + 3 * i);
          end

      if (j == reset_at) begin
        wait_commit_clear();
        core_cycles(40);
        reset_pulse(1'b1, 1'b0);
        array_contexts = 0;
        array_streams();

        // After the reset, units wait for late groups while the reads and the fold
        // run at once, so state that the reset missed reaches the streams.
        for (int t = 0; t < 16; t++) begin
          contexts[t].sel[SNK_ALU0_A + 2 * phase] = 5'(link_source(DIR_N));
          contexts[t].sel[SNK_SHF_LO] = 5'(SRC_RF0);
          for (int i = 0; i < 3; i++)
            contexts[t].rf_read[i] = 5'(16 + 3 * i);
          for (int g = 0; g < 27; g++)
            contexts[t].delay[g] = 6'((g <= GRP_RFW0 + 2 && g != GRP_ALU0 + phase && g != GRP_SHIFTER) ? 40 + g : 0);
        end
      end
      array_commit(contexts);
    end
  endtask

  task automatic test_array();
    int group_errors;
    longint beats_before;
    logic [31:0] value;

    group_errors = errors;
    array_streams();
    for (int k = 0; k < 4; k++) begin
      in_mode[k] = IN_LANE;
      in_withhold_pct[k] = (k < 2) ? 70 : 30;
    end
    out_ready_pct[0] = 45;
    out_ready_pct[1] = 60;
    array_phase(ARRAY_FILL, 8);
    group_done("memories and register files filled", group_errors);

    group_errors = errors;
    beats_before = out_beats[0] + out_beats[1];
    array_phase(0, 16);
    checks++;
    if (out_beats[0] + out_beats[1] - beats_before < 100)
      fail($sformatf("only %0d beats from the array with ALU 0 under test", out_beats[0] + out_beats[1] - beats_before));
    group_done("ALU 0 and crossbar codes in every tile", group_errors);

    group_errors = errors;
    beats_before = out_beats[0] + out_beats[1];
    array_phase(1, 16, 8);
    wait_commit_clear();
    core_cycles(150);
    checks++;
    if (out_beats[0] + out_beats[1] - beats_before < 100)
      fail($sformatf("only %0d beats from the array with ALU 1 under test", out_beats[0] + out_beats[1] - beats_before));
    group_done("ALU 1 and a core reset in mid-run", group_errors);

    group_errors = errors;
    beats_before = out_beats[0] + out_beats[1];
    array_phase(ARRAY_OPERANDS, 4);
    wait_commit_clear();
    core_cycles(100);
    checks++;
    if (out_beats[0] + out_beats[1] - beats_before < 50)
      fail($sformatf("only %0d beats from the array with unit results as operands", out_beats[0] + out_beats[1] - beats_before));
    group_done("MAC halves and memory reads as operands", group_errors);

    // Test mode: the reset pins act directly, bypassing their synchronizers.
    group_errors = errors;
    avoid_edges();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_cycles(4);
    test_mode = 1'b1;
    core_cycles(4);
    avoid_edges();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    clear_mirror();
    csr_expect("ID in test mode", REG_ID, ID_VALUE);
    array_contexts = 0;
    array_streams();
    array_phase(0, 2);
    wait_commit_clear();
    fork
      csr_read(REG_SWAP_COUNT, value);
      begin
        cfg_cycles(2);
        reset_pulse(1'b1, 1'b0);
      end
    join
    csr_expect("CTRL after a direct core reset", REG_CTRL, 32'h0);
    reset_pulse(1'b0, 1'b1);
    csr_expect("SWAP_COUNT after a direct register port reset", REG_SWAP_COUNT, 32'h0);
    avoid_edges();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_cycles(4);
    test_mode = 1'b0;
    core_cycles(12);
    avoid_edges();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    clear_mirror();
    core_cycles(8);
    csr_expect("ID after test mode", REG_ID, ID_VALUE);
    group_done("resets acting directly in test mode", group_errors);
  endtask

  // RUN SELECTION
  longint watchdog_ns = 60000;

  initial begin
    #1ps;
    // simulated time; every run ends well inside it
    case (test_name)
      "workload", "stall", "reset_core", "array": watchdog_ns = 40000;
      default: watchdog_ns = 20000;
    endcase
    #(watchdog_ns * 1ns);
    $display("ERROR watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ps;
    $display("NOTE test %s, seed %0d, core_clk %0d ps, cfg_clk phase %0d ps",
             test_name, seed_g, core_period_ps, cfg_phase_ps);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "arith":    test_arith();
      "collisions": test_collisions();
      "links":    test_links();
      "tlast":    test_tlast();
      "reset_core": test_reset_core();
      "stall":    test_stall();
      "commit":   test_commit();
      "swap":     test_swap();
      "array":    test_array();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(8);
    $display("NOTE %0d checks, %0d reset-window checks", checks, reset_rule_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("NOTE %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
