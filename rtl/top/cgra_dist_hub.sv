// Distribution stage 1: one register set at the hub for stall, swap, reset and the configuration bus.
module cgra_dist_hub (
  input  logic        core_clk,
  input  logic        stall_in,
  input  logic        swap_in,
  input  logic        rst_n_in,
  input  logic [15:0] cfg_we_in,
  input  logic [7:0]  cfg_addr_in,
  input  logic [31:0] cfg_wdata_in,
  output logic        stall_out,
  output logic        swap_out,
  output logic        rst_n_out,
  output logic [15:0] cfg_we_out,
  output logic [7:0]  cfg_addr_out,
  output logic [31:0] cfg_wdata_out
);

  always_ff @(posedge core_clk) begin
    stall_out <= stall_in;
    swap_out <= swap_in;
    rst_n_out <= rst_n_in;
    cfg_we_out <= cfg_we_in;
    cfg_addr_out <= cfg_addr_in;
    cfg_wdata_out <= cfg_wdata_in;
  end

endmodule
