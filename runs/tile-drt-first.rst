tile-drt-first: detailed route stopped
======================================

Detailed routing of the global-route database of tile-cts-first, with the
fill cells placed first, on four threads. The router's first pass took
60 minutes and left 27,619 markers. The second pass had reached 20% after
21 more minutes, at which rate it alone would have taken well over an hour,
so we stopped the run after about 90 minutes. No routed database, GDS,
views or sign-off run came of it.

M2 carries most of the markers: 15,084 of 27,619, most of them end-of-line
keep-outs and shorts. At global route M2 was the fullest layer at 68% of its
tracks, against 41% on M5 and 38% on M6, and the M2 rails of the power grid
sit on every row.

::

  [INFO DRT-0199]   Number of violations = 27619.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  EOL                  0   1755      0    663      0    384      0     53      0      2
  Metal Spacing       82    802      0   1625      0    576      0    113      0     19
  Recheck              5   1503      0   1193      0    570      0    154      0     19
  Short                0   2942    141    972     22    688     21    140      4     52
  eolKeepOut           0   8082      0   2109      0   1819      0    300      0      6

For the next run the global router holds back 45% of M2's tracks and 30% of
M3's (0.25 on the other layers), which moves wires up to M4 to M6 where
there is room. The change is in the settings and has not been run yet. The
route stage also gets a time-out of three hours in place of the flow's one
hour, which had to be lifted by hand in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Overflow at global route
     - 0
   * - Markers after the first pass
     - 27,619
   * - Of them on M2
     - 15,084
   * - First pass (min)
     - 60
   * - Wire length after the first pass (um)
     - 302,449

Unchecked: everything after detailed routing. The scan_out setup misses in
signoff/pending were measured at global route with the sign-off constraints,
not by a sign-off run.
