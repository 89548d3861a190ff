// Scan shift check of the assembled top: a pseudo-random stream through all nine chains.
`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int Chains = 9;
  localparam int Tail = 256;

  // CLOCK
  // Both clocks run at the 10 ns shift period from one source, so chain 8 on cfg_clk is
  // strobed like the core_clk chains.
  logic shift_clk = 1'b0;

  always #5 shift_clk = ~shift_clk;

  // TOP
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  cgra_top dut (
    .core_clk         (shift_clk),
    .core_rst_n       (1'b1),
    .cfg_clk          (shift_clk),
    .cfg_rst_n        (1'b1),
    .csr_req          (1'b0),
    .csr_we           (1'b0),
    .csr_addr         (16'h0),
    .csr_wdata        (32'h0),
    .csr_ack          (),
    .csr_rdata        (),
    .axis_in0_tdata   (64'h0),
    .axis_in0_tvalid  (1'b0),
    .axis_in0_tlast   (1'b0),
    .axis_in0_tready  (),
    .axis_in1_tdata   (64'h0),
    .axis_in1_tvalid  (1'b0),
    .axis_in1_tlast   (1'b0),
    .axis_in1_tready  (),
    .axis_in2_tdata   (64'h0),
    .axis_in2_tvalid  (1'b0),
    .axis_in2_tlast   (1'b0),
    .axis_in2_tready  (),
    .axis_in3_tdata   (64'h0),
    .axis_in3_tvalid  (1'b0),
    .axis_in3_tlast   (1'b0),
    .axis_in3_tready  (),
    .axis_out0_tdata  (),
    .axis_out0_tvalid (),
    .axis_out0_tlast  (),
    .axis_out0_tready (1'b1),
    .axis_out1_tdata  (),
    .axis_out1_tvalid (),
    .axis_out1_tlast  (),
    .axis_out1_tready (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // EXPECTED LENGTHS
  int length [Chains];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("SCAN FAIL: no expected length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      cycles = (value > cycles) ? value : cycles;
    end
    cycles += Tail;
  end

  // STIMULUS AND STROBE
  // scan_out is strobed 2 ns after the falling edge, when every lockup latch is open and
  // settled, and scan_in changes at the same time. A bit sent before rising edge c is
  // then strobed before edge c + N on a chain of N flops, with or without a latch at
  // its end, so the latches add no cycle.
  logic [Chains-1:0] sent [];
  logic [Chains-1:0] seen [];
  logic [31:0]       lfsr = 32'h6b8b4567;

  initial begin
    #1;
    sent = new[cycles];
    seen = new[cycles];
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      for (int chain = 0; chain < Chains; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      sent[cycle] = scan_in;
      #10;
    end
    check();
    $finish;
  end

  // CHECK
  // Every SDFH flop inverts, so a chain of odd length returns the stream inverted. On a
  // mismatch the latency and polarity that do fit are searched for and printed.
  function automatic bit fits(int chain, int latency, bit inverted);
    for (int cycle = latency; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - latency][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string sense(bit inverted);
    return inverted ? "inverted" : "true";
  endfunction

  task automatic check();
    int failures;
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      bit inverted;
      inverted = length[chain] % 2;
      if (fits(chain, length[chain], inverted)) begin
        $display("SCAN chain %0d: %0d flops, %s", chain, length[chain], sense(inverted));
      end else begin
        string found;
        found = "no latency fits";
        for (int latency = 1; latency < cycles - Tail / 8; latency++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (fits(chain, latency, polarity[0])) begin
              found = $sformatf("it returns after %0d cycles, %s", latency, sense(polarity[0]));
            end
          end
        end
        $display("SCAN FAIL: chain %0d expected after %0d cycles, %s, but %s", chain, length[chain],
                 sense(inverted), found);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", Chains, cycles);
    end
  endtask

endmodule
