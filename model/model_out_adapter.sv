// Behavioral reference model of an outbound stream adapter.
module model_out_adapter (
  input  logic        core_clk,
  input  logic        core_reset,     // reset synchronizer output
  input  logic        rst_n,          // distributed reset, stage 2
  input  logic        stall,          // stage 2
  input  logic        enable,
  input  logic [15:0] packet_words,   // OUTk_WORDS
  input  logic [15:0] lane_a_data,
  input  logic        lane_a_valid,
  input  logic [15:0] lane_b_data,
  input  logic        lane_b_valid,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready,
  output logic        can_accept
);

  localparam int DEPTH = 8;       // D_OUT beats
  localparam int WATERMARK = 6;   // W_OUT free beats

  // EDGE REGISTERS

  logic        reset_q;
  logic        stall_q;
  logic        enable_q;
  logic [15:0] packet_words_q;
  logic        step;

  // The enable and OUTk_WORDS are registered at the adapter's edge. Packets of
  // one to three words are taken as four-word packets.
  always_ff @(posedge core_clk) begin
    reset_q <= !rst_n;
    stall_q <= stall;
    enable_q <= enable;
    if (packet_words != 16'd0 && packet_words < 16'd4) begin
      packet_words_q <= 16'd4;
    end else begin
      packet_words_q <= packet_words;
    end
  end

  assign step = !reset_q && !stall_q;

  // STATE

  logic [15:0] lane_data [2];     // input registers, lane a then lane b
  logic        lane_valid [2];
  logic [63:0] beat;              // beat being built
  logic [2:0]  beat_words;
  logic [15:0] packet_count;      // words of the current packet so far
  logic [63:0] fifo_data [DEPTH];
  logic        fifo_last [DEPTH];
  logic [2:0]  head;
  logic [3:0]  count;
  logic        pop;

  assign tvalid = (count != 4'd0) && !core_reset;
  assign tdata = fifo_data[head];
  assign tlast = fifo_last[head];
  assign pop = tvalid && tready;

  // PACKING
  // Two words can close two beats in one step (a full beat, then the end of a
  // packet), so up to two beats are pushed at one edge.

  logic [63:0] next_beat;
  logic [2:0]  next_beat_words;
  logic [15:0] next_packet_count;
  logic [63:0] push_data [2];
  logic        push_last [2];
  int          pushes;
  logic        closes_packet;

  always_comb begin
    next_beat = beat;
    next_beat_words = beat_words;
    next_packet_count = packet_count;
    pushes = 0;
    closes_packet = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      push_data[slot] = '0;
      push_last[slot] = 1'b0;
    end

    if (step && enable_q) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_valid[lane]) begin
          next_beat[16 * next_beat_words +: 16] = lane_data[lane];
          next_beat_words = next_beat_words + 3'd1;
          closes_packet = 1'b0;
          // A count at or above OUTk_WORDS closes the packet, so that
          // lowering OUTk_WORDS in mid-packet cannot leave it open.
          if (packet_words_q != 16'd0) begin
            next_packet_count = next_packet_count + 16'd1;
            closes_packet = (next_packet_count >= packet_words_q);
          end
          if (closes_packet || next_beat_words == 3'd4) begin
            push_data[pushes] = next_beat;
            push_last[pushes] = closes_packet;
            pushes = pushes + 1;
            next_beat = '0;
            next_beat_words = '0;
            if (closes_packet) begin
              next_packet_count = '0;
            end
          end
        end
      end
    end
  end

  // A push into a full FIFO is dropped. The W_OUT report stalls the array
  // before that can happen.
  logic [2:0] tail;
  int         written;
  logic       write_slot [2];

  always_comb begin
    tail = head + count[2:0];
    written = 0;
    for (int slot = 0; slot < 2; slot++) begin
      write_slot[slot] = (slot < pushes) && (int'(count) - (pop ? 1 : 0) + written < DEPTH);
      if (write_slot[slot]) begin
        written = written + 1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_data[lane] <= '0;
        lane_valid[lane] <= 1'b0;
      end
      beat <= '0;
      beat_words <= '0;
      packet_count <= '0;
      head <= '0;
      count <= '0;
      can_accept <= 1'b1;
    end else begin
      if (step) begin
        lane_valid[0] <= lane_a_valid;
        lane_valid[1] <= lane_b_valid;
        if (lane_a_valid) begin
          lane_data[0] <= lane_a_data;
        end
        if (lane_b_valid) begin
          lane_data[1] <= lane_b_data;
        end
        beat <= next_beat;
        beat_words <= next_beat_words;
        packet_count <= next_packet_count;
      end

      if (pop) begin
        head <= head + 3'd1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (write_slot[slot]) begin
          fifo_data[tail + 3'(slot)] <= push_data[slot];
          fifo_last[tail + 3'(slot)] <= push_last[slot];
        end
      end
      count <= count + 4'(written) - 4'(pop);

      // room counted before the edge, as for the inbound report
      can_accept <= !enable_q || (DEPTH - int'(count) >= WATERMARK);
    end
  end

endmodule
