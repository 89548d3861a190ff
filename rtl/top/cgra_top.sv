// Medlar-CGRA top: 16 tiles in an L, register port, loader, context sequencer and stream adapters.
module cgra_top (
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
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Tiles are numbered along rows from the south-west, as in the address map.
  function automatic bit tile_present(int x, int y);
    return (x >= 0) && (x < 4) && (y >= 0) && (y < 5) && !((x >= 2) && (y >= 3));
  endfunction

  function automatic int tile_number(int x, int y);
    return (y < 3) ? 4 * y + x : 12 + 2 * (y - 3) + x;
  endfunction

  // RESETS
  logic core_reset;
  logic cfg_reset;

  cgra_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  cgra_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .test_mode   (test_mode),
    .reset       (cfg_reset)
  );

  // REGISTER PORT
  logic        request_flag;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_flag;
  logic [31:0] ack_rdata;

  cgra_csr_cfg u_csr_cfg (
    .cfg_clk       (cfg_clk),
    .cfg_reset     (cfg_reset),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .request_flag  (request_flag),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .ack_flag      (ack_flag),
    .ack_rdata     (ack_rdata)
  );

  logic        commit;
  logic        running;
  logic [31:0] swap_count;
  logic        commit_set;
  logic        halt;
  logic [15:0] ctx_length;
  logic        shadow_write;
  logic        shadow_broadcast;
  logic [3:0]  shadow_tile;
  logic [7:0]  shadow_addr;
  logic [31:0] shadow_wdata;
  logic [3:0]  in_enable;
  logic [1:0]  out_enable;
  logic [15:0] out0_words;
  logic [15:0] out1_words;

  cgra_csr_core u_csr_core (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .request_flag     (request_flag),
    .request_we       (request_we),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .ack_flag         (ack_flag),
    .ack_rdata        (ack_rdata),
    .commit           (commit),
    .running          (running),
    .swap_count       (swap_count),
    .commit_set       (commit_set),
    .halt             (halt),
    .ctx_length       (ctx_length),
    .shadow_write     (shadow_write),
    .shadow_broadcast (shadow_broadcast),
    .shadow_tile      (shadow_tile),
    .shadow_addr      (shadow_addr),
    .shadow_wdata     (shadow_wdata),
    .in_enable        (in_enable),
    .out_enable       (out_enable),
    .out0_words       (out0_words),
    .out1_words       (out1_words)
  );

  // LOADER AND SEQUENCER (STAGE 0)
  logic [15:0] loader_we;
  logic [7:0]  loader_addr;
  logic [31:0] loader_wdata;
  logic        loader_busy;

  cgra_loader u_loader (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .shadow_write     (shadow_write),
    .shadow_broadcast (shadow_broadcast),
    .shadow_tile      (shadow_tile),
    .shadow_addr      (shadow_addr),
    .shadow_wdata     (shadow_wdata),
    .cfg_we           (loader_we),
    .cfg_addr         (loader_addr),
    .cfg_wdata        (loader_wdata),
    .busy             (loader_busy)
  );

  logic       sequencer_stall;
  logic       sequencer_swap;
  logic       sequencer_rst_n;
  logic [3:0] deliver_ok;
  logic [1:0] accept_ok;

  cgra_sequencer u_sequencer (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .halt        (halt),
    .deliver_ok  (deliver_ok),
    .accept_ok   (accept_ok),
    .loader_busy (loader_busy),
    .commit_set  (commit_set),
    .ctx_length  (ctx_length),
    .stall       (sequencer_stall),
    .swap        (sequencer_swap),
    .rst_n       (sequencer_rst_n),
    .commit      (commit),
    .running     (running),
    .swap_count  (swap_count)
  );

  // DISTRIBUTION HUB (STAGE 1)
  logic        hub_stall;
  logic        hub_swap;
  logic        hub_rst_n;
  logic [15:0] hub_we;
  logic [7:0]  hub_addr;
  logic [31:0] hub_wdata;

  cgra_dist_hub u_dist_hub (
    .core_clk      (core_clk),
    .stall_in      (sequencer_stall),
    .swap_in       (sequencer_swap),
    .rst_n_in      (sequencer_rst_n),
    .cfg_we_in     (loader_we),
    .cfg_addr_in   (loader_addr),
    .cfg_wdata_in  (loader_wdata),
    .stall_out     (hub_stall),
    .swap_out      (hub_swap),
    .rst_n_out     (hub_rst_n),
    .cfg_we_out    (hub_we),
    .cfg_addr_out  (hub_addr),
    .cfg_wdata_out (hub_wdata)
  );

  // DISTRIBUTION GROUPS (STAGE 2)
  // Group 0: tiles (0,0), (1,0), (0,1), (1,1)
  // Group 1: tiles (2,0), (3,0), (2,1), (3,1)
  // Group 2: tiles (0,2), (1,2), (0,3), (1,3), inbound lane 2 and outbound stream 1
  // Group 3: tiles (2,2), (3,2), inbound lanes 0 and 1 and outbound stream 0
  // Group 4: tiles (0,4), (1,4) and inbound lane 3
  logic        group_stall [5];
  logic        group_swap [5];
  logic        group_rst_n [5];
  logic [7:0]  group_cfg_addr [5];
  logic [31:0] group_cfg_wdata [5];
  logic        tile_cfg_we [16];

  cgra_dist_group #(
    .TILES (4)
  ) u_dist_group0 (
    .core_clk      (core_clk),
    .stall_in      (hub_stall),
    .swap_in       (hub_swap),
    .rst_n_in      (hub_rst_n),
    .cfg_we_in     ({hub_we[5], hub_we[4], hub_we[1], hub_we[0]}),
    .cfg_addr_in   (hub_addr),
    .cfg_wdata_in  (hub_wdata),
    .stall_out     (group_stall[0]),
    .swap_out      (group_swap[0]),
    .rst_n_out     (group_rst_n[0]),
    .cfg_we_out    ({tile_cfg_we[5], tile_cfg_we[4], tile_cfg_we[1], tile_cfg_we[0]}),
    .cfg_addr_out  (group_cfg_addr[0]),
    .cfg_wdata_out (group_cfg_wdata[0])
  );

  cgra_dist_group #(
    .TILES (4)
  ) u_dist_group1 (
    .core_clk      (core_clk),
    .stall_in      (hub_stall),
    .swap_in       (hub_swap),
    .rst_n_in      (hub_rst_n),
    .cfg_we_in     ({hub_we[7], hub_we[6], hub_we[3], hub_we[2]}),
    .cfg_addr_in   (hub_addr),
    .cfg_wdata_in  (hub_wdata),
    .stall_out     (group_stall[1]),
    .swap_out      (group_swap[1]),
    .rst_n_out     (group_rst_n[1]),
    .cfg_we_out    ({tile_cfg_we[7], tile_cfg_we[6], tile_cfg_we[3], tile_cfg_we[2]}),
    .cfg_addr_out  (group_cfg_addr[1]),
    .cfg_wdata_out (group_cfg_wdata[1])
  );

  cgra_dist_group #(
    .TILES (4)
  ) u_dist_group2 (
    .core_clk      (core_clk),
    .stall_in      (hub_stall),
    .swap_in       (hub_swap),
    .rst_n_in      (hub_rst_n),
    .cfg_we_in     ({hub_we[13], hub_we[12], hub_we[9], hub_we[8]}),
    .cfg_addr_in   (hub_addr),
    .cfg_wdata_in  (hub_wdata),
    .stall_out     (group_stall[2]),
    .swap_out      (group_swap[2]),
    .rst_n_out     (group_rst_n[2]),
    .cfg_we_out    ({tile_cfg_we[13], tile_cfg_we[12], tile_cfg_we[9], tile_cfg_we[8]}),
    .cfg_addr_out  (group_cfg_addr[2]),
    .cfg_wdata_out (group_cfg_wdata[2])
  );

  cgra_dist_group #(
    .TILES (2)
  ) u_dist_group3 (
    .core_clk      (core_clk),
    .stall_in      (hub_stall),
    .swap_in       (hub_swap),
    .rst_n_in      (hub_rst_n),
    .cfg_we_in     (hub_we[11:10]),
    .cfg_addr_in   (hub_addr),
    .cfg_wdata_in  (hub_wdata),
    .stall_out     (group_stall[3]),
    .swap_out      (group_swap[3]),
    .rst_n_out     (group_rst_n[3]),
    .cfg_we_out    ({tile_cfg_we[11], tile_cfg_we[10]}),
    .cfg_addr_out  (group_cfg_addr[3]),
    .cfg_wdata_out (group_cfg_wdata[3])
  );

  cgra_dist_group #(
    .TILES (2)
  ) u_dist_group4 (
    .core_clk      (core_clk),
    .stall_in      (hub_stall),
    .swap_in       (hub_swap),
    .rst_n_in      (hub_rst_n),
    .cfg_we_in     (hub_we[15:14]),
    .cfg_addr_in   (hub_addr),
    .cfg_wdata_in  (hub_wdata),
    .stall_out     (group_stall[4]),
    .swap_out      (group_swap[4]),
    .rst_n_out     (group_rst_n[4]),
    .cfg_we_out    ({tile_cfg_we[15], tile_cfg_we[14]}),
    .cfg_addr_out  (group_cfg_addr[4]),
    .cfg_wdata_out (group_cfg_wdata[4])
  );

  // TILE LINKS
  logic [15:0] n_in_data [16];
  logic        n_in_valid [16];
  logic [15:0] n_out_data [16];
  logic        n_out_valid [16];
  logic [15:0] e_in_data [16];
  logic        e_in_valid [16];
  logic [15:0] e_out_data [16];
  logic        e_out_valid [16];
  logic [15:0] s_in_data [16];
  logic        s_in_valid [16];
  logic [15:0] s_out_data [16];
  logic        s_out_valid [16];
  logic [15:0] w_in_data [16];
  logic        w_in_valid [16];
  logic [15:0] w_out_data [16];
  logic        w_out_valid [16];

  logic [15:0] in_link_data [4];
  logic        in_link_valid [4];

  // Inputs at the outer edge carry no valid word. The notch edges take the inbound lanes.
  for (genvar x = 0; x < 4; x++) begin : gen_column
    for (genvar y = 0; y < 5; y++) begin : gen_row
      if (tile_present(x, y)) begin : gen_tile
        localparam int Tile = tile_number(x, y);

        if (tile_present(x, y + 1)) begin : gen_north
          assign n_in_data[Tile] = s_out_data[tile_number(x, y + 1)];
          assign n_in_valid[Tile] = s_out_valid[tile_number(x, y + 1)];
        end else if ((x == 2) && (y == 2)) begin : gen_north_lane0
          assign n_in_data[Tile] = in_link_data[0];
          assign n_in_valid[Tile] = in_link_valid[0];
        end else if ((x == 3) && (y == 2)) begin : gen_north_lane1
          assign n_in_data[Tile] = in_link_data[1];
          assign n_in_valid[Tile] = in_link_valid[1];
        end else begin : gen_north_edge
          assign n_in_data[Tile] = '0;
          assign n_in_valid[Tile] = 1'b0;
        end

        if (tile_present(x + 1, y)) begin : gen_east
          assign e_in_data[Tile] = w_out_data[tile_number(x + 1, y)];
          assign e_in_valid[Tile] = w_out_valid[tile_number(x + 1, y)];
        end else if ((x == 1) && (y == 3)) begin : gen_east_lane2
          assign e_in_data[Tile] = in_link_data[2];
          assign e_in_valid[Tile] = in_link_valid[2];
        end else if ((x == 1) && (y == 4)) begin : gen_east_lane3
          assign e_in_data[Tile] = in_link_data[3];
          assign e_in_valid[Tile] = in_link_valid[3];
        end else begin : gen_east_edge
          assign e_in_data[Tile] = '0;
          assign e_in_valid[Tile] = 1'b0;
        end

        if (tile_present(x, y - 1)) begin : gen_south
          assign s_in_data[Tile] = n_out_data[tile_number(x, y - 1)];
          assign s_in_valid[Tile] = n_out_valid[tile_number(x, y - 1)];
        end else begin : gen_south_edge
          assign s_in_data[Tile] = '0;
          assign s_in_valid[Tile] = 1'b0;
        end

        if (tile_present(x - 1, y)) begin : gen_west
          assign w_in_data[Tile] = e_out_data[tile_number(x - 1, y)];
          assign w_in_valid[Tile] = e_out_valid[tile_number(x - 1, y)];
        end else begin : gen_west_edge
          assign w_in_data[Tile] = '0;
          assign w_in_valid[Tile] = 1'b0;
        end
      end
    end
  end

  // SCAN
  // Chain c runs through tile 2c and then tile 2c+1, four tile chains each. The flow
  // stitches the top's own flops and drives scan_out.
  logic [3:0] tile_scan_in [16];
  logic [3:0] tile_scan_out [16];

  for (genvar c = 0; c < 8; c++) begin : gen_chain
    assign tile_scan_in[2 * c] = {tile_scan_out[2 * c][2:0], scan_in[c]};
    assign tile_scan_in[2 * c + 1] = {tile_scan_out[2 * c + 1][2:0], tile_scan_out[2 * c][3]};
  end

  assign scan_out = '0;

  // TILES
  cgra_tile u_tile_x0_y0 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[0]),
    .link_n_in_data    (n_in_data[0]),
    .link_n_in_valid   (n_in_valid[0]),
    .link_n_out_data   (n_out_data[0]),
    .link_n_out_valid  (n_out_valid[0]),
    .link_e_in_data    (e_in_data[0]),
    .link_e_in_valid   (e_in_valid[0]),
    .link_e_out_data   (e_out_data[0]),
    .link_e_out_valid  (e_out_valid[0]),
    .link_s_in_data    (s_in_data[0]),
    .link_s_in_valid   (s_in_valid[0]),
    .link_s_out_data   (s_out_data[0]),
    .link_s_out_valid  (s_out_valid[0]),
    .link_w_in_data    (w_in_data[0]),
    .link_w_in_valid   (w_in_valid[0]),
    .link_w_out_data   (w_out_data[0]),
    .link_w_out_valid  (w_out_valid[0]),
    .stall             (group_stall[0]),
    .swap              (group_swap[0]),
    .cfg_we            (tile_cfg_we[0]),
    .cfg_addr          (group_cfg_addr[0]),
    .cfg_wdata         (group_cfg_wdata[0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[0]),
    .scan_out          (tile_scan_out[0])
  );

  cgra_tile u_tile_x1_y0 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[0]),
    .link_n_in_data    (n_in_data[1]),
    .link_n_in_valid   (n_in_valid[1]),
    .link_n_out_data   (n_out_data[1]),
    .link_n_out_valid  (n_out_valid[1]),
    .link_e_in_data    (e_in_data[1]),
    .link_e_in_valid   (e_in_valid[1]),
    .link_e_out_data   (e_out_data[1]),
    .link_e_out_valid  (e_out_valid[1]),
    .link_s_in_data    (s_in_data[1]),
    .link_s_in_valid   (s_in_valid[1]),
    .link_s_out_data   (s_out_data[1]),
    .link_s_out_valid  (s_out_valid[1]),
    .link_w_in_data    (w_in_data[1]),
    .link_w_in_valid   (w_in_valid[1]),
    .link_w_out_data   (w_out_data[1]),
    .link_w_out_valid  (w_out_valid[1]),
    .stall             (group_stall[0]),
    .swap              (group_swap[0]),
    .cfg_we            (tile_cfg_we[1]),
    .cfg_addr          (group_cfg_addr[0]),
    .cfg_wdata         (group_cfg_wdata[0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[1]),
    .scan_out          (tile_scan_out[1])
  );

  cgra_tile u_tile_x2_y0 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[1]),
    .link_n_in_data    (n_in_data[2]),
    .link_n_in_valid   (n_in_valid[2]),
    .link_n_out_data   (n_out_data[2]),
    .link_n_out_valid  (n_out_valid[2]),
    .link_e_in_data    (e_in_data[2]),
    .link_e_in_valid   (e_in_valid[2]),
    .link_e_out_data   (e_out_data[2]),
    .link_e_out_valid  (e_out_valid[2]),
    .link_s_in_data    (s_in_data[2]),
    .link_s_in_valid   (s_in_valid[2]),
    .link_s_out_data   (s_out_data[2]),
    .link_s_out_valid  (s_out_valid[2]),
    .link_w_in_data    (w_in_data[2]),
    .link_w_in_valid   (w_in_valid[2]),
    .link_w_out_data   (w_out_data[2]),
    .link_w_out_valid  (w_out_valid[2]),
    .stall             (group_stall[1]),
    .swap              (group_swap[1]),
    .cfg_we            (tile_cfg_we[2]),
    .cfg_addr          (group_cfg_addr[1]),
    .cfg_wdata         (group_cfg_wdata[1]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[2]),
    .scan_out          (tile_scan_out[2])
  );

  cgra_tile u_tile_x3_y0 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[1]),
    .link_n_in_data    (n_in_data[3]),
    .link_n_in_valid   (n_in_valid[3]),
    .link_n_out_data   (n_out_data[3]),
    .link_n_out_valid  (n_out_valid[3]),
    .link_e_in_data    (e_in_data[3]),
    .link_e_in_valid   (e_in_valid[3]),
    .link_e_out_data   (e_out_data[3]),
    .link_e_out_valid  (e_out_valid[3]),
    .link_s_in_data    (s_in_data[3]),
    .link_s_in_valid   (s_in_valid[3]),
    .link_s_out_data   (s_out_data[3]),
    .link_s_out_valid  (s_out_valid[3]),
    .link_w_in_data    (w_in_data[3]),
    .link_w_in_valid   (w_in_valid[3]),
    .link_w_out_data   (w_out_data[3]),
    .link_w_out_valid  (w_out_valid[3]),
    .stall             (group_stall[1]),
    .swap              (group_swap[1]),
    .cfg_we            (tile_cfg_we[3]),
    .cfg_addr          (group_cfg_addr[1]),
    .cfg_wdata         (group_cfg_wdata[1]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[3]),
    .scan_out          (tile_scan_out[3])
  );

  cgra_tile u_tile_x0_y1 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[0]),
    .link_n_in_data    (n_in_data[4]),
    .link_n_in_valid   (n_in_valid[4]),
    .link_n_out_data   (n_out_data[4]),
    .link_n_out_valid  (n_out_valid[4]),
    .link_e_in_data    (e_in_data[4]),
    .link_e_in_valid   (e_in_valid[4]),
    .link_e_out_data   (e_out_data[4]),
    .link_e_out_valid  (e_out_valid[4]),
    .link_s_in_data    (s_in_data[4]),
    .link_s_in_valid   (s_in_valid[4]),
    .link_s_out_data   (s_out_data[4]),
    .link_s_out_valid  (s_out_valid[4]),
    .link_w_in_data    (w_in_data[4]),
    .link_w_in_valid   (w_in_valid[4]),
    .link_w_out_data   (w_out_data[4]),
    .link_w_out_valid  (w_out_valid[4]),
    .stall             (group_stall[0]),
    .swap              (group_swap[0]),
    .cfg_we            (tile_cfg_we[4]),
    .cfg_addr          (group_cfg_addr[0]),
    .cfg_wdata         (group_cfg_wdata[0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[4]),
    .scan_out          (tile_scan_out[4])
  );

  cgra_tile u_tile_x1_y1 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[0]),
    .link_n_in_data    (n_in_data[5]),
    .link_n_in_valid   (n_in_valid[5]),
    .link_n_out_data   (n_out_data[5]),
    .link_n_out_valid  (n_out_valid[5]),
    .link_e_in_data    (e_in_data[5]),
    .link_e_in_valid   (e_in_valid[5]),
    .link_e_out_data   (e_out_data[5]),
    .link_e_out_valid  (e_out_valid[5]),
    .link_s_in_data    (s_in_data[5]),
    .link_s_in_valid   (s_in_valid[5]),
    .link_s_out_data   (s_out_data[5]),
    .link_s_out_valid  (s_out_valid[5]),
    .link_w_in_data    (w_in_data[5]),
    .link_w_in_valid   (w_in_valid[5]),
    .link_w_out_data   (w_out_data[5]),
    .link_w_out_valid  (w_out_valid[5]),
    .stall             (group_stall[0]),
    .swap              (group_swap[0]),
    .cfg_we            (tile_cfg_we[5]),
    .cfg_addr          (group_cfg_addr[0]),
    .cfg_wdata         (group_cfg_wdata[0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[5]),
    .scan_out          (tile_scan_out[5])
  );

  cgra_tile u_tile_x2_y1 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[1]),
    .link_n_in_data    (n_in_data[6]),
    .link_n_in_valid   (n_in_valid[6]),
    .link_n_out_data   (n_out_data[6]),
    .link_n_out_valid  (n_out_valid[6]),
    .link_e_in_data    (e_in_data[6]),
    .link_e_in_valid   (e_in_valid[6]),
    .link_e_out_data   (e_out_data[6]),
    .link_e_out_valid  (e_out_valid[6]),
    .link_s_in_data    (s_in_data[6]),
    .link_s_in_valid   (s_in_valid[6]),
    .link_s_out_data   (s_out_data[6]),
    .link_s_out_valid  (s_out_valid[6]),
    .link_w_in_data    (w_in_data[6]),
    .link_w_in_valid   (w_in_valid[6]),
    .link_w_out_data   (w_out_data[6]),
    .link_w_out_valid  (w_out_valid[6]),
    .stall             (group_stall[1]),
    .swap              (group_swap[1]),
    .cfg_we            (tile_cfg_we[6]),
    .cfg_addr          (group_cfg_addr[1]),
    .cfg_wdata         (group_cfg_wdata[1]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[6]),
    .scan_out          (tile_scan_out[6])
  );

  cgra_tile u_tile_x3_y1 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[1]),
    .link_n_in_data    (n_in_data[7]),
    .link_n_in_valid   (n_in_valid[7]),
    .link_n_out_data   (n_out_data[7]),
    .link_n_out_valid  (n_out_valid[7]),
    .link_e_in_data    (e_in_data[7]),
    .link_e_in_valid   (e_in_valid[7]),
    .link_e_out_data   (e_out_data[7]),
    .link_e_out_valid  (e_out_valid[7]),
    .link_s_in_data    (s_in_data[7]),
    .link_s_in_valid   (s_in_valid[7]),
    .link_s_out_data   (s_out_data[7]),
    .link_s_out_valid  (s_out_valid[7]),
    .link_w_in_data    (w_in_data[7]),
    .link_w_in_valid   (w_in_valid[7]),
    .link_w_out_data   (w_out_data[7]),
    .link_w_out_valid  (w_out_valid[7]),
    .stall             (group_stall[1]),
    .swap              (group_swap[1]),
    .cfg_we            (tile_cfg_we[7]),
    .cfg_addr          (group_cfg_addr[1]),
    .cfg_wdata         (group_cfg_wdata[1]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[7]),
    .scan_out          (tile_scan_out[7])
  );

  cgra_tile u_tile_x0_y2 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[2]),
    .link_n_in_data    (n_in_data[8]),
    .link_n_in_valid   (n_in_valid[8]),
    .link_n_out_data   (n_out_data[8]),
    .link_n_out_valid  (n_out_valid[8]),
    .link_e_in_data    (e_in_data[8]),
    .link_e_in_valid   (e_in_valid[8]),
    .link_e_out_data   (e_out_data[8]),
    .link_e_out_valid  (e_out_valid[8]),
    .link_s_in_data    (s_in_data[8]),
    .link_s_in_valid   (s_in_valid[8]),
    .link_s_out_data   (s_out_data[8]),
    .link_s_out_valid  (s_out_valid[8]),
    .link_w_in_data    (w_in_data[8]),
    .link_w_in_valid   (w_in_valid[8]),
    .link_w_out_data   (w_out_data[8]),
    .link_w_out_valid  (w_out_valid[8]),
    .stall             (group_stall[2]),
    .swap              (group_swap[2]),
    .cfg_we            (tile_cfg_we[8]),
    .cfg_addr          (group_cfg_addr[2]),
    .cfg_wdata         (group_cfg_wdata[2]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[8]),
    .scan_out          (tile_scan_out[8])
  );

  cgra_tile u_tile_x1_y2 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[2]),
    .link_n_in_data    (n_in_data[9]),
    .link_n_in_valid   (n_in_valid[9]),
    .link_n_out_data   (n_out_data[9]),
    .link_n_out_valid  (n_out_valid[9]),
    .link_e_in_data    (e_in_data[9]),
    .link_e_in_valid   (e_in_valid[9]),
    .link_e_out_data   (e_out_data[9]),
    .link_e_out_valid  (e_out_valid[9]),
    .link_s_in_data    (s_in_data[9]),
    .link_s_in_valid   (s_in_valid[9]),
    .link_s_out_data   (s_out_data[9]),
    .link_s_out_valid  (s_out_valid[9]),
    .link_w_in_data    (w_in_data[9]),
    .link_w_in_valid   (w_in_valid[9]),
    .link_w_out_data   (w_out_data[9]),
    .link_w_out_valid  (w_out_valid[9]),
    .stall             (group_stall[2]),
    .swap              (group_swap[2]),
    .cfg_we            (tile_cfg_we[9]),
    .cfg_addr          (group_cfg_addr[2]),
    .cfg_wdata         (group_cfg_wdata[2]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[9]),
    .scan_out          (tile_scan_out[9])
  );

  cgra_tile u_tile_x2_y2 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[3]),
    .link_n_in_data    (n_in_data[10]),
    .link_n_in_valid   (n_in_valid[10]),
    .link_n_out_data   (n_out_data[10]),
    .link_n_out_valid  (n_out_valid[10]),
    .link_e_in_data    (e_in_data[10]),
    .link_e_in_valid   (e_in_valid[10]),
    .link_e_out_data   (e_out_data[10]),
    .link_e_out_valid  (e_out_valid[10]),
    .link_s_in_data    (s_in_data[10]),
    .link_s_in_valid   (s_in_valid[10]),
    .link_s_out_data   (s_out_data[10]),
    .link_s_out_valid  (s_out_valid[10]),
    .link_w_in_data    (w_in_data[10]),
    .link_w_in_valid   (w_in_valid[10]),
    .link_w_out_data   (w_out_data[10]),
    .link_w_out_valid  (w_out_valid[10]),
    .stall             (group_stall[3]),
    .swap              (group_swap[3]),
    .cfg_we            (tile_cfg_we[10]),
    .cfg_addr          (group_cfg_addr[3]),
    .cfg_wdata         (group_cfg_wdata[3]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[10]),
    .scan_out          (tile_scan_out[10])
  );

  cgra_tile u_tile_x3_y2 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[3]),
    .link_n_in_data    (n_in_data[11]),
    .link_n_in_valid   (n_in_valid[11]),
    .link_n_out_data   (n_out_data[11]),
    .link_n_out_valid  (n_out_valid[11]),
    .link_e_in_data    (e_in_data[11]),
    .link_e_in_valid   (e_in_valid[11]),
    .link_e_out_data   (e_out_data[11]),
    .link_e_out_valid  (e_out_valid[11]),
    .link_s_in_data    (s_in_data[11]),
    .link_s_in_valid   (s_in_valid[11]),
    .link_s_out_data   (s_out_data[11]),
    .link_s_out_valid  (s_out_valid[11]),
    .link_w_in_data    (w_in_data[11]),
    .link_w_in_valid   (w_in_valid[11]),
    .link_w_out_data   (w_out_data[11]),
    .link_w_out_valid  (w_out_valid[11]),
    .stall             (group_stall[3]),
    .swap              (group_swap[3]),
    .cfg_we            (tile_cfg_we[11]),
    .cfg_addr          (group_cfg_addr[3]),
    .cfg_wdata         (group_cfg_wdata[3]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[11]),
    .scan_out          (tile_scan_out[11])
  );

  cgra_tile u_tile_x0_y3 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[2]),
    .link_n_in_data    (n_in_data[12]),
    .link_n_in_valid   (n_in_valid[12]),
    .link_n_out_data   (n_out_data[12]),
    .link_n_out_valid  (n_out_valid[12]),
    .link_e_in_data    (e_in_data[12]),
    .link_e_in_valid   (e_in_valid[12]),
    .link_e_out_data   (e_out_data[12]),
    .link_e_out_valid  (e_out_valid[12]),
    .link_s_in_data    (s_in_data[12]),
    .link_s_in_valid   (s_in_valid[12]),
    .link_s_out_data   (s_out_data[12]),
    .link_s_out_valid  (s_out_valid[12]),
    .link_w_in_data    (w_in_data[12]),
    .link_w_in_valid   (w_in_valid[12]),
    .link_w_out_data   (w_out_data[12]),
    .link_w_out_valid  (w_out_valid[12]),
    .stall             (group_stall[2]),
    .swap              (group_swap[2]),
    .cfg_we            (tile_cfg_we[12]),
    .cfg_addr          (group_cfg_addr[2]),
    .cfg_wdata         (group_cfg_wdata[2]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[12]),
    .scan_out          (tile_scan_out[12])
  );

  cgra_tile u_tile_x1_y3 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[2]),
    .link_n_in_data    (n_in_data[13]),
    .link_n_in_valid   (n_in_valid[13]),
    .link_n_out_data   (n_out_data[13]),
    .link_n_out_valid  (n_out_valid[13]),
    .link_e_in_data    (e_in_data[13]),
    .link_e_in_valid   (e_in_valid[13]),
    .link_e_out_data   (e_out_data[13]),
    .link_e_out_valid  (e_out_valid[13]),
    .link_s_in_data    (s_in_data[13]),
    .link_s_in_valid   (s_in_valid[13]),
    .link_s_out_data   (s_out_data[13]),
    .link_s_out_valid  (s_out_valid[13]),
    .link_w_in_data    (w_in_data[13]),
    .link_w_in_valid   (w_in_valid[13]),
    .link_w_out_data   (w_out_data[13]),
    .link_w_out_valid  (w_out_valid[13]),
    .stall             (group_stall[2]),
    .swap              (group_swap[2]),
    .cfg_we            (tile_cfg_we[13]),
    .cfg_addr          (group_cfg_addr[2]),
    .cfg_wdata         (group_cfg_wdata[2]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[13]),
    .scan_out          (tile_scan_out[13])
  );

  cgra_tile u_tile_x0_y4 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[4]),
    .link_n_in_data    (n_in_data[14]),
    .link_n_in_valid   (n_in_valid[14]),
    .link_n_out_data   (n_out_data[14]),
    .link_n_out_valid  (n_out_valid[14]),
    .link_e_in_data    (e_in_data[14]),
    .link_e_in_valid   (e_in_valid[14]),
    .link_e_out_data   (e_out_data[14]),
    .link_e_out_valid  (e_out_valid[14]),
    .link_s_in_data    (s_in_data[14]),
    .link_s_in_valid   (s_in_valid[14]),
    .link_s_out_data   (s_out_data[14]),
    .link_s_out_valid  (s_out_valid[14]),
    .link_w_in_data    (w_in_data[14]),
    .link_w_in_valid   (w_in_valid[14]),
    .link_w_out_data   (w_out_data[14]),
    .link_w_out_valid  (w_out_valid[14]),
    .stall             (group_stall[4]),
    .swap              (group_swap[4]),
    .cfg_we            (tile_cfg_we[14]),
    .cfg_addr          (group_cfg_addr[4]),
    .cfg_wdata         (group_cfg_wdata[4]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[14]),
    .scan_out          (tile_scan_out[14])
  );

  cgra_tile u_tile_x1_y4 (
    .core_clk          (core_clk),
    .rst_n             (group_rst_n[4]),
    .link_n_in_data    (n_in_data[15]),
    .link_n_in_valid   (n_in_valid[15]),
    .link_n_out_data   (n_out_data[15]),
    .link_n_out_valid  (n_out_valid[15]),
    .link_e_in_data    (e_in_data[15]),
    .link_e_in_valid   (e_in_valid[15]),
    .link_e_out_data   (e_out_data[15]),
    .link_e_out_valid  (e_out_valid[15]),
    .link_s_in_data    (s_in_data[15]),
    .link_s_in_valid   (s_in_valid[15]),
    .link_s_out_data   (s_out_data[15]),
    .link_s_out_valid  (s_out_valid[15]),
    .link_w_in_data    (w_in_data[15]),
    .link_w_in_valid   (w_in_valid[15]),
    .link_w_out_data   (w_out_data[15]),
    .link_w_out_valid  (w_out_valid[15]),
    .stall             (group_stall[4]),
    .swap              (group_swap[4]),
    .cfg_we            (tile_cfg_we[15]),
    .cfg_addr          (group_cfg_addr[4]),
    .cfg_wdata         (group_cfg_wdata[4]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[15]),
    .scan_out          (tile_scan_out[15])
  );
  // INBOUND ADAPTERS
  logic [63:0] in_tdata [4];
  logic        in_tvalid [4];
  logic        in_tlast [4];
  logic        in_tready [4];
  logic        in_stall [4];
  logic        in_swap [4];
  logic        in_rst_n [4];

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

  // Lanes 0 and 1 sit with group 3, lane 2 with group 2 and lane 3 with group 4.
  assign in_stall[0] = group_stall[3];
  assign in_stall[1] = group_stall[3];
  assign in_stall[2] = group_stall[2];
  assign in_stall[3] = group_stall[4];
  assign in_swap[0] = group_swap[3];
  assign in_swap[1] = group_swap[3];
  assign in_swap[2] = group_swap[2];
  assign in_swap[3] = group_swap[4];
  assign in_rst_n[0] = group_rst_n[3];
  assign in_rst_n[1] = group_rst_n[3];
  assign in_rst_n[2] = group_rst_n[2];
  assign in_rst_n[3] = group_rst_n[4];

  for (genvar k = 0; k < 4; k++) begin : gen_in
    cgra_in_adapter u_in_adapter (
      .core_clk    (core_clk),
      .core_reset  (core_reset),
      .scan_en     (scan_en),
      .stall       (in_stall[k]),
      .swap        (in_swap[k]),
      .rst_n       (in_rst_n[k]),
      .lane_enable (in_enable[k]),
      .axis_tdata  (in_tdata[k]),
      .axis_tvalid (in_tvalid[k]),
      .axis_tlast  (in_tlast[k]),
      .axis_tready (in_tready[k]),
      .link_data   (in_link_data[k]),
      .link_valid  (in_link_valid[k]),
      .deliver_ok  (deliver_ok[k])
    );
  end

  // OUTBOUND ADAPTERS
  cgra_out_adapter u_out_adapter0 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .stall         (group_stall[3]),
    .rst_n         (group_rst_n[3]),
    .stream_enable (out_enable[0]),
    .packet_words  (out0_words),
    .lane_a_data   (n_out_data[10]),
    .lane_a_valid  (n_out_valid[10]),
    .lane_b_data   (n_out_data[11]),
    .lane_b_valid  (n_out_valid[11]),
    .axis_tdata    (axis_out0_tdata),
    .axis_tvalid   (axis_out0_tvalid),
    .axis_tlast    (axis_out0_tlast),
    .axis_tready   (axis_out0_tready),
    .accept_ok     (accept_ok[0])
  );

  cgra_out_adapter u_out_adapter1 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .stall         (group_stall[2]),
    .rst_n         (group_rst_n[2]),
    .stream_enable (out_enable[1]),
    .packet_words  (out1_words),
    .lane_a_data   (e_out_data[13]),
    .lane_a_valid  (e_out_valid[13]),
    .lane_b_data   (e_out_data[15]),
    .lane_b_valid  (e_out_valid[15]),
    .axis_tdata    (axis_out1_tdata),
    .axis_tvalid   (axis_out1_tvalid),
    .axis_tlast    (axis_out1_tlast),
    .axis_tready   (axis_out1_tready),
    .accept_ok     (accept_ok[1])
  );

endmodule
