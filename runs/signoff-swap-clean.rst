signoff-swap-clean: make signoff of release 1.1 with the swap-readiness mend
============================================================================

This is the build of release 1.1 with the mend of the swap readiness
(function-swap-readiness) and the three earlier repairs of the top. It is one
call of ``make signoff`` on a fresh clone of commit ``13267f0`` with an empty
build folder, on 15 otherwise idle cores with the flow's fixed thread counts.
The patches and every other input of a stage are those of ``391962c``, the
commit of the mend; the commits after it change only documents and run
records. The call ran from 01:05:47 to 05:20:58 UTC (4 h 15 min) and ended::

  SIGNOFF PASS cgra_tile_relu: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  relu-checks: every own check passed on the ECO build
  SIGNOFF PASS cgra_top_relu: 31 passed; not applicable: antenna, rebuilt, record
  signoff: every level and own check passed

.. list-table:: Parts of the call
   :header-rows: 1

   * - Part
     - Time (UTC)
   * - released tile, synthesis to its views (``make tile``)
     - 01:05 to 03:26
   * - ECO tile and its three views, beside the top's new run
     - 03:26 to 04:25
   * - cgra_tile_relu recording run, beside the top's new run
     - 04:25 to 04:44
   * - top's new run on the patched RTL (``build/relu/cgra_top_base``)
     - 03:26 to 04:46
   * - top's ECO on the ECO tile's views (``build/relu/cgra_top``)
     - 04:46 to 04:47
   * - cgra_top_relu recording run, beside ``make relu-checks``
     - 04:47 to 05:16 (the own checks to 05:21)

The machine ran the tile's stages faster than in signoff-relu-clean
(``10_route`` 2,430 s against 3,751 s, ``8_cts`` 428 s against 767 s). The
tile's stages repeat the earlier builds: the ECO tile's final netlist has the
digest of release 1.1's hand-off (``27f0b391...``, release-relu-clean), and
the tile's recording run wrote the same 13 figures, so its rows of
``runs/signoff.csv`` did not change.

The top's new run
-----------------

.. list-table:: The top's new run, against the top with the repairs alone (signoff-repairs-first)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
     - signoff-repairs-first
   * - ``1_synth`` to ``5_scan``
     - 128
     - 10,676 cells after synthesis
     - 10,208 cells
   * - ``6_place``
     - 179
     - 11,864 cells, setup +170.1 ps at SS
     - 11,395 cells, +208.7 ps
   * - ``7_cts``
     - 176
     - 16,074 cells, setup +98.9 ps at SS, hold +4.9 ps at FF
     - 15,547 cells, +100.6 ps
   * - ``8_global_route``
     - 676
     - 17,361 cells, 2,657.7 um2, no overflow, setup +78.9 ps at SS,
       hold +5.0 ps at FF
     - 16,893 cells, 2,618.3 um2, no overflow, +65.7 ps, +5.0 ps
   * - ``9_route``
     - 1,492
     - 0 markers
     - 0 markers, 3,151 s
   * - ``9_eco``
     - 1,597
     - 75 cells to RVT, 3 hold buffers, 74 nets routed again, 0 markers
     - 96 cells to RVT, 2 hold buffers, 71 nets
   * - ``10_final``
     - 55
     - setup +116.2 ps at SS, hold +5.0 ps at FF
     - +137.4 ps, +4.9 ps

The mend adds 468 cells after synthesis (the end-of-packet word counts of the
four inbound adapters and the sequencer's count of steps in flight). The
router's markers per pass in ``9_route``::

  4256  1001  873  38  18  7  6  6  2  2  2  0

The top's last repair stage::

  routed, tile pin margin, SS setup 116.5 hold 21.6, FF setup 257.9 hold -7.9
  after hold swaps, tile pin margin, SS setup 116.5 hold 21.8, FF setup 257.9 hold -5.1
  after hold buffers, tile pin margin, SS setup 116.5 hold 21.8, FF setup 257.9 hold 5.0

The top's ECO then timed the new top on the ECO tile's views and found
nothing to repair (its report still calls its starting database "released
top")::

  released top, ECO tile views, SS setup 100.9 hold 21.8, FF setup 264.5 hold 5.0
  released top, ECO tile views, tile pins, SS setup 100.9 hold 77.6, FF setup 264.5 hold 10.7
  no repair: hold across the tile pins 10.7 ps, target 5 ps

The new top's LEF is byte for byte release 1.1's (``655a2c9a...``), so the
mend leaves the top's outline, pins and blockages as they were.

.. image:: images/cgra_top_swap_route.png
   :width: 320
   :alt: routed cgra_top with the swap-readiness mend

Sign-off
--------

.. list-table:: Recorded and reported figures of the top
   :header-rows: 1

   * - Figure
     - signoff-repairs-first
     - This build
   * - setup at SS, with the ECO tile's Liberty
     - +121.5 ps
     - +99.3 ps (``scan_in[7]`` to ``u_tile_x0_y4/scan_in[0]``)
   * - hold at FF
     - +4.9 ps
     - +4.2 ps (``axis_in1_tdata[16]`` into the adapter's FIFO)
   * - hold at SS
     - +21.8 ps
     - +21.8 ps
   * - port-register skew at SS, core_clk and cfg_clk
     - 27.4 ps and 60.7 ps
     - 32.8 ps of 58.8 ps (2,120 port registers) and 59.1 ps of 200 ps
   * - clock slew at TT
     - not in that record
     - 30.4 ps of 60 ps
   * - static IR drop, VDD and VSS
     - 1.638% and 1.460%
     - 1.659% and 1.352%
   * - power at TT, workload activity
     - 73.46 mW
     - 73.40 mW (16 tiles 69.05 mW, the top's own cells 4.35 mW)
   * - cells after synthesis, standard-cell area, wire length
     - 10,192, 2,618.5 um2, 210,030 um
     - 10,660, 2,657.9 um2, 211,087 um
   * - timed endpoints
     - 16,344
     - 16,376
   * - RTL coverage, lines and branches
     - 99.84% and 98.68%
     - 99.84% (643 of 644) and 98.69% (226 of 229)
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - bench, throughput
     - 16 of 16, 64 MACs per cycle
     - 16 of 16, 64 MACs per cycle

The ECO goals of cgra_top_relu passed with nothing added, removed, moved,
resized or routed again, and its frozen items (logic, pins, pin order,
outline, placement) against the new run's final DEF found no change. The
own checks on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - setup +21.7 ps at SS, hold +4.2 ps at FF; register-file read ports
       +27.1 to +42.0 ps, write ports +160.1 to +193.0 ps
   * - tile views against flat timing
     - every class of paths across tile pins 0.7 to 2.9 ps pessimistic
   * - clock skew
     - 16 tile clock pins 365.0 to 427.7 ps (spread 62.6 ps); the top's own
       core_clk flops 620.1 to 687.9 ps
   * - Vt share
     - SLVT 4.672% of 536,420 cells (tile 4.827% of 32,441, top 0.035% of
       17,364)
   * - scan
     - tile 4 chains, 827 flops on chain 3; top 9 chains in 7,236 shift
       cycles, 87 flops on chain 8
   * - floorplans of both levels, reset X (400 samples after each reset
       alone and both)
     - pass

The spread of the 16 tile clock pins grew from 37.7 ps to 62.6 ps in the new
clock tree. The specification gives no limit for it. The link hops that it
affects keep +10.7 ps of hold at FF across the tile pins and the flat hold is
+4.2 ps, so no path fails, but the margin of a hop is smaller than in the
build before the mend.

Not run
-------

The top's DRC ran the deck on 383 of the die's 1,911 windows, as ``signoff``
draws them, and the rest of the new top was not run through the deck. No
second draw was run on this top.
