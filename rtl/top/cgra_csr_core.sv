// Register port on core_clk: the core half of the crossing, address decode and control registers.
module cgra_csr_core (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        request_flag,
  input  logic        request_we,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        ack_flag,
  output logic [31:0] ack_rdata,
  input  logic        commit,
  input  logic        running,
  input  logic [31:0] swap_count,
  output logic        commit_set,
  output logic        halt,
  output logic [15:0] ctx_length,
  output logic        shadow_write,
  output logic        shadow_broadcast,
  output logic [3:0]  shadow_tile,
  output logic [7:0]  shadow_addr,
  output logic [31:0] shadow_wdata,
  output logic [3:0]  in_enable,
  output logic [1:0]  out_enable,
  output logic [15:0] out0_words,
  output logic [15:0] out1_words
);

  localparam logic [31:0] IdValue = 32'h4347_5241;
  localparam logic [15:0] LengthMin = 16'd68;   // L_MIN

  localparam logic [2:0] AddrId = 3'd0;
  localparam logic [2:0] AddrCtrl = 3'd1;
  localparam logic [2:0] AddrStatus = 3'd2;
  localparam logic [2:0] AddrCommit = 3'd3;
  localparam logic [2:0] AddrLength = 3'd4;
  localparam logic [2:0] AddrOut0Words = 3'd5;
  localparam logic [2:0] AddrOut1Words = 3'd6;
  localparam logic [2:0] AddrSwapCount = 3'd7;

  // REQUEST DETECT
  // The acknowledge flag follows the synchronized request one cycle later, so a request is
  // acted on in exactly the cycle in which it is first seen high.
  logic request_seen;
  logic act;

  cgra_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (request_flag),
    .sync_out (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ack_flag <= 1'b0;
    end else begin
      ack_flag <= request_seen;
    end
  end

  assign act = request_seen & ~ack_flag;

  // DECODE
  logic csr_select;
  logic tile_select;
  logic broadcast_select;
  logic write;
  logic ctrl_write;
  logic status_write;
  logic commit_write;
  logic length_write;
  logic out0_write;
  logic out1_write;
  logic write_error;
  logic commit_error;

  assign csr_select = request_addr[15:3] == '0;
  assign tile_select = request_addr[15:12] == 4'h1;
  assign broadcast_select = request_addr[15:8] == 8'h20;
  assign write = act & request_we;

  assign ctrl_write = write & csr_select & (request_addr[2:0] == AddrCtrl);
  assign status_write = write & csr_select & (request_addr[2:0] == AddrStatus);
  assign commit_write = write & csr_select & (request_addr[2:0] == AddrCommit) & request_wdata[0];
  assign length_write = write & csr_select & (request_addr[2:0] == AddrLength) & ~commit;
  assign out0_write = write & csr_select & (request_addr[2:0] == AddrOut0Words);
  assign out1_write = write & csr_select & (request_addr[2:0] == AddrOut1Words);

  // Shadow and length writes made while COMMIT is set are dropped and flagged.
  assign shadow_write = write & (tile_select | broadcast_select) & ~commit;
  assign write_error = write & commit & (tile_select | broadcast_select | (csr_select & (request_addr[2:0] == AddrLength)));

  assign commit_set = commit_write & ~commit & (ctx_length >= LengthMin);
  assign commit_error = commit_write & ~commit_set;

  assign shadow_broadcast = broadcast_select;
  assign shadow_tile = request_addr[11:8];
  assign shadow_addr = request_addr[7:0];
  assign shadow_wdata = request_wdata;

  // CTRL
  logic ctrl_clk;

  cgra_clock_gate u_gate_ctrl (
    .clk         (core_clk),
    .enable      (core_reset | ctrl_write),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (core_reset) begin
      halt <= 1'b0;
      in_enable <= '0;
      out_enable <= '0;
    end else begin
      halt <= request_wdata[0];
      in_enable <= request_wdata[7:4];
      out_enable <= request_wdata[9:8];
    end
  end

  // CTX_LENGTH
  logic length_clk;

  cgra_clock_gate u_gate_length (
    .clk         (core_clk),
    .enable      (core_reset | length_write),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (core_reset) begin
      ctx_length <= '0;
    end else begin
      ctx_length <= request_wdata[15:0];
    end
  end

  // OUT0_WORDS AND OUT1_WORDS
  logic out0_clk;
  logic out1_clk;

  cgra_clock_gate u_gate_out0 (
    .clk         (core_clk),
    .enable      (core_reset | out0_write),
    .test_enable (scan_en),
    .gated_clk   (out0_clk)
  );

  cgra_clock_gate u_gate_out1 (
    .clk         (core_clk),
    .enable      (core_reset | out1_write),
    .test_enable (scan_en),
    .gated_clk   (out1_clk)
  );

  always_ff @(posedge out0_clk) begin
    if (core_reset) begin
      out0_words <= '0;
    end else begin
      out0_words <= request_wdata[15:0];
    end
  end

  always_ff @(posedge out1_clk) begin
    if (core_reset) begin
      out1_words <= '0;
    end else begin
      out1_words <= request_wdata[15:0];
    end
  end

  // STATUS ERROR BITS
  logic error_write;
  logic error_commit;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      error_write <= 1'b0;
      error_commit <= 1'b0;
    end else begin
      error_write <= write_error | (error_write & ~(status_write & request_wdata[8]));
      error_commit <= commit_error | (error_commit & ~(status_write & request_wdata[9]));
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (~request_we & csr_select) begin
      case (request_addr[2:0])
        AddrId:        read_value = IdValue;
        AddrCtrl:      read_value = {22'd0, out_enable, in_enable, 3'd0, halt};
        AddrStatus:    read_value = {22'd0, error_commit, error_write, 6'd0, running, commit};
        AddrLength:    read_value = {16'd0, ctx_length};
        AddrOut0Words: read_value = {16'd0, out0_words};
        AddrOut1Words: read_value = {16'd0, out1_words};
        AddrSwapCount: read_value = swap_count;
        default:       read_value = '0;
      endcase
    end
  end

  logic rdata_clk;

  cgra_clock_gate u_gate_rdata (
    .clk         (core_clk),
    .enable      (core_reset | act),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (core_reset) begin
      ack_rdata <= '0;
    end else begin
      ack_rdata <= read_value;
    end
  end

endmodule
