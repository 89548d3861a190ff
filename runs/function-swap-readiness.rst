function-swap-readiness: a packet that runs past its context no longer delays the swap
========================================================================================

This record covers the RTL and bench work on the fourth fault of release
1.1's top: with the repairs of function-repairs-first, a lane whose packet ran
a few words past the end of its context made the swap wait, although it
needed nothing of the next packet until the following swap (*Medlar-CGRA
interface*, Inbound adapters and Context sequencer; *Medlar-CGRA plan*,
Stream buffers). The mend and its test are ``eco/swap_rtl.patch`` and
``eco/swap_bench.patch``, applied after the repairs' patches to the copy of the
released RTL, model and bench; ``rtl/``, ``model/``, ``tb/`` and the earlier
patches are unchanged. Every run below is ``signoff`` on scratch
configurations that name the patched files (the same files that
``make relu-source`` now writes to ``build/relu/src``), or on the project's own
configurations where named. No layout was run.

Cause
-----

The lane's swap report counted it as at its packet end as soon as the tlast
beat was in the FIFO. It then needed W_IN words of the next packet, or the
five steps before the swap all stalled. A lane that is not drained and holds
more words up to the end of its first tlast beat than the steps in flight can
deliver is still in its packet at the swap step. The same holds, with fewer
words, when some of the five steps in flight were stalls, as around a HALT.

Mend
----

- ``cgra_in_adapter``: the second swap report (was ``swap_ok_stalled``) is now
  ``end_words``, the words from the next word to the end of the first tlast
  beat, counted up to P + 3 = 6, and 0 for a drained lane or one without a
  tlast beat. The first report is unchanged.
- ``cgra_sequencer``: counts the steps among ``stall`` and its four-cycle stall
  history (0 to 5) and takes a lane as ready when its first report is set or
  ``end_words`` exceeds that count. With all five stalled this is the earlier
  rule for a lane that is not drained, which it replaces.
- The model (``model_in_adapter``, ``model_sequencer``) states the same rule
  with unsaturated word counts and a shift register of the last four stalls.

Test
----

``+test=stall`` gains four groups (``test_packets_past_context``). Lane 0
passes through tile (2,2) to lane a of axis_out0, OUT0_WORDS = 0, so every word
that the lane delivers leaves on axis_out0 in order. Packet j starts in the swap
step of context 2j and runs k words into context 2j + 1. The model counts the
cycles in which an ended, committed context waits for a lane while nothing
else stalls the array, and the bench requires 0; the design's ports are held to
the model in every cycle, as in every run.

1. 1,384 words over a context of 1,376 steps, next packets right behind,
   CTRL = 0x010 (lane 0 alone, as in the fault's report).
2. The same with CTRL = 0x110, then 1,216 words over 1,212 steps; every word of
   lane 0 checked on axis_out0.
3. Overruns of 1 to 9 words, with the next packet right behind after an odd
   overrun and queued only after the swap after an even one.
4. Overruns of 1 to 4 words with the next packet late, and HALT set and
   cleared when the model has 13, 10, 7 or 4 steps of the context left, so
   that only some of the five steps before the swap are sent.

The run prints which rule let each swap of lane 0 go::

  NOTE swaps allowed by the words to a packet end, by steps sent 0 to 5: 0 3 1 2 2 19; by the next packet: 25

and fails unless at least 3 swaps went on the words to the packet end with
five steps sent, 4 with one to four sent, and 10 on the next packet.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench, model
     - Result
   * - repairs only (``fix_rtl.patch``)
     - with this test and the mended model
     - 15 of 16 bench items; ``+test=stall`` fails in the first case:
       ``ERROR 11533.033 ns: axis_in0_tready: design 0, model 1``
   * - mended (``swap_rtl.patch``)
     - with this test
     - 16 of 16 bench items, 138 s; ``+test=stall`` ends at 26 us of
       simulated time (watchdog of that run raised from 40 to 60 us)

On the mended RTL, top configuration (scratch, ``-j 8``): coverage passes,
99.84% of lines and 98.69% of branches; mutants 100% and control mutants 100%
(609 s). Lock and design pass on ``signoff/cgra_top_relu.toml``. In the
clean-clone CI trial of commit ``391962c`` (the project's own configurations on
``build/relu/src``), ``signoff/cgra_top_relu.toml`` passed lock, design,
bench (16 items), coverage (99.84%, 98.69%) and mutants (100%, control 100%),
and ``signoff/cgra_tile_relu.toml``, whose bench is the same, passed them too
(coverage 100% and 100%, mutants 100%, control 100%). Gate-level
simulation needs the laid-out top and was not run.

A narrower rule, tried on a scratch copy of the mended RTL, takes a lane as
ready only with six or more words to its packet end, or with any when all five
steps in flight were stalls (the fault's own case and the earlier rule). The
first three groups pass on it and the HALT group fails::

  ERROR 20776.393 ns: axis_out0_tvalid: design 0, model 1
  CHECK HALT before the end of a context whose packet runs on FAILED

A rule one word too lenient, in the design and the model alike (ready when
the words to the packet end equal the steps sent), lets a lane end its packet
before the swap step and feed the next context a bubble. The model then agrees
with the design, and the result check of the workload contexts catches it in
the case of the next packet late at a swap::

  ERROR 4745.161 ns: axis_out0 result of tile (3,2) MAC 0 pixel 16: got fff4, expected 02d9

The bench runs took 40 to 41 s in all on the loaded machine, at the bench's
40 s note (a note, not a failure).

Synthesis of the top as CI runs it (``make relu-top-synth``, with the tile as
a placeholder view) gives 10,676 cells, against 10,208 for the repairs' RTL at
commit ``91aee74`` (+468, the words-to-end counts and registers of four lanes
and the sequencer's step count and comparisons). The CI trial's early check of
that netlist passed. The CI trial (clean clone, empty HOME, on 7 cores beside
the clean build's tile) ended with rc 0 in 1,221 s.

Not done here
-------------

- The top with the mend has not been laid out or signed off; every layout
  figure of release 1.1's top is still that of signoff-repairs-first.
- A drained lane whose next packet never comes still holds every swap until
  it is disabled, with no flag; that is unchanged.
