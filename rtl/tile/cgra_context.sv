// Tile context with its shadow words, active fields and swap delays.
module cgra_context (
  input  logic             clk,
  input  logic             reset,
  input  logic             step,
  input  logic             test_enable,
  input  logic             swap,
  input  logic             cfg_we,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic [24:0][21:0] select,             // one-hot, sinks 0 to 20 and the second link selects
  output logic [5:0][4:0]  read_address,
  output logic [2:0][4:0]  write_address,
  output logic [15:0]      constant_word,
  output logic [1:0][3:0]  alu_operation,
  output logic [1:0][3:0]  alu_shift,
  output logic [4:0]       shifter_shift,
  output logic             shifter_saturate_byte,
  output logic             shifter_mac_source,
  output logic [1:0][7:0]  mac_length,
  output logic [1:0]       mac_load,
  output logic [1:0]       mac_apply,
  output logic [1:0][7:0]  mac_start,
  output logic [3:0][1:0]  memory_mode,
  output logic [3:0][4:0]  memory_base,
  output logic [3:0][4:0]  memory_stride,
  output logic [3:0][4:0]  memory_length,
  output logic [3:0]       memory_apply,
  output logic [3:0][4:0]  memory_apply_base
);

  localparam int Words = 22;
  localparam int Groups = 27;

  function automatic logic [21:0] one_hot(input logic [4:0] code);
    one_hot = '0;
    for (int source = 0; source < 22; source++) begin
      if (code == 5'(source + 1)) begin
        one_hot[source] = 1'b1;
      end
    end
  endfunction

  // SHADOW WORD CLOCKS
  // Shadow writes go on during a stall, so these gates ignore it.
  logic [Words-1:0] shadow_clk;

  for (genvar word = 0; word < Words; word++) begin : g_shadow_gate
    if (word != 14 && word != 15) begin : g_used
      cgra_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | (cfg_we & (cfg_addr == 8'(word)))),
        .test_enable (test_enable),
        .gated_clk   (shadow_clk[word])
      );
    end else begin : g_unused
      assign shadow_clk[word] = 1'b0;
    end
  end

  // SHADOW SELECTS, WORDS 0x00 TO 0x04
  logic [24:0][4:0] shadow_select;

  for (genvar index = 0; index < 25; index++) begin : g_shadow_select
    localparam int Word = index < 6 ? 0 : index < 12 ? 1 : index < 17 ? 2 : index < 21 ? 3 : 4;
    localparam int First = index < 6 ? 0 : index < 12 ? 6 : index < 17 ? 12 : index < 21 ? 17 : 21;
    logic [4:0] field;

    always_ff @(posedge shadow_clk[Word]) begin
      if (reset) begin
        field <= '0;
      end else begin
        field <= cfg_wdata[5 * (index - First) +: 5];
      end
    end

    assign shadow_select[index] = field;
  end

  // SHADOW WORDS 0x05 TO 0x07
  logic [5:0][4:0] shadow_read_address;
  logic [2:0][4:0] shadow_write_address;
  logic [15:0]     shadow_constant;
  logic [1:0][3:0] shadow_alu_operation;
  logic [1:0][3:0] shadow_alu_shift;
  logic [4:0]      shadow_shifter_shift;
  logic            shadow_saturate_byte;
  logic            shadow_mac_source;

  always_ff @(posedge shadow_clk[5]) begin
    if (reset) begin
      shadow_read_address <= '0;
    end else begin
      shadow_read_address <= cfg_wdata[29:0];
    end
  end

  always_ff @(posedge shadow_clk[6]) begin
    if (reset) begin
      shadow_write_address <= '0;
      shadow_constant <= '0;
    end else begin
      shadow_write_address <= cfg_wdata[14:0];
      shadow_constant <= cfg_wdata[31:16];
    end
  end

  always_ff @(posedge shadow_clk[7]) begin
    if (reset) begin
      shadow_alu_operation <= '0;
      shadow_alu_shift <= '0;
      shadow_shifter_shift <= '0;
      shadow_saturate_byte <= 1'b0;
      shadow_mac_source <= 1'b0;
    end else begin
      shadow_alu_operation[0] <= cfg_wdata[3:0];
      shadow_alu_shift[0] <= cfg_wdata[7:4];
      shadow_alu_operation[1] <= cfg_wdata[11:8];
      shadow_alu_shift[1] <= cfg_wdata[15:12];
      shadow_shifter_shift <= cfg_wdata[20:16];
      shadow_saturate_byte <= cfg_wdata[21];
      shadow_mac_source <= cfg_wdata[22];
    end
  end

  // SHADOW MAC WORDS 0x08 AND 0x09
  logic [1:0][7:0] shadow_mac_length;
  logic [1:0]      shadow_mac_load;

  for (genvar mac = 0; mac < 2; mac++) begin : g_shadow_mac
    logic [7:0] length;
    logic [7:0] start;
    logic       load;

    always_ff @(posedge shadow_clk[8 + mac]) begin
      if (reset) begin
        length <= '0;
        start <= '0;
        load <= 1'b0;
      end else begin
        length <= cfg_wdata[7:0];
        start <= cfg_wdata[15:8];
        load <= cfg_wdata[16];
      end
    end

    assign shadow_mac_length[mac] = length;
    assign mac_start[mac] = start;
    assign shadow_mac_load[mac] = load;
  end

  // SHADOW MEMORY PORT WORDS 0x0A TO 0x0D
  logic [3:0][1:0] shadow_memory_mode;
  logic [3:0][4:0] shadow_memory_stride;
  logic [3:0][4:0] shadow_memory_length;

  for (genvar port = 0; port < 4; port++) begin : g_shadow_memory
    logic [1:0] mode;
    logic [4:0] base;
    logic [4:0] stride;
    logic [4:0] length;

    always_ff @(posedge shadow_clk[10 + port]) begin
      if (reset) begin
        mode <= '0;
        base <= '0;
        stride <= '0;
        length <= '0;
      end else begin
        mode <= cfg_wdata[1:0];
        base <= cfg_wdata[6:2];
        stride <= cfg_wdata[11:7];
        length <= cfg_wdata[16:12];
      end
    end

    assign shadow_memory_mode[port] = mode;
    assign memory_apply_base[port] = base;
    assign shadow_memory_stride[port] = stride;
    assign shadow_memory_length[port] = length;
  end

  // SHADOW SWAP DELAYS, WORDS 0x10 TO 0x15
  logic [Groups-1:0][5:0] delay;

  for (genvar group = 0; group < Groups; group++) begin : g_delay
    logic [5:0] field;

    always_ff @(posedge shadow_clk[16 + group / 5]) begin
      if (reset) begin
        field <= '0;
      end else begin
        field <= cfg_wdata[6 * (group % 5) +: 6];
      end
    end

    assign delay[group] = field;
  end

  // SWAP COUNTER
  logic       running;
  logic [5:0] count;
  logic       counter_clk;

  cgra_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (reset | (step & (swap | running))),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  // A swap restarts the count, so groups still waiting on an earlier swap are skipped.
  always_ff @(posedge counter_clk) begin
    if (reset) begin
      running <= 1'b0;
      count <= '0;
    end else if (swap) begin
      running <= 1'b1;
      count <= 6'd1;
    end else begin
      running <= count != 6'd63;
      count <= count + 6'd1;
    end
  end

  // GROUP APPLY
  logic [5:0]        due_count;
  logic [Groups-1:0] apply;
  logic [Groups-1:0] active_clk;

  assign due_count = swap ? 6'd0 : count;

  for (genvar group = 0; group < Groups; group++) begin : g_apply
    assign apply[group] = step & (swap | running) & (delay[group] == due_count);

    cgra_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | apply[group]),
      .test_enable (test_enable),
      .gated_clk   (active_clk[group])
    );
  end

  assign mac_apply = apply[1:0];
  assign memory_apply = apply[8:5];

  // ACTIVE SELECTS
  // Selects are decoded on the way in, so the crossbar sees one-hot registers and no decoder.
  for (genvar index = 0; index < 25; index++) begin : g_active_select
    localparam int Group = index < 10 ? index / 2 : index - 5;
    logic [21:0] field;

    always_ff @(posedge active_clk[Group]) begin
      if (reset) begin
        field <= '0;
      end else begin
        field <= one_hot(shadow_select[index]);
      end
    end

    assign select[index] = field;
  end

  // ACTIVE MAC FIELDS, GROUPS 0 AND 1
  for (genvar mac = 0; mac < 2; mac++) begin : g_active_mac
    logic [7:0] length;
    logic       load;

    always_ff @(posedge active_clk[mac]) begin
      if (reset) begin
        length <= '0;
        load <= 1'b0;
      end else begin
        length <= shadow_mac_length[mac];
        load <= shadow_mac_load[mac];
      end
    end

    assign mac_length[mac] = length;
    assign mac_load[mac] = load;
  end

  // ACTIVE ALU FIELDS, GROUPS 2 AND 3
  for (genvar alu = 0; alu < 2; alu++) begin : g_active_alu
    logic [3:0] operation;
    logic [3:0] shift;

    always_ff @(posedge active_clk[2 + alu]) begin
      if (reset) begin
        operation <= '0;
        shift <= '0;
      end else begin
        operation <= shadow_alu_operation[alu];
        shift <= shadow_alu_shift[alu];
      end
    end

    assign alu_operation[alu] = operation;
    assign alu_shift[alu] = shift;
  end

  // ACTIVE SHIFTER FIELDS, GROUP 4
  always_ff @(posedge active_clk[4]) begin
    if (reset) begin
      shifter_shift <= '0;
      shifter_saturate_byte <= 1'b0;
      shifter_mac_source <= 1'b0;
    end else begin
      shifter_shift <= shadow_shifter_shift;
      shifter_saturate_byte <= shadow_saturate_byte;
      shifter_mac_source <= shadow_mac_source;
    end
  end

  // ACTIVE MEMORY PORT FIELDS, GROUPS 5 TO 8
  for (genvar port = 0; port < 4; port++) begin : g_active_memory
    logic [1:0] mode;
    logic [4:0] base;
    logic [4:0] stride;
    logic [4:0] length;

    always_ff @(posedge active_clk[5 + port]) begin
      if (reset) begin
        mode <= '0;
        base <= '0;
        stride <= '0;
        length <= '0;
      end else begin
        mode <= shadow_memory_mode[port];
        base <= memory_apply_base[port];
        stride <= shadow_memory_stride[port];
        length <= shadow_memory_length[port];
      end
    end

    assign memory_mode[port] = mode;
    assign memory_base[port] = base;
    assign memory_stride[port] = stride;
    assign memory_length[port] = length;
  end

  // ACTIVE REGISTER WRITE ADDRESSES, GROUPS 9 TO 11
  for (genvar port = 0; port < 3; port++) begin : g_active_write
    logic [4:0] address;

    always_ff @(posedge active_clk[9 + port]) begin
      if (reset) begin
        address <= '0;
      end else begin
        address <= shadow_write_address[port];
      end
    end

    assign write_address[port] = address;
  end

  // ACTIVE REGISTER READ ADDRESSES, GROUPS 20 TO 25
  for (genvar port = 0; port < 6; port++) begin : g_active_read
    logic [4:0] address;

    always_ff @(posedge active_clk[20 + port]) begin
      if (reset) begin
        address <= '0;
      end else begin
        address <= shadow_read_address[port];
      end
    end

    assign read_address[port] = address;
  end

  // ACTIVE CONSTANT, GROUP 26
  always_ff @(posedge active_clk[26]) begin
    if (reset) begin
      constant_word <= '0;
    end else begin
      constant_word <= shadow_constant;
    end
  end

endmodule
