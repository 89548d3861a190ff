top-grt-branches: restitched scan, unit clock branches and margins, judged at global route
==========================================================================================

The top from synthesis to global route on a frozen copy of the tile's current
abstract, Liberty views and GDS, with four changes against the misses of
top-signoff-first. Detailed routing was not run. The figures are the flow's own
at global route, with placement parasitics for the tree and global-route
parasitics after it, at SS and FF.

Scan order
----------

The RTL joins scan_in[c] straight to tile 2c, and the scan stage had put the
top's flops and a lockup latch in between, which left 8 macro inputs that
equivalence and the RTL comparison could not prove. Chain c now runs from
scan_in[c] through the four chains of tiles 2c and 2c+1 as the netlist has
them, then through the top's own flops nearest those tiles, and the last flop
drives the test_mode gate ahead of scan_out[c]. The tile's chain already ends in
a lockup latch, so the top keeps none of its own. The lengths are unchanged
(6,968 flops on chains 0 to 6, 6,961 on chain 7, 87 on chain 8). On the placed
database, all 64 tile scan_in pins are driven from the same source as in
``1_synth.v`` once repeaters are followed, where the database of
top-route-second differs on exactly the 8 pins that sign-off named.

Clock branches
--------------

The top's registers arrived over 178 ps at SS on the second root, because the
tree builder put every clock gate and every ungated register on one tree, and a
gate with the tree behind it put its registers 70 to 95 ps after the ungated
ones of the same adapter::

  ss     inbound2      266    595.2    701.1    118.6     6
  ss     outbound1     528    595.0    718.9    118.9     7
  ss     port-register skew 118.9 ps from the mean of 713.8 ps, at most 58.8 ps

Each of the twelve units of the top (four inbound and two outbound adapters,
the hub and the five distribution groups) now has a branch buffer of its own
at the hub, with its clock gates and its ungated registers on separate nets.
After the tree, the ungated registers of each unit are padded to the mean of
its gated ones, then every unit to the latest unit, then the whole top to the
tile pins plus the tile's insertion as before::

  outbound1: gated registers 467.1 ps, ungated 372.1 ps at SS
  group3: 300.4 ps before, 10 pad buffers, 468.1 ps after at SS, from 465.5 to 471.7 ps
  ss     port-register skew 19.7 ps from the mean of 712.5 ps, at most 58.8 ps

Hold across tile pins
---------------------

Sign-off read -3.6 ps at FF on the inbound link hop that global route had left
at +7.3 ps, and flat timing reads less again. The top's hold repair now works
to 20 ps more hold uncertainty on the 16 tile clock pins and on the clock pins
of the top registers that capture a tile output, set around each repair and
taken off after it. With the padded ungated registers the inbound link
registers launch later as well.

Slew
----

Extraction had read the north-arm configuration nets at 1.4 times the slew
that global route showed (275 ps to 384 ps at u_dist_group4.cell_1), and a 185 um
wire on the scan_in[1] path at 3.4 times. The electrical repair at global route
now works to a 40% margin (192 ps) with a repeater at least every 100 um, and
runs again before each timing repair::

  [INFO RSZ-0034] Found 471 slew violations.
  [INFO RSZ-0038] Inserted 1139 buffers in 596 nets.

The first run left test_mode at 396 ps on the core reset synchronizer, since
repair skips a net under case analysis. It is freed for the repair as in
placement, and a second global route left no pin over the limit (worst data
slew 191.9 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - top-route-second
     - this run
   * - Setup WNS at SS (ps)
     - +104.6
     - +77.7
   * - Hold WNS at FF, all paths (ps)
     - +5.0
     - +5.0
   * - Hold WNS at FF into / out of tile pins (ps)
     - +7.3 / +8.5
     - +41.2 / +25.6
   * - Pins over the slew limit
     - 1 (lockup latch clock, 325.6 ps)
     - 0
   * - Port-register skew at SS / FF (ps, at most 58.8)
     - 118.9 / 77.8 (40 registers over)
     - 19.7 / 25.9 (none over)
   * - Top register arrivals at SS (ps)
     - 594.3 to 772.3
     - 677.6 to 735.0
   * - Clock pins over 60 ps at SS
     - 29 (lockup latches up to 325.6 ps)
     - 11 (up to 114.4 ps)
   * - Hold buffers after the tree
     - 3,901
     - 3,268
   * - Cells, area (um2)
     - 16,084, 2,388
     - 16,636, 2,582

Open
----

The tree builder left the ungated registers of outbound adapter 0 on leaves
that span up to 92 um of their channel strip, with 114 ps of clock slew at SS
at u_out_adapter0.stall_reg, so 11 clock pins were over the 60 ps limit at SS
(fixed in top-grt-leaves). The new order lengthens the scan paths between the
tiles and the top's flops, and the worst setup path in functional timing is
now one of them, from tile (3,0)'s scan output to the first top flop of chain
1 at the hub (+77.7 ps). The sign-off configuration still allows latches named
scan_lockup_* in the top, which now match nothing. Global route took 17 minutes
against 9, most of it in the electrical repair, and the area grew by 8%, most
of it in the repair's 1,181 buffers. Routing, extraction, flat timing and
sign-off were not run on this database.
