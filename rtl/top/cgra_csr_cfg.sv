// Register port on cfg_clk: request capture and the cfg half of the four-phase crossing.
module cgra_csr_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        scan_en,
  input  logic        core_reset,       // core domain reset, asynchronous here
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        request_flag,
  output logic        request_we,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        ack_flag,
  input  logic [31:0] ack_rdata
);

  // SYNCHRONIZERS
  logic core_in_reset;
  logic ack_seen;
  logic hold;

  // Out of its own reset the cfg side assumes the core in reset until the synchronizer says otherwise.
  cgra_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk      (cfg_clk),
    .reset    (cfg_reset),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  assign hold = cfg_reset | core_in_reset;

  cgra_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_ack (
    .clk      (cfg_clk),
    .reset    (hold),
    .async_in (ack_flag),
    .sync_out (ack_seen)
  );

  // HANDSHAKE
  // A request is taken only while the core's acknowledge flag is seen low, which also keeps a
  // request still held after csr_ack from being taken a second time. The request registers
  // do not load during a reset, so the core never reads them while they change.
  logic take;
  logic complete;

  assign take = ~hold & ~request_flag & ~ack_seen & csr_req;
  assign complete = request_flag & ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (hold) begin
      request_flag <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      request_flag <= take | (request_flag & ~ack_seen);
      csr_ack <= complete;
    end
  end

  // REQUEST REGISTERS
  logic request_clk;

  cgra_clock_gate u_gate_request (
    .clk         (cfg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we <= csr_we;
    request_addr <= csr_addr;
    request_wdata <= csr_wdata;
  end

  // READ DATA
  logic rdata_clk;

  // Read data loads only with the acknowledge, so it holds while the core is in reset.
  cgra_clock_gate u_gate_rdata (
    .clk         (cfg_clk),
    .enable      (cfg_reset | (complete & ~core_in_reset)),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_reset) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= ack_rdata;
    end
  end

endmodule
