// Behavioral reference model of one array tile.
module model_tile #(
  parameter int RF_DEPTH = 24
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [3:0][15:0] link_in_data,      // index 0 to 3: n, e, s, w
  input  logic [3:0]       link_in_valid,
  input  logic [3:0][31:0] link_in_context,
  output logic [3:0][15:0] link_out_data,
  output logic [3:0]       link_out_valid,
  output logic [3:0][31:0] link_out_context,
  input  logic             stall,
  input  logic             swap,
  input  logic             cfg_we,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic [31:0]      resteer_count,
  output logic [31:0]      mac_pairs
);

  localparam int SOURCES = 32;
  localparam int SINKS = 21;
  localparam int GROUPS = 27;
  localparam int CONTEXT_WORDS = 14;  // shadow words 0x00 to 0x0D
  localparam int DELAY_WORDS = 6;     // shadow words 0x10 to 0x15

  // crossbar source codes
  localparam int SOURCE_LINK = 1;
  localparam int SOURCE_READ = 5;
  localparam int SOURCE_ALU = 11;
  localparam int SOURCE_MAC = 13;
  localparam int SOURCE_SHIFTER = 17;
  localparam int SOURCE_MEMORY = 18;
  localparam int SOURCE_CONSTANT = 22;

  // crossbar sink numbers
  localparam int SINK_MAC = 0;
  localparam int SINK_ALU = 4;
  localparam int SINK_SHIFTER = 8;
  localparam int SINK_MEMORY = 10;
  localparam int SINK_WRITE = 14;
  localparam int SINK_LINK = 17;

  // field groups
  localparam int GROUP_MAC = 0;
  localparam int GROUP_ALU = 2;
  localparam int GROUP_SHIFTER = 4;
  localparam int GROUP_MEMORY = 5;
  localparam int GROUP_WRITE = 9;
  localparam int GROUP_LINK = 12;
  localparam int GROUP_SECOND = 16;
  localparam int GROUP_READ = 20;
  localparam int GROUP_CONSTANT = 26;

  // EDGE REGISTERS

  logic        reset_q;
  logic        stall_q;
  logic        swap_q;
  logic        cfg_we_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        step;

  always_ff @(posedge core_clk) begin
    reset_q <= !rst_n;
    stall_q <= stall;
    swap_q <= swap;
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  assign step = !reset_q && !stall_q;

  // CONTEXT REGISTERS

  logic [31:0] shadow_context [CONTEXT_WORDS];
  logic [31:0] shadow_delay [DELAY_WORDS];
  logic [31:0] active [CONTEXT_WORDS];
  logic [31:0] apply_mask [CONTEXT_WORDS];
  logic [GROUPS-1:0] apply;
  logic [5:0]  delay [GROUPS];
  logic [5:0]  swap_counter;
  logic        swap_running;
  logic [31:0] group_context [GROUPS];  // swaps applied to each group since reset

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      delay[group] = shadow_delay[group / 5][6 * (group % 5) +: 6];
    end
  end

  always_comb begin
    apply = '0;
    if (step) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (swap_q) begin
          apply[group] = (delay[group] == 6'd0);
        end else if (swap_running) begin
          apply[group] = (delay[group] == swap_counter);
        end
      end
    end
  end

  // bits of each context word that belong to the applied groups
  always_comb begin
    apply_mask[0] = {2'b00, {5{apply[2]}}, {5{apply[2]}}, {5{apply[1]}}, {5{apply[1]}}, {5{apply[0]}}, {5{apply[0]}}};
    apply_mask[1] = {2'b00, {5{apply[6]}}, {5{apply[5]}}, {5{apply[4]}}, {5{apply[4]}}, {5{apply[3]}}, {5{apply[3]}}};
    apply_mask[2] = {7'd0, {5{apply[11]}}, {5{apply[10]}}, {5{apply[9]}}, {5{apply[8]}}, {5{apply[7]}}};
    apply_mask[3] = {12'd0, {5{apply[15]}}, {5{apply[14]}}, {5{apply[13]}}, {5{apply[12]}}};
    apply_mask[4] = {12'd0, {5{apply[19]}}, {5{apply[18]}}, {5{apply[17]}}, {5{apply[16]}}};
    apply_mask[5] = {2'b00, {5{apply[25]}}, {5{apply[24]}}, {5{apply[23]}}, {5{apply[22]}}, {5{apply[21]}}, {5{apply[20]}}};
    apply_mask[6] = {{16{apply[26]}}, 1'b0, {5{apply[11]}}, {5{apply[10]}}, {5{apply[9]}}};
    apply_mask[7] = {9'd0, {7{apply[4]}}, {8{apply[3]}}, {8{apply[2]}}};
    apply_mask[8] = {15'd0, {17{apply[0]}}};
    apply_mask[9] = {15'd0, {17{apply[1]}}};
    apply_mask[10] = {15'd0, {17{apply[5]}}};
    apply_mask[11] = {15'd0, {17{apply[6]}}};
    apply_mask[12] = {15'd0, {17{apply[7]}}};
    apply_mask[13] = {15'd0, {17{apply[8]}}};
  end

  // A group copy and a shadow write at one edge: the copy reads the old
  // shadow word, because both are nonblocking updates of this block.
  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      for (int word = 0; word < CONTEXT_WORDS; word++) begin
        shadow_context[word] <= '0;
        active[word] <= '0;
      end
      for (int word = 0; word < DELAY_WORDS; word++) begin
        shadow_delay[word] <= '0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        group_context[group] <= '0;
      end
      swap_counter <= '0;
      swap_running <= 1'b0;
    end else begin
      for (int word = 0; word < CONTEXT_WORDS; word++) begin
        active[word] <= (active[word] & ~apply_mask[word]) | (shadow_context[word] & apply_mask[word]);
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (apply[group]) begin
          group_context[group] <= group_context[group] + 32'd1;
        end
      end

      if (step) begin
        if (swap_q) begin
          swap_counter <= 6'd1;
          swap_running <= 1'b1;
        end else if (swap_running) begin
          if (swap_counter == 6'd63) begin
            swap_running <= 1'b0;
          end else begin
            swap_counter <= swap_counter + 6'd1;
          end
        end
      end

      if (cfg_we_q) begin
        if (cfg_addr_q < 8'h0E) begin
          shadow_context[cfg_addr_q[3:0]] <= cfg_wdata_q;
        end else if (cfg_addr_q >= 8'h10 && cfg_addr_q <= 8'h15) begin
          shadow_delay[cfg_addr_q[2:0]] <= cfg_wdata_q;
        end
      end
    end
  end

  // ACTIVE FIELDS

  logic [4:0]  select [SINKS];
  logic [4:0]  second_select [4];
  logic [4:0]  read_address [6];
  logic [4:0]  write_address [3];
  logic [15:0] constant_word;
  logic [3:0]  alu_operation [2];
  logic [3:0]  alu_amount [2];
  logic [4:0]  shifter_amount;
  logic        shifter_sat8;
  logic        shifter_source;
  logic [7:0]  mac_length [2];
  logic        mac_load [2];
  logic [7:0]  mac_start [2];     // from the shadow, loaded when the group is applied
  logic [1:0]  memory_mode [4];   // ports 0A, 0B, 1A, 1B
  logic [4:0]  memory_base [4];
  logic [4:0]  memory_stride [4];
  logic [4:0]  memory_length [4];
  logic [4:0]  memory_next_base [4];

  always_comb begin
    for (int sink = 0; sink < SINK_LINK; sink++) begin
      select[sink] = active[sink / 6][5 * (sink % 6) +: 5];
    end
    for (int direction = 0; direction < 4; direction++) begin
      select[SINK_LINK + direction] = active[3][5 * direction +: 5];
      second_select[direction] = active[4][5 * direction +: 5];
    end
    for (int port = 0; port < 6; port++) begin
      read_address[port] = active[5][5 * port +: 5];
    end
    for (int port = 0; port < 3; port++) begin
      write_address[port] = active[6][5 * port +: 5];
    end
    constant_word = active[6][31:16];
    alu_operation[0] = active[7][3:0];
    alu_amount[0] = active[7][7:4];
    alu_operation[1] = active[7][11:8];
    alu_amount[1] = active[7][15:12];
    shifter_amount = active[7][20:16];
    shifter_sat8 = active[7][21];
    shifter_source = active[7][22];
    for (int unit = 0; unit < 2; unit++) begin
      mac_length[unit] = active[8 + unit][7:0];
      mac_load[unit] = active[8 + unit][16];
      mac_start[unit] = shadow_context[8 + unit][15:8];
    end
    for (int port = 0; port < 4; port++) begin
      memory_mode[port] = active[10 + port][1:0];
      memory_base[port] = active[10 + port][6:2];
      memory_stride[port] = active[10 + port][11:7];
      memory_length[port] = active[10 + port][16:12];
      memory_next_base[port] = shadow_context[10 + port][6:2];
    end
  end

  // DATAPATH STATE

  logic [15:0] link_in_q_data [4];
  logic        link_in_q_valid [4];
  logic [31:0] link_in_q_context [4];

  logic [15:0] alu_result [2];
  logic        alu_valid [2];
  logic [31:0] alu_context [2];

  logic [7:0]  mac_count [2];
  logic [15:0] mac_a [2];
  logic [15:0] mac_b [2];
  logic        mac_pair_valid [2];
  logic        mac_first [2];
  logic        mac_last [2];
  logic        mac_pair_load [2];
  logic [31:0] mac_pair_context [2];
  logic [31:0] accumulator [2];
  logic        accumulator_valid [2];
  logic [31:0] accumulator_context [2];

  logic [31:0] shifter_operand;
  logic        shifter_operand_valid;
  logic [4:0]  shifter_operand_amount;
  logic        shifter_operand_sat8;
  logic [31:0] shifter_operand_context;
  logic [15:0] shifter_result;
  logic        shifter_valid;
  logic [31:0] shifter_context;

  logic [15:0] memory_array [2][32];
  logic [4:0]  memory_pointer [4];
  logic [4:0]  memory_count [4];
  logic [15:0] memory_read_data [4];
  logic        memory_read_valid [4];
  logic [31:0] memory_read_context [4];
  logic [15:0] memory_write_data [4];
  logic        memory_write_valid [4];
  logic [4:0]  memory_write_pointer [4];

  // Entries at RF_DEPTH and above exist only to keep the indexing simple;
  // they are never written and never read.
  logic [15:0] register_file [32];
  logic [15:0] register_write_data [3];
  logic        register_write_valid [3];
  logic [4:0]  register_write_address [3];

  // The arrays are not reset. They start at 0 here, and only written
  // entries are compared.
  initial begin
    for (int memory = 0; memory < 2; memory++) begin
      for (int entry = 0; entry < 32; entry++) begin
        memory_array[memory][entry] = '0;
      end
    end
    for (int entry = 0; entry < 32; entry++) begin
      register_file[entry] = '0;
    end
  end

  // CROSSBAR

  logic [15:0] source_data [SOURCES];
  logic        source_valid [SOURCES];
  logic [31:0] source_context [SOURCES];
  logic [15:0] operand_data [SINKS];
  logic        operand_valid [SINKS];
  logic [31:0] operand_context [SINKS];
  logic [15:0] second_data [4];
  logic        second_valid [4];
  logic [31:0] second_context [4];

  always_comb begin
    for (int code = 0; code < SOURCES; code++) begin
      source_data[code] = '0;
      source_valid[code] = 1'b0;
      source_context[code] = '0;
    end

    for (int direction = 0; direction < 4; direction++) begin
      source_data[SOURCE_LINK + direction] = link_in_q_data[direction];
      source_valid[SOURCE_LINK + direction] = link_in_q_valid[direction];
      source_context[SOURCE_LINK + direction] = link_in_q_context[direction];
    end

    for (int port = 0; port < 6; port++) begin
      if (int'(read_address[port]) < RF_DEPTH) begin
        source_data[SOURCE_READ + port] = register_file[read_address[port]];
      end
      source_valid[SOURCE_READ + port] = 1'b1;
      source_context[SOURCE_READ + port] = group_context[GROUP_READ + port];
    end

    for (int unit = 0; unit < 2; unit++) begin
      source_data[SOURCE_ALU + unit] = alu_result[unit];
      source_valid[SOURCE_ALU + unit] = alu_valid[unit];
      source_context[SOURCE_ALU + unit] = alu_context[unit];
      source_data[SOURCE_MAC + 2 * unit] = accumulator[unit][15:0];
      source_data[SOURCE_MAC + 2 * unit + 1] = accumulator[unit][31:16];
      source_valid[SOURCE_MAC + 2 * unit] = accumulator_valid[unit];
      source_valid[SOURCE_MAC + 2 * unit + 1] = accumulator_valid[unit];
      source_context[SOURCE_MAC + 2 * unit] = accumulator_context[unit];
      source_context[SOURCE_MAC + 2 * unit + 1] = accumulator_context[unit];
    end

    source_data[SOURCE_SHIFTER] = shifter_result;
    source_valid[SOURCE_SHIFTER] = shifter_valid;
    source_context[SOURCE_SHIFTER] = shifter_context;

    for (int port = 0; port < 4; port++) begin
      source_data[SOURCE_MEMORY + port] = memory_read_data[port];
      source_valid[SOURCE_MEMORY + port] = memory_read_valid[port];
      source_context[SOURCE_MEMORY + port] = memory_read_context[port];
    end

    source_data[SOURCE_CONSTANT] = constant_word;
    source_valid[SOURCE_CONSTANT] = 1'b1;
    source_context[SOURCE_CONSTANT] = group_context[GROUP_CONSTANT];
  end

  always_comb begin
    for (int sink = 0; sink < SINKS; sink++) begin
      operand_data[sink] = source_data[select[sink]];
      operand_valid[sink] = source_valid[select[sink]];
      operand_context[sink] = source_context[select[sink]];
    end
    for (int direction = 0; direction < 4; direction++) begin
      second_data[direction] = source_data[second_select[direction]];
      second_valid[direction] = source_valid[second_select[direction]];
      second_context[direction] = source_context[second_select[direction]];
    end
  end

  // UNIT FUNCTIONS

  function automatic logic [16:0] alu_compute(
    input logic [3:0]  operation,
    input logic [3:0]  amount,
    input logic [15:0] a,
    input logic        a_valid,
    input logic [15:0] b,
    input logic        b_valid
  );
    logic [15:0]        result;
    logic               valid;
    logic signed [16:0] wide_sum;
    valid = a_valid && b_valid;
    result = '0;
    wide_sum = '0;
    case (operation)
      4'd0: begin
        result = a;
        valid = a_valid;
      end
      4'd1: result = a + b;
      4'd2: result = a - b;
      4'd3: result = a & b;
      4'd4: result = a | b;
      4'd5: result = a ^ b;
      4'd6: result = ($signed(a) < $signed(b)) ? a : b;
      4'd7: result = ($signed(a) > $signed(b)) ? a : b;
      4'd8: result = {15'd0, $signed(a) < $signed(b)};
      4'd9: result = {15'd0, a == b};
      4'd10: begin
        result = a << amount;
        valid = a_valid;
      end
      4'd11: begin
        result = $signed(a) >>> amount;
        valid = a_valid;
      end
      4'd12: begin
        result = a >> amount;
        valid = a_valid;
      end
      4'd13: begin
        result = a_valid ? a : b;
        valid = a_valid || b_valid;
      end
      4'd14: result = {a[7:0], b[7:0]};
      default: begin
        wide_sum = $signed({a[15], a}) + $signed({b[15], b});
        if (wide_sum > 17'sd32767) begin
          result = 16'h7FFF;
        end else if (wide_sum < -17'sd32768) begin
          result = 16'h8000;
        end else begin
          result = wide_sum[15:0];
        end
      end
    endcase
    return {valid, result};
  endfunction

  // operations that read operand b
  function automatic logic alu_reads_b(input logic [3:0] operation, input logic a_valid);
    case (operation)
      4'd0, 4'd10, 4'd11, 4'd12: return 1'b0;
      4'd13: return !a_valid;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [31:0] mac_accumulate(
    input logic [31:0] sum,
    input logic [15:0] a,
    input logic [15:0] b,
    input logic        first,
    input logic        load
  );
    logic signed [15:0] product_high;
    logic signed [15:0] product_low;
    logic signed [33:0] total;
    product_high = $signed(a[15:8]) * $signed(b[15:8]);
    product_low = $signed(a[7:0]) * $signed(b[7:0]);
    if (first && load) begin
      return {a, b};
    end
    if (first) begin
      total = 34'(product_high) + 34'(product_low);
    end else begin
      total = 34'($signed(sum)) + 34'(product_high) + 34'(product_low);
    end
    if (total > 34'sd2147483647) begin
      return 32'h7FFF_FFFF;
    end
    if (total < -34'sd2147483648) begin
      return 32'h8000_0000;
    end
    return total[31:0];
  endfunction

  function automatic logic [15:0] shift_round(
    input logic [31:0] x,
    input logic [4:0]  amount,
    input logic        sat8
  );
    logic signed [32:0] rounded;
    logic signed [32:0] high_limit;
    logic signed [32:0] low_limit;
    rounded = $signed({x[31], x});
    if (amount != 5'd0) begin
      rounded = (rounded + (33'sd1 <<< (amount - 5'd1))) >>> amount;
    end
    high_limit = sat8 ? 33'sd127 : 33'sd32767;
    low_limit = sat8 ? -33'sd128 : -33'sd32768;
    if (rounded > high_limit) begin
      return high_limit[15:0];
    end
    if (rounded < low_limit) begin
      return low_limit[15:0];
    end
    return rounded[15:0];
  endfunction

  // UNIT INPUTS

  logic [15:0] alu_next_result [2];
  logic        alu_next_valid [2];
  logic        mac_take_valid [2];
  logic [31:0] shifter_take;
  logic        shifter_take_valid;

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      {alu_next_valid[unit], alu_next_result[unit]} = alu_compute(
        alu_operation[unit], alu_amount[unit],
        operand_data[SINK_ALU + 2 * unit], operand_valid[SINK_ALU + 2 * unit],
        operand_data[SINK_ALU + 2 * unit + 1], operand_valid[SINK_ALU + 2 * unit + 1]);
      mac_take_valid[unit] = operand_valid[SINK_MAC + 2 * unit] && operand_valid[SINK_MAC + 2 * unit + 1];
    end
  end

  // MAC 0 has priority on the MAC source; a MAC 1 result in the same step is lost.
  always_comb begin
    shifter_take = '0;
    shifter_take_valid = 1'b0;
    if (shifter_source) begin
      if (accumulator_valid[0]) begin
        shifter_take = accumulator[0];
        shifter_take_valid = 1'b1;
      end else if (accumulator_valid[1]) begin
        shifter_take = accumulator[1];
        shifter_take_valid = 1'b1;
      end
    end else begin
      shifter_take_valid = operand_valid[SINK_SHIFTER];
      shifter_take[15:0] = operand_data[SINK_SHIFTER];
      if (operand_valid[SINK_SHIFTER + 1]) begin
        shifter_take[31:16] = operand_data[SINK_SHIFTER + 1];
      end else begin
        shifter_take[31:16] = {16{operand_data[SINK_SHIFTER][15]}};
      end
    end
  end

  // RE-STEER CHECK
  // A valid word counts once for each sink that takes it while the sink's
  // group has seen a different number of swaps than the word's maker. Words
  // a sink ignores are not taken: operand b of PASS and the shifts, a second
  // select behind a valid first one, the shifter's high half without a valid
  // low half, and memory write data outside write mode. MAC and shifter
  // results carry their group's count from the step that took their
  // operands, since their controls travel with them.

  int resteer_step;
  int pair_step;

  function automatic int mismatch(input logic valid, input logic [31:0] word_context, input logic [31:0] sink_context);
    return (valid && word_context != sink_context) ? 1 : 0;
  endfunction

  always_comb begin
    resteer_step = 0;
    pair_step = 0;
    for (int unit = 0; unit < 2; unit++) begin
      for (int side = 0; side < 2; side++) begin
        resteer_step += mismatch(operand_valid[SINK_MAC + 2 * unit + side],
                                 operand_context[SINK_MAC + 2 * unit + side],
                                 group_context[GROUP_MAC + unit]);
      end
      pair_step += mac_take_valid[unit] ? 1 : 0;

      resteer_step += mismatch(operand_valid[SINK_ALU + 2 * unit],
                               operand_context[SINK_ALU + 2 * unit],
                               group_context[GROUP_ALU + unit]);
      if (alu_reads_b(alu_operation[unit], operand_valid[SINK_ALU + 2 * unit])) begin
        resteer_step += mismatch(operand_valid[SINK_ALU + 2 * unit + 1],
                                 operand_context[SINK_ALU + 2 * unit + 1],
                                 group_context[GROUP_ALU + unit]);
      end
    end

    if (shifter_source) begin
      if (accumulator_valid[0]) begin
        resteer_step += mismatch(1'b1, accumulator_context[0], group_context[GROUP_SHIFTER]);
      end else begin
        resteer_step += mismatch(accumulator_valid[1], accumulator_context[1], group_context[GROUP_SHIFTER]);
      end
    end else begin
      resteer_step += mismatch(operand_valid[SINK_SHIFTER],
                               operand_context[SINK_SHIFTER],
                               group_context[GROUP_SHIFTER]);
      resteer_step += mismatch(operand_valid[SINK_SHIFTER] && operand_valid[SINK_SHIFTER + 1],
                               operand_context[SINK_SHIFTER + 1],
                               group_context[GROUP_SHIFTER]);
    end

    for (int port = 0; port < 4; port++) begin
      resteer_step += mismatch(memory_mode[port] == 2'd2 && operand_valid[SINK_MEMORY + port],
                               operand_context[SINK_MEMORY + port],
                               group_context[GROUP_MEMORY + port]);
    end

    for (int port = 0; port < 3; port++) begin
      resteer_step += mismatch(operand_valid[SINK_WRITE + port],
                               operand_context[SINK_WRITE + port],
                               group_context[GROUP_WRITE + port]);
    end

    for (int direction = 0; direction < 4; direction++) begin
      if (operand_valid[SINK_LINK + direction]) begin
        resteer_step += mismatch(1'b1, operand_context[SINK_LINK + direction],
                                 group_context[GROUP_LINK + direction]);
      end else begin
        resteer_step += mismatch(second_valid[direction], second_context[direction],
                                 group_context[GROUP_SECOND + direction]);
      end
    end
  end

  // DATAPATH

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      for (int direction = 0; direction < 4; direction++) begin
        link_in_q_data[direction] <= '0;
        link_in_q_valid[direction] <= 1'b0;
        link_in_q_context[direction] <= '0;
        link_out_data[direction] <= '0;
        link_out_valid[direction] <= 1'b0;
        link_out_context[direction] <= '0;
      end
      for (int unit = 0; unit < 2; unit++) begin
        alu_result[unit] <= '0;
        alu_valid[unit] <= 1'b0;
        alu_context[unit] <= '0;
        mac_count[unit] <= '0;
        mac_a[unit] <= '0;
        mac_b[unit] <= '0;
        mac_pair_valid[unit] <= 1'b0;
        mac_first[unit] <= 1'b0;
        mac_last[unit] <= 1'b0;
        mac_pair_load[unit] <= 1'b0;
        mac_pair_context[unit] <= '0;
        accumulator[unit] <= '0;
        accumulator_valid[unit] <= 1'b0;
        accumulator_context[unit] <= '0;
      end
      shifter_operand <= '0;
      shifter_operand_valid <= 1'b0;
      shifter_operand_amount <= '0;
      shifter_operand_sat8 <= 1'b0;
      shifter_operand_context <= '0;
      shifter_result <= '0;
      shifter_valid <= 1'b0;
      shifter_context <= '0;
      for (int port = 0; port < 4; port++) begin
        memory_pointer[port] <= '0;
        memory_count[port] <= '0;
        memory_read_data[port] <= '0;
        memory_read_valid[port] <= 1'b0;
        memory_read_context[port] <= '0;
        memory_write_data[port] <= '0;
        memory_write_valid[port] <= 1'b0;
        memory_write_pointer[port] <= '0;
      end
      for (int port = 0; port < 3; port++) begin
        register_write_data[port] <= '0;
        register_write_valid[port] <= 1'b0;
        register_write_address[port] <= '0;
      end
      resteer_count <= '0;
      mac_pairs <= '0;
    end else if (step) begin
      // link inputs
      for (int direction = 0; direction < 4; direction++) begin
        link_in_q_valid[direction] <= link_in_valid[direction];
        if (link_in_valid[direction]) begin
          link_in_q_data[direction] <= link_in_data[direction];
          link_in_q_context[direction] <= link_in_context[direction];
        end
      end

      // link outputs
      for (int direction = 0; direction < 4; direction++) begin
        if (operand_valid[SINK_LINK + direction]) begin
          link_out_data[direction] <= operand_data[SINK_LINK + direction];
          link_out_valid[direction] <= 1'b1;
          link_out_context[direction] <= operand_context[SINK_LINK + direction];
        end else if (second_valid[direction]) begin
          link_out_data[direction] <= second_data[direction];
          link_out_valid[direction] <= 1'b1;
          link_out_context[direction] <= second_context[direction];
        end else begin
          link_out_valid[direction] <= 1'b0;
        end
      end

      // ALUs
      for (int unit = 0; unit < 2; unit++) begin
        alu_valid[unit] <= alu_next_valid[unit];
        if (alu_next_valid[unit]) begin
          alu_result[unit] <= alu_next_result[unit];
          alu_context[unit] <= group_context[GROUP_ALU + unit];
        end
      end

      // MAC operand stage and term counter
      for (int unit = 0; unit < 2; unit++) begin
        mac_a[unit] <= operand_data[SINK_MAC + 2 * unit];
        mac_b[unit] <= operand_data[SINK_MAC + 2 * unit + 1];
        mac_pair_valid[unit] <= mac_take_valid[unit];
        mac_first[unit] <= (mac_count[unit] == 8'd0);
        mac_last[unit] <= (mac_count[unit] == mac_length[unit]);
        mac_pair_load[unit] <= mac_load[unit];
        mac_pair_context[unit] <= group_context[GROUP_MAC + unit];
        if (apply[GROUP_MAC + unit]) begin
          mac_count[unit] <= mac_start[unit];
        end else if (mac_take_valid[unit]) begin
          if (mac_count[unit] == mac_length[unit]) begin
            mac_count[unit] <= 8'd0;
          end else begin
            mac_count[unit] <= mac_count[unit] + 8'd1;
          end
        end
      end

      // accumulators
      for (int unit = 0; unit < 2; unit++) begin
        accumulator_valid[unit] <= mac_pair_valid[unit] && mac_last[unit];
        if (mac_pair_valid[unit]) begin
          accumulator[unit] <= mac_accumulate(accumulator[unit], mac_a[unit], mac_b[unit],
                                              mac_first[unit], mac_pair_load[unit]);
          accumulator_context[unit] <= mac_pair_context[unit];
        end
      end

      // shifter
      shifter_operand <= shifter_take;
      shifter_operand_valid <= shifter_take_valid;
      shifter_operand_amount <= shifter_amount;
      shifter_operand_sat8 <= shifter_sat8;
      shifter_operand_context <= group_context[GROUP_SHIFTER];
      shifter_valid <= shifter_operand_valid;
      if (shifter_operand_valid) begin
        shifter_result <= shift_round(shifter_operand, shifter_operand_amount, shifter_operand_sat8);
        shifter_context <= shifter_operand_context;
      end

      // memory arrays: port B first, so port A's word is kept on one address
      for (int memory = 0; memory < 2; memory++) begin
        if (memory_write_valid[2 * memory + 1]) begin
          memory_array[memory][memory_write_pointer[2 * memory + 1]] <= memory_write_data[2 * memory + 1];
        end
        if (memory_write_valid[2 * memory]) begin
          memory_array[memory][memory_write_pointer[2 * memory]] <= memory_write_data[2 * memory];
        end
      end

      // memory ports and address generators
      for (int port = 0; port < 4; port++) begin
        case (memory_mode[port])
          // a read port never writes, so its write register loads invalid
          2'd1: begin
            memory_read_data[port] <= memory_array[port / 2][memory_pointer[port]];
            memory_read_valid[port] <= 1'b1;
            memory_read_context[port] <= group_context[GROUP_MEMORY + port];
            memory_write_valid[port] <= 1'b0;
          end
          2'd2: begin
            memory_read_valid[port] <= 1'b0;
            memory_write_valid[port] <= operand_valid[SINK_MEMORY + port];
            if (operand_valid[SINK_MEMORY + port]) begin
              memory_write_data[port] <= operand_data[SINK_MEMORY + port];
              memory_write_pointer[port] <= memory_pointer[port];
            end
          end
          default: begin
            memory_read_valid[port] <= 1'b0;
            memory_write_valid[port] <= 1'b0;
          end
        endcase

        if (apply[GROUP_MEMORY + port]) begin
          memory_pointer[port] <= memory_next_base[port];
          memory_count[port] <= '0;
        end else if (memory_mode[port] == 2'd1 ||
                     (memory_mode[port] == 2'd2 && operand_valid[SINK_MEMORY + port])) begin
          if (memory_count[port] == memory_length[port]) begin
            memory_pointer[port] <= memory_base[port];
            memory_count[port] <= '0;
          end else begin
            memory_pointer[port] <= memory_pointer[port] + memory_stride[port];
            memory_count[port] <= memory_count[port] + 5'd1;
          end
        end
      end

      // register file: highest port first, so the lowest port number is kept
      for (int port = 2; port >= 0; port--) begin
        if (register_write_valid[port] && int'(register_write_address[port]) < RF_DEPTH) begin
          register_file[register_write_address[port]] <= register_write_data[port];
        end
      end
      for (int port = 0; port < 3; port++) begin
        register_write_valid[port] <= operand_valid[SINK_WRITE + port];
        if (operand_valid[SINK_WRITE + port]) begin
          register_write_data[port] <= operand_data[SINK_WRITE + port];
          register_write_address[port] <= write_address[port];
        end
      end

      resteer_count <= resteer_count + 32'(resteer_step);
      mac_pairs <= mac_pairs + 32'(pair_step);
    end
  end

endmodule
