Design review
=============

Each row is a fault found in the design by working a concrete case through it,
with the fix now in the design and the test or run that must show it. The
sections named in the fixes are those of *Medlar-CGRA interface*.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - In the 1x1 convolution every MAC must restart its sum every 16 cycles.
       With selects and operations fixed for a context nothing clears an
       accumulator, and the shifter is valid in every cycle, so no merge slot
       exists. Doing it with swaps brings the array down to about 13 MACs a
       cycle.
     - serious
     - A MAC counts valid pairs and shows its sum for one step after the last
       one (LEN and START in the context). The shifter takes whichever MAC
       result is valid, MAC 0 first. Each link output has a second select that
       is used when the first operand is not valid. See "MACs", "Shifter" and
       "Crossbar sinks".
     - ``+test=workload`` (FIGURE macs_per_cycle, every word against the
       model), ``+test=arith`` (two MACs of a tile on different LEN and
       START)
   * - Context A has 1,000 cycles left when B is committed, and the first word
       of C is written next. The loader delivers it within a few cycles and the
       swap copies it into B.
     - serious
     - COMMIT stays set until every tile has applied the swap. A shadow write
       while it is set is acknowledged, not applied, and sets ERR_WRITE.
       Software polls COMMIT. The acknowledge is not withheld, because a
       starved lane would then block the register port for good. See
       "Loader" and "Context sequencer".
     - ``+test=commit`` (a write under COMMIT is dropped, ERR_WRITE is set and
       the running route is unchanged word for word)
   * - In the last step of context A a register write port holds a value for
       entry 3, and context B addresses entry 7, so the value lands in entry 7.
       Memory writes fail the same way. In a tree, tile k gets each activation
       2k cycles late and multiplies A's activations by B's weights for 2k
       cycles.
     - serious
     - The address and enable of every register and memory write travel with
       the data, as the MAC and shifter controls do. A tile applies the swap
       after its programmed swap delay. The reference model flags any valid
       word routed by a context other than the one that produced it. See
       "Context, swap and swap delays".
     - ``+test=swap`` (register and memory writes in flight keep their
       addresses; the re-steer count stays 0 with correct delays and rises with
       a wrong one), ``+test=workload`` and ``+test=stall`` (re-steer count 0
       across the swap). The shadow write that meets a group copy at one edge
       can't occur at the top, because COMMIT drops every write until the
       copies are done, and has no tile-level test yet
   * - core_rst_n asserts while the registered stall is high or a group's
       enable is low. The gated registers see no edge during reset, and after
       release a link keeps its valid bit and sends a stale word.
     - serious
     - Every clock gate enable is reset OR (enable AND NOT stall). The
       sequencer holds the stall high during the core reset and until it has
       passed the distribution stages. See "Reset of a tile".
     - ``+test=reset_core`` (resets in mid-traffic, every fourth one while
       HALT holds the array, and from a random start), the four-state reset
       check (``make check-reset-x``)
   * - axis_in0 tvalid and tready are high and core_rst_n falls just before an
       edge. tready, a synchronously reset register, takes the beat at that
       edge and the FIFO clear loses it. A core acknowledge cut short by the
       reset is caught by cfg_clk about 30% of the time, and csr_ack rises with
       the core in reset.
     - serious
     - Every tready and tvalid is forced low by the core reset synchronizer's
       output. The cfg side holds csr_ack low and clears its acknowledge
       synchronizer while it sees the core in reset. The outcome of a request
       that a reset meets is stated. See "Clocks and resets" and the fifth case
       of the second review.
     - ``+test=reset_core`` (core_rst_n swept over a register transfer and
       across the core cycle, the request carried out afterwards),
       ``+test=reset_cfg``, ``+test=reset_both``
   * - Tile (0,2) sends a result at cycle t and a bubble at t+1. A link
       register written only on valid keeps the word with its valid bit set,
       and the downstream merge and the outbound adapter repeat it.
     - moderate
     - Link registers load the valid bit in every step and the data only when
       it is valid. See "Link registers".
     - ``+test=links`` (one-in-two and one-in-three bubbles in every link
       direction), ``+test=tlast``
   * - A register read through the crossbar and an ALU into its result
       register contains both fixed single-cycle paths, about 880 ps at SS by
       estimate. Decoding the selects after the swap brings it to about
       1,000 ps, against 1,141 ps.
     - moderate
     - The path is the tile's named critical path, and the register file,
       crossbar and ALUs are placed together for it. Active selects are stored
       one-hot, so the swap adds no decoder.
     - placed timing at SS (runs/), flat timing of each register-file port's
       worst setup slack
   * - The plan held SS to setup only and FF to hold only. Sign-off judges
       setup and hold at both, and a flow that repairs hold at FF alone leaves
       hold at SS unrepaired.
     - moderate
     - Both corners are used for setup and hold, and the flow repairs at both.
     - signoff timing in both modes at SS and FF

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - In a tree, a tile's MACs must take the new context when the new
       activations arrive, and its link outputs when the old results behind
       them have passed. One swap delay per tile can serve only one of the two.
     - serious
     - A 6-bit swap delay for each of the 27 field groups, with the first and
       second link selects in separate groups. See "Context, swap and swap
       delays".
     - ``+test=workload`` (a delay per group along four chains, with a swap
       inside the measured window), ``+test=swap`` (two contexts whose routes
       differ)
   * - A layer with more input channels than one sum covers must carry its
       32-bit partial sum into the next context. The sum can leave as two
       words but can't be brought back into an accumulator.
     - moderate
     - MAC LOAD mode. A first pair with LOAD = 1 loads {a, b} into the
       accumulator. See "MACs".
     - ``+test=arith`` (LOAD, and saturation both ways)
   * - The last words of a finite stream stay below W_IN, so the lane never
       reports that it can deliver and the array stalls with them in the FIFO.
       An outbound packet that doesn't fill its last beat is never sent.
     - serious
     - A beat with tlast overrides the inbound watermark, and after its last
       word the lane sends bubbles until the next swap. OUTk_WORDS closes each
       outbound packet with tlast and pads its last beat. See "Inbound
       adapters" and "Outbound adapters".
     - ``+test=tlast`` (the last words get through, then bubbles, and a padded
       output beat with tlast)
   * - A context of 40 steps with a group delay of 63 ends while COMMIT is
       still set for its own swap. The sequencer swaps the same shadow again and
       restarts every tile's swap counter, and the groups with delays above 40
       are never applied.
     - serious
     - L_MIN = 68. A commit with CTX_LENGTH below it is refused and sets
       ERR_COMMIT, and COMMIT stays set for P + 64 steps after the swap step.
       See "Context sequencer".
     - ``+test=commit`` (67 refused with ERR_COMMIT, exactly 68 runs)
   * - A core reset gates tready, tvalid and csr_ack with an asynchronously
       asserted level. core_rst_n falling anywhere in a cycle then changes
       them between edges, and the buffer partition and the register port's
       requester, which keep running, can sample them metastable.
     - serious
     - Both resets are synchronized in their own clock domain for assertion
       and for release, so tready, tvalid and csr_ack change only at edges of
       their own clock. The minimum reset lengths cover the synchronizers, the
       P distribution stages and the crossing (core reset 8 core_clk and
       4 cfg_clk cycles, register port reset 4 cfg_clk cycles). See "Clocks
       and resets".
     - a monitor in every run that fails when tready, tvalid or csr_ack changes
       away from its own clock's rising edge, exercised by ``+test=reset_core``,
       ``+test=reset_cfg`` and ``+test=reset_both`` (each reset alone and
       together at its minimum length, in mid-traffic and in each cycle of a
       transfer, with an access in the first cycle after it)
