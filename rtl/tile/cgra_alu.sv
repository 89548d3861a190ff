// 16-bit ALU whose operands come straight from the crossbar.
module cgra_alu (
  input  logic        clk,
  input  logic        step_clk,
  input  logic        reset,
  input  logic        step,
  input  logic        test_enable,
  input  logic [15:0] a_data,
  input  logic        a_valid,
  input  logic [15:0] b_data,
  input  logic        b_valid,
  input  logic [3:0]  operation,
  input  logic [3:0]  shift,
  output logic [15:0] result,
  output logic        result_valid
);

  localparam logic [3:0] OpPass  = 4'd0;
  localparam logic [3:0] OpAdd   = 4'd1;
  localparam logic [3:0] OpSub   = 4'd2;
  localparam logic [3:0] OpAnd   = 4'd3;
  localparam logic [3:0] OpOr    = 4'd4;
  localparam logic [3:0] OpXor   = 4'd5;
  localparam logic [3:0] OpMin   = 4'd6;
  localparam logic [3:0] OpMax   = 4'd7;
  localparam logic [3:0] OpCmpLt = 4'd8;
  localparam logic [3:0] OpCmpEq = 4'd9;
  localparam logic [3:0] OpShl   = 4'd10;
  localparam logic [3:0] OpSra   = 4'd11;
  localparam logic [3:0] OpSrl   = 4'd12;
  localparam logic [3:0] OpMerge = 4'd13;
  localparam logic [3:0] OpPack  = 4'd14;
  localparam logic [3:0] OpAdds  = 4'd15;

  // ARITHMETIC
  logic [16:0] sum;
  logic [16:0] difference;
  logic        less_than;
  logic [15:0] saturated_sum;

  assign sum = {a_data[15], a_data} + {b_data[15], b_data};
  assign difference = {a_data[15], a_data} - {b_data[15], b_data};
  assign less_than = difference[16];

  // Two's complement overflow shows as a carry into bit 16 that differs from bit 15.
  always_comb begin
    if (sum[16] == sum[15]) begin
      saturated_sum = sum[15:0];
    end else if (sum[16]) begin
      saturated_sum = 16'h8000;
    end else begin
      saturated_sum = 16'h7fff;
    end
  end

  // CONSTANT SHIFTS
  logic [15:0] shifted_left;
  logic [15:0] shifted_right;
  logic        fill;

  assign fill = (operation == OpSra) & a_data[15];
  assign shifted_left = a_data << shift;
  assign shifted_right = 16'(signed'({fill, a_data}) >>> shift);

  // RESULT SELECT
  logic [15:0] next_result;
  logic        next_valid;

  always_comb begin
    next_valid = a_valid & b_valid;
    case (operation)
      OpPass: begin
        next_result = a_data;
        next_valid = a_valid;
      end
      OpAdd:   next_result = sum[15:0];
      OpSub:   next_result = difference[15:0];
      OpAnd:   next_result = a_data & b_data;
      OpOr:    next_result = a_data | b_data;
      OpXor:   next_result = a_data ^ b_data;
      OpMin:   next_result = less_than ? a_data : b_data;
      OpMax:   next_result = less_than ? b_data : a_data;
      OpCmpLt: next_result = {15'd0, less_than};
      OpCmpEq: next_result = {15'd0, a_data == b_data};
      OpShl: begin
        next_result = shifted_left;
        next_valid = a_valid;
      end
      OpSra, OpSrl: begin
        next_result = shifted_right;
        next_valid = a_valid;
      end
      OpMerge: begin
        next_result = a_valid ? a_data : b_data;
        next_valid = a_valid | b_valid;
      end
      OpPack:  next_result = {a_data[7:0], b_data[7:0]};
      OpAdds:  next_result = saturated_sum;
    endcase
  end

  // RESULT REGISTER
  logic result_clk;

  cgra_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (reset | (step & next_valid)),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge step_clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= next_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    if (reset) begin
      result <= '0;
    end else begin
      result <= next_result;
    end
  end

endmodule
