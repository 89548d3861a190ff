// Behavioral reference model of an inbound stream adapter.
module model_in_adapter (
  input  logic        core_clk,
  input  logic        core_reset,     // reset synchronizer output
  input  logic        rst_n,          // distributed reset, stage 2
  input  logic        stall,          // stage 2
  input  logic        swap,           // stage 2
  input  logic        enable,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready,
  output logic [15:0] link_data,
  output logic        link_valid,
  output logic [31:0] link_context,
  output logic        can_deliver
);

  localparam int DEPTH = 4;      // D_IN beats
  localparam int WATERMARK = 6;  // W_IN words

  // EDGE REGISTERS

  logic reset_q;
  logic stall_q;
  logic swap_q;
  logic enable_q;
  logic step;

  // The lane enable is registered at the adapter's edge, one cycle after CTRL.
  always_ff @(posedge core_clk) begin
    reset_q <= !rst_n;
    stall_q <= stall;
    swap_q <= swap;
    enable_q <= enable;
  end

  assign step = !reset_q && !stall_q;

  // BEAT FIFO

  logic [63:0] beat_data [DEPTH];
  logic        beat_last [DEPTH];
  logic [1:0]  head;
  logic [2:0]  count;
  logic [1:0]  word_index;        // next word of the oldest beat
  logic        drained;
  logic [31:0] swaps_seen;
  logic        swap_step;
  logic [31:0] word_context;
  logic        push;
  logic        deliver;
  logic        pop;
  logic [1:0]  tail;
  int          words_held;
  logic        holds_last;

  assign tready = enable_q && (count < 3'(DEPTH)) && !core_reset;
  assign push = tvalid && tready;
  assign swap_step = step && swap_q;
  assign deliver = step && enable_q && (!drained || swap_q) && (count != 3'd0);
  assign pop = deliver && (word_index == 2'd3);
  assign tail = head + count[1:0];

  // The swap step counts as seen in its own step, so a word sent in it
  // belongs to the new context, as the context length counts it.
  assign word_context = swap_step ? swaps_seen + 32'd1 : swaps_seen;

  // The report is taken from the state before the edge, as W_IN counts
  // the step in which the count was read.
  always_comb begin
    words_held = 4 * int'(count) - int'(word_index);
    holds_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry < int'(count) && beat_last[2'(int'(head) + entry)]) begin
        holds_last = 1'b1;
      end
    end
  end

  // A drained lane sends again from the swap step on, so the first word of
  // the next packet leaves in the swap step.
  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      head <= '0;
      count <= '0;
      word_index <= '0;
      drained <= 1'b0;
      swaps_seen <= '0;
      link_data <= '0;
      link_valid <= 1'b0;
      link_context <= '0;
      can_deliver <= 1'b1;
    end else begin
      if (push) begin
        beat_data[tail] <= tdata;
        beat_last[tail] <= tlast;
      end
      count <= count + 3'(push) - 3'(pop);
      if (pop) begin
        head <= head + 2'd1;
      end

      if (step) begin
        link_valid <= deliver;
        if (deliver) begin
          link_data <= beat_data[head][16 * word_index +: 16];
          link_context <= word_context;
          word_index <= word_index + 2'd1;
        end
        if (swap_q) begin
          swaps_seen <= swaps_seen + 32'd1;
        end
        if (pop && beat_last[head]) begin
          drained <= 1'b1;
        end else if (swap_q) begin
          drained <= 1'b0;
        end
      end

      can_deliver <= !enable_q || drained || holds_last || (words_held >= WATERMARK);
    end
  end

endmodule
