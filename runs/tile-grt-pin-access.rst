tile-grt-pin-access: global route with pin access first
=======================================================

The tile rebuilt from synthesis with the settings of tile-grt-nondefault, and
with ``pin_access`` run ahead of global route, so that the guides start at the
access points that the detailed router will use. Synthesis, placement and the
clock tree reproduced the earlier figures exactly (placed WNS +1.3 ps, after
the tree +2.3 ps of setup at SS and +4.1 ps of hold at FF).

The first route had no overflow, with about the same demand as before::

  M2   129405    94453   72.99%   0 / 0 / 0
  M3   231549   152688   65.94%   0 / 0 / 0
  M4   192499   123625   64.22%   0 / 0 / 0
  M5   185222    90736   48.99%   0 / 0 / 0
  M6   118110    55633   47.10%   0 / 0 / 0
  after global route at ss: setup WNS -31.3 ps, hold WNS -60.9 ps
  after global route at ff: setup WNS 125.6 ps, hold WNS -67.4 ps

Hold moved by 65 to 80 ps from the tree's estimate at every corner, so the
cause is clock skew, not cell delay. The clock latency at SS spread from 120 to
220 ps after the tree to 202 to 372 ps on the routes. One gated leaf of the
shadow registers, for example, drives flops 60 um apart (x = 20 um and
x = 79 um), since those registers sit beside the crossbar selects that read
them, and its buffer alone took 115 ps on the routes. Two repair rounds closed
it, mostly by resizing (47 hold buffers in all)::

  after repair round 2 at ss: setup WNS 0.0 ps, hold WNS 17.3 ps
  after repair round 2 at ff: setup WNS 124.1 ps, hold WNS 5.1 ps

Ten pins are left over the 320 ps slew limit at SS (worst 363 ps), made by
the resizing after the last design repair. They are left to the repair after
detailed routing, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-cts-first
     - tile-grt-pin-access
   * - Setup WNS at SS (ps)
     - -1.3
     - 0.0
   * - Hold WNS at FF (ps)
     - +5.0
     - +5.1
   * - Clock latency at SS (ps)
     - -
     - 202 to 372
   * - Cells
     - 31,285
     - 31,866
   * - Area (um2), utilization
     - 4,283
     - 4,356, 63%
   * - SLVT share
     - 4.2%
     - 3.0%
   * - Slew violations
     - -
     - 10

Unchecked here: the skew figures rest on the global router's parasitics,
which the extracted ones replace after detailed routing.
