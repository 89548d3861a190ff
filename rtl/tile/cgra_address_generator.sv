// Address generator of one memory port, stepping by STEP and wrapping to BASE after LEN+1 accesses.
module cgra_address_generator (
  input  logic       clk,
  input  logic       reset,
  input  logic       step,
  input  logic       test_enable,
  input  logic       advance,      // an access in this step
  input  logic       apply,        // field group copied at the end of this step
  input  logic [4:0] apply_base,   // BASE from the shadow, taken with apply
  input  logic [4:0] base,
  input  logic [4:0] stride,       // STEP
  input  logic [4:0] length,       // LEN
  output logic [4:0] pointer
);

  logic [4:0] count;
  logic       pointer_clk;

  cgra_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (reset | apply | (step & advance)),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      pointer <= '0;
      count <= '0;
    end else if (apply) begin
      pointer <= apply_base;
      count <= '0;
    end else if (count == length) begin
      pointer <= base;
      count <= '0;
    end else begin
      pointer <= pointer + stride;
      count <= count + 5'd1;
    end
  end

endmodule
