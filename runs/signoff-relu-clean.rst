signoff-relu-clean: make signoff of release 1.1 from a clean checkout
=====================================================================

This run is ``make signoff`` on a fresh clone of commit ``b809760`` with an
empty build folder, on 15 cores with the flow's fixed thread counts. It
started at 18:20 UTC on an otherwise idle machine, and nothing else ran
beside it.

The whole target takes longer than the machine was available in one piece.
The tile's stages took 4 h 10 min here, as in signoff-clean-first (4 h 39
min), and the top's took 2 h 40 min there. The ECO tile and its sign-off run
beside the top's build, and the top's sign-off (51 min in
signoff-clean-first) follows the top's ECO, so the target needs about
8 h 10 min of wall time. The build therefore runs in two calls of
``make signoff`` at the same commit, in the same clone. Every stage's stamp
hashes its inputs' content, so the second call takes up each level at the
first stage that had not ended.

First call
----------

The first call ran from 18:20 to 00:09 UTC (5 h 48 min) and was then
stopped, at the end of the time the machine was available. By then it had
built the released tile, the released top through ``9_route`` and its
extraction, and the ECO tile through ``11_final`` and its GDS. The stop fell
52 s into the top's ``9_eco`` and 4 min into the ECO tile's first view
(``12_abstract_ff``). Neither stage had written its database or views, so
make runs both again in the second call::

  cgra_top: 9_eco
  make[1]: *** [flow/top.mk:110: build/cgra_top/9_eco.odb] Terminated
  make[1]: *** [flow/relu/relu.mk:114: build/relu/cgra_tile/abstract/cgra_tile.lef] Terminated

The tile's stages repeat release 1.0's clean build exactly:

- the synthesized netlist and the databases through ``8_cts`` are byte for
  byte those of signoff-clean-first;
- the later databases differ in some bytes, but every stage log through
  ``10_eco_extract`` is the same but for run times, and the SPEF of
  ``10_route``, ``10_eco`` and ``11_final`` differs only in its ``*DATE``
  line;
- the LEF, the model SDC, the three Liberty views, the final netlist and the
  DEF are byte for byte the same.

.. list-table:: Tile stage times (``build/cgra_tile/logs/runtimes.txt``)
   :header-rows: 1

   * - Stage
     - This run (s)
     - signoff-clean-first (s)
   * - ``1_synth`` to ``5_scan``
     - 120
     - 91
   * - ``6_place``
     - 412
     - 402
   * - ``8_cts``
     - 767
     - 779
   * - ``9_global_route``
     - 1,794
     - 1,703
   * - ``10_route``
     - 3,751
     - 4,155
   * - ``10_eco``
     - 694
     - 1,071
   * - ``10_eco_route``
     - 3,597
     - 3,714
   * - ``10_clock``
     - 1,548
     - 1,925
   * - ``10_trim``
     - 1,714
     - 2,320
   * - ``11_final`` and the views
     - 469
     - 417
   * - every stage
     - 14,998
     - 16,733

The top's stages through ``9_extract`` took 5,857 s (1 h 38 min), against
6,558 s in signoff-clean-first, with ``9_route`` at 3,804 s (was 4,405 s).
Their logs are the same as there but for run times, the synthesized netlist
and the databases through ``7_cts`` are byte for byte the same, and the
SPEF of ``9_route`` differs only in its ``*DATE`` line.

The ECO tile's stages (``12_eco`` 2,655 s, ``10_trim`` 2,675 s, ``11_final``
229 s) ran on cores 0 to 7 beside the top's. The ECO tile's final netlist and
DEF are byte for byte those of the kept ECO build that signoff-relu-first
signed off, its SPEF differs only in its ``*DATE`` line, and the reports of
``12_eco`` and ``11_final`` are the same (setup +21.7 ps at SS, hold +5.1 ps
at FF).

Second call
-----------

The second call ran from 00:32 to 02:17 UTC the next day (1 h 45 min 43 s),
in the same clone at the same commit, again with nothing else on the
machine. It took up the top at ``9_eco`` and the ECO tile at its first view,
and ended::

  SIGNOFF PASS cgra_tile_relu: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cgra_top_relu: 31 passed; not applicable: antenna, rebuilt, record
  relu-checks: every own check passed on the ECO build
  signoff: every level and own check passed

.. list-table:: Second call, in the order make ran it
   :header-rows: 1

   * - Step
     - Time
     - Beside it
   * - top ``9_eco``
     - 2,914 s (2,911 s in signoff-clean-first)
     - the ECO tile's views and its recording run
   * - top ``10_final``, GDS and picture
     - 86 s
     -
   * - ECO tile views ``12_abstract_ff``, ``_tt``, ``_ss``, one corner per
       run
     - 430, 409 and 377 s
     - the top's ``9_eco``
   * - synthesis of the patched RTL, for equivalence
     - 30 s
     - the top's ``9_eco``
   * - ``signoff run signoff/cgra_tile_relu.toml --record``
     - 27 min
     - the top's ``9_eco``
   * - ECO top ``9_eco``, ``10_final``, GDS and picture
     - 69, 92, 16 and 8 s
     -
   * - ``signoff run signoff/cgra_top_relu.toml --record``
     - 47 min (DRC 2,742 s of it)
     - ``make relu-checks``, 52 min

The results are the ones signoff-relu-first signed off on the kept build:

- the ECO tile's LEF, model SDC and three Liberty views are byte for byte
  those of the kept ECO build;
- the released top's final netlist, LEF, DEF and SDC are byte for byte those
  of the kept top and of release 1.0's clean build, and its SPEF differs
  only in its ``*DATE`` line;
- the ECO top's netlist, LEF, DEF, SDC and SPEF (but ``*DATE``) equal the
  released top's, since the top's ECO finds nothing to repair on the new
  views (top-relu-first);
- the own checks' reports (flat timing, clock skew, Vt share) equal the
  kept ECO build's but for the session times that the flat timing report
  prints;
- the two recording runs wrote 27 figures to ``runs/signoff.csv``, and the
  file is unchanged.

.. list-table:: Figures of this build
   :header-rows: 1

   * - Figure
     - cgra_tile_relu
     - cgra_top_relu
   * - setup at SS
     - +21.7 ps
     - +139.6 ps
   * - hold at FF
     - +5.1 ps
     - +4.7 ps
   * - power at TT
     - 4.32 mW
     - 73.40 mW
   * - cells after synthesis
     - 25,294
     - 9,979
   * - throughput
     - 64 MACs per cycle
     - 64 MACs per cycle
   * - RTL coverage, lines and branches
     - 100% and 100%
     - 99.2% and 97.7%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The tile's recording run drew its mutants from the modules the ECO changes,
as in signoff-relu-first, and caught all of them with the bench of this
commit. The recording run of signoff-relu-first had caught 26 of 30 and 19 of
20 with an earlier bench.

The top's DRC ran the deck on 383 of the die's 1,911 windows, as ``signoff``
draws them by default, and the rest of the die was not run through the deck
in this build.

Release 1.1 was thus built and signed off at both levels from a clean
checkout of ``b809760`` in two calls of ``make signoff``, 7 h 34 min of wall
time in all (5 h 48 min and 1 h 46 min), with every own check passing. The
largest process took 13.3 GB of memory.

``make release`` and ``make handoff`` then ran on this build
(release-relu-clean).
