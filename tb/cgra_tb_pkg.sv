`timescale 1ns/1ps

package cgra_tb_pkg;

  // CROSSBAR SOURCES
  localparam int SRC_NONE    = 0;
  localparam int SRC_RF0     = 5;
  localparam int SRC_ALU0    = 11;
  localparam int SRC_ALU1    = 12;
  localparam int SRC_MAC0_LO = 13;
  localparam int SRC_MAC0_HI = 14;
  localparam int SRC_MAC1_LO = 15;
  localparam int SRC_MAC1_HI = 16;
  localparam int SRC_SHIFTER = 17;
  localparam int SRC_MEM0A   = 18;
  localparam int SRC_MEM0B   = 19;
  localparam int SRC_MEM1A   = 20;
  localparam int SRC_MEM1B   = 21;
  localparam int SRC_CONST   = 22;

  // CROSSBAR SINKS
  localparam int SNK_MAC0_A  = 0;
  localparam int SNK_MAC0_B  = 1;
  localparam int SNK_MAC1_A  = 2;
  localparam int SNK_MAC1_B  = 3;
  localparam int SNK_ALU0_A  = 4;
  localparam int SNK_ALU0_B  = 5;
  localparam int SNK_ALU1_A  = 6;
  localparam int SNK_ALU1_B  = 7;
  localparam int SNK_SHF_LO  = 8;
  localparam int SNK_SHF_HI  = 9;
  localparam int SNK_MEM0A   = 10;
  localparam int SNK_MEM0B   = 11;
  localparam int SNK_MEM1A   = 12;
  localparam int SNK_MEM1B   = 13;
  localparam int SNK_RFW0    = 14;

  // FIELD GROUPS
  localparam int GRP_MAC0    = 0;
  localparam int GRP_MAC1    = 1;
  localparam int GRP_ALU0    = 2;
  localparam int GRP_ALU1    = 3;
  localparam int GRP_SHIFTER = 4;
  localparam int GRP_MEM0A   = 5;
  localparam int GRP_MEM0B   = 6;
  localparam int GRP_MEM1A   = 7;
  localparam int GRP_MEM1B   = 8;
  localparam int GRP_RFW0    = 9;
  localparam int GRP_FIRST   = 12;   // + direction
  localparam int GRP_SECOND  = 16;   // + direction
  localparam int GRP_RFR0    = 20;
  localparam int GRP_CONST   = 26;

  // DIRECTIONS
  localparam int DIR_N    = 0;
  localparam int DIR_E    = 1;
  localparam int DIR_S    = 2;
  localparam int DIR_W    = 3;
  localparam int DIR_NONE = -1;

  // MEMORY PORTS AND MODES
  localparam int PORT_0A = 0;
  localparam int PORT_0B = 1;
  localparam int PORT_1A = 2;
  localparam int PORT_1B = 3;
  localparam int MODE_IDLE  = 0;
  localparam int MODE_READ  = 1;
  localparam int MODE_WRITE = 2;

  // ALU OPERATIONS
  localparam int OP_PASS  = 0;
  localparam int OP_ADD   = 1;
  localparam int OP_SUB   = 2;
  localparam int OP_AND   = 3;
  localparam int OP_OR    = 4;
  localparam int OP_XOR   = 5;
  localparam int OP_MIN   = 6;
  localparam int OP_MAX   = 7;
  localparam int OP_CMPLT = 8;
  localparam int OP_CMPEQ = 9;
  localparam int OP_SHL   = 10;
  localparam int OP_SRA   = 11;
  localparam int OP_SRL   = 12;
  localparam int OP_MERGE = 13;
  localparam int OP_PACK  = 14;
  localparam int OP_ADDS  = 15;

  // REGISTER MAP
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0001;
  localparam logic [15:0] REG_STATUS     = 16'h0002;
  localparam logic [15:0] REG_COMMIT     = 16'h0003;
  localparam logic [15:0] REG_CTX_LENGTH = 16'h0004;
  localparam logic [15:0] REG_OUT0_WORDS = 16'h0005;
  localparam logic [15:0] REG_OUT1_WORDS = 16'h0006;
  localparam logic [15:0] REG_SWAP_COUNT = 16'h0007;
  localparam logic [31:0] ID_VALUE       = 32'h4347_5241;

  localparam int STATUS_COMMIT     = 0;
  localparam int STATUS_RUNNING    = 1;
  localparam int STATUS_ERR_WRITE  = 8;
  localparam int STATUS_ERR_COMMIT = 9;

  localparam int L_MIN = 68;

  // Shadow word addresses in the order the bench writes them.
  localparam int NUM_WORDS = 20;
  localparam logic [7:0] WORD_ADDR [NUM_WORDS] = '{
    8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
    8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15};

  // Functions here without side effects carry Verilator's no_inline_task pragma.
  // Inlined at every call, they grew the bench's generated C++ past 30 MB.
  function automatic logic [15:0] tile_addr(int tile, int word);
    /* verilator no_inline_task */
    return 16'h1000 | 16'(tile << 8) | 16'(word & 8'hFF);
  endfunction

  function automatic logic [15:0] broadcast_addr(int word);
    /* verilator no_inline_task */
    return 16'h2000 | 16'(word & 8'hFF);
  endfunction

  function automatic int tile_number(int x, int y);
    /* verilator no_inline_task */
    if (y <= 2)
      return 4 * y + x;
    return 12 + 2 * (y - 3) + x;
  endfunction

  function automatic int link_source(int direction);
    /* verilator no_inline_task */
    return 1 + direction;
  endfunction

  function automatic int opposite(int direction);
    /* verilator no_inline_task */
    return (direction + 2) % 4;
  endfunction

  // TILE CONTEXT
  typedef struct packed {
    logic [16:0][4:0] sel;
    logic [3:0][4:0]  first;
    logic [3:0][4:0]  second;
    logic [5:0][4:0]  rf_read;
    logic [2:0][4:0]  rf_write;
    logic [15:0]      constant;
    logic [1:0][3:0]  alu_op;
    logic [1:0][3:0]  alu_shift;
    logic [4:0]       shift;
    logic             sat8;
    logic             src_mac;
    logic [1:0][7:0]  mac_len;
    logic [1:0][7:0]  mac_start;
    logic [1:0]       mac_load;
    logic [3:0][1:0]  mem_mode;
    logic [3:0][4:0]  mem_base;
    logic [3:0][4:0]  mem_step;
    logic [3:0][4:0]  mem_len;
    logic [26:0][5:0] delay;
  } tile_ctx_t;

  function automatic logic [31:0] ctx_word(tile_ctx_t c, int address);
    /* verilator no_inline_task */
    logic [31:0] w;
    w = '0;
    case (address)
      'h00: for (int i = 0; i < 6; i++) w[5*i +: 5] = c.sel[i];
      'h01: for (int i = 0; i < 6; i++) w[5*i +: 5] = c.sel[6+i];
      'h02: for (int i = 0; i < 5; i++) w[5*i +: 5] = c.sel[12+i];
      'h03: for (int i = 0; i < 4; i++) w[5*i +: 5] = c.first[i];
      'h04: for (int i = 0; i < 4; i++) w[5*i +: 5] = c.second[i];
      'h05: for (int i = 0; i < 6; i++) w[5*i +: 5] = c.rf_read[i];
      'h06: begin
        for (int i = 0; i < 3; i++) w[5*i +: 5] = c.rf_write[i];
        w[31:16] = c.constant;
      end
      'h07: begin
        w[3:0]   = c.alu_op[0];
        w[7:4]   = c.alu_shift[0];
        w[11:8]  = c.alu_op[1];
        w[15:12] = c.alu_shift[1];
        w[20:16] = c.shift;
        w[21]    = c.sat8;
        w[22]    = c.src_mac;
      end
      'h08, 'h09: begin
        w[7:0]  = c.mac_len[address - 'h08];
        w[15:8] = c.mac_start[address - 'h08];
        w[16]   = c.mac_load[address - 'h08];
      end
      'h0A, 'h0B, 'h0C, 'h0D: begin
        w[1:0]   = c.mem_mode[address - 'h0A];
        w[6:2]   = c.mem_base[address - 'h0A];
        w[11:7]  = c.mem_step[address - 'h0A];
        w[16:12] = c.mem_len[address - 'h0A];
      end
      'h10, 'h11, 'h12, 'h13, 'h14:
        for (int i = 0; i < 5; i++) w[6*i +: 6] = c.delay[5 * (address - 'h10) + i];
      'h15: begin
        w[5:0]  = c.delay[25];
        w[11:6] = c.delay[26];
      end
      default: w = '0;
    endcase
    return w;
  endfunction

  function automatic void set_port(ref tile_ctx_t c, input int port, input int mode,
                                   input int base, input int step, input int len);
    /* verilator no_inline_task */
    c.mem_mode[port] = 2'(mode);
    c.mem_base[port] = 5'(base);
    c.mem_step[port] = 5'(step);
    c.mem_len[port]  = 5'(len);
  endfunction

  // REFERENCE ARITHMETIC
  function automatic logic signed [31:0] sat32(logic signed [33:0] x);
    /* verilator no_inline_task */
    if (x > 34'sh0_7FFF_FFFF)
      return 32'sh7FFF_FFFF;
    if (x < -34'sh0_8000_0000)
      return 32'sh8000_0000;
    return x[31:0];
  endfunction

  function automatic logic signed [17:0] pair_product(logic [15:0] a, logic [15:0] b);
    /* verilator no_inline_task */
    logic signed [17:0] hi;
    logic signed [17:0] lo;
    hi = $signed(a[15:8]) * $signed(b[15:8]);
    lo = $signed(a[7:0]) * $signed(b[7:0]);
    return hi + lo;
  endfunction

  function automatic logic [15:0] requantize(logic signed [31:0] x, int shift, bit sat8);
    /* verilator no_inline_task */
    logic signed [32:0] y;
    y = 33'(x);
    if (shift > 0)
      y = (y + (33'sd1 <<< (shift - 1))) >>> shift;
    if (sat8) begin
      if (y > 127)  y = 127;
      if (y < -128) y = -128;
    end else begin
      if (y > 32767)  y = 32767;
      if (y < -32768) y = -32768;
    end
    return y[15:0];
  endfunction

  function automatic logic [15:0] alu_ref(int op, logic [15:0] a, logic [15:0] b, int shift);
    /* verilator no_inline_task */
    logic signed [16:0] s;
    case (op)
      OP_PASS:  return a;
      OP_ADD:   return a + b;
      OP_SUB:   return a - b;
      OP_AND:   return a & b;
      OP_OR:    return a | b;
      OP_XOR:   return a ^ b;
      OP_MIN:   return ($signed(a) < $signed(b)) ? a : b;
      OP_MAX:   return ($signed(a) > $signed(b)) ? a : b;
      OP_CMPLT: return ($signed(a) < $signed(b)) ? 16'd1 : 16'd0;
      OP_CMPEQ: return (a == b) ? 16'd1 : 16'd0;
      OP_SHL:   return a << shift;
      OP_SRA:   return 16'($signed(a) >>> shift);
      OP_SRL:   return a >> shift;
      OP_MERGE: return a;
      OP_PACK:  return {a[7:0], b[7:0]};
      OP_ADDS: begin
        s = $signed({a[15], a}) + $signed({b[15], b});
        if (s > 17'sd32767)  return 16'h7FFF;
        if (s < -17'sd32768) return 16'h8000;
        return s[15:0];
      end
      default:  return 'x;
    endcase
  endfunction

  // STIMULUS HASH
  int unsigned seed_g = 1;

  function automatic logic [31:0] hash4(int unsigned seed, int unsigned a, int unsigned b, int unsigned c);
    /* verilator no_inline_task */
    logic [31:0] x;
    x = (a * 32'h9E37_79B1) ^ (b * 32'h85EB_CA77) ^ (c * 32'hC2B2_AE3D) ^ (seed * 32'h27D4_EB2F);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // WORKLOAD MAPPING
  // Chains of tiles fed by the four inbound lanes, root first.
  localparam int CHAINS    = 4;
  localparam int MAX_DEPTH = 5;
  localparam int CHAIN_LENGTH [CHAINS] = '{5, 3, 4, 4};
  localparam int CHAIN_X  [CHAINS][MAX_DEPTH] = '{'{2, 2, 2, 1, 0}, '{3, 3, 3, 0, 0}, '{1, 1, 1, 0, 0}, '{1, 0, 0, 0, 0}};
  localparam int CHAIN_Y  [CHAINS][MAX_DEPTH] = '{'{2, 1, 0, 0, 0}, '{2, 1, 0, 0, 0}, '{3, 2, 1, 1, 0}, '{4, 4, 3, 2, 0}};
  // Side on which activations arrive and results leave.
  localparam int CHAIN_UP [CHAINS][MAX_DEPTH] = '{
    '{DIR_N, DIR_N, DIR_N, DIR_E, DIR_E},
    '{DIR_N, DIR_N, DIR_N, DIR_NONE, DIR_NONE},
    '{DIR_E, DIR_N, DIR_N, DIR_E, DIR_NONE},
    '{DIR_E, DIR_E, DIR_N, DIR_N, DIR_NONE}};
  // Side toward the next tile of the chain.
  localparam int CHAIN_DOWN [CHAINS][MAX_DEPTH] = '{
    '{DIR_S, DIR_S, DIR_W, DIR_W, DIR_NONE},
    '{DIR_S, DIR_S, DIR_NONE, DIR_NONE, DIR_NONE},
    '{DIR_S, DIR_S, DIR_W, DIR_NONE, DIR_NONE},
    '{DIR_W, DIR_S, DIR_S, DIR_NONE, DIR_NONE}};

  localparam int SUM_PAIRS   = 16;          // 32 INT8 channels
  localparam int HOP         = 2;
  localparam int RESULT_LAG  = 22;          // last word at the root to result in the root's link output
  localparam int LOAD_LENGTH = 96;          // a multiple of the 32-word memory
  localparam int LOAD_CONTEXTS = MAX_DEPTH + 1;

  // Extra steps from the tile's link input to the a operand of each MAC.
  function automatic int mac_lag(int chain, int depth, int mac);
    /* verilator no_inline_task */
    if (chain == 0 && depth == 0)
      return (mac == 0) ? 2 : 3;
    return (mac == 0) ? 0 : 1;
  endfunction

  // Result slot of a MAC at the root's link output, relative to the pixel.
  function automatic int slot_offset(int chain, int depth, int mac);
    /* verilator no_inline_task */
    return 2 * HOP * depth + mac_lag(chain, depth, mac);
  endfunction

  function automatic void chain_offsets(int chain, int from_depth, output int low, output int high);
    /* verilator no_inline_task */
    low = 1000;
    high = -1000;
    for (int d = from_depth; d < CHAIN_LENGTH[chain]; d++)
      for (int m = 0; m < 2; m++) begin
        if (slot_offset(chain, d, m) < low)  low  = slot_offset(chain, d, m);
        if (slot_offset(chain, d, m) > high) high = slot_offset(chain, d, m);
      end
  endfunction

  // Steps after the swap at which the result link of a tile must switch: after the
  // last result of the old context and before the first of the new one.
  function automatic int result_link_delay(int chain, int depth);
    /* verilator no_inline_task */
    int low;
    int high;
    chain_offsets(chain, depth, low, high);
    return ((5 - HOP * depth + high) + (20 - HOP * depth + low)) / 2;
  endfunction

  function automatic int shifter_delay(int chain, int depth);
    /* verilator no_inline_task */
    int e0;
    int e1;
    e0 = mac_lag(chain, depth, 0);
    e1 = mac_lag(chain, depth, 1);
    return ((3 + HOP * depth + (e0 > e1 ? e0 : e1)) + (18 + HOP * depth + (e0 < e1 ? e0 : e1))) / 2;
  endfunction

  // Delays shared by the loading and the workload contexts.
  function automatic tile_ctx_t chain_delays(int chain, int depth);
    /* verilator no_inline_task */
    tile_ctx_t c;
    int up;
    int down;
    int e0;
    int e1;
    c = '0;
    up = CHAIN_UP[chain][depth];
    down = CHAIN_DOWN[chain][depth];
    e0 = mac_lag(chain, depth, 0);
    e1 = mac_lag(chain, depth, 1);
    c.delay[GRP_MAC0]    = 6'(1 + HOP * depth + e0);
    c.delay[GRP_MAC1]    = 6'(1 + HOP * depth + e1);
    c.delay[GRP_ALU0]    = 6'(1 + HOP * depth);
    c.delay[GRP_ALU1]    = 6'(2 + HOP * depth);
    c.delay[GRP_SHIFTER] = 6'(shifter_delay(chain, depth));
    c.delay[GRP_MEM0A]   = 6'(HOP * depth + e0);
    c.delay[GRP_MEM0B]   = 6'(HOP * depth + e1);
    c.delay[GRP_MEM1A]   = 6'(1 + HOP * depth);
    c.delay[GRP_MEM1B]   = 6'(HOP * depth + e1);
    c.delay[GRP_FIRST + up]  = 6'(result_link_delay(chain, depth));
    c.delay[GRP_SECOND + up] = 6'(result_link_delay(chain, depth));
    if (down != DIR_NONE) begin
      c.delay[GRP_FIRST + down]  = 6'(1 + HOP * depth);
      c.delay[GRP_SECOND + down] = 6'(1 + HOP * depth);
    end
    return c;
  endfunction

  // Loading context: forward the lane and, while still loading, write every word into memory 0.
  function automatic tile_ctx_t load_context(int chain, int depth, bit writing);
    /* verilator no_inline_task */
    tile_ctx_t c;
    int up;
    int down;
    c = chain_delays(chain, depth);
    up = CHAIN_UP[chain][depth];
    down = CHAIN_DOWN[chain][depth];
    c.delay[GRP_MEM0A] = 6'(1 + HOP * depth);
    if (down != DIR_NONE)
      c.first[down] = 5'(link_source(up));
    c.sel[SNK_MEM0A] = 5'(link_source(up));
    if (writing)
      set_port(c, PORT_0A, MODE_WRITE, 0, 1, 31);
    return c;
  endfunction

  function automatic tile_ctx_t workload_context(int chain, int depth, int shift, bit sat8);
    /* verilator no_inline_task */
    tile_ctx_t c;
    int up;
    int down;
    int u;
    c = chain_delays(chain, depth);
    up = CHAIN_UP[chain][depth];
    down = CHAIN_DOWN[chain][depth];
    u = link_source(up);
    c.sel[SNK_ALU0_A] = 5'(u);
    c.sel[SNK_MAC0_B] = 5'(SRC_MEM0A);
    c.sel[SNK_MAC1_B] = 5'(SRC_MEM0B);
    if (chain == 0 && depth == 0) begin
      // Two ALU stages for MAC 0 and a delay line in memory 1 for MAC 1.
      c.sel[SNK_ALU1_A] = 5'(SRC_ALU0);
      c.sel[SNK_MAC0_A] = 5'(SRC_ALU1);
      c.sel[SNK_MEM1A]  = 5'(u);
      c.sel[SNK_MAC1_A] = 5'(SRC_MEM1B);
      set_port(c, PORT_1A, MODE_WRITE, 0, 1, 15);
      set_port(c, PORT_1B, MODE_READ, 0, 1, 15);
    end else begin
      c.sel[SNK_MAC0_A] = 5'(u);
      c.sel[SNK_MAC1_A] = 5'(SRC_ALU0);
    end
    set_port(c, PORT_0A, MODE_READ, 0, 1, 15);
    set_port(c, PORT_0B, MODE_READ, 16, 1, 15);
    c.mac_len[0] = 8'(SUM_PAIRS - 1);
    c.mac_len[1] = 8'(SUM_PAIRS - 1);
    c.src_mac = 1'b1;
    c.sat8 = sat8;
    c.shift = 5'(shift);
    c.first[up] = 5'(SRC_SHIFTER);
    if (down != DIR_NONE) begin
      c.first[down] = 5'(u);
      c.second[up] = 5'(link_source(down));
    end
    return c;
  endfunction

  function automatic logic [31:0] hash3(int unsigned a, int unsigned b, int unsigned c);
    return hash4(seed_g, a, b, c);
  endfunction

  function automatic logic [15:0] weight_word(int unsigned seed, int chain, int depth, int mac, int pair);
    /* verilator no_inline_task */
    return hash4(seed, 32'h5EED_0000 + chain, depth * 2 + mac, pair)[15:0];
  endfunction

  function automatic logic [15:0] activation_word(int unsigned seed, int chain, longint index);
    /* verilator no_inline_task */
    return hash4(seed, 32'hAC70_0000 + chain, 32'(index), 32'(index >> 32))[15:0];
  endfunction

  // Lane word at a step counted from the first swap: the last 32 words of loading
  // context k carry the weights of the tile at depth k, at address index mod 32.
  function automatic logic [15:0] lane_word(int unsigned seed, int chain, longint index);
    /* verilator no_inline_task */
    longint context_index;
    longint position;
    int address;
    context_index = index / LOAD_LENGTH;
    position = index % LOAD_LENGTH;
    if (context_index < MAX_DEPTH && context_index < CHAIN_LENGTH[chain] && position >= LOAD_LENGTH - 32) begin
      address = int'(index % 32);
      return weight_word(seed, chain, int'(context_index), address / 16, address % 16);
    end
    return activation_word(seed, chain, index);
  endfunction

  // ARRAY CONTEXTS
  // Every tile runs the same kind of context at once. Columns of tiles fold their
  // unit results toward the outbound streams: each tile's fold ALU combines its own
  // test ALU with the word from the tile below it, and sends the sum up. The lane
  // words travel the other way along the same links.
  localparam int ARRAY_FILL    = 2;
  localparam int ARRAY_OPERANDS = 3;
  localparam int ARRAY_LENGTH  = 72;

  function automatic int array_up(int tile);
    /* verilator no_inline_task */
    return (tile >= 13) ? DIR_E : DIR_N;
  endfunction

  function automatic int array_down(int tile);
    /* verilator no_inline_task */
    if (tile == 15)
      return DIR_W;
    if (tile < 4)
      return DIR_NONE;
    return DIR_S;
  endfunction

  function automatic bit array_skeleton_group(int group, int fold);
    /* verilator no_inline_task */
    return group == GRP_ALU0 + fold || group >= GRP_FIRST && group < GRP_RFR0;
  endfunction

  // Source code for sink s in context j: every code from 0 to 23 over 24 contexts.
  function automatic logic [4:0] array_code(int phase, int j, int sink);
    /* verilator no_inline_task */
    return 5'((j + 7 * sink + 11 * phase) % 24);
  endfunction

  // Phase 0 tests ALU 0 and folds with ALU 1, phase 1 the reverse, and the fill
  // phase writes every memory word and register entry with the constant first.
  // The operands phase alternates the tested ALU from one context to the next.
  function automatic tile_ctx_t array_context(int tile, int phase, int j);
    /* verilator no_inline_task */
    tile_ctx_t c;
    int up;
    int down;
    int lane;
    int fold_b;
    int test;
    int fold;
    int m;
    int fold_ops [3] = '{OP_ADD, OP_XOR, OP_SUB};
    c = '0;
    up = array_up(tile);
    down = array_down(tile);
    lane = link_source(up);
    fold_b = (down == DIR_NONE) ? SRC_CONST : link_source(down);
    test = (phase == 1 || (phase == ARRAY_OPERANDS && j % 2 == 1)) ? 1 : 0;
    fold = 1 - test;

    // fold and lane forwarding
    for (int d = 0; d < 4; d++) begin
      if (d == up)
        c.first[d] = 5'(SRC_ALU0 + fold);
      else if (d == down || (down == DIR_NONE && d == DIR_S))
        c.first[d] = 5'(lane);
      else
        c.first[d] = 5'(SRC_ALU0 + test);
      c.second[d] = (phase == ARRAY_OPERANDS) ? 5'(SRC_NONE) : array_code(phase, j, 17);
    end
    c.sel[SNK_ALU0_A + 2 * fold] = 5'(SRC_ALU0 + test);
    c.sel[SNK_ALU0_B + 2 * fold] = 5'(fold_b);
    c.alu_op[fold] = 4'(fold_ops[j % 3]);
    c.alu_shift[fold] = 4'(15 - j % 16);
    c.constant = hash4(32'hA77A, phase, j, 0)[15:0];

    // swap delays away from the fold path
    for (int g = 0; g < 27; g++)
      if (!array_skeleton_group(g, fold) && phase != ARRAY_FILL)
        c.delay[g] = 6'((g * 7 + phase * 3) % 23);

    // memory ports: one writer and one reader on each memory
    m = j / 2;
    for (int port = 0; port < 4; port++) begin
      int mode;
      mode = ((port == PORT_0A || port == PORT_1B) ^ (m % 2 == 1)) ? MODE_WRITE : MODE_READ;
      if (phase == ARRAY_FILL && j == 0)
        set_port(c, port, MODE_WRITE, (port % 2) * 16, 1, 31);
      else
        set_port(c, port, mode, (m * 11 + port * 8) % 32, 2 * ((m + port) % 8) + 1,
                 (m % 3 == 2) ? 7 : 31);
    end

    // MAC halves into the tested ALU, which MERGE keeps valid, so a bubble from MAC 0 shows
    // the word that port B reads from memory 1. Memory 1 holds the constant, then its
    // complement. Lane words are never bubbles here, so with ALU 0 under test MAC 0 takes
    // port A of memory 0, which writes in context 0.
    if (phase == ARRAY_OPERANDS) begin
      c.constant = hash4(32'hA77A, phase, 0, 0)[15:0] ^ ((j / 2 % 2 == 1) ? 16'hFFFF : 16'h0000);
      c.sel[SNK_MAC0_A] = 5'((test == 0) ? SRC_MEM0A : lane);
      c.sel[SNK_MAC0_B] = 5'(SRC_RF0);
      c.rf_read[0] = 5'((5 * j + 2) % 24);
      c.mac_len[0] = 8'd3;
      c.sel[SNK_MAC1_A] = 5'(SRC_MEM1B);
      c.sel[SNK_MAC1_B] = 5'(SRC_CONST);
      c.mac_load[1] = 1'b1;
      c.sel[SNK_ALU0_A + 2 * test] = 5'((test == 1) ? SRC_MAC0_HI : SRC_MAC0_LO);
      c.sel[SNK_ALU0_B + 2 * test] = 5'(SRC_MAC1_HI);
      c.alu_op[test] = 4'(OP_MERGE);
      c.sel[SNK_MEM1A] = 5'(SRC_CONST);
      set_port(c, PORT_1A, MODE_WRITE, 0, 1, 31);
      set_port(c, PORT_1B, MODE_READ, 0, 1, 31);
      return c;
    end

    if (phase == ARRAY_FILL) begin
      c.sel[SNK_ALU0_A] = 5'(lane);
      c.sel[SNK_ALU0_B] = 5'(SRC_CONST);
      c.alu_op[0] = 4'(OP_XOR);
      c.sel[SNK_MAC0_A] = 5'(lane);
      c.sel[SNK_MAC0_B] = 5'(SRC_CONST);
      c.sel[SNK_MAC1_A] = 5'(SRC_ALU0);
      c.sel[SNK_MAC1_B] = 5'(lane);
      c.sel[SNK_MEM0A] = 5'((j == 0) ? SRC_CONST : lane);
      c.sel[SNK_MEM0B] = 5'((j == 0) ? SRC_CONST : SRC_ALU0);
      c.sel[SNK_MEM1A] = 5'((j == 0) ? SRC_CONST : SRC_MAC0_LO);
      c.sel[SNK_MEM1B] = 5'((j == 0) ? SRC_CONST : SRC_MAC1_LO);
      c.src_mac = 1'b1;
      for (int i = 0; i < 3; i++) begin
        c.sel[SNK_RFW0 + i] = 5'(SRC_CONST);
        c.rf_write[i] = 5'(3 * j + i);
      end
      return c;
    end

    // units under test
    c.sel[SNK_ALU0_A + 2 * test] = 5'((j + 8 * phase) % 24);
    c.alu_op[test] = 4'(j % 16);
    c.alu_shift[test] = 4'(1 + (j * 7) % 15);
    if (phase == 0) begin
      c.sel[SNK_ALU0_B] = 5'(SRC_MAC1_LO);
      c.sel[SNK_MAC0_A] = array_code(phase, j, 0);
      c.sel[SNK_MAC0_B] = array_code(phase, j, 1);
      c.sel[SNK_MAC1_A] = 5'(SRC_MEM0A + j % 4);
      c.sel[SNK_MAC1_B] = 5'(SRC_RF0 + j % 6);
      c.sel[SNK_MEM0A] = 5'(lane);
      c.sel[SNK_MEM0B] = 5'(SRC_ALU0);
      c.mac_load[0] = 1'(j % 2);
      c.src_mac = 1'b1;
      c.shift = 5'((j * 3) % 32);
      c.sat8 = 1'(j % 2);
    end else begin
      c.sel[SNK_ALU1_B] = 5'(SRC_SHIFTER);
      c.sel[SNK_MAC0_A] = 5'(SRC_RF0 + 2);
      c.sel[SNK_MAC0_B] = 5'(SRC_MEM0B);
      c.sel[SNK_MAC1_A] = 5'(SRC_MEM1A);
      c.sel[SNK_MAC1_B] = 5'(SRC_RF0 + 4);
      c.sel[SNK_SHF_LO] = 5'((j % 2 == 0) ? SRC_MEM0A + (j / 2) % 4 : SRC_RF0 + (j / 2) % 6);
      c.sel[SNK_SHF_HI] = (j % 4 == 3) ? array_code(phase, j, 9) : 5'(SRC_NONE);
      c.sel[SNK_MEM0A] = array_code(phase, j, 10);
      c.sel[SNK_MEM0B] = array_code(phase, j, 11);
      c.mac_load = 2'(j % 4);
    end
    for (int s = SNK_MEM1A; s <= SNK_RFW0 + 2; s++)
      c.sel[s] = array_code(phase, j, s);

    // register file: three writes, all to one entry in every fifth context
    for (int i = 0; i < 3; i++) begin
      c.rf_write[i] = 5'((j % 5 == 4) ? (j * 5) % 24 : (j * 3 + 8 * i + phase * 5) % 24);
    end
    for (int i = 0; i < 6; i++)
      c.rf_read[i] = 5'((j * 7 + i * 5 + phase * 3) % 32);
    return c;
  endfunction

endpackage
