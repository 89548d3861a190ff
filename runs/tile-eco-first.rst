tile-eco-first: repair on extracted parasitics, rerouting stopped
=================================================================

The routed tile of tile-drt-clean, extracted and timed at SS, TT and FF with the
functional constraints (scan_en free, as in the flow)::

  routed at ss: setup WNS -33.8 ps, hold WNS 8.5 ps
  routed at tt: setup WNS 112.4 ps, hold WNS 3.7 ps
  routed at ff: setup WNS 140.3 ps, hold WNS 0.6 ps

Setup at SS lost 34 ps against the global route's estimate, and about 30 pins
were over the 320 ps slew limit (worst 383 ps). A repair on these parasitics
(7 slew buffers, 64 resized cells, 63 hold buffers) closed them before
rerouting::

  repaired, before rerouting at ss: setup WNS 0.0 ps, hold WNS 19.1 ps
  repaired, before rerouting at ff: setup WNS 140.3 ps, hold WNS 5.0 ps
  ECO: 316 nets to route again

The first attempt ran the router in the same session and was killed by the
kernel at 16 GB, with the three corners' parasitics still loaded beside it. The
router then ran in a session of its own, and its marker count climbed to
1,257,642 at 60% of the first pass, all small M3 markers of single nets, so it
was stopped. The cause is in the database: every one of the 31,337 routed nets
still held its global-route guides, so the router routed every net again on top
of its own wires. Clearing the guides of the routed nets left 467 nets with
guides, the ones that the repair touched and their neighbours, but a second
trial with the guides cleared climbed to 786,353 markers at 30% of the first
pass, of the same kind. So the guides are not the whole cause, and the cause
is still open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the repair, before rerouting
   * - Setup WNS at SS (ps)
     - -33.8
     - 0.0
   * - Hold WNS at FF (ps)
     - +0.6
     - +5.0
   * - Instances, with fill and taps
     - 65,594
     - 65,666

No database came of this run. The tile's final stage, GDS and views are taken
from the routed database of tile-drt-clean, with the setup and slew misses
above, and the repair goes back into the flow once its rerouting is shown to
work.
