signoff-repairs-first: make signoff of release 1.1 with the top's repairs
==========================================================================

This is the first build of release 1.1 with the three repairs of the top
(function-repairs-first): the released tile, the RELU ECO on it, a new run of
the released top flow on the patched top RTL and the released tile's views,
and the top's ECO that times it on the ECO tile's views. It ran in the
project's own checkout of ``main`` with a new, empty build folder, on 15 cores
with the flow's fixed thread counts, in four calls of make at four commits.
Every stage's stamp hashes its inputs' content, and the commits between the
calls changed no input of a flow stage, so each call took up every level at the
first stage that had not ended.

.. list-table:: Calls
   :header-rows: 1

   * - Call
     - Commit
     - Time (UTC)
     - What it did
   * - ``make tile``
     - ``2918d96`` (tile inputs as now)
     - 12-28 18:22 to 23:02
     - the released tile, from synthesis to its views
   * - ``make signoff``, first
     - ``4f12a72``
     - 12-28 23:02 until the machine was stopped
     - the top's new run through ``8_global_route`` and the ECO tile's
       ``12_eco``; stopped with the top in ``9_route`` and the ECO tile in
       ``10_trim``, before either wrote its database
   * - ``make signoff``, second
     - ``3fa270f``
     - 12-29 01:48 to 04:33
     - every remaining stage, both recording runs and the own checks; both
       levels SIGNOFF PASS, one own check failed (below)
   * - ``make signoff``, third
     - ``f0301e0``
     - 12-29 04:35 to 05:52
     - every stage up to date; both recording runs and every own check again

Stages
------

.. list-table:: The top's new run (``build/relu/cgra_top_base``), against release 1.1's top before the repairs (top-route-fifth, signoff-clean-first, signoff-relu-clean)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
     - Before the repairs
   * - ``1_synth`` to ``5_scan``
     - 431
     - 10,192 cells after synthesis
     - 9,979 cells
   * - ``6_place``
     - 350
     - 11,395 cells, setup +208.7 ps at SS
     - 11,154 cells, +194.5 ps
   * - ``7_cts``
     - 413
     - 15,547 cells, setup +100.6 ps at SS
     - 15,295 cells, +106.7 ps
   * - ``8_global_route``
     - 1,103
     - 16,893 cells, 2,618.3 um2, no overflow, setup +65.7 ps at SS,
       hold +5.0 ps at FF
     - 16,559 cells, no overflow, +53.2 ps, +5.0 ps
   * - ``9_route``
     - 3,151
     - 0 markers
     - 0 markers, 3,804 s
   * - ``9_eco``
     - 3,555
     - 96 cells to RVT, 2 hold buffers, 71 nets routed again, 0 markers
     - 500 cells to RVT, 21 hold buffers, 2,914 s
   * - ``10_final``
     - 78
     - setup +137.4 ps at SS, hold +4.9 ps at FF
     - +145.9 ps, +4.9 ps

The router's markers per pass in ``9_route``::

  4255  997  703  85  27  24  24  3  1  1  1  1  1  1  2  1  1  1  0

The last repair stage of the new run found less to do than the released
top's (96 cells to RVT and 2 hold buffers, against 500 and 21)::

  routed, tile pin margin, SS setup 137.3 hold 0.7, FF setup 288.6 hold -12.8
  after hold swaps, tile pin margin, SS setup 137.3 hold 21.8, FF setup 288.6 hold -0.4
  after hold buffers, tile pin margin, SS setup 137.3 hold 21.8, FF setup 288.6 hold 5.0

The top's ECO (``build/relu/cgra_top``, 64 s) then timed the new top on the
ECO tile's views and found nothing to repair, as it did on the released top::

  released top, ECO tile views, SS setup 122.3 hold 21.8, FF setup 295.3 hold 4.9
  released top, ECO tile views, tile pins, SS setup 122.3 hold 77.1, FF setup 295.3 hold 9.6
  no repair: hold across the tile pins 9.6 ps, target 5 ps

Its report still names its starting database "released top", which is now the
new run of the released flow. The tile's stages, the ECO tile's stages and the
ECO tile's views repeat release 1.1's clean build (signoff-relu-clean): the
ECO tile's LEF, its three Liberty views and its final netlist have the
digests of that build's hand-off (release-relu-clean). The new top's LEF is
byte for byte release 1.1's too (``655a2c9a...``), so the repairs leave the
top's outline, pins and blockages as they were.

.. image:: images/cgra_top_repairs_route.png
   :width: 320
   :alt: routed cgra_top with the repairs

Sign-off
--------

The second call ended::

  SIGNOFF PASS cgra_tile_relu: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  relu-checks: not passed: relu-check-reset-x
  SIGNOFF PASS cgra_top_relu: 31 passed; not applicable: antenna, rebuilt, record
  signoff: not passed: relu-checks
  make: *** [Makefile:39: signoff] Error 1

The four-state reset check stopped in Icarus 13 before it simulated anything::

  build/relu/src/rtl/top/cgra_csr_core.sv:231: syntax error
  build/relu/src/rtl/top/cgra_csr_core.sv:232: error: Malformed statement
  build/relu/src/rtl/top/cgra_csr_core.sv:231: error: Error in property_spec of concurrent assertion item.

Line 231 is the repair's assertion that ``ack_rdata`` changes only when a
request is acted on. Icarus accepts a concurrent assertion with a plain
expression but not one with an implication (``|=>`` or ``|->``). The
assertion sits under ``ifndef SYNTHESIS`` and is checked by the bench in
Verilator, so ``scripts/reset_xcheck.sh`` now compiles with ``SYNTHESIS``
defined and simulates the logic that synthesis reads (``f0301e0``). Run
alone on the patched RTL, it printed ``XCHECK PASS`` for the core reset, the
cfg reset and both, 400 samples each. The CI trial of ``4f12a72`` did not
show this, since CI does not run the own checks of the layout.

The third call, at ``f0301e0``, found every stage up to date and ran the two
recording runs and the own checks again, in 1 h 17 min (the tile's run
beside a CI trial of the same commit, then the top's beside the own checks).
It ended::

  SIGNOFF PASS cgra_tile_relu: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cgra_top_relu: 31 passed; not applicable: antenna, rebuilt, record
  relu-checks: every own check passed on the ECO build
  signoff: every level and own check passed
  make signoff rc=0

Both recording runs wrote the figures of the second call, so
``runs/signoff.csv`` is the same after either, and the own checks printed the
same lines as in the second call, apart from the reset check.

.. list-table:: Recorded figures of the top, before and after the repairs
   :header-rows: 1

   * - Figure
     - signoff-relu-clean
     - This build
   * - setup at SS, with the ECO tile's Liberty
     - +139.6 ps
     - +121.5 ps (``scan_in[7]`` to ``u_tile_x0_y4/scan_in[0]``)
   * - hold at FF
     - +4.7 ps
     - +4.9 ps
   * - port-register skew at SS, core_clk and cfg_clk
     - 36.4 ps and 59.2 ps
     - 27.4 ps and 60.7 ps
   * - static IR drop, VDD and VSS
     - 1.573% and 1.465%
     - 1.638% and 1.460%
   * - power at TT, workload activity
     - 73.40 mW
     - 73.46 mW
   * - cells after synthesis, standard-cell area, wire length
     - 9,979, 2,576.3 um2, 206,835 um
     - 10,192, 2,618.5 um2, 210,030 um
   * - timed endpoints
     - 16,176
     - 16,344
   * - RTL coverage, lines and branches
     - 99.2% and 97.7%
     - 99.84% and 98.68%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The ECO goals of cgra_top_relu passed with nothing added, removed, moved,
resized or routed again, and its frozen items (logic, pins, pin order,
outline, placement) against the new run's final DEF found no change. The
tile's recording run wrote the same 13 figures as before, so its rows of
``runs/signoff.csv`` did not change. The own checks on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - setup +21.7 ps at SS, hold +4.9 ps at FF; register-file read ports
       +27.1 to +42.0 ps, write ports +160.1 to +193.0 ps
   * - tile views against flat timing
     - every class of paths across tile pins 0.7 to 2.8 ps pessimistic
   * - clock skew
     - 16 tile clock pins 383.1 to 420.8 ps (spread 37.7 ps); the top's own
       core_clk flops 630.5 to 689.3 ps
   * - Vt share
     - SLVT 4.676% of 535,951 cells (tile 4.827% of 32,441, top 0.018% of
       16,895)
   * - scan
     - tile 4 chains, 827 flops on chain 3; top 9 chains in 7,235 shift
       cycles, 87 flops on chain 8
   * - floorplans of both levels, reset X
     - pass

Not run
-------

The top's DRC ran the deck on 383 of the die's 1,911 windows, as ``signoff``
draws them, and the rest of the new top was not run through the deck. The
build ran in the project's checkout, not in a fresh clone, with a build folder
that was empty when ``make tile`` started.
