// Data memory with ports A and B, each with its address generator, write register and read register.
module cgra_memory (
  input  logic             clk,
  input  logic             step_clk,
  input  logic             reset,
  input  logic             step,
  input  logic             test_enable,
  input  logic [1:0][15:0] operand_data,   // write sinks of ports A and B
  input  logic [1:0]       operand_valid,
  input  logic [1:0][1:0]  mode,
  input  logic [1:0][4:0]  base,
  input  logic [1:0][4:0]  stride,
  input  logic [1:0][4:0]  length,
  input  logic [1:0]       apply,
  input  logic [1:0][4:0]  apply_base,
  output logic [1:0][15:0] read_data,
  output logic [1:0]       read_valid
);

  localparam logic [1:0] ModeRead = 2'd1;
  localparam logic [1:0] ModeWrite = 2'd2;

  logic [1:0][4:0]  pointer;
  logic [1:0]       write_valid;
  logic [1:0][4:0]  write_address;
  logic [1:0][15:0] write_data;
  logic [1:0][15:0] array_data;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic reading;
    logic writing;
    logic        write_clk;
    logic        read_clk;
    logic [15:0] data_reg;
    logic [4:0]  address_reg;
    logic [15:0] read_reg;
    logic        write_valid_reg;
    logic        read_valid_reg;

    assign reading = mode[port] == ModeRead;
    assign writing = (mode[port] == ModeWrite) & operand_valid[port];

    cgra_address_generator u_address (
      .clk         (clk),
      .reset       (reset),
      .step        (step),
      .test_enable (test_enable),
      .advance     (reading | writing),
      .apply       (apply[port]),
      .apply_base  (apply_base[port]),
      .base        (base[port]),
      .stride      (stride[port]),
      .length      (length[port]),
      .pointer     (pointer[port])
    );

    // WRITE REGISTER
    cgra_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (reset | (step & writing)),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (reset) begin
        data_reg <= '0;
        address_reg <= '0;
      end else begin
        data_reg <= operand_data[port];
        address_reg <= pointer[port];
      end
    end

    // READ REGISTER
    cgra_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (reset | (step & reading)),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (reset) begin
        read_reg <= '0;
      end else begin
        read_reg <= array_data[port];
      end
    end

    always_ff @(posedge step_clk) begin
      if (reset) begin
        write_valid_reg <= 1'b0;
        read_valid_reg <= 1'b0;
      end else begin
        write_valid_reg <= writing;
        read_valid_reg <= reading;
      end
    end

    assign write_data[port] = data_reg;
    assign write_address[port] = address_reg;
    assign write_valid[port] = write_valid_reg;
    assign read_data[port] = read_reg;
    assign read_valid[port] = read_valid_reg;
  end

  // ARRAY
  cgra_data_mem u_array (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (write_valid & {2{step}}),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (pointer),
    .read_data     (array_data)
  );

endmodule
