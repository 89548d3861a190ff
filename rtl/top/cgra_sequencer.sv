// Context sequencer: context length, commit, global stall and swap at distribution stage 0.
module cgra_sequencer (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        halt,
  input  logic [3:0]  deliver_ok,       // inbound lanes
  input  logic [1:0]  accept_ok,        // outbound streams
  input  logic        loader_busy,
  input  logic        commit_set,
  input  logic [15:0] ctx_length,
  output logic        stall,
  output logic        swap,
  output logic        rst_n,
  output logic        commit,
  output logic        running,
  output logic [31:0] swap_count
);

  // COMMIT clears at the end of the (P + 64)-th step after the swap step.
  localparam logic [6:0] ApplySteps = 7'd67;

  // STEP AND CONTEXT END
  // A step here is a cycle with stage-0 stall low. The swap step never ends a context,
  // because a committed length is at least L_MIN.
  logic        step;
  logic        ended;
  logic [15:0] remaining;               // steps left after the current one
  logic [6:0]  apply_count;
  logic        context_done;
  logic        commit_clear;
  logic        commit_ready;
  logic        stall_next;
  logic        swap_next;

  assign step = ~stall;
  assign context_done = ~swap & (ended | (step & (remaining == 16'd1)));
  assign commit_clear = step & (apply_count == 7'd1);

  // The clear at the end of this cycle already counts, so a context of exactly L_MIN
  // steps is never followed by a second swap of the same shadow.
  assign commit_ready = commit & ~commit_clear & ~loader_busy;

  assign stall_next = core_reset | halt | ~&deliver_ok | ~&accept_ok | (context_done & ~commit_ready);
  assign swap_next = context_done & ~stall_next;

  // STAGE 0
  always_ff @(posedge core_clk) begin
    rst_n <= ~core_reset;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stall <= 1'b1;
      swap <= 1'b0;
      ended <= 1'b1;
      running <= 1'b0;
    end else begin
      stall <= stall_next;
      swap <= swap_next;
      ended <= context_done;
      running <= running | swap;
    end
  end

  // COMMIT
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      commit <= 1'b0;
      apply_count <= '0;
    end else begin
      commit <= commit_set | (commit & ~commit_clear);
      if (swap) begin
        apply_count <= ApplySteps;
      end else if (step & (apply_count != '0)) begin
        apply_count <= apply_count - 7'd1;
      end
    end
  end

  // REMAINING STEPS
  logic remaining_clk;

  cgra_clock_gate u_gate_remaining (
    .clk         (core_clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (swap) begin
      remaining <= ctx_length - 16'd1;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

  // SWAP COUNT
  logic count_clk;

  cgra_clock_gate u_gate_count (
    .clk         (core_clk),
    .enable      (core_reset | swap),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_reset) begin
      swap_count <= '0;
    end else begin
      swap_count <= swap_count + 32'd1;
    end
  end

endmodule
