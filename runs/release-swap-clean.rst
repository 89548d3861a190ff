release-swap-clean: release bars and hand-off of release 1.1 with all four repairs
==================================================================================

``make release`` and ``make handoff`` ran on the build of signoff-swap-clean,
in the same clone, after its record of the top was committed (``f822b3c``,
which changes only ``runs/signoff.csv`` against ``13267f0``). ``make release``
runs ``signoff run --release`` on both ECO configurations side by side
(``RELEASE_JOBS=7`` each), which applies every check with nothing allowed open
and compares every recorded figure with ``runs/signoff.csv``.

Release bars
------------

``make release`` ran from 05:33:37 to 06:24:24 UTC (51 min) and ended
``release: both levels pass the release bars``. The tile's run took 24 min::

  PASS  coverage     3 of 3 items passed, 1012 s
  PASS  bench        15 of 15 items passed, 1086 s
  PASS  drc          3 of 3 items passed, 1157 s
  PASS  gatesim      24 of 24 items passed, 1224 s
  PASS  mutants      9 of 9 items passed, 1455 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS cgra_tile_relu: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's took 51 min, most of it in mutants and in DRC on the same 383 of 1,911 windows
that the recording run drew::

  PASS  frozen       5 of 5 items passed, 90 s
  PASS  bench        16 of 16 items passed, 488 s
  PASS  coverage     3 of 3 items passed, 559 s
  PASS  gatesim      24 of 24 items passed, 941 s
  PASS  mutants      2 of 2 items passed, 2343 s
  PASS  drc          3 of 3 items passed, 2976 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       1 of 1 items passed, 66 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cgra_top_relu: 32 passed; not applicable: antenna, rebuilt

.. list-table:: Bench figures of the release runs
   :header-rows: 1

   * - Figure
     - cgra_tile_relu
     - cgra_top_relu
   * - RTL coverage, lines and branches
     - 100% (356 of 356), 100% (132 of 132)
     - 99.84% (643 of 644), 98.69% (226 of 229)
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Both record checks passed, so every figure of both levels equals the
recording run's within the tool's tolerance. A CI trial of ``3253cf2``
(``.ci/run`` on a fresh clone with an empty HOME, on cores 0 to 6 at low
priority beside the top's release run) passed in 1,165 s.

Hand-off
--------

``make handoff`` then collected the 15 views and ``MANIFEST.txt`` in
``build/handoff`` from 06:38 to 06:42 UTC. No stage ran again. The manifest
names commit ``f822b3c`` with a clean tree and no open sign-off item
(``signoff/pending`` lists none). The tile's LEF, Liberty views and netlist
have the digests of release-relu-clean, since the tile is unchanged. The
top's LEF is release 1.0's, and its netlist is new::

  cgra_tile/cgra_tile.lef     1d006562f21175cce9b018d1ab8ce2efca0bb32f5e266fcff050969478f4af4c
  cgra_tile/cgra_tile_ss.lib  67bedea55ee2350b32315206a03146d7f78a8cd11401910d1e2b639140bdcba0
  cgra_tile/cgra_tile_tt.lib  7157aadf088488fc046e2a8b10bf96894eb727e14b2df0be0ae7e9ab297e6b0e
  cgra_tile/cgra_tile_ff.lib  34dab71f3a89789c8aa5b244c1b616a8f8fe61b56b42f5da61c63656c65cb629
  cgra_tile/cgra_tile.v       27f0b391c03094f62f0ce6582b5f839c1dba81c64e74a5da46af00abaa15741a
  cgra_top/cgra_top.lef       655a2c9a1e569f11778a90f6d9103ec00f32826900ae01f7744ce6864145fd19
  cgra_top/cgra_top.v         ff81e2342bf15f3d48954a568005b377f7080f801e76bde81c9e214d2fc074e1

Not run
-------

The top's DRC ran the deck on 383 of the die's 1,911 windows, and the rest of
the die was not run through the deck. ``make release-1.0`` and ``make
handoff-1.0`` were not run on this build.
