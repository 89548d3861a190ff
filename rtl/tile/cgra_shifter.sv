// Requantizing shifter with an arithmetic right shift, round half up and saturation to INT8 or INT16.
module cgra_shifter (
  input  logic        clk,
  input  logic        step_clk,
  input  logic        reset,
  input  logic        step,
  input  logic        test_enable,
  input  logic [15:0] low_data,
  input  logic        low_valid,
  input  logic [15:0] high_data,
  input  logic        high_valid,
  input  logic [31:0] mac0_data,
  input  logic        mac0_valid,
  input  logic [31:0] mac1_data,
  input  logic        mac1_valid,
  input  logic [4:0]  shift,
  input  logic        saturate_byte,  // SAT8
  input  logic        mac_source,     // SRC
  output logic [15:0] result,
  output logic        result_valid
);

  // OPERAND SELECT
  logic [31:0] operand;
  logic        operand_valid;

  always_comb begin
    if (mac_source) begin
      operand = mac0_valid ? mac0_data : mac1_data;
      operand_valid = mac0_valid | mac1_valid;
    end else begin
      operand = {high_valid ? high_data : {16{low_data[15]}}, low_data};
      operand_valid = low_valid;
    end
  end

  // OPERAND REGISTER
  logic [31:0] operand_reg;
  logic [4:0]  shift_reg;
  logic        saturate_byte_reg;
  logic        operand_valid_reg;
  logic        operand_clk;

  cgra_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (reset | (step & operand_valid)),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (reset) begin
      operand_reg <= '0;
      shift_reg <= '0;
      saturate_byte_reg <= 1'b0;
    end else begin
      operand_reg <= operand;
      shift_reg <= shift;
      saturate_byte_reg <= saturate_byte;
    end
  end

  always_ff @(posedge step_clk) begin
    if (reset) begin
      operand_valid_reg <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid_reg <= operand_valid;
      result_valid <= operand_valid_reg;
    end
  end

  // ROUND, SHIFT, SATURATE
  // (x + 2^(s-1)) >> s equals (x >> s) plus bit s-1 of x, so the shift runs ahead of a short increment.
  logic [31:0] shifted;
  logic        round_bit;
  logic [32:0] rounded;
  logic        fits;
  logic [15:0] next_result;

  assign shifted = 32'(signed'(operand_reg) >>> shift_reg);
  assign round_bit = (shift_reg != 5'd0) & operand_reg[shift_reg - 5'd1];
  assign rounded = {shifted[31], shifted} + {32'd0, round_bit};

  assign fits = saturate_byte_reg ? (rounded[32:7] == {26{rounded[7]}}) : (rounded[32:15] == {18{rounded[15]}});

  always_comb begin
    if (fits) begin
      next_result = rounded[15:0];
    end else if (rounded[32]) begin
      next_result = saturate_byte_reg ? 16'hff80 : 16'h8000;
    end else begin
      next_result = saturate_byte_reg ? 16'h007f : 16'h7fff;
    end
  end

  // RESULT REGISTER
  logic result_clk;

  cgra_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (reset | (step & operand_valid_reg)),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      result <= '0;
    end else begin
      result <= next_result;
    end
  end

endmodule
