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
       copies are done. In release 1.1's bench, ``+relu`` drives a tile on its
       own pins for that case (below)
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

Review of the RELU field (release 1.1)
--------------------------------------

The field was reviewed from the requirements and *Medlar-CGRA interface* alone,
before its RTL was written, by working the cases below through the text. Rows
whose outcome already followed from the text are marked "holds".

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - RELU = 1 with SAT8 = 0 and 1 on positive, negative, saturating and
       zero sums (x = -4000 with s = 4 and SAT8 = 1 clamps to -128, then 0).
     - holds
     - Clamping to the width and then to 0 gives the same word as the other
       order, since both ranges hold 0.
     - ``+relu`` in the arith run (MAC LOAD operands at s = 0, 4, 6, 9, 13
       and 31, both widths, both saturation bounds, every word against the
       model)
   * - Sums that round to -1 and to 0 from below (x = -3 and -5 with s = 1
       and 3, x = -(2^(s-1)) exactly, s = 0).
     - holds
     - All give 0 with RELU = 1, and 0xFFFF or 0 with RELU = 0.
     - ``+relu`` (MAC sums -5, -4, -1, 0, 3, 4, -129 and -512 at s = 0 and 3)
   * - An operand taken at the edge at which group 4 is applied: the text
       gave the rule for MAC flags and memory pointers, but not for the
       shifter, so a design that bypassed the shadow into the stored RELU
       would fit it.
     - low
     - The shifter section states that such an operand is taken with the old
       selects and SRC and stored with the old s, SAT8 and RELU. See
       "Shifter".
     - ``+relu`` (swaps with operands in flight, group 4 delay 0 and 4 to 9,
       with stalls)
   * - With the MAC groups and group 4 on equal delays, the old context's last
       two sums reach the shifter after group 4 is applied and are rectified
       with the new RELU.
     - holds
     - Consistent with the text, since controls travel per unit. A note
       says group 4's delay must be at least the MAC groups' plus 2 for the
       old sums to keep the old controls. See "Shifter".
     - ``+relu`` (swap cases at group 4 delay 0 and above)
   * - Word 0x07 holds fields of groups 2, 3 and 4. With group 2 on delay 0
       and group 4 on delay 2, a write of 0x07 that lands at group 2's copy
       edge reaches group 4 two steps later in the same context, while the
       collision table said the write belongs to the next context.
     - low
     - The table row now says that the copy takes the old word, the write
       lands after it, and a group of that word copied later in the same swap
       takes the new value. See "Collisions and ordering".
     - ``+relu`` (a tile and its model on their own pins in the bench, groups
       2, 3 and 4 on delays 0, 1 and 2, word 0x07 written in the swap's own
       cycle so that it lands at group 2's copy edge; every link word is
       checked against the model and against the stated rule, and at least 8
       negative sums must come out as 0). At the top COMMIT refuses every
       shadow write until the copies are done
   * - A scan shift leaves the shadow and active RELU, the stored RELU and the
       valid bits arbitrary, and the text said nothing about state after scan.
     - moderate
     - Functional operation after a scan test starts with a core and a cfg
       reset, with both resets held high during the shift. See "Top ports".
     - ``make relu-check-scan-tile`` and ``make relu-check-scan-top`` (the
       new flops shift through chain 3); no test runs functional operation
       after a scan shift
   * - The chain lengths were not given, and release 1.1 lengthens them.
     - low
     - The length is set by scan insertion and taken from the scan-inserted
       netlist. See "Top ports".
     - ``make relu-check-scan-tile`` (chain 3 at 827 flops)
   * - Core reset, cfg reset and both, each met with RELU = 1 active and a
       result in flight.
     - holds
     - The core reset clears RELU with the rest of the context. The cfg reset
       leaves it set.
     - ``+relu`` (each reset with RELU = 1 and a packet in flight: RELU must
       stay set across the register-port reset and be 0 after a core reset)
   * - Register-port reads of 0x1n07 and 0x2007.
     - holds
     - They return 0, as every shadow word does. 0x0007 is SWAP_COUNT.
     - ``+relu`` (0x1A07, 0x1D07, 0x1007 and 0x2007 read 0 with every field
       of word 0x07 set, and 0x0007 still reads SWAP_COUNT, two more after two
       swaps)
   * - The release can't be read from the register port (ID is the same and
       shadow words read 0), so release 1.0 given RELU = 1 silently returns
       negative words.
     - low
     - Stated in "Shifter": software must know which release it drives.
     - none (a statement only)
   * - The shifter's result valid bit was not stated, so a rectified 0 could
       be taken for a bubble.
     - low
     - The result register loads the operand's valid bit in each step, and
       RELU never changes it. See "Shifter".
     - ``+relu`` (every output word and its valid bit against the model)
   * - "Shadow writes are the only state changes that ignore the stall"
       conflicted with the tile reset, which the top applies while the stall
       is high.
     - low
     - "Apart from reset" added. See "Terms".
     - released ``+test=reset_core``

Faults of release 1.1's top
---------------------------

Four faults were found in the released top by working legal input through it,
after its sign-off, the fourth in the mend of the second. They are mended in
the patches of release 1.1 (see
"Context sequencer", "Inbound adapters", "Outbound adapters" and "Core
reset").

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - CTRL = 0x130 with OUT0_WORDS = 5 and tready low fills axis_out0's FIFO
       and stalls the array. CTRL = 0x030, then 0x130 again. The reports
       loaded while the stream was disabled still decide five steps, whose
       beats find the FIFO full and are dropped.
     - serious
     - Each adapter keeps its enable for P + 2 = 5 cycles, and packs or
       delivers only when the enable is set now and was set five cycles
       before, in the first step that a report of the enabled adapter
       decides.
     - ``+test=stall`` (stream enabled over 8 and over 7 held beats, every
       beat against the model; lane enabled with four words, no bubble
       between its words)
   * - A lane's packet ends in the last step of a context, and the source
       sends the next packet 24 to 63 cycles later. The lane is drained and
       reports that it can deliver, so the reports decide the swap step and
       five more, and the next context gets bubbles and every later sum is
       shifted.
     - serious
     - Each lane also reports on its readiness for a swap: whether the beats
       after its first tlast beat hold W_IN words or a tlast beat, and the
       words up to the end of its packet, which the sequencer compares with
       the steps in flight (next row). The sequencer swaps only when every
       lane is ready. Dropping the drained term from the delivery report was
       tried and deadlocked a drained lane with no next packet.
     - ``+test=stall`` (next packet late at a swap, every result of the next
       context against the model), ``+test=tlast``, ``links``,
       ``collisions`` and ``arith`` (swaps with whole packets held)
   * - A read is acknowledged at the core, and core_rst_n falls so that the
       core reset clears the held read data within 1.2 ns of the cfg_clk edge
       that loads csr_rdata. csr_rdata takes a word that is neither the
       register's value nor 0, from flops that can be metastable.
     - serious
     - No reset clears the core side's read data, which loads only when a
       request is acted on. An assertion in the core side checks that it
       changes at no other edge.
     - ``+test=reset_core`` (core_rst_n falling in each core_clk cycle of a
       read, the read returning its data or 0 after the redo), and the
       assertion in every run

   * - CTRL = 0x010. axis_in0 carries a packet of 1,384 words with three more
       right behind it, tvalid high throughout. A context of 1,376 steps
       starts with the packet's first word and the next context is committed
       during it. In the cycles whose reports decide the swap, the lane holds
       the last 13 to 15 words of the packet and no beat of the next one; it
       reports that it is not ready, and the array stalls 5 cycles before the
       swap (2 cycles with 1,216 words over 1,212 steps). Data is right.
     - minor
     - The lane reports the words up to the end of its first tlast beat, up to
       six, and the sequencer counts how many of its five stage-0 decisions in
       flight were steps. A lane that holds more words to its packet end than
       that is still in its packet at the swap and is ready. This replaces
       the earlier rule for a lane whose five steps in flight were all
       stalled, which the count covers.
     - ``+test=stall`` (both cases, with lane 0 alone and with its words
       checked on axis_out0; overruns of 1 to 9 words with the next packet
       right behind or late; HALT over a context's last steps so that 1 to 4
       of the five steps are sent): the model counts the cycles in which an
       ended context waits for a lane, required to be 0, and the design is
       held to the model in every cycle

The twelve bench runs pass on the patched RTL (function-swap-readiness). The
top with all four mends was laid out and signed off at both levels, with every
own check passing (signoff-swap-clean).
