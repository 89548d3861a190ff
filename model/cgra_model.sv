// Behavioral reference model of cgra_top, with re-steer and MAC pair counts for the testbench.
module cgra_model #(
  parameter int RF_DEPTH = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic [63:0] axis_in0_tdata,
  input  logic        axis_in0_tvalid,
  input  logic        axis_in0_tlast,
  output logic        axis_in0_tready,
  input  logic [63:0] axis_in1_tdata,
  input  logic        axis_in1_tvalid,
  input  logic        axis_in1_tlast,
  output logic        axis_in1_tready,
  input  logic [63:0] axis_in2_tdata,
  input  logic        axis_in2_tvalid,
  input  logic        axis_in2_tlast,
  output logic        axis_in2_tready,
  input  logic [63:0] axis_in3_tdata,
  input  logic        axis_in3_tvalid,
  input  logic        axis_in3_tlast,
  output logic        axis_in3_tready,

  output logic [63:0] axis_out0_tdata,
  output logic        axis_out0_tvalid,
  output logic        axis_out0_tlast,
  input  logic        axis_out0_tready,
  output logic [63:0] axis_out1_tdata,
  output logic        axis_out1_tvalid,
  output logic        axis_out1_tlast,
  input  logic        axis_out1_tready,

  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,

  output logic [31:0] resteer_count,
  output logic [31:0] mac_pairs
);

  localparam int TILES = 16;
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  // Both assertion and release pass two flops, so the handshakes that a
  // reset closes change only at an edge of their own clock. tready and tvalid
  // are gated by the second flop and fall at the second edge after
  // core_rst_n falls, so a beat can still transfer at that edge too.

  logic [1:0] core_reset_sync;
  logic [1:0] cfg_reset_sync;
  logic       core_reset;
  logic       cfg_reset;

  always_ff @(posedge core_clk) begin
    core_reset_sync <= {core_reset_sync[0], core_rst_n};
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset_sync <= {cfg_reset_sync[0], cfg_rst_n};
  end

  assign core_reset = test_mode ? !core_rst_n : !core_reset_sync[1];
  assign cfg_reset = test_mode ? !cfg_rst_n : !cfg_reset_sync[1];

  // REGISTER PORT

  logic        request;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] read_data;

  model_csr u_csr (
    .cfg_clk       (cfg_clk),
    .cfg_reset     (cfg_reset),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .read_data     (read_data)
  );

  // SEQUENCER
  // The lane and stream enables and OUTk_WORDS reach the adapters with no
  // distribution stages, and each adapter registers them at its edge.

  logic        stall_stage0;
  logic        swap_stage0;
  logic        loader_we_stage0;
  logic [15:0] loader_tiles_stage0;
  logic [7:0]  loader_addr_stage0;
  logic [31:0] loader_wdata_stage0;
  logic [3:0]  lane_enable;
  logic [1:0]  stream_enable;
  logic [15:0] out0_words;
  logic [15:0] out1_words;
  logic [3:0]  lane_can_deliver;
  logic [1:0]  stream_can_accept;
  logic        loader_in_flight;

  model_sequencer u_sequencer (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .request           (request),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .read_data         (read_data),
    .lane_can_deliver  (lane_can_deliver),
    .stream_can_accept (stream_can_accept),
    .loader_in_flight  (loader_in_flight),
    .stall             (stall_stage0),
    .swap              (swap_stage0),
    .loader_we         (loader_we_stage0),
    .loader_tiles      (loader_tiles_stage0),
    .loader_addr       (loader_addr_stage0),
    .loader_wdata      (loader_wdata_stage0),
    .lane_enable       (lane_enable),
    .stream_enable     (stream_enable),
    .out0_words        (out0_words),
    .out1_words        (out1_words)
  );

  // DISTRIBUTION STAGES
  // Stage 0 is the sequencer's output register. Stages 1 and 2 sit in the
  // channels, and stage 2 drives the tile and adapter pins.

  logic        reset_stage0;
  logic        reset_stage [1:2];
  logic        stall_stage [1:2];
  logic        swap_stage [1:2];
  logic        loader_we_stage [1:2];
  logic [15:0] loader_tiles_stage [1:2];
  logic [7:0]  loader_addr_stage [1:2];
  logic [31:0] loader_wdata_stage [1:2];

  always_ff @(posedge core_clk) begin
    reset_stage0 <= core_reset;
    reset_stage[1] <= reset_stage0;
    reset_stage[2] <= reset_stage[1];
    stall_stage[1] <= stall_stage0;
    stall_stage[2] <= stall_stage[1];
    swap_stage[1] <= swap_stage0;
    swap_stage[2] <= swap_stage[1];
    loader_we_stage[1] <= loader_we_stage0;
    loader_we_stage[2] <= loader_we_stage[1];
    loader_tiles_stage[1] <= loader_tiles_stage0;
    loader_tiles_stage[2] <= loader_tiles_stage[1];
    loader_addr_stage[1] <= loader_addr_stage0;
    loader_addr_stage[2] <= loader_addr_stage[1];
    loader_wdata_stage[1] <= loader_wdata_stage0;
    loader_wdata_stage[2] <= loader_wdata_stage[1];
  end

  assign loader_in_flight = loader_we_stage[1] || loader_we_stage[2];

  // GRID
  // Tiles are numbered along rows from the south-west: 4y + x for y = 0 to 2,
  // and 12 + 2(y - 3) + x in the north arm.

  function automatic int tile_number(input int x, input int y);
    if (x < 0 || y < 0 || y > 4) begin
      return -1;
    end
    if (y <= 2) begin
      return (x <= 3) ? 4 * y + x : -1;
    end
    return (x <= 1) ? 12 + 2 * (y - 3) + x : -1;
  endfunction

  function automatic int tile_x(input int tile);
    return (tile < 12) ? tile % 4 : (tile - 12) % 2;
  endfunction

  function automatic int tile_y(input int tile);
    return (tile < 12) ? tile / 4 : 3 + (tile - 12) / 2;
  endfunction

  function automatic int neighbor(input int tile, input int direction);
    case (direction)
      NORTH: return tile_number(tile_x(tile), tile_y(tile) + 1);
      EAST: return tile_number(tile_x(tile) + 1, tile_y(tile));
      SOUTH: return tile_number(tile_x(tile), tile_y(tile) - 1);
      WEST: return tile_number(tile_x(tile) - 1, tile_y(tile));
      default: return -1;
    endcase
  endfunction

  localparam int TILE_X2_Y2 = 10;  // tile (2,2)
  localparam int TILE_X3_Y2 = 11;  // tile (3,2)
  localparam int TILE_X1_Y3 = 13;  // tile (1,3)
  localparam int TILE_X1_Y4 = 15;  // tile (1,4)

  logic [3:0][15:0] tile_in_data [TILES];
  logic [3:0]       tile_in_valid [TILES];
  logic [3:0][31:0] tile_in_context [TILES];
  logic [3:0][15:0] tile_out_data [TILES];
  logic [3:0]       tile_out_valid [TILES];
  logic [3:0][31:0] tile_out_context [TILES];
  logic [31:0]      tile_resteer_count [TILES];
  logic [31:0]      tile_mac_pairs [TILES];

  logic [15:0] lane_data [4];
  logic        lane_valid [4];
  logic [31:0] lane_context [4];

  // Outer-edge link inputs are 0 and invalid. The four inbound lanes drive
  // the link inputs that face the notch.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int direction = 0; direction < 4; direction++) begin
        int source_tile;
        source_tile = neighbor(tile, direction);
        if (source_tile >= 0) begin
          tile_in_data[tile][direction] = tile_out_data[source_tile][(direction + 2) % 4];
          tile_in_valid[tile][direction] = tile_out_valid[source_tile][(direction + 2) % 4];
          tile_in_context[tile][direction] = tile_out_context[source_tile][(direction + 2) % 4];
        end else begin
          tile_in_data[tile][direction] = '0;
          tile_in_valid[tile][direction] = 1'b0;
          tile_in_context[tile][direction] = '0;
        end
      end
    end

    tile_in_data[TILE_X2_Y2][NORTH] = lane_data[0];
    tile_in_valid[TILE_X2_Y2][NORTH] = lane_valid[0];
    tile_in_context[TILE_X2_Y2][NORTH] = lane_context[0];
    tile_in_data[TILE_X3_Y2][NORTH] = lane_data[1];
    tile_in_valid[TILE_X3_Y2][NORTH] = lane_valid[1];
    tile_in_context[TILE_X3_Y2][NORTH] = lane_context[1];
    tile_in_data[TILE_X1_Y3][EAST] = lane_data[2];
    tile_in_valid[TILE_X1_Y3][EAST] = lane_valid[2];
    tile_in_context[TILE_X1_Y3][EAST] = lane_context[2];
    tile_in_data[TILE_X1_Y4][EAST] = lane_data[3];
    tile_in_valid[TILE_X1_Y4][EAST] = lane_valid[3];
    tile_in_context[TILE_X1_Y4][EAST] = lane_context[3];
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    model_tile #(
      .RF_DEPTH (RF_DEPTH)
    ) u_tile (
      .core_clk         (core_clk),
      .rst_n            (!reset_stage[2]),
      .link_in_data     (tile_in_data[tile]),
      .link_in_valid    (tile_in_valid[tile]),
      .link_in_context  (tile_in_context[tile]),
      .link_out_data    (tile_out_data[tile]),
      .link_out_valid   (tile_out_valid[tile]),
      .link_out_context (tile_out_context[tile]),
      .stall            (stall_stage[2]),
      .swap             (swap_stage[2]),
      .cfg_we           (loader_we_stage[2] && loader_tiles_stage[2][tile]),
      .cfg_addr         (loader_addr_stage[2]),
      .cfg_wdata        (loader_wdata_stage[2]),
      .resteer_count    (tile_resteer_count[tile]),
      .mac_pairs        (tile_mac_pairs[tile])
    );
  end

  always_comb begin
    resteer_count = '0;
    mac_pairs = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      resteer_count = resteer_count + tile_resteer_count[tile];
      mac_pairs = mac_pairs + tile_mac_pairs[tile];
    end
  end

  // INBOUND ADAPTERS

  logic [63:0] in_tdata [4];
  logic        in_tvalid [4];
  logic        in_tlast [4];
  logic        in_tready [4];

  assign in_tdata[0] = axis_in0_tdata;
  assign in_tdata[1] = axis_in1_tdata;
  assign in_tdata[2] = axis_in2_tdata;
  assign in_tdata[3] = axis_in3_tdata;
  assign in_tvalid[0] = axis_in0_tvalid;
  assign in_tvalid[1] = axis_in1_tvalid;
  assign in_tvalid[2] = axis_in2_tvalid;
  assign in_tvalid[3] = axis_in3_tvalid;
  assign in_tlast[0] = axis_in0_tlast;
  assign in_tlast[1] = axis_in1_tlast;
  assign in_tlast[2] = axis_in2_tlast;
  assign in_tlast[3] = axis_in3_tlast;
  assign axis_in0_tready = in_tready[0];
  assign axis_in1_tready = in_tready[1];
  assign axis_in2_tready = in_tready[2];
  assign axis_in3_tready = in_tready[3];

  for (genvar lane = 0; lane < 4; lane++) begin : g_in_adapter
    model_in_adapter u_in_adapter (
      .core_clk     (core_clk),
      .core_reset   (core_reset),
      .rst_n        (!reset_stage[2]),
      .stall        (stall_stage[2]),
      .swap         (swap_stage[2]),
      .enable       (lane_enable[lane]),
      .tdata        (in_tdata[lane]),
      .tvalid       (in_tvalid[lane]),
      .tlast        (in_tlast[lane]),
      .tready       (in_tready[lane]),
      .link_data    (lane_data[lane]),
      .link_valid   (lane_valid[lane]),
      .link_context (lane_context[lane]),
      .can_deliver  (lane_can_deliver[lane])
    );
  end

  // OUTBOUND ADAPTERS

  model_out_adapter u_out_adapter0 (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .rst_n        (!reset_stage[2]),
    .stall        (stall_stage[2]),
    .enable       (stream_enable[0]),
    .packet_words (out0_words),
    .lane_a_data  (tile_out_data[TILE_X2_Y2][NORTH]),
    .lane_a_valid (tile_out_valid[TILE_X2_Y2][NORTH]),
    .lane_b_data  (tile_out_data[TILE_X3_Y2][NORTH]),
    .lane_b_valid (tile_out_valid[TILE_X3_Y2][NORTH]),
    .tdata        (axis_out0_tdata),
    .tvalid       (axis_out0_tvalid),
    .tlast        (axis_out0_tlast),
    .tready       (axis_out0_tready),
    .can_accept   (stream_can_accept[0])
  );

  model_out_adapter u_out_adapter1 (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .rst_n        (!reset_stage[2]),
    .stall        (stall_stage[2]),
    .enable       (stream_enable[1]),
    .packet_words (out1_words),
    .lane_a_data  (tile_out_data[TILE_X1_Y3][EAST]),
    .lane_a_valid (tile_out_valid[TILE_X1_Y3][EAST]),
    .lane_b_data  (tile_out_data[TILE_X1_Y4][EAST]),
    .lane_b_valid (tile_out_valid[TILE_X1_Y4][EAST]),
    .tdata        (axis_out1_tdata),
    .tvalid       (axis_out1_tvalid),
    .tlast        (axis_out1_tlast),
    .tready       (axis_out1_tready),
    .can_accept   (stream_can_accept[1])
  );

endmodule
