// Link register whose valid bit loads in every step and whose word loads only when valid.
module cgra_link_register (
  input  logic        clk,
  input  logic        step_clk,
  input  logic        reset,
  input  logic        step,
  input  logic        test_enable,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic [15:0] out_data,
  output logic        out_valid
);

  logic data_clk;

  cgra_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reset | (step & in_valid)),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge step_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
