tile-trim-first: Vt swaps and buffers after the last routing of the tile
=========================================================================

tile-eco-second repaired the routed tile on its extracted wires and then routed
every net again, which cost the ALU paths and the slews what the repair had
won: setup -16.4 ps at SS, hold -3.5 ps at FF and 32 data pins over 320 ps.
This run adds a last stage, ``10_trim``, after that reroute, and raises the
repair stage's slew margin.

Slew margin of the repair stage
-------------------------------

The reroute of tile-eco-second raised slews by up to 23% over the repaired
figures (393 ps on pins repaired to 288 ps), so ``10_eco`` now repairs slew
against a margin of 30%. It inserted 166 buffers in 170 nets (19 before) and
reached the same figures before rerouting, +10.1 ps setup at SS and +8.0 ps
hold at FF. The router ended clean after 79 minutes on eight threads::

  Number of violations: 18,276  5,938  5,601  337  65  4  4  0

The extracted reroute was worse than tile-eco-second on timing and better on
slew (``reports/10_trim.rpt``)::

  routed, SS setup -45.3 hold 9.9, TT setup 109.4 hold -16.6, FF setup 138.8 hold -31.1

Three data pins were over 320 ps, against 32. The hold misses at FF were scan
shift paths into the shadow select registers, whose gated clock branch took
69 ps on one long trunk wire after the reroute.

The last stage
--------------

``10_eco_extract`` writes the SPEF of the rerouted tile in a session that
never saves its database. ``10_trim`` reads it at SS, TT and FF and repairs in
this order:

- hold: cells on paths under +5 ps at FF or SS go to RVT where their setup
  slack is at least 60 ps, and a scan flop goes to RVT where a shift path has
  no such cell (135 cells, then one more after the setup swaps);
- setup: data cells on paths under +20 ps at SS go to SLVT (298 cells, in two
  rounds); flops, clock gates and the clock tree are never swapped;
- slew: drivers of pins over 320 ps go to SLVT where they may (none here, the
  one driver left is a scan flop);
- what is left: ``repair_design`` and ``repair_timing -hold`` on the extracted
  wires (2 slew buffers, 10 hold buffers), legalized with every existing cell
  locked.

A Vt twin has the same footprint and pin shapes, so the swapped cells keep
their wires. Only the nets of the 12 new buffers and the scan-enable nets lose
theirs, 158 nets in all. The scan-enable nets are in the list because the
router stopped on a scan-enable pin of an untouched net (DRT-1231) in the
tile's and the top's trials. The router took the database with every other
wire kept and ended clean in 33 minutes on eight threads::

  [INFO DRT-0199]   Number of violations = 2822.
  [INFO DRT-0199]   Number of violations = 293.
  [INFO DRT-0199]   Number of violations = 157.
  [INFO DRT-0199]   Number of violations = 33.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

Fill is placed again around the swapped cells, from fillers in all three Vts,
since a gap takes fill of its neighbours' implant.

The stage's own figures, before the router (``reports/10_trim.rpt``)::

  after hold swaps, SS setup -45.3 hold 18.3, TT setup 109.5 hold 9.8, FF setup 138.8 hold -13.8
  after setup swaps, SS setup 21.9 hold 18.3, TT setup 109.5 hold 9.8, FF setup 138.8 hold -13.8
  after buffers, SS setup 21.9 hold 18.3, TT setup 109.5 hold 9.8, FF setup 138.8 hold 5.1

In one session after many ``replace_cell`` calls, ``sta::worst_slack`` kept a
stale -1,218 ps while every path and every pin read -16 ps at worst, so the
stage takes its figures from the worst paths.

Result
------

``11_final`` reads the routed database, extracts it and times it at SS, TT and
FF (``reports/11_final.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-eco-second
     - this run
   * - Setup WNS at SS
     - -16.4 ps (TNS -46.4 ps)
     - +21.9 ps (TNS 0)
   * - Hold WNS at SS, TT, FF
     - +13.5, +5.3, -3.5 ps
     - +18.2, +9.7, +5.0 ps
   * - Data pins over 320 ps at SS
     - 32
     - 0
   * - Router markers
     - 0
     - 0
   * - Cells (LVT, SLVT, RVT)
     - 32,244 (31,174, 1,070, 0)
     - 32,405 (30,774, 1,495, 136)
   * - SLVT share
     - 3.3%
     - 4.6%
   * - Design area
     - 4,357 um2
     - 4,404 um2

The +5.0 ps of hold at FF is the margin that flat timing at the top needs,
since it reads hold inside the tile 4 to 6 ps worse. The sign-off run on this
layout is recorded in tile-signoff-second.

.. image:: images/cgra_tile_route.png
   :width: 360
   :alt: routed cgra_tile after the last stage
