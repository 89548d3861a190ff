// Medlar-CGRA tile, with its units, register file and link ports around one operand crossbar.
module cgra_tile #(
  parameter int RF_DEPTH = 24
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [15:0] link_n_in_data,
  input  logic        link_n_in_valid,
  output logic [15:0] link_n_out_data,
  output logic        link_n_out_valid,
  input  logic [15:0] link_e_in_data,
  input  logic        link_e_in_valid,
  output logic [15:0] link_e_out_data,
  output logic        link_e_out_valid,
  input  logic [15:0] link_s_in_data,
  input  logic        link_s_in_valid,
  output logic [15:0] link_s_out_data,
  output logic        link_s_out_valid,
  input  logic [15:0] link_w_in_data,
  input  logic        link_w_in_valid,
  output logic [15:0] link_w_out_data,
  output logic        link_w_out_valid,
  input  logic        stall,
  input  logic        swap,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // CROSSBAR SOURCES
  localparam int SourceLink = 0;      // n, e, s, w
  localparam int SourceRead = 4;      // read ports 0 to 5
  localparam int SourceAlu = 10;
  localparam int SourceMac = 12;      // MAC 0 low, high, MAC 1 low, high
  localparam int SourceShifter = 16;
  localparam int SourceMemory = 17;   // 0A, 0B, 1A, 1B
  localparam int SourceConstant = 21;

  // CROSSBAR SINKS
  localparam int SinkMac = 0;         // MAC 0 a, b, MAC 1 a, b
  localparam int SinkAlu = 4;         // ALU 0 a, b, ALU 1 a, b
  localparam int SinkShifter = 8;     // low, high
  localparam int SinkMemory = 10;     // 0A, 0B, 1A, 1B
  localparam int SinkWrite = 14;      // write ports 0 to 2
  localparam int SinkLink = 17;       // n, e, s, w

  // EDGE REGISTERS
  logic        reset;
  logic        stall_reg;
  logic        swap_reg;
  logic        cfg_we_reg;
  logic [7:0]  cfg_addr_reg;
  logic [31:0] cfg_wdata_reg;
  logic        step;

  // These load in every cycle and take no reset, because reset dominates every use of them.
  always_ff @(posedge core_clk) begin
    reset <= ~rst_n;
    stall_reg <= stall;
    swap_reg <= swap;
    cfg_we_reg <= cfg_we;
    cfg_addr_reg <= cfg_addr;
    cfg_wdata_reg <= cfg_wdata;
  end

  // No step during reset, so a write still held in a write register never reaches storage.
  assign step = ~stall_reg & ~reset;

  // STEP CLOCK
  // Valid bits and other registers that load in every step share this gate.
  logic step_clk;

  cgra_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (reset | step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // CONTEXT
  logic [24:0][21:0] select;
  logic [5:0][4:0]   read_address;
  logic [2:0][4:0]   write_address;
  logic [15:0]       constant_word;
  logic [1:0][3:0]   alu_operation;
  logic [1:0][3:0]   alu_shift;
  logic [4:0]        shifter_shift;
  logic              shifter_saturate_byte;
  logic              shifter_mac_source;
  logic [1:0][7:0]   mac_length;
  logic [1:0]        mac_load;
  logic [1:0]        mac_apply;
  logic [1:0][7:0]   mac_start;
  logic [3:0][1:0]   memory_mode;
  logic [3:0][4:0]   memory_base;
  logic [3:0][4:0]   memory_stride;
  logic [3:0][4:0]   memory_length;
  logic [3:0]        memory_apply;
  logic [3:0][4:0]   memory_apply_base;

  cgra_context u_context (
    .clk                   (core_clk),
    .reset                 (reset),
    .step                  (step),
    .test_enable           (scan_en),
    .swap                  (swap_reg),
    .cfg_we                (cfg_we_reg),
    .cfg_addr              (cfg_addr_reg),
    .cfg_wdata             (cfg_wdata_reg),
    .select                (select),
    .read_address          (read_address),
    .write_address         (write_address),
    .constant_word         (constant_word),
    .alu_operation         (alu_operation),
    .alu_shift             (alu_shift),
    .shifter_shift         (shifter_shift),
    .shifter_saturate_byte (shifter_saturate_byte),
    .shifter_mac_source    (shifter_mac_source),
    .mac_length            (mac_length),
    .mac_load              (mac_load),
    .mac_apply             (mac_apply),
    .mac_start             (mac_start),
    .memory_mode           (memory_mode),
    .memory_base           (memory_base),
    .memory_stride         (memory_stride),
    .memory_length         (memory_length),
    .memory_apply          (memory_apply),
    .memory_apply_base     (memory_apply_base)
  );

  // CROSSBAR
  logic [21:0][15:0] source_data;
  logic [21:0]       source_valid;
  logic [20:0][15:0] sink_data;
  logic [20:0]       sink_valid;

  cgra_crossbar u_crossbar (
    .source_data  (source_data),
    .source_valid (source_valid),
    .select       (select),
    .sink_data    (sink_data),
    .sink_valid   (sink_valid)
  );

  // LINK REGISTERS
  logic [3:0][15:0] link_in_data;
  logic [3:0]       link_in_valid;
  logic [3:0][15:0] link_out_data;
  logic [3:0]       link_out_valid;

  assign link_in_data = {link_w_in_data, link_s_in_data, link_e_in_data, link_n_in_data};
  assign link_in_valid = {link_w_in_valid, link_s_in_valid, link_e_in_valid, link_n_in_valid};

  for (genvar link = 0; link < 4; link++) begin : g_link
    cgra_link_register u_in (
      .clk         (core_clk),
      .step_clk    (step_clk),
      .reset       (reset),
      .step        (step),
      .test_enable (scan_en),
      .in_data     (link_in_data[link]),
      .in_valid    (link_in_valid[link]),
      .out_data    (source_data[SourceLink + link]),
      .out_valid   (source_valid[SourceLink + link])
    );

    cgra_link_register u_out (
      .clk         (core_clk),
      .step_clk    (step_clk),
      .reset       (reset),
      .step        (step),
      .test_enable (scan_en),
      .in_data     (sink_data[SinkLink + link]),
      .in_valid    (sink_valid[SinkLink + link]),
      .out_data    (link_out_data[link]),
      .out_valid   (link_out_valid[link])
    );
  end

  assign link_n_out_data = link_out_data[0];
  assign link_e_out_data = link_out_data[1];
  assign link_s_out_data = link_out_data[2];
  assign link_w_out_data = link_out_data[3];
  assign link_n_out_valid = link_out_valid[0];
  assign link_e_out_valid = link_out_valid[1];
  assign link_s_out_valid = link_out_valid[2];
  assign link_w_out_valid = link_out_valid[3];

  // REGISTER FILE
  cgra_regfile #(
    .RF_DEPTH (RF_DEPTH)
  ) u_regfile (
    .clk                 (core_clk),
    .step_clk            (step_clk),
    .reset               (reset),
    .step                (step),
    .test_enable         (scan_en),
    .read_address        (read_address),
    .read_data           (source_data[SourceRead +: 6]),
    .write_operand_data  (sink_data[SinkWrite +: 3]),
    .write_operand_valid (sink_valid[SinkWrite +: 3]),
    .write_address       (write_address)
  );

  assign source_valid[SourceRead +: 6] = '1;

  // ALUS
  for (genvar alu = 0; alu < 2; alu++) begin : g_alu
    cgra_alu u_alu (
      .clk          (core_clk),
      .step_clk     (step_clk),
      .reset        (reset),
      .step         (step),
      .test_enable  (scan_en),
      .a_data       (sink_data[SinkAlu + 2 * alu]),
      .a_valid      (sink_valid[SinkAlu + 2 * alu]),
      .b_data       (sink_data[SinkAlu + 2 * alu + 1]),
      .b_valid      (sink_valid[SinkAlu + 2 * alu + 1]),
      .operation    (alu_operation[alu]),
      .shift        (alu_shift[alu]),
      .result       (source_data[SourceAlu + alu]),
      .result_valid (source_valid[SourceAlu + alu])
    );
  end

  // MACS
  logic [1:0][31:0] accumulator;
  logic [1:0]       accumulator_valid;

  for (genvar mac = 0; mac < 2; mac++) begin : g_mac
    cgra_mac u_mac (
      .clk               (core_clk),
      .step_clk          (step_clk),
      .reset             (reset),
      .step              (step),
      .test_enable       (scan_en),
      .a_data            (sink_data[SinkMac + 2 * mac]),
      .a_valid           (sink_valid[SinkMac + 2 * mac]),
      .b_data            (sink_data[SinkMac + 2 * mac + 1]),
      .b_valid           (sink_valid[SinkMac + 2 * mac + 1]),
      .length            (mac_length[mac]),
      .load              (mac_load[mac]),
      .apply             (mac_apply[mac]),
      .start             (mac_start[mac]),
      .accumulator       (accumulator[mac]),
      .accumulator_valid (accumulator_valid[mac])
    );

    assign source_data[SourceMac + 2 * mac] = accumulator[mac][15:0];
    assign source_data[SourceMac + 2 * mac + 1] = accumulator[mac][31:16];
    assign source_valid[SourceMac + 2 * mac] = accumulator_valid[mac];
    assign source_valid[SourceMac + 2 * mac + 1] = accumulator_valid[mac];
  end

  // SHIFTER
  cgra_shifter u_shifter (
    .clk            (core_clk),
    .step_clk       (step_clk),
    .reset          (reset),
    .step           (step),
    .test_enable    (scan_en),
    .low_data       (sink_data[SinkShifter]),
    .low_valid      (sink_valid[SinkShifter]),
    .high_data      (sink_data[SinkShifter + 1]),
    .high_valid     (sink_valid[SinkShifter + 1]),
    .mac0_data      (accumulator[0]),
    .mac0_valid     (accumulator_valid[0]),
    .mac1_data      (accumulator[1]),
    .mac1_valid     (accumulator_valid[1]),
    .shift          (shifter_shift),
    .saturate_byte  (shifter_saturate_byte),
    .mac_source     (shifter_mac_source),
    .result         (source_data[SourceShifter]),
    .result_valid   (source_valid[SourceShifter])
  );

  // DATA MEMORIES
  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    cgra_memory u_memory (
      .clk           (core_clk),
      .step_clk      (step_clk),
      .reset         (reset),
      .step          (step),
      .test_enable   (scan_en),
      .operand_data  (sink_data[SinkMemory + 2 * memory +: 2]),
      .operand_valid (sink_valid[SinkMemory + 2 * memory +: 2]),
      .mode          (memory_mode[2 * memory +: 2]),
      .base          (memory_base[2 * memory +: 2]),
      .stride        (memory_stride[2 * memory +: 2]),
      .length        (memory_length[2 * memory +: 2]),
      .apply         (memory_apply[2 * memory +: 2]),
      .apply_base    (memory_apply_base[2 * memory +: 2]),
      .read_data     (source_data[SourceMemory + 2 * memory +: 2]),
      .read_valid    (source_valid[SourceMemory + 2 * memory +: 2])
    );
  end

  // CONSTANT
  assign source_data[SourceConstant] = constant_word;
  assign source_valid[SourceConstant] = 1'b1;

  // SCAN
  // The chains are stitched after synthesis, which drives these outputs then.
  assign scan_out = '0;

endmodule
