top-route-fourth: the top built again on the final tile views
==============================================================

top-signoff-second failed ``macros`` because the top had been built on the tile
abstract of top-route-third, which lacks the RVT implant obstructions that the
repaired tile's abstract carries. This run builds the top from synthesis on
the views of the repaired tile, with no change to the top's scripts but the
last repair stage below.

Inputs
------

The flow read a copy of the abstract of tile-trim-first
(``make top TILE_ABSTRACT=build/tile_views_r2``), since the tile was being
rebuilt at the same time (tile-clock-first). The final tile's LEF is byte for
byte that copy. Its Liberty views differ by under 1.6 ps in every arc but the
clock to ``link_w_out_data[1]``, 24.9 ps slower at SS, so the views that the
top was built on and the final ones time the top alike. The GDS is merged with
the final tile's GDS, and sign-off reads the final tile's views. A top built
with ``make top`` on the default views would run every stage again, since the
stamps hash the Liberty views.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (``reports/``)
   * - 6_place
     - 169 s
     - 15,406 cells before the tree
   * - 7_cts
     - 390 s
     - setup +100.9 ps at SS
   * - 8_global_route
     - 1,328 s
     - no overflow, setup +63.6 ps at SS, hold +5.0 ps at FF
   * - 9_route
     - 6,245 s
     - 0 markers, 16,801 cells
   * - 9_eco
     - 88 s
     - 113 cells to RVT, no buffer, no wire touched
   * - 10_final
     - 85 s
     - setup +112.4 ps at SS, hold +5.0 ps at FF

The router's markers per pass, on eight threads::

  4024  913  752  64  30  29  29  3  3  1  1  1  1  1  0

The last repair stage
---------------------

``9_eco`` timed the extracted top and swapped 113 cells on paths under +5 ps
of hold to RVT, most of them hold buffers of the earlier repairs
(``reports/9_eco.rpt``)::

  routed, SS setup 112.4 hold 12.8, FF setup 313.1 hold 2.0
  after hold swaps, SS setup 112.4 hold 15.9, FF setup 313.1 hold 5.0
  after hold buffers, SS setup 112.4 hold 15.9, FF setup 313.1 hold 5.0
  cells to RVT for hold: 113
  nets routed again: 0

A first run of the same stage rerouted the scan-enable nets, as the stage did
in top-eco-first to avoid DRT-1231 on a scan-enable pin. With nothing else to
route, the router ripped up the neighbours of those nets and stopped in its
third pass on a scan input of an untouched net::

  [INFO DRT-0199]   Number of violations = 1539.
  [INFO DRT-0199]   Number of violations = 206.
  [ERROR DRT-1231] Pin gen_in\[2\].u_in_adapter.entry_data\[243\]$_DFF_P_/SI does not have access point

A Vt twin has the footprint and pin shapes of the cell that it replaces, so
the stage now leaves every wire in place and does not run the router when no
buffer went in. Where buffers go in, it still reroutes their nets and the
scan-enable nets, and the DRT-1231 risk on untouched nets stays.

.. image:: images/cgra_top_route.png
   :width: 360
   :alt: routed cgra_top on the final tile views
