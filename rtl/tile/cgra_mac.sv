// Multiply-add unit summing two signed INT8 products per valid pair into a saturating 32-bit accumulator.
module cgra_mac (
  input  logic        clk,
  input  logic        step_clk,
  input  logic        reset,
  input  logic        step,
  input  logic        test_enable,
  input  logic [15:0] a_data,
  input  logic        a_valid,
  input  logic [15:0] b_data,
  input  logic        b_valid,
  input  logic [7:0]  length,        // LEN, terms of a sum minus one
  input  logic        load,
  input  logic        apply,         // field group copied at the end of this step
  input  logic [7:0]  start,         // START from the shadow, taken with apply
  output logic [31:0] accumulator,
  output logic        accumulator_valid
);

  // TERM COUNTER
  logic       pair_valid;
  logic [7:0] term;
  logic       first;
  logic       last;
  logic       term_clk;

  assign pair_valid = a_valid & b_valid;
  assign first = term == 8'd0;
  assign last = term == length;

  cgra_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (reset | apply | (step & pair_valid)),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  // A swap wins over the pair taken at the same edge, which keeps its old flags.
  always_ff @(posedge term_clk) begin
    if (reset) begin
      term <= '0;
    end else if (apply) begin
      term <= start;
    end else if (last) begin
      term <= '0;
    end else begin
      term <= term + 8'd1;
    end
  end

  // OPERAND REGISTERS
  logic [15:0] a_reg;
  logic [15:0] b_reg;
  logic        first_reg;
  logic        last_reg;
  logic        load_reg;
  logic        pair_valid_reg;
  logic        operand_clk;

  cgra_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (reset | (step & pair_valid)),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (reset) begin
      a_reg <= '0;
      b_reg <= '0;
      first_reg <= 1'b0;
      last_reg <= 1'b0;
      load_reg <= 1'b0;
    end else begin
      a_reg <= a_data;
      b_reg <= b_data;
      first_reg <= first;
      last_reg <= last;
      load_reg <= load;
    end
  end

  always_ff @(posedge step_clk) begin
    if (reset) begin
      pair_valid_reg <= 1'b0;
      accumulator_valid <= 1'b0;
    end else begin
      pair_valid_reg <= pair_valid;
      accumulator_valid <= pair_valid_reg & last_reg;
    end
  end

  // ACCUMULATE
  logic signed [15:0] product_high;
  logic signed [15:0] product_low;
  logic signed [31:0] addend;
  logic signed [33:0] total;
  logic [31:0]        saturated;
  logic [31:0]        next_accumulator;

  assign product_high = signed'(a_reg[15:8]) * signed'(b_reg[15:8]);
  assign product_low = signed'(a_reg[7:0]) * signed'(b_reg[7:0]);

  // A first pair adds to zero, so one adder serves both cases and never saturates then.
  assign addend = first_reg ? 32'sd0 : signed'(accumulator);
  assign total = 34'(addend) + 34'(product_high) + 34'(product_low);

  always_comb begin
    if (total[33:31] == 3'b000 || total[33:31] == 3'b111) begin
      saturated = total[31:0];
    end else if (total[33]) begin
      saturated = 32'h8000_0000;
    end else begin
      saturated = 32'h7fff_ffff;
    end
  end

  assign next_accumulator = (first_reg & load_reg) ? {a_reg, b_reg} : saturated;

  // ACCUMULATOR
  logic accumulator_clk;

  cgra_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (reset | (step & pair_valid_reg)),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (reset) begin
      accumulator <= '0;
    end else begin
      accumulator <= next_accumulator;
    end
  end

endmodule
