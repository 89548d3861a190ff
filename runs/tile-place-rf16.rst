tile-place-rf16: first placement of the tile
============================================

The first full-size run of ``cgra_tile`` (RF_DEPTH 16) through synthesis,
floorplan, pins, power grid, scan flop swap and placement, with ideal clocks.

The first placement left ``scan_en`` fixed at 0 by the functional case
analysis, so the resizer saw a constant net and built no buffer tree for the
3,172 SE pins. With the case analysis removed and ``scan_en`` still timed from
its input budget, the SE pins showed -579 ps, setup repair spent its effort
there and stopped at -107 ps, and the MAC path stayed at -77 ps. ``scan_en`` is
static in both sign-off modes, where case analysis holds it, so the placement
stage now frees it for buffering and excludes its paths from setup repair
(``set_false_path -from [get_ports scan_en]`` in the flow only, not in the
sign-off constraints). Repair then closed the functional paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - scan_en timed
     - scan_en free, not timed
   * - WNS at SS (ps)
     - -107
     - +2.0
   * - MAC path slack (ps)
     - -77
     - +2.0

Report lines (``reports/6_place.rpt``)::

  worst slack max 2.0
  tns max 0.0
  Startpoint: g_mac[0].u_mac.b_reg[9]
  Endpoint: g_mac[0].u_mac.accumulator[1]
  1115.0   data arrival time

The two worst paths are the MAC accumulate (two 8x8 Booth products, a 34-bit
sum and saturation) and the register read through the crossbar into ALU 1,
both at about 1,115 ps against 1,117 ps required. The plan's estimate of
880 ps for the second one did not allow for the wires of the 22-input crossbar.

Not checked in this run: clock tree, hold, routing, shift-mode timing.
