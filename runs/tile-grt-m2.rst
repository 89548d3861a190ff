tile-grt-m2: global route with M2 and M3 held back
=================================================

The rerun of ``cgra_tile`` from the floorplan after tile-drt-first, with the
global router holding back 45% of M2 and 30% of M3 (25% before), so that the
detailed router would find M2 less crowded. It also carried two other changes:
scan_out timed with its own output budget instead of being excluded from setup
repair, and lockup-latch output nets renamed so that no net shares a name with
an instance in the written netlist.

The clock tree stage read -21.9 ps of setup, on the lockup latch's path to
scan_out, against the budget of 35% of the period given to its outside::

  Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by core_clk)
  Endpoint: scan_out[0] (output port clocked by core_clk)
   863.3 v scan_lockup_0/CLK
   992.1   data arrival time
  -412.0   output external delay
   -21.9   slack (VIOLATED)

The latch opens on the falling edge after the tile's insertion delay (about
275 ps), so the half period left after it is shorter than the budget assumed.
The outside of scan_out only holds the channel and the receiving tile's short
path from its scan_in pin to the first flop beside it, so its share is now 30%
of the period (353 ps, and 3.0 ns in shift).

Global route then stopped before converging::

  [ERROR GRT-0183] Net u_regfile/g_entry\[18\].g_stored.entry_clk: heap underflow during 3D maze routing.

The net is a gated clock leaf inside the register file. The derated M2 offers
129,401 tracks of 251,279. The same error has been seen on clock nets that
carry the tree's non-default rule, and taking the rule off those nets cleared
it there. That is the next change to try, before judging the M2 usage.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-cts-first
     - tile-grt-m2
   * - Setup WNS at SS after the tree (ps)
     - +2.3
     - -21.9 (scan_out, now timed)
   * - Hold WNS at FF after the tree (ps)
     - +4.1
     - +4.1
   * - Global route
     - no overflow
     - stopped, GRT-0183

Not reached: detailed routing, GDS, views and sign-off.
