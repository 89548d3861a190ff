function-repairs-first: RTL mends of the top's adapters and register port
=========================================================================

This record covers the bench work for the three faults of release 1.1's top
(*Medlar-CGRA interface*, Context sequencer, Inbound adapters, Outbound
adapters and Core reset). The RTL mends and the model and bench changes were
made on a patched copy and are now ``eco/fix_rtl.patch`` and
``eco/fix_bench.patch``. Every run below is ``signoff`` (bench, coverage and
mutants) or the same Verilator build run by hand, on scratch configurations
that name the patched files. No layout was run here.

Three mends of the drained lane
-------------------------------

The enable history (defect 1 and the inbound enable) and the read data kept
over a core reset (defect 3) held from the first try. The fault of a lane at a
packet end took three:

- Dropping the drained term from the delivery report hung four of the twelve
  runs, because a drained lane with no next packet stalled the array for
  good, and did not fix the case: while the ending packet's tlast beat is
  still in the FIFO the reports say that the lane can deliver, and they decide
  the swap step::

    ERROR watchdog expired in test tlast
    ERROR 4748.689 ns: axis_out0 result of tile (3,2) MAC 0 pixel 16: got fff4, expected 02d9

- A swap report that required the next packet's words whenever the lane was
  drained or held a tlast beat deadlocked a lane that held its whole first
  packet while the array waited for COMMIT (tlast, links, collisions and
  arith hung at their first swap, the FIFO full, ``swap_ok`` 0 for good).

- The mend now in place: the delivery report is as released, each lane also
  reports whether the beats after its first tlast beat hold W_IN words or a
  tlast beat, and whether it is ready when no step falls before the swap
  (not drained, or holding those words). The sequencer keeps four more
  cycles of its stage-0 stall and swaps only when every lane is ready,
  taking the second report when its five decisions in flight were stalls.

Before and after
----------------

On the unmended RTL with the new model and bench (and the assertion, so that
it can fire), each new case fails; with one mend removed at a time each case
fails alone::

  stall:       ERROR 4658.137 ns: axis_out0_tvalid: design 1, model 0
  reset_core:  %Error: cgra_csr_core.sv:234: Assertion failed ... ack_rdata changed at a core_clk edge that acted on no request
  enable case: ERROR 590.353 ns: lane 2 enabled with 4 words: 21 words from its first to its last, 20 sent

.. list-table:: On the mended RTL (signoff bench, coverage and mutants)
   :header-rows: 1

   * - Figure
     - Release 1.1 before the repairs
     - With the repairs
   * - runs passing
     - 12 of 12
     - 12 of 12
   * - run time of the twelve runs
     - 37.6 s (recorded), 42 to 43 s on the loaded host
     - 33.8 s; 47.0 s in the tile configuration beside a layout run
   * - macs_per_cycle
     - 64.00
     - 64.00
   * - coverage, top (lines, branches)
     - 99.2%, 97.7%
     - 99.84%, 98.68%
   * - coverage, tile
     - 100%, 100%
     - 100%, 100%
   * - mutants, top and tile
     - 30/30 and 20/20 each
     - 30/30 and 20/20 each

The first draw with the repaired bench left two survivors: top mutant 11
(``offset < count`` stuck at 1 in the next-beats count, caught after the
late-packet pauses were reversed so that lane 0 is the last ready) and tile
mutant 13 (a link group's apply ``step`` stuck at 1, also a survivor of the
released bench, caught by a new direct-tile case in ``+test=arith``). One
case of ``+test=arith`` had been emptied by the mend, since its commit now
waited for a next packet, and was given one.

Not run or weak
---------------

- gatesim, equivalence and every layout check wait for the repaired top's
  layout, which has not been built here.
- The enable history compares the enable now with the one five cycles
  before, not every cycle between. The register port can't clear and set an
  enable that fast in the rated clock range.
- A drained lane with no next packet holds every swap until it is disabled,
  with no flag. HALT does not release it.
- ReportDelay in both adapters and the sequencer's four stall history bits
  follow P = 3 and must change with it.
- Other bench cases that commit while a lane is drained with no next packet
  may have been emptied the same way. Only the one that mutants showed was
  found and fixed.
