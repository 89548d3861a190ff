top-grt-leaves: split clock leaves and a wider hold margin across tile pins
==========================================================================

The flow of top-grt-branches from the clock tree on, with two changes, judged
at global route on the same frozen tile views. Detailed routing was not run.

Clock leaves
------------

In top-grt-branches the top's registers met the port-register bar, but 11
clock pins were over 60 ps of slew at SS, all on two leaves of ungated
registers along the channel strips of the adapters::

  over 60: 11 of 3051
  114.361038 {u_out_adapter0.stall_reg$_DFF_P_/CLK}
  105.690865 {u_out_adapter0.read_ptr[2]$_SDFF_PP0_/CLK}

The tree builder splits a region only until it holds at most 15 sinks, and
the 49 ungated registers of outbound adapter 0 lie in a strip of 95 x 5 um::

  [INFO CTS-0025]     Width:  94.6556.
  [INFO CTS-0026]     Height: 4.6081.
  [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

So one leaf buffer drove 12 registers from x = 247 um to 339 um. A trial with
``-sink_clustering_size 8`` gave the same tree, since that stop criterion does
not follow it, and was stopped after the tree. The clock stage now splits every
leaf whose registers see more than 40 ps at SS: its sinks are cut along the
leaf's longer side into groups of at most 40 um, each with a BUFx8 of its own
(8 buffers). The split registers arrive one buffer later than the rest of
their unit, which the unit padding only partly takes back, so the
port-register skew rose from 19.7 to 33.6 ps at SS, against 58.8 ps.

Hold margin
-----------

Flat timing on the routed top of top-route-second (flat-timing-annotated) read
the inbound link hop into tile (1,4) at -15.4 ps at FF, where sign-off with the
tile's Liberty read -3.6 ps, so flat timing takes up to 12 ps, not 4 to 6. The
extra hold uncertainty across tile pins in the top's repair is now 25 ps
(35 ps on those pins, with the repair's own 5 ps margin on top).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - top-route-second
     - top-grt-branches
     - top-grt-leaves
   * - Setup WNS at SS (ps)
     - +104.6
     - +77.7
     - +63.7
   * - Hold WNS at FF, all paths (ps)
     - +5.0
     - +5.0
     - +5.0
   * - Hold WNS at FF into / out of tile pins (ps)
     - +7.3 / +8.5
     - +41.2 / +25.6
     - +41.4 / +30.2
   * - Pins over the slew limit (320 ps)
     - 1
     - 0
     - 0
   * - Port-register skew at SS / FF (ps, at most 58.8)
     - 118.9 / 77.8
     - 19.7 / 25.9
     - 33.6 / 24.1
   * - Top register arrivals at SS (ps)
     - 594.3 to 772.3
     - 677.6 to 735.0
     - 678.1 to 746.4
   * - Clock pins over 60 ps at SS (worst, ps)
     - 29 (325.6, lockup latch)
     - 11 (114.4)
     - 0 (47.6)
   * - Cells, area (um2)
     - 16,084, 2,388
     - 16,636, 2,582
     - 16,719, 2,589

The scan chains were checked on this database: ``check_floorplan_top.tcl``
traces all nine chains in the new order (6,968 flops on chains 0 to 6, 6,961 on
chain 7, 87 on chain 8, all 3,120 scan flops of the top on a chain), the scan
shift check passes, and every tile scan_in pin has the same driver as in
``1_synth.v``. Both checks fail on a database with one flop taken out of chain
3, and the floorplan check fails on the database of top-route-second, whose
scan_in ports enter the top's flops.

Open
----

The worst setup path is now a scan path in functional timing, scan_in[7] from
the south edge to tile (0,4) (+63.7 ps). The margins were chosen from one
routed and extracted top and one flat run, and none of them is confirmed until
the top is routed and signed off again. Clock slew was judged at SS on global
route parasitics, while sign-off judges it at TT. Routing, extraction, flat
timing and sign-off were not run on this database.
