// Reset synchronizer: both edges of the pin pass two flops; test_mode bypasses them.
module cgra_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // These flops stay off the scan chains, since test_mode routes the pin around them.
  always_ff @(posedge clk) begin
    stage1 <= ~reset_pin_n;
    stage2 <= stage1;
  end

  assign reset = test_mode ? ~reset_pin_n : stage2;

endmodule
