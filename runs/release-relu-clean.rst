release-relu-clean: release bars and hand-off of release 1.1, clean build
=========================================================================

``make release`` and ``make handoff`` ran on the clean build of commit
``b809760`` right after the second call of ``make signoff`` in the same clone
(signoff-relu-clean), with nothing else on the machine. ``make release``
runs ``signoff run --release`` on both ECO configurations side by side
(``RELEASE_JOBS=7`` each), which applies every check with nothing allowed
open and compares every recorded figure with ``runs/signoff.csv``.

Release bars
------------

``make release`` ran from 02:20 to 03:41 UTC (1 h 20 min 45 s) and ended
``release: both levels pass the release bars``. The tile's run took 31 min::

  PASS  frozen       4 of 4 items passed, 279 s
  PASS  coverage     3 of 3 items passed, 1219 s
  PASS  gatesim      24 of 24 items passed, 1639 s
  PASS  drc          3 of 3 items passed, 1660 s
  PASS  mutants      9 of 9 items passed, 1864 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS cgra_tile_relu: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's took 81 min, most of it in DRC on the same 383 of 1,911 windows
that the recording run drew::

  PASS  frozen       5 of 5 items passed, 162 s
  PASS  bench        16 of 16 items passed, 705 s
  PASS  gatesim      24 of 24 items passed, 1037 s
  PASS  mutants      2 of 2 items passed, 2824 s
  PASS  drc          3 of 3 items passed, 4712 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cgra_top_relu: 32 passed; not applicable: antenna, rebuilt

.. list-table:: Bench figures of the release runs
   :header-rows: 1

   * - Figure
     - cgra_tile_relu
     - cgra_top_relu
   * - RTL coverage, lines and branches
     - 100% (356 of 356), 100% (132 of 132)
     - 99.2% (603 of 608), 97.7% (217 of 222)
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Both record checks passed, so every figure of both levels equals the
recording run's within the tool's tolerance. These are the same results as
release-relu-kept gave on the kept build.

Hand-off
--------

``make handoff`` then collected the 15 views and ``MANIFEST.txt`` in
``build/handoff`` in 6 min. The manifest names commit ``b809760`` with
a clean tree and no open sign-off item. Against the hand-off of
release-relu-kept, the LEFs, Liberty views, netlists and SDCs of both levels
are byte for byte the same, the SPEFs differ only in their ``*DATE`` line,
and the GDS files differ in the time stamps that GDS records::

  cgra_tile/cgra_tile.lef     1d006562f21175cce9b018d1ab8ce2efca0bb32f5e266fcff050969478f4af4c
  cgra_tile/cgra_tile_ss.lib  67bedea55ee2350b32315206a03146d7f78a8cd11401910d1e2b639140bdcba0
  cgra_tile/cgra_tile_tt.lib  7157aadf088488fc046e2a8b10bf96894eb727e14b2df0be0ae7e9ab297e6b0e
  cgra_tile/cgra_tile_ff.lib  34dab71f3a89789c8aa5b244c1b616a8f8fe61b56b42f5da61c63656c65cb629
  cgra_tile/cgra_tile.v       27f0b391c03094f62f0ce6582b5f839c1dba81c64e74a5da46af00abaa15741a
  cgra_top/cgra_top.lef       655a2c9a1e569f11778a90f6d9103ec00f32826900ae01f7744ce6864145fd19
  cgra_top/cgra_top.v         45914e2bef21534a5946fff59121d13a20a2efb87bbad0585347944d7eb74dd8

Not run
-------

The top's DRC ran the deck on 383 of the die's 1,911 windows, as in every
sign-off run of the top. ``make release-1.0`` and ``make handoff-1.0`` were
not run on this build.
