// Four-state reset check: control outputs of the top and of a lone tile are known after reset.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.588 core_clk = ~core_clk;
  always #2.0 cfg_clk = ~cfg_clk;

  // TOP
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [3:0]  in_tready;
  logic [1:0]  out_tvalid;
  logic [1:0]  out_tlast;
  logic [63:0] out0_tdata;
  logic [63:0] out1_tdata;
  logic [8:0]  scan_out;

  // Data inputs stay unknown throughout, so that only reset can make the outputs known.
  cgra_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .csr_req           (1'b0),
    .csr_we            (1'bx),
    .csr_addr          (16'hxxxx),
    .csr_wdata         (32'hxxxxxxxx),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .axis_in0_tdata    (64'hx),
    .axis_in0_tvalid   (1'b0),
    .axis_in0_tlast    (1'bx),
    .axis_in0_tready   (in_tready[0]),
    .axis_in1_tdata    (64'hx),
    .axis_in1_tvalid   (1'b0),
    .axis_in1_tlast    (1'bx),
    .axis_in1_tready   (in_tready[1]),
    .axis_in2_tdata    (64'hx),
    .axis_in2_tvalid   (1'b0),
    .axis_in2_tlast    (1'bx),
    .axis_in2_tready   (in_tready[2]),
    .axis_in3_tdata    (64'hx),
    .axis_in3_tvalid   (1'b0),
    .axis_in3_tlast    (1'bx),
    .axis_in3_tready   (in_tready[3]),
    .axis_out0_tdata   (out0_tdata),
    .axis_out0_tvalid  (out_tvalid[0]),
    .axis_out0_tlast   (out_tlast[0]),
    .axis_out0_tready  (1'b1),
    .axis_out1_tdata   (out1_tdata),
    .axis_out1_tvalid  (out_tvalid[1]),
    .axis_out1_tlast   (out_tlast[1]),
    .axis_out1_tready  (1'b1),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (9'h0),
    .scan_out          (scan_out)
  );

  // LONE TILE
  logic       tile_rst_n = 1'b1;
  logic [3:0] link_valid;

  cgra_tile tile (
    .core_clk         (core_clk),
    .rst_n            (tile_rst_n),
    .link_n_in_data   (16'hxxxx),
    .link_n_in_valid  (1'b0),
    .link_n_out_data  (),
    .link_n_out_valid (link_valid[0]),
    .link_e_in_data   (16'hxxxx),
    .link_e_in_valid  (1'b0),
    .link_e_out_data  (),
    .link_e_out_valid (link_valid[1]),
    .link_s_in_data   (16'hxxxx),
    .link_s_in_valid  (1'b0),
    .link_s_out_data  (),
    .link_s_out_valid (link_valid[2]),
    .link_w_in_data   (16'hxxxx),
    .link_w_in_valid  (1'b0),
    .link_w_out_data  (),
    .link_w_out_valid (link_valid[3]),
    .stall            (1'b1),
    .swap             (1'b0),
    .cfg_we           (1'b0),
    .cfg_addr         (8'hxx),
    .cfg_wdata        (32'hxxxxxxxx),
    .scan_en          (1'b0),
    .scan_in          (4'h0),
    .scan_out         ()
  );

  // CHECK
  // A register port reset alone leaves the core domain unknown, so only csr_ack and
  // scan_out are sampled then. The core reset also closes the cfg side's handshake.
  string  resets = "both";
  integer unknown = 0;
  integer samples = 0;

  // Unknown bits are found by reduction XOR: Icarus 13 gives $isunknown of some
  // concatenations as 1 with every bit known.
  task automatic check_outputs();
    logic unknown_now;
    samples = samples + 1;
    if (resets == "cfg")
      unknown_now = (^{csr_ack, scan_out}) === 1'bx;
    else
      unknown_now = (^{csr_ack, in_tready, out_tvalid, out_tlast, scan_out, link_valid}) === 1'bx;
    if (unknown_now) begin
      unknown = unknown + 1;
      if (unknown <= 5) begin
        $display("XCHECK unknown at %0t: csr_ack %b tready %b tvalid %b tlast %b scan_out %b link_valid %b",
                 $time, csr_ack, in_tready, out_tvalid, out_tlast, scan_out, link_valid);
      end
    end
  endtask

  // +resets=core, cfg or both selects the pins that pulse, from an all-unknown state.
  // Each pulse lasts exactly its minimum, 16 ns at these clocks (the core reset needs
  // 8 core_clk and 4 cfg_clk cycles, the register port reset 4 cfg_clk cycles), from
  // 0.3 ns to 16.3 ns, clear of every clock edge. The lone tile is reset with the core.
  initial begin
    void'($value$plusargs("resets=%s", resets));
    #0.3;
    if (resets != "cfg") begin
      core_rst_n = 1'b0;
      tile_rst_n = 1'b0;
    end
    if (resets != "core")
      cfg_rst_n = 1'b0;
    #16.0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tile_rst_n = 1'b1;
    repeat (400) begin
      @(negedge core_clk);
      check_outputs();
    end
    if (unknown == 0 && samples == 400) begin
      $display("XCHECK PASS (%s): %0d samples, no unknown control output", resets, samples);
    end else begin
      $display("XCHECK FAIL (%s): %0d of %0d samples had an unknown control output", resets, unknown, samples);
    end
    $finish;
  end

endmodule
