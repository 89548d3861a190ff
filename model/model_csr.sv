// Behavioral reference model of the register port and its clock crossing.
module model_csr (
  input  logic        cfg_clk,
  input  logic        cfg_reset,      // cfg reset synchronizer output
  input  logic        core_clk,
  input  logic        core_reset,     // core reset synchronizer output
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        request,        // core side acts in this cycle
  output logic        request_we,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic [31:0] read_data
);

  logic        request_flag;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge_flag;
  logic [31:0] read_hold;

  // CFG SIDE SYNCHRONIZERS
  // The core reset level is taken from the core's own reset synchronizer and
  // passes two cfg_clk flops, which a cfg reset sets: out of its own reset the
  // cfg side takes the core as in reset until it has seen otherwise. Either
  // reset clears the acknowledge synchronizer.

  logic core_reset_meta;
  logic core_reset_seen;
  logic acknowledge_meta;
  logic acknowledge_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      core_reset_meta <= 1'b1;
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_meta <= core_reset;
      core_reset_seen <= core_reset_meta;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset || core_reset_seen) begin
      acknowledge_meta <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_meta <= acknowledge_flag;
      acknowledge_seen <= acknowledge_meta;
    end
  end

  // CFG SIDE HANDSHAKE
  // csr_ack and csr_rdata are registers loaded in the cycle after the
  // synchronized acknowledge is seen, and csr_rdata holds its value until the
  // next acknowledge. A request that the core reset meets is dropped here,
  // and is taken again once the core is seen out of reset if csr_req is
  // still high.

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      csr_rdata <= '0;
    end else if (!core_reset_seen && request_flag && acknowledge_seen) begin
      csr_rdata <= read_hold;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset || core_reset_seen) begin
      request_flag <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= 1'b0;
      if (!request_flag) begin
        if (csr_req && !acknowledge_seen) begin
          request_flag <= 1'b1;
          held_we <= csr_we;
          held_addr <= csr_addr;
          held_wdata <= csr_wdata;
        end
      end else if (acknowledge_seen) begin
        request_flag <= 1'b0;
        csr_ack <= 1'b1;
      end
    end
  end

  // CORE SIDE

  logic request_meta;
  logic request_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_meta <= 1'b0;
      request_seen <= 1'b0;
      acknowledge_flag <= 1'b0;
      read_hold <= '0;
    end else begin
      request_meta <= request_flag;
      request_seen <= request_meta;
      if (request) begin
        acknowledge_flag <= 1'b1;
        read_hold <= held_we ? 32'd0 : read_data;
      end else if (!request_seen) begin
        acknowledge_flag <= 1'b0;
      end
    end
  end

  assign request = request_seen && !acknowledge_flag && !core_reset;
  assign request_we = held_we;
  assign request_addr = held_addr;
  assign request_wdata = held_wdata;

endmodule
