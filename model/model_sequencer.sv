// Behavioral reference model of the top's registers, context sequencer and loader stage 0.
module model_sequencer (
  input  logic        core_clk,
  input  logic        core_reset,         // reset synchronizer output
  input  logic        request,
  input  logic        request_we,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic [31:0] read_data,
  input  logic [3:0]  lane_can_deliver,
  input  logic [1:0]  stream_can_accept,
  input  logic        loader_in_flight,   // a write in distribution stage 1 or 2
  output logic        stall,              // stage 0
  output logic        swap,               // stage 0
  output logic        loader_we,          // stage 0
  output logic [15:0] loader_tiles,
  output logic [7:0]  loader_addr,
  output logic [31:0] loader_wdata,
  output logic [3:0]  lane_enable,
  output logic [1:0]  stream_enable,
  output logic [15:0] out0_words,
  output logic [15:0] out1_words
);

  localparam logic [31:0] ID_VALUE = 32'h4347_5241;
  localparam logic [15:0] L_MIN = 16'd68;
  localparam logic [6:0]  COMMIT_STEPS = 7'd67;  // P + 64

  // REGISTERS

  logic        halt;
  logic [15:0] context_length;
  logic        commit;
  logic        running;
  logic        error_write;
  logic        error_commit;
  logic [31:0] swap_count;
  logic [15:0] steps_left;        // steps of the active context still to come
  logic        commit_tracking;   // counting steps since the swap step
  logic [6:0]  commit_age;

  // ADDRESS DECODE

  logic shadow_access;
  logic [15:0] tile_mask;

  always_comb begin
    shadow_access = 1'b0;
    tile_mask = '0;
    if (request_addr[15:12] == 4'h1) begin
      shadow_access = 1'b1;
      tile_mask[request_addr[11:8]] = 1'b1;
    end else if (request_addr[15:8] == 8'h20) begin
      shadow_access = 1'b1;
      tile_mask = '1;
    end
  end

  always_comb begin
    case (request_addr)
      16'h0000: read_data = ID_VALUE;
      16'h0001: read_data = {22'd0, stream_enable, lane_enable, 3'd0, halt};
      16'h0002: read_data = {22'd0, error_commit, error_write, 6'd0, running, commit};
      16'h0004: read_data = {16'd0, context_length};
      16'h0005: read_data = {16'd0, out0_words};
      16'h0006: read_data = {16'd0, out1_words};
      16'h0007: read_data = swap_count;
      default: read_data = '0;
    endcase
  end

  // STALL AND SWAP
  // The context's end is judged after this cycle's step, so that the next
  // swap step follows the last step of a context with no gap. COMMIT stays
  // set while its own swap is tracked, and starts no second swap.

  logic        step_now;
  logic [15:0] steps_left_next;
  logic        context_ended;
  logic        swap_ready;
  logic        lane_blocked;
  logic        stream_blocked;
  logic        stall_next;
  logic        swap_next;

  assign step_now = !stall;

  always_comb begin
    steps_left_next = steps_left;
    if (step_now) begin
      if (swap) begin
        steps_left_next = context_length - 16'd1;
      end else if (steps_left != 16'd0) begin
        steps_left_next = steps_left - 16'd1;
      end
    end
    context_ended = (steps_left_next == 16'd0);
    swap_ready = commit && !commit_tracking && !loader_we && !loader_in_flight;
    // A disabled lane or stream always reports that it can go on.
    lane_blocked = |(~lane_can_deliver);
    stream_blocked = |(~stream_can_accept);
    // A committed swap held back by the loader keeps the array stalled too,
    // since the context has no steps left to run.
    stall_next = halt || lane_blocked || stream_blocked || (context_ended && !swap_ready);
    swap_next = !stall_next && context_ended;
  end

  // SEQUENCER AND REGISTER WRITES
  // RUNNING and SWAP_COUNT change at the end of the stage-0 swap step. A
  // shadow write while COMMIT is set raises ERR_WRITE whatever its word
  // address, since the top does not decode the tile's word map.

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      halt <= 1'b0;
      lane_enable <= '0;
      stream_enable <= '0;
      context_length <= '0;
      out0_words <= '0;
      out1_words <= '0;
      commit <= 1'b0;
      running <= 1'b0;
      error_write <= 1'b0;
      error_commit <= 1'b0;
      swap_count <= '0;
      steps_left <= '0;
      commit_tracking <= 1'b0;
      commit_age <= '0;
      stall <= 1'b1;
      swap <= 1'b0;
      loader_we <= 1'b0;
      loader_tiles <= '0;
      loader_addr <= '0;
      loader_wdata <= '0;
    end else begin
      // context steps
      steps_left <= steps_left_next;
      if (step_now && swap) begin
        running <= 1'b1;
        swap_count <= swap_count + 32'd1;
        commit_tracking <= 1'b1;
        commit_age <= 7'd1;
      end else if (step_now && commit_tracking) begin
        if (commit_age == COMMIT_STEPS) begin
          commit <= 1'b0;
          commit_tracking <= 1'b0;
        end else begin
          commit_age <= commit_age + 7'd1;
        end
      end
      stall <= stall_next;
      swap <= swap_next;

      // register writes
      loader_we <= 1'b0;
      if (request && request_we) begin
        if (shadow_access) begin
          if (commit) begin
            error_write <= 1'b1;
          end else begin
            loader_we <= 1'b1;
            loader_tiles <= tile_mask;
            loader_addr <= request_addr[7:0];
            loader_wdata <= request_wdata;
          end
        end
        case (request_addr)
          16'h0001: begin
            halt <= request_wdata[0];
            lane_enable <= request_wdata[7:4];
            stream_enable <= request_wdata[9:8];
          end
          16'h0002: begin
            if (request_wdata[8]) begin
              error_write <= 1'b0;
            end
            if (request_wdata[9]) begin
              error_commit <= 1'b0;
            end
          end
          16'h0003: begin
            if (request_wdata[0]) begin
              if (!commit && context_length >= L_MIN) begin
                commit <= 1'b1;
              end else begin
                error_commit <= 1'b1;
              end
            end
          end
          16'h0004: begin
            if (commit) begin
              error_write <= 1'b1;
            end else begin
              context_length <= request_wdata[15:0];
            end
          end
          16'h0005: out0_words <= request_wdata[15:0];
          16'h0006: out1_words <= request_wdata[15:0];
          default: ;
        endcase
      end
    end
  end

endmodule
