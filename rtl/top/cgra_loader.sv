// Shadow loader: turns an accepted shadow write into one cycle on the tiles' configuration ports.
module cgra_loader (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        shadow_write,
  input  logic        shadow_broadcast,
  input  logic [3:0]  shadow_tile,
  input  logic [7:0]  shadow_addr,
  input  logic [31:0] shadow_wdata,
  output logic [15:0] cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        busy
);

  // TILE SELECT
  logic [15:0] tile_we;

  always_comb begin
    tile_we = '0;
    tile_we[shadow_tile] = 1'b1;
    if (shadow_broadcast) begin
      tile_we = '1;
    end
  end

  // STAGE 0
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_we <= '0;
    end else if (shadow_write) begin
      cfg_we <= tile_we;
    end else begin
      cfg_we <= '0;
    end
  end

  logic word_clk;

  cgra_clock_gate u_gate_word (
    .clk         (core_clk),
    .enable      (shadow_write),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    cfg_addr <= shadow_addr;
    cfg_wdata <= shadow_wdata;
  end

  assign busy = |cfg_we;

endmodule
