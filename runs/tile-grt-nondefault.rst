tile-grt-nondefault: clock nets on the default rule
===================================================

The rerun of tile-grt-m2 with the tree's non-default rule taken off the clock
nets before global route (353 nets), and with scan_out at its new budget.

The clock tree stage now reads +2.3 ps of setup at SS and +4.1 ps of hold at
FF, since the lockup-latch path to scan_out meets the 30% budget. The first
global route finished without GRT-0183 and without overflow, and M2 carries
about a quarter less demand than in tile-drt-first, with the difference moved
to M3 and M4::

  M2   129405   94187   72.78%   0 / 0 / 0
  M3   231549  152549   65.88%   0 / 0 / 0
  M4   192499  123166   63.98%   0 / 0 / 0
  Total 856785 515935   60.22%   0 / 0 / 0
  after global route at ss: setup WNS -48.7 ps, hold WNS -55.0 ps

The percentages are of the tracks left after the adjustments (45% held back on
M2, 30% on M3). The repair rounds that follow the first route were still
running when this record was written, so their figures, detailed routing and
everything after it are not part of this run's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-grt-m2
     - tile-grt-nondefault
   * - Setup WNS after the tree (ps)
     - -21.9
     - +2.3
   * - First global route
     - stopped, GRT-0183
     - complete, no overflow
   * - M2 demand (tracks)
     - -
     - 94,187
