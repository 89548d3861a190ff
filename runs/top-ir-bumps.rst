top-ir-bumps: static IR drop of the top fed at bumps
====================================================

The first top sign-off run fed each supply at the 32 ends of its M8 straps on
the die's west and east edges, the default when no feed points are given, and
drew no current for the tiles::

  set ::so::sources [list [list "M8" [list "0" "482940" "40" "484540"]] ...
  "u_tile_x0_y0" "0.0"

The plan takes the SoC's bumps on a 50 um pitch over M9. ``[power]`` in the
top's configuration now gives each supply's bumps on a 50 um grid over its M9
straps, VDD on every other VDD strap and VSS on every other VSS strap, half a
pitch apart in both axes (64 VDD and 56 VSS points, written by
``scripts/bump_sources.py`` from the top's DEF). The run (``signoff run
signoff/cgra_top.toml --only ir`` on the database of top-route-second) drew
each tile's own power from the tile's sign-off run, 4.29 mW each::

  Total power      : 7.22e-02 W
  VDD  Percentage drop  : 1.31 %
  VSS  Percentage drop  : 1.22 %
  note: static, with ideal supplies: VDD at the 64 points of power.sources; VSS at the 56 points of power.sources

.. list-table:: Static IR drop per rail against its share
   :header-rows: 1

   * - Rail
     - Tile (share 1%)
     - Top (share 2%)
     - Sum (limit 3%)
   * - VDD
     - 0.185% (tile-signoff-first)
     - 1.31%
     - 1.49%
   * - VSS
     - 0.183% (tile-signoff-first)
     - 1.22%
     - 1.40%

The top's figure holds the tiles' current through the top's grid up to the
tile pins, and the tile's figure the drop inside a tile fed at its pins, so the
sum is the drop from a bump to a cell in the worst tile. The M8 and M9 straps
are unchanged in top-route-third, so the figure stands for it; a full top
sign-off run on that database is still to come.
