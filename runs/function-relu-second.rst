function-relu-second: two review rows of release 1.1 get their tests
====================================================================

Two rows of the review of the RELU field had no covering test: a shadow
write of word 0x07 that meets a group copy at one edge, and register-port
reads of word 0x07's addresses. At the top the first can't happen, because
COMMIT refuses every shadow write until a swap's copies are done, and the
bench can't reach inside the design. Commit ``29c8428`` adds both to the
``+relu`` cases of the ECO bench (``eco/relu_bench.patch``).

- A second ``cgra_tile`` and its ``model_tile`` sit in the bench on their own
  pins, with stall, swap and the configuration port driven by the bench and a
  clock that runs only during the case (about 80 cycles). Groups 2, 3 and 4
  wait 0, 1 and 2 steps. Word 0x07 holds A, B is written before the second
  swap, and C in that swap's own cycle, so it lands at group 2's copy edge.
  Every link word is compared with the model (300 comparisons), and each
  ALU and shifter result is checked against the stated rule: group 2 keeps B
  for the second context, groups 3 and 4 take C, and the third swap gives
  group 2 C. At least 8 negative sums must come out as 0 under RELU (13 do).
- Tile (0,0) gets every field of word 0x07 set. Reads of 0x1A07, 0x1D07,
  0x1007 and 0x2007 must return 0, and 0x0007 must count two more swaps
  after two swaps.

Runs
----

Function runs (``--only lock,design,bench,coverage,mutants``) of the patched
sources, and gate-level simulation and power on the netlists and parasitics of
the ECO build of signoff-relu-first:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all and control
     - Gate-level simulation
     - Power at TT
   * - cgra_tile_relu
     - 15 of 15 runs
     - 100%, 100%
     - 30 of 30, 20 of 20
     - 24 of 24
     - 4.3158 mW (recorded 4.31577)
   * - cgra_top_relu
     - 16 of 16 runs
     - 99.178%, 97.748% (as before)
     - 30 of 30, 20 of 20
     - 24 of 24
     - 73.4 mW (recorded 73.40)

The mutant figures come from the clean-clone trial of ``.ci/run`` at
``29c8428``; the tile's were also reached in a run of their own. The tool's
RTL simulation time reads 36.4 s for the tile's runs (37.6 s before) and
37.6 s for the top's (37.5 s).

Each case was seen to fail on a one-line break in a copy of the sources, run
as ``+test=arith +relu``:

.. list-table::
   :header-rows: 1

   * - Break
     - First error
   * - group 2's copy takes the shadow as written in the same cycle
       (``cgra_context``)
     - ``direct tile link 1: design fe44, model 0144``
   * - a shadow write is lost when it meets a swap
     - ``direct tile link 2: design ff85, model 0185``
   * - the model's copy takes the new word
     - ``direct tile link 1: design 0144, model fe44``
   * - the register port's read decode ignores the address space
       (``cgra_csr_core``)
     - ``csr_rdata: design 0000001e, model 00000000``

Not run: the full sign-off of either level with this bench. At gate level
the extra tile runs on the tile's netlist, as the 16 tiles of the design do.
Its clock is off in the workload run, and power at both levels equals the
recorded figures.
