top-route-second: the top on the routed tile's views
====================================================

The top rebuilt from synthesis on the views of the routed tile (tile-drt-clean),
with each core scan_out gated by test_mode and the register port's read-data
fix in the RTL. The tile views give the clock pin 14.9 fF and the tile's own
insertion delay as 182 to 320 ps at SS, and the top's registers are padded to
the tiles' mean pin latency plus its midpoint.

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile clock pins, mean (ps)
     - Spread over 16 pins (ps)
     - Top registers, mean (ps)
     - Spread (ps)
   * - SS
     - 446.2
     - 18.6
     - 697.1
     - 196.2
   * - FF
     - 286.7
     - 9.7
     - 438.1
     - 154.9

With the scan_out ports gated, setup at SS after the tree is +131.3 ps against
-289.5 ps before (top-route-first). Hold repair after the tree took 3,901
buffers, again mostly at the scan inputs of the top's registers, whose clock
arrivals spread over 196 ps::

  after repair at SS: setup WNS 131.3 ps, hold WNS 16.7 ps
  after repair at FF: setup WNS 284.6 ps, hold WNS 5.0 ps

Global route had no overflow, with M3 at 13.9% of its tracks. After its repair
rounds setup was +104.6 ps and hold +5.0 ps, on 16,084 cells of 2,388 um2.
Detailed routing on eight threads left 3,947 markers after the first pass and
0 after 41 passes, in 59 minutes; from the eighth pass on, one to four markers
moved about before the last one cleared.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-first
     - top-route-second
   * - Setup WNS at SS after the tree (ps)
     - +155.9 (old views)
     - +131.3
   * - Setup WNS at SS after global route (ps)
     - +121.2
     - +104.6
   * - Hold WNS at FF after global route (ps)
     - +5.0
     - +5.0
   * - Hold buffers after the tree
     - 3,975
     - 3,901
   * - Markers after the first pass
     - 4,490
     - 3,947
   * - Detailed route (min)
     - 91, four threads
     - 59, eight threads
   * - Cells of the top's own
     - 17,238
     - 16,084

The sign-off run of this database is recorded in top-signoff-first.
