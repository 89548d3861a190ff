// Scan shift check of the tile netlist: a pseudo-random stream through each of the four chains.
`timescale 1ns / 1ps

module scan_shift_tile_tb;

  localparam int Chains = 4;
  localparam int Cycles = 1200;
  localparam int Tail = 200;

  // CLOCK
  logic core_clk = 1'b0;

  always #5 core_clk = ~core_clk;

  // TILE
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  // Shift mode holds scan_en high, which opens every clock gate and selects SI on every flop.
  cgra_tile dut (
    .core_clk         (core_clk),
    .rst_n            (1'b1),
    .link_n_in_data   (16'h0),
    .link_n_in_valid  (1'b0),
    .link_n_out_data  (),
    .link_n_out_valid (),
    .link_e_in_data   (16'h0),
    .link_e_in_valid  (1'b0),
    .link_e_out_data  (),
    .link_e_out_valid (),
    .link_s_in_data   (16'h0),
    .link_s_in_valid  (1'b0),
    .link_s_out_data  (),
    .link_s_out_valid (),
    .link_w_in_data   (16'h0),
    .link_w_in_valid  (1'b0),
    .link_w_out_data  (),
    .link_w_out_valid (),
    .stall            (1'b1),
    .swap             (1'b0),
    .cfg_we           (1'b0),
    .cfg_addr         (8'h0),
    .cfg_wdata        (32'h0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // STIMULUS AND CAPTURE
  logic [Chains-1:0] sent [Cycles];
  logic [Chains-1:0] seen [Cycles];
  logic [31:0]       lfsr = 32'h1d872b41;

  initial begin
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[Chains-1:0];
      sent[cycle] = scan_in;
      @(posedge core_clk);
      #1;
      seen[cycle] = scan_out;
    end
    check();
    $finish;
  end

  // A chain of N flops shows, just after edge c + N, the bit sent into edge c, inverted
  // or not. The lockup latch passes it in the low phase before, so it adds no edge. The
  // latency is searched for, then held to the length that the stitching reported.
  task automatic check();
    int failures;
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int expected;
      int found;
      bit inverted;
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected)) begin
        $display("SCAN FAIL: no expected length for chain %0d", chain);
        failures++;
        continue;
      end
      found = -1;
      for (int latency = expected; latency < Cycles - Tail && found < 0; latency = (latency == expected) ? 1 : latency + 1) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = latency; cycle < Cycles && match; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - latency][chain] ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found = latency;
            inverted = polarity[0];
          end
        end
      end
      if (found != expected) begin
        $display("SCAN FAIL: chain %0d gives latency %0d, expected %0d", chain, found, expected);
        failures++;
      end else begin
        $display("SCAN chain %0d: %0d flops, %s", chain, found, inverted ? "inverted" : "true");
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains", Chains);
    end
  endtask

endmodule
