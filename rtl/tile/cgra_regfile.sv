// Register file with six combinational read ports and three registered write ports.
module cgra_regfile #(
  parameter int RF_DEPTH = 24
) (
  input  logic             clk,
  input  logic             step_clk,
  input  logic             reset,
  input  logic             step,
  input  logic             test_enable,
  input  logic [5:0][4:0]  read_address,
  output logic [5:0][15:0] read_data,
  input  logic [2:0][15:0] write_operand_data,
  input  logic [2:0]       write_operand_valid,
  input  logic [2:0][4:0]  write_address
);

  // WRITE REGISTERS
  logic [2:0]       write_valid;
  logic [2:0][4:0]  write_address_reg;
  logic [2:0][15:0] write_data;

  for (genvar port = 0; port < 3; port++) begin : g_write
    logic        write_clk;
    logic        valid_reg;
    logic [4:0]  address_reg;
    logic [15:0] data_reg;

    cgra_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (reset | (step & write_operand_valid[port])),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (reset) begin
        address_reg <= '0;
        data_reg <= '0;
      end else begin
        address_reg <= write_address[port];
        data_reg <= write_operand_data[port];
      end
    end

    always_ff @(posedge step_clk) begin
      if (reset) begin
        valid_reg <= 1'b0;
      end else begin
        valid_reg <= write_operand_valid[port];
      end
    end

    assign write_valid[port] = valid_reg;
    assign write_address_reg[port] = address_reg;
    assign write_data[port] = data_reg;
  end

  // ENTRIES
  // Entries from RF_DEPTH up are tied to zero, since a read of those addresses returns 0.
  logic [31:0][15:0] entries;

  for (genvar index = 0; index < 32; index++) begin : g_entry
    if (index < RF_DEPTH) begin : g_stored
      logic [2:0]  hit;
      logic        entry_clk;
      logic [15:0] entry;

      for (genvar port = 0; port < 3; port++) begin : g_hit
        assign hit[port] = write_valid[port] & (write_address_reg[port] == 5'(index));
      end

      cgra_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (step & (|hit)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      // The lowest port number wins a collision on one entry.
      always_ff @(posedge entry_clk) begin
        if (hit[0]) begin
          entry <= write_data[0];
        end else if (hit[1]) begin
          entry <= write_data[1];
        end else begin
          entry <= write_data[2];
        end
      end

      assign entries[index] = entry;
    end else begin : g_empty
      assign entries[index] = '0;
    end
  end

  // READ PORTS
  for (genvar port = 0; port < 6; port++) begin : g_read
    assign read_data[port] = entries[read_address[port]];
  end

endmodule
