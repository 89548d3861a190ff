// Outbound stream adapter: packs the words of two tile link outputs into beats and packets.
module cgra_out_adapter (
  input  logic        core_clk,
  input  logic        core_reset,       // reset synchronizer output, closes the handshake
  input  logic        scan_en,
  input  logic        stall,
  input  logic        rst_n,
  input  logic        stream_enable,
  input  logic [15:0] packet_words,     // OUTk_WORDS
  input  logic [15:0] lane_a_data,
  input  logic        lane_a_valid,
  input  logic [15:0] lane_b_data,
  input  logic        lane_b_valid,
  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready,
  output logic        accept_ok
);

  localparam int Depth = 8;             // D_OUT beats
  localparam int Watermark = 6;         // W_OUT free beats

  // EDGE REGISTERS
  logic        stall_reg;
  logic        reset;
  logic        enable;
  logic        packets_on;
  logic        short_packet;
  logic [15:0] last_index;
  logic [15:0] second_last_index;
  logic        step;

  // Kept apart from the equal edge registers of adapters on the same group.
  (* keep *)
  always_ff @(posedge core_clk) begin
    stall_reg <= stall;
    reset <= ~rst_n;
    enable <= stream_enable;
    packets_on <= packet_words != '0;
    last_index <= short_packet ? 16'd3 : packet_words - 16'd1;
    second_last_index <= short_packet ? 16'd2 : packet_words - 16'd2;
  end

  assign step = ~stall_reg;

  // Packets of one to three words would close a padded beat per word and outrun the
  // acceptance report, so they are taken as four-word packets.
  assign short_packet = (packet_words != '0) & (packet_words < 16'd4);

  // LANE INPUT REGISTERS
  logic        a_valid;
  logic        b_valid;
  logic [15:0] a_data;
  logic [15:0] b_data;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (step) begin
      a_valid <= lane_a_valid;
      b_valid <= lane_b_valid;
    end
  end

  logic a_clk;
  logic b_clk;

  cgra_clock_gate u_gate_a (
    .clk         (core_clk),
    .enable      (step & lane_a_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  cgra_clock_gate u_gate_b (
    .clk         (core_clk),
    .enable      (step & lane_b_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data <= lane_a_data;
  end

  always_ff @(posedge b_clk) begin
    b_data <= lane_b_data;
  end

  // PACKING
  // Lane a's word goes first. Each word closes its beat when it fills the fourth word or is
  // the last word of a packet, so one step can close two beats.
  logic [3:0][15:0] beat;               // words at and above fill are 0
  logic [1:0]       fill;
  logic [15:0]      packet_count;       // words of the current packet so far
  logic             take_a;
  logic             take_b;
  logic             a_last;
  logic             b_last;
  logic             a_close;
  logic             b_close;
  logic [1:0]       fill_after_a;
  logic [15:0]      count_after_a;
  logic [3:0][15:0] merged;

  assign take_a = step & enable & a_valid;
  assign take_b = step & enable & b_valid;

  // At or above the last index, so that lowering OUTk_WORDS in mid-packet closes the packet.
  assign a_last = packets_on & (packet_count >= last_index);
  assign a_close = take_a & (a_last | (fill == 2'd3));
  assign fill_after_a = a_close ? 2'd0 : fill + 2'(take_a);

  always_comb begin
    if (~take_a) begin
      count_after_a = packet_count;
      b_last = a_last;
    end else if (a_last) begin
      count_after_a = '0;
      b_last = 1'b0;
    end else begin
      count_after_a = packet_count + 16'd1;
      b_last = packets_on & (packet_count >= second_last_index);
    end
  end

  assign b_close = take_b & (b_last | (fill_after_a == 2'd3));

  always_comb begin
    merged = beat;
    if (take_a) begin
      merged[fill] = a_data;
    end
    if (take_b & ~a_close) begin
      merged[fill_after_a] = b_data;
    end
  end

  logic             beat_clk;
  logic [3:0][15:0] beat_next;
  logic [1:0]       fill_next;
  logic [15:0]      packet_count_next;

  always_comb begin
    if (a_close & take_b & ~b_close) begin
      beat_next = {48'd0, b_data};
    end else if (a_close | b_close) begin
      beat_next = '0;
    end else begin
      beat_next = merged;
    end
  end

  assign fill_next = take_b ? (b_close ? 2'd0 : fill_after_a + 2'd1) : fill_after_a;

  always_comb begin
    if (~packets_on | (take_b & b_last)) begin
      packet_count_next = '0;
    end else begin
      packet_count_next = count_after_a + 16'(take_b);
    end
  end

  cgra_clock_gate u_gate_beat (
    .clk         (core_clk),
    .enable      (reset | take_a | take_b),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (reset) begin
      beat <= '0;
      fill <= '0;
      packet_count <= '0;
    end else begin
      beat <= beat_next;
      fill <= fill_next;
      packet_count <= packet_count_next;
    end
  end

  // FIFO CONTROL
  // A beat that finds the FIFO full is dropped rather than overwrite the oldest one. The
  // acceptance report leaves room for the beats of six steps, so this needs a stall that
  // the sequencer did not raise.
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] count;
  logic       write_first;
  logic       write_second;
  logic       pop;

  assign write_first = (a_close | b_close) & (count != 4'(Depth));
  assign write_second = a_close & b_close & (count < 4'(Depth - 1));

  assign axis_tvalid = (count != '0) & ~core_reset;
  assign pop = axis_tvalid & axis_tready;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + 3'(write_first) + 3'(write_second);
      read_ptr <= read_ptr + 3'(pop);
      count <= count + 4'(write_first) + 4'(write_second) - 4'(pop);
    end
  end

  // FIFO ENTRIES
  logic [63:0] entry_data [Depth];
  logic        entry_last [Depth];
  logic [2:0]  second_ptr;
  logic        first_last;

  assign second_ptr = write_ptr + 3'd1;
  assign first_last = a_close ? a_last : b_last;

  for (genvar i = 0; i < Depth; i++) begin : gen_entry
    logic        entry_clk;
    logic        first_here;
    logic [63:0] data;
    logic        last;

    assign first_here = write_ptr == 3'(i);

    cgra_clock_gate u_gate_entry (
      .clk         (core_clk),
      .enable      ((write_first & first_here) | (write_second & (second_ptr == 3'(i)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (first_here) begin
        data <= merged;
        last <= first_last;
      end else begin
        data <= {48'd0, b_data};
        last <= b_last;
      end
    end

    assign entry_data[i] = data;
    assign entry_last[i] = last;
  end

  // Entries are not reset, so tlast is masked while no beat is offered.
  assign axis_tdata = entry_data[read_ptr];
  assign axis_tlast = entry_last[read_ptr] & (count != '0);

  // ACCEPTANCE REPORT
  always_ff @(posedge core_clk) begin
    if (reset) begin
      accept_ok <= 1'b1;
    end else begin
      accept_ok <= ~enable | (count <= 4'(Depth - Watermark));
    end
  end

endmodule
