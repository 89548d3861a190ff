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

Not yet run
-----------

The second call has to run the top's ``9_eco`` (2,911 s in
signoff-clean-first) and final stages, the ECO tile's three views and its
recording run, the top's ECO, the top's recording run and the own checks on
the ECO build, about 2 h in all. No ``signoff`` run has been made on this
build yet, so it gives no sign-off figure so far.
