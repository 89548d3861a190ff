// Two-port 32 x 16 flop array in which port A wins a write collision.
module cgra_data_mem (
  input  logic            clk,
  input  logic            test_enable,
  input  logic [1:0]      write_enable,
  input  logic [1:0][4:0] write_address,
  input  logic [1:0][15:0] write_data,
  input  logic [1:0][4:0] read_address,
  output logic [1:0][15:0] read_data
);

  logic [31:0][15:0] words;

  // One clock gate per word stands in for the write multiplexer of a flop array.
  for (genvar index = 0; index < 32; index++) begin : g_word
    logic hit_a;
    logic hit_b;
    logic word_clk;
    logic [15:0] word;

    assign hit_a = write_enable[0] & (write_address[0] == 5'(index));
    assign hit_b = write_enable[1] & (write_address[1] == 5'(index));

    cgra_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (hit_a | hit_b),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= hit_a ? write_data[0] : write_data[1];
    end

    assign words[index] = word;
  end

  assign read_data[0] = words[read_address[0]];
  assign read_data[1] = words[read_address[1]];

endmodule
