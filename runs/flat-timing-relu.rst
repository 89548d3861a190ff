flat-timing-relu: tile views without optimism, and flat timing of the ECO build
===============================================================================

Release 1.0's Liberty view of the tile read every class of path across the
tile's pins better than flat timing did, by 4.4 to 23.9 ps in setup at SS and
6.4 to 20.0 ps in hold at FF (top-route-fifth), and the top's last repair kept
20 ps of extra hold uncertainty on the tile pins to cover it. This record gives
the cause, the new view script ``flow/relu/tile_views.tcl`` and flat timing of
the release 1.1 build (``make relu-check-flat-timing``, commit ``f6c100c``).

Cause
-----

The released views were first written again from the released database, byte
for byte, and then traced one path per class, in the tile session and in flat
timing. Four effects add up:

- write_timing_model sets every derate aside while it works, so its setup and
  hold arcs are nominal. Path searches in the tile session without derates give
  exactly the tool's values on all 468 margins; with the SDC's 5% derates they
  move by 12 to 23 ps. At the top the sign-off SDC derates the view's delay
  arcs, but not its check arcs (the stall input's 60.37 ps shows as "library
  setup time 60.4").
- The clock-to-output arcs take the latest arrival, for hold too. Without
  derates the earliest and latest still differ by about 8 ps through the
  pins' rise and fall capacitance ranges (``link_n_out_data[14]`` at FF:
  211.0 ps latest, 202.5 ps earliest).
- The view is timed from an ideal clock edge with one data slew. The top
  delivers about 32 ps of clock slew at SS and 18 ps at FF, and the flat stall
  pin sees 78 ps of data slew. At SS the clock slew moves the stall pin's setup
  by -8 ps and its hold by +8 ps, and the data slew moves them by +14 and -13 ps.
- The clock pin is one lumped load at the top (13.38 fF at SS), so the top's
  clock buffer reads 33.9 ps where flat timing reads 31.2 ps.

Clock reconvergence pessimism removal is not a cause: each traced path has the
same credit both ways. Per class, the worst released cases break down as:

.. list-table::
   :header-rows: 1

   * - Path
     - Optimism
     - Parts
   * - stall setup at SS
     - +23.9 ps
     - derate +16.2, clock buffer +2.7, slews about +5
   * - link_hop hold at FF
     - +20.0 ps
     - capture arc derate +12.0, latest clock-to-output +7.4
   * - tile_to_outbound hold at FF
     - +8.0 ps
     - latest clock-to-output +8.1, clock buffer +1.7, ideal clock slew -1.9

Fix
---

``flow/relu/tile_views.tcl`` still writes the tool's view first, and keeps its
pin capacitances, output transitions and clock tree path arcs. It then writes
the check arcs from path searches under the SDC's derates, late data against
early clock for setup and the reverse for hold, as tables over clock pin
transition (10, 20, 40 ps) and data pin transition (10 to 160 ps). The
clock-to-output arcs stay nominal, because the top derates them itself, as
tables over clock transition and load; the SS and TT views take the latest
arrival and the FF view the earliest. Every pin gets its range of loads, and
setup arcs keep 2.5 ps for the lumped clock pin (measured at 2.0 ps at SS and
1.5 ps at FF on two of the top's 16 tile clock buffers). Before writing, the
script repeats its searches without derates and with ideal slews and stops
unless they give the tool's margins within 0.01 ps; it was seen to stop, with
1.68 ps, on a session given an extra check derate. Three sessions of 433 to
455 s write the three corners. The LEF is the released one byte for byte.

Flat timing of the ECO build
----------------------------

The ECO top's netlist and SPEF, with the ECO tile's netlist and SPEF in all 16
instances (``make relu-check-flat-timing``, cores 8 to 11)::

  setup WNS 21.7 ps, TNS 0.0 ps
  hold WNS 4.7 ps, TNS 0.0 ps
  hold worst path from axis_in2_tdata[26] to gen_in[2].u_in_adapter.entry_data[218]$_DFF_P_/D
  note: 0 drivers partly annotated
  PASS: flat timing

Register-file ports, worst setup slack at SS:

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.0 (ps)
     - Release 1.1 (ps)
   * - read 0 to 5
     - +26.5 to +42.1
     - +28.3, +27.1, +30.5, +36.5, +42.0, +30.5
   * - write 0 to 2
     - +159.8 to +192.7
     - +193.0, +173.2, +160.1

Liberty against flat timing on the worst path of each class, model slack minus
flat slack (positive is optimistic). Release 1.0 is its view on the released
build; release 1.1 is the new view on the ECO build:

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Release 1.0 (ps)
     - Release 1.1 (ps)
   * - link_hop
     - setup
     - +14.9
     - -2.7
   * - inbound_to_tile
     - setup
     - +21.8
     - -0.9
   * - tile_to_outbound
     - setup
     - +4.4
     - -2.2
   * - stall
     - setup
     - +23.9
     - -0.7
   * - swap
     - setup
     - +14.3
     - -0.8
   * - configuration
     - setup
     - +20.1
     - -0.7
   * - link_hop
     - hold
     - +20.0
     - -2.9
   * - inbound_to_tile
     - hold
     - +15.4
     - -1.5
   * - tile_to_outbound
     - hold
     - +8.0
     - -1.1
   * - stall
     - hold
     - +9.0
     - -1.7
   * - swap
     - hold
     - +6.4
     - -1.7
   * - configuration
     - hold
     - +10.4
     - -1.7

Not compared
------------

Flat timing reports setup at SS and hold at FF only, so two corners of the new
views are not compared. The SS view's clock-to-output arcs are still the latest
arrival, so hold at SS out of a tile can read up to about 16 ps better than it
is (``link_s_out_data[0]``). The FF view's earliest arrival makes setup at FF out
of a tile about 8 ps optimistic. The TT view is not compared at all. The
comparison covers the worst path of each class, not every path, and the 2.5 ps
allowance rests on two measured clock buffers.

These four cases were measured afterwards on the same build
(tile-views-corners): hold at SS 17.6 ps and setup at FF 11.0 ps optimistic
from link outputs, TT setup 0.7 to 2.5 ps pessimistic, TT hold 12.5 ps
optimistic from link outputs.
