top-route-fifth: the top on the default tile views, ahead of the clean build
=============================================================================

top-route-fourth was built on a copy of an earlier tile's views
(``TILE_ABSTRACT=build/tile_views_r2``), so a clean ``make signoff``, which
reads the final tile's views from ``build/cgra_tile/abstract``, runs every
top stage again on Liberty that differs from that copy in a few arcs. This
run builds the top with plain ``make top`` on the final tile's views, in the
kept build of the signed-off tile, to learn ahead of the clean build whether
the last repair stage must insert hold buffers and so reroute. No script was
changed for it (commit ``3d41e8c``). The routing stages ran on cores 0 to 6
(``ROUTE_CPUS=0-6``) beside the clean build, with their fixed eight threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (``reports/``)
   * - 6_place
     - 139 s
     - 11,154 cells, setup +194.5 ps at SS
   * - 7_cts
     - 325 s
     - 15,295 cells, setup +106.7 ps at SS
   * - 8_global_route
     - 1,075 s
     - 16,559 cells, no overflow, setup +53.2 ps at SS, hold +5.0 ps
   * - 9_route
     - 3,826 s
     - 0 markers
   * - 9_eco
     - 3,180 s
     - 449 cells to RVT, 5 hold buffers, 74 nets routed again, 0 markers
   * - 10_final
     - 86 s
     - setup +145.9 ps at SS, hold +4.9 ps

The router's markers per pass in ``9_route``::

  4041  934  688  58  22  20  2  2  2  2  2  2  2  0

The last repair stage
---------------------

On these views the routed top misses hold at FF by 14.6 ps, where
top-route-fourth missed it by none (``reports/9_eco.rpt``)::

  routed, SS setup 145.8 hold -1.2, FF setup 295.1 hold -14.6
  after hold swaps, SS setup 145.8 hold 20.4, FF setup 295.1 hold -2.0
  after hold buffers, SS setup 145.8 hold 20.4, FF setup 295.1 hold 5.0
  cells to RVT for hold: 449
  nets routed again: 74
  router violations 0

The five endpoints left after the swaps are scan inputs of the top's own
flops (``gen_in[2].u_in_adapter.count[0]`` first) with no cell left to swap
on their paths, so ``repair_timing`` put a buffer in front of each. The stage then rerouted the buffers' nets and the scan-enable nets, 74
in all. This is the case in which top-route-fourth's first trial stopped on
DRT-1231. Here the router found access to every pin and ended at 0 markers
in its seventh pass::

  1377  276  128  15  5  5  0

The stage took 53 minutes, most of it in the router. The risk of DRT-1231 on
an untouched scan pin is not removed by this run, only not met on this
database.

Sign-off of this build
----------------------

``signoff run signoff/cgra_top.toml -j 7 --out build/signoff/cgra_top_trial``,
without ``--record``, on cores 0 to 6 (94 minutes, DRC 91 of them)::

  PASS  slack        30 of 30 items passed, 104 s
  PASS  clocks       16 of 16 items passed, 386 s
  PASS  mutants      2 of 2 items passed, 3169 s
  PASS  drc          3 of 3 items passed, 5433 s
  FAIL  record       15 of 16 items passed, 0 s
          fail setup_slack_ns: 0.14623, recorded as 0.11148 (within 0.0235)
  SIGNOFF FAIL cgra_top (not signed off): 30 passed; failed: record

Every check of the design passes, and ``record`` fails only because the
setup slack moved by more than 2% of the period from the recorded
top-signoff-fourth. The release run records it again.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-fourth
     - this build
   * - Setup at SS
     - +111.5 ps
     - +146.2 ps
   * - Hold at FF
     - +5.0 ps
     - +4.2 ps
   * - Port-register skew, core_clk at SS
     - 44.4 ps
     - 36.0 ps (limit 58.8 ps)
   * - Clock slew at TT
     - 29.5 ps
     - 39.8 ps
   * - IR drop, VDD and VSS
     - 1.58%, 1.32%
     - 1.57%, 1.46%
   * - Array power at TT
     - 73.37 mW
     - 73.37 mW
   * - Placed cells, top
     - 16,801
     - 16,564

The build beside it, a clean ``make signoff`` from commit ``3d41e8c``,
repeated the kept tile's stage logs line for line through ``10_eco_route``
(only run times differ), so this top is what that build is expected to
reach.

Own checks on this build
------------------------

``check-floorplan-top``, ``check-vt-share`` (design 4.47% SLVT of 535,108
cells), ``check-scan-top`` (9 chains, 7,224 shift cycles) and
``check-clock-skew`` (tile clock pin means within 37.8 ps) pass.
``check-flat-timing`` fails on hold::

  setup WNS 21.9 ps, TNS 0.0 ps
  register file read1 worst setup slack 26.5 ps
  hold WNS -7.4 ps, TNS -55.9 ps
  hold worst path from gen_in[3].u_in_adapter.link_data[12]$_DFF_P_/QN to u_tile_x1_y4/g_link[1].u_in.out_data[12]$_SDFF_PP0_/D
  FAIL: hold WNS -7.4 ps at FF

and its comparison of the tile's Liberty view with flat timing on the worst
path of each class across tile pins gives::

  tile model: tile pin class    check  model ps   flat ps model-flat
  tile model: link_hop          hold       38.6      18.6     +20.0  optimistic
  tile model: inbound_to_tile   hold        7.6      -7.4     +15.0  optimistic
  tile model: tile_to_outbound  hold       30.4      22.4      +8.0  optimistic

Sign-off times these paths with the Liberty view and reads +7.6 ps. The last
repair stage had worked to 5 ps of hold on the same view, with no margin for
its optimism, which flat-timing-fourth had put at up to 20.2 ps. Routing had
moved hold at FF from +5.0 ps at global route to -14.6 ps, so the repair
decided these paths on the view alone.

The fix
-------

``9_eco`` now repairs hold with 20 ps more hold uncertainty (30 ps in all) on
the tile clock pins and on the top registers that capture a tile output, the
pins that the global route's repair already widens, and takes the margin off
after the repair. On this build the stage then swaps 500 cells to RVT and
inserts 21 hold buffers, against 449 and 5::

  routed, tile pin margin, SS setup 145.8 hold -1.2, FF setup 295.1 hold -14.7
  hold round 0: 263 endpoints under 5 ps, 473 cells to RVT
  hold round 1: 30 endpoints under 5 ps, 27 cells to RVT
  hold round 2: 20 endpoints under 5 ps, 0 cells to RVT
  after hold buffers, tile pin margin, SS setup 145.8 hold 20.4, FF setup 295.1 hold 5.0
  after the repair, SS setup 145.8 hold 20.4, FF setup 295.1 hold 5.0

The repair touched 106 nets, whose wires were destroyed and rerouted; the
router's passes read 1,394, 282, 130, 13, 5, 5 and 0 markers, and the stage
took 3,733 s on a machine loaded by the clean build beside it. The final
stage then reads setup +145.5 ps at SS and hold +5.0 ps at FF.

Flat timing on this build (``check-flat-timing``) passes::

  setup WNS 21.9 ps, TNS 0.0 ps
  register file read0..read5 worst setup slack 28.7, 26.5, 30.5, 36.7, 42.1, 30.4 ps
  register file write0..write2 worst setup slack 192.7, 172.9, 159.8 ps
  hold WNS 4.7 ps, TNS 0.0 ps
  hold worst path from axis_in2_tdata[26] to gen_in[2].u_in_adapter.entry_data[218]$_DFF_P_/D
  PASS: flat timing

The worst hold path is no longer across a tile pin but from a stream input
port. The tile's Liberty view against flat timing, worst path of each class::

  tile model: tile pin class    check  model ps   flat ps model-flat
  tile model: link_hop          setup     668.9     654.0     +14.9  optimistic
  tile model: inbound_to_tile   setup     771.8     750.0     +21.8  optimistic
  tile model: tile_to_outbound  setup     780.1     775.7      +4.4  optimistic
  tile model: stall             setup     675.7     651.8     +23.9  optimistic
  tile model: swap              setup     624.3     610.0     +14.3  optimistic
  tile model: configuration     setup     615.8     595.7     +20.1  optimistic
  tile model: link_hop          hold       38.6      18.6     +20.0  optimistic
  tile model: inbound_to_tile   hold       24.0       8.6     +15.4  optimistic
  tile model: tile_to_outbound  hold       30.0      22.0      +8.0  optimistic
  tile model: stall             hold       65.0      56.0      +9.0  optimistic
  tile model: swap              hold       49.4      43.0      +6.4  optimistic
  tile model: configuration     hold       41.0      30.6     +10.4  optimistic

The view stays optimistic by 4 to 24 ps on every class; the top's repair now
works with that margin on the hold side, and flat timing checks the result.
A sign-off run of the timing groups alone on this build
(``signoff run --only slack,clocks,electrical,corners,parasitics``) passed,
with setup +146.4 ps at SS and hold +4.7 ps at FF. The full sign-off of this
top runs in the clean ``make signoff`` (signoff-clean-first).
