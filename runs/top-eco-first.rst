top-eco-first: hold repair after routing at the top
====================================================

The routed top of top-route-third missed hold by 19.2 ps at FF on 13 scan
shift paths between units that the chain order joins, for example from inbound
adapter 1 into outbound adapter 0. At global route they had +5.0 ps; after
routing, the two units' clock branches arrived 352 ps and 449 ps after the
clock port at FF, 97 ps apart, and the hold buffers already on the path no
longer covered it::

  352.2  352.2   clock network delay (propagated)
         352.2 ^ gen_in[1].u_in_adapter.entry_data[213]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  ...
         429.3 v u_out_adapter0.stall_reg$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  448.9  448.9   clock network delay (propagated)

Fix
---

Two new stages between the router and the final stage, on the routed database
of top-route-third (the top's flow ran on the tile views of that run, whose
LEF equals the repaired tile's but for the RVT implant layers):

- ``9_extract`` writes the SPEF of the routed top in a session that never
  saves its database;
- ``9_eco`` reads it at SS and FF with the flow's constraints (scan_en free,
  so the shift paths are timed), swaps cells on paths under +5 ps of hold to
  RVT where their setup slack is at least 60 ps, and a scan flop where a path
  has no such cell (162 cells). ``repair_timing -hold`` then inserted 10 hold
  buffers for the 9 endpoints left. Only the new buffers move, every other
  cell is locked, and only their nets and the scan-enable nets lose their
  wires, 89 nets in all (``reports/9_eco.rpt``)::

    routed, SS setup 142.9 hold 1.5, FF setup 295.8 hold -19.2
    after hold swaps, SS setup 142.9 hold 20.5, FF setup 295.8 hold -4.8
    after hold buffers, SS setup 142.9 hold 20.5, FF setup 295.8 hold 5.0

A first attempt without the scan-enable nets stopped in the router's first
pass on a pin of an untouched net::

  [ERROR DRT-1231] Pin u_out_adapter0.entry_data\[69\]$_DFF_P_/SE does not have access point

With those nets rerouted as well, the router ended clean in 58 minutes on
eight threads, most of it in the first pass over the whole die::

  Number of violations: 1,521  248  150  20  6  6  0

Result
------

``10_final`` extracts and times the top with the tile's Liberty views of
top-route-third (``reports/10_final.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-third
     - this run
   * - Setup WNS at SS
     - +142.9 ps
     - +142.8 ps
   * - Hold WNS at SS, FF
     - +1.5, -19.2 ps
     - +20.6, +3.3 ps
   * - Hold into and out of tile pins at FF
     - +27.8, +21.0 ps
     - +27.7, +21.1 ps
   * - Port-register skew at SS
     - 40.2 ps (limit 58.8 ps)
     - 40.2 ps
   * - Router markers
     - 0
     - 0

The GDS was merged with the tile of tile-trim-first. The sign-off run of the
layout groups on this database, with the repaired tile's views, is in
top-signoff-second.

.. image:: images/cgra_top_route.png
   :width: 300
   :alt: routed cgra_top after the hold repair
