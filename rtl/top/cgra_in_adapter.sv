// Inbound stream adapter: a beat FIFO that feeds one tile link input a word per step.
module cgra_in_adapter (
  input  logic        core_clk,
  input  logic        core_reset,       // reset synchronizer output, closes the handshake
  input  logic        scan_en,
  input  logic        stall,
  input  logic        swap,
  input  logic        rst_n,
  input  logic        lane_enable,
  input  logic [63:0] axis_tdata,
  input  logic        axis_tvalid,
  input  logic        axis_tlast,
  output logic        axis_tready,
  output logic [15:0] link_data,
  output logic        link_valid,
  output logic        deliver_ok
);

  localparam int Depth = 4;             // D_IN beats
  localparam int Watermark = 6;         // W_IN words

  // EDGE REGISTERS
  logic stall_reg;
  logic swap_reg;
  logic reset;
  logic enable;
  logic step;

  // Kept apart from the equal edge registers of adapters on the same group.
  (* keep *)
  always_ff @(posedge core_clk) begin
    stall_reg <= stall;
    swap_reg <= swap;
    reset <= ~rst_n;
    enable <= lane_enable;
  end

  assign step = ~stall_reg;

  // FIFO CONTROL
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;
  logic [1:0] word_ptr;
  logic       drained;
  logic       push;
  logic       deliver;
  logic       pop;
  logic       head_last;

  assign axis_tready = enable & (count != 3'(Depth)) & ~core_reset;
  assign push = axis_tvalid & axis_tready;

  // A drained lane resumes in the swap step itself, so the first word of the next packet
  // reaches the tile in the first step of the new context.
  assign deliver = step & enable & (count != '0) & (~drained | swap_reg);
  assign pop = deliver & (word_ptr == 2'd3);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      word_ptr <= '0;
      drained <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(push);
      read_ptr <= read_ptr + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
      word_ptr <= word_ptr + 2'(deliver);
      drained <= (drained & ~swap_reg) | (pop & head_last);
    end
  end

  // FIFO ENTRIES
  logic [63:0] entry_data [Depth];
  logic        entry_last [Depth];

  for (genvar i = 0; i < Depth; i++) begin : gen_entry
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    cgra_clock_gate u_gate_entry (
      .clk         (core_clk),
      .enable      (push & (write_ptr == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= axis_tdata;
      last <= axis_tlast;
    end

    assign entry_data[i] = data;
    assign entry_last[i] = last;
  end

  logic [63:0] head_data;

  assign head_data = entry_data[read_ptr];
  assign head_last = entry_last[read_ptr];

  // LINK OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else if (step) begin
      link_valid <= deliver;
    end
  end

  logic link_clk;

  cgra_clock_gate u_gate_link (
    .clk         (core_clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= head_data[16 * word_ptr +: 16];
  end

  // DELIVERY REPORT
  logic       holds_last;
  logic [4:0] held_words;

  always_comb begin
    logic [1:0] offset;
    holds_last = 1'b0;
    for (int i = 0; i < Depth; i++) begin
      offset = 2'(i) - read_ptr;
      if (({1'b0, offset} < count) && entry_last[i]) begin
        holds_last = 1'b1;
      end
    end
  end

  assign held_words = {count, 2'b00} - 5'(word_ptr);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      deliver_ok <= 1'b1;
    end else begin
      deliver_ok <= ~enable | drained | holds_last | (held_words >= 5'(Watermark));
    end
  end

endmodule
