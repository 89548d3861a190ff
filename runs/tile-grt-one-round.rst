tile-grt-one-round: one repair round at global route
====================================================

A trial of the new back-end stages of ``cgra_tile`` on the placed database of
tile-place-rf24, run in a scratch folder: scan stitching, the clock tree with
repair, and global route with repair.

Scan stitching and the clock tree behaved as planned. The tree took setup at
SS from +1.3 ps (ideal clocks) to -73.4 ps, the MAC accumulate again, and
repair at the tree closed it to +2.2 ps with 307 Vt swaps and 159 upsized
cells, while hold repair added 867 buffers, most of them on the new scan links.

Global route had no overflow. Repair on the routes' parasitics ended at
+0.1 ps of setup and +5.0 ps of hold at FF, but the stage's own report, taken
after the moved cells were legalized and their nets routed again, read -21.3 ps
and -27.2 ps. The worst hold path was captured behind the gate ``u_step_gate``,
whose 27 registers are spread over the tile: one leaf buffer drives 17 of them
across 30 x 52 um, and the last wire to ``read_valid_reg`` took 47 ps at FF.
Small route changes on such long clock leaves move hold by tens of ps.

The global-route stage now follows each repair with legalization and an
incremental route, then measures again and repairs a second time. In
tile-cts-first the second round saw what the first had left and ended
within 1.3 ps of setup and at the hold margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - One round (this run)
     - Two rounds (tile-cts-first)
   * - Setup WNS at SS (ps)
     - -21.3
     - -1.3
   * - Setup TNS (ps)
     - -489.1
     - -7.4
   * - Hold WNS at FF (ps)
     - -27.2
     - +5.0
   * - Overflow
     - 0
     - 0

Report lines (``reports/9_global_route.rpt``)::

  setup WNS -21.3 ps at SS
  hold WNS -27.2 ps at FF
   47.0  175.3 ^ g_memory[0].u_memory.g_port[1].read_valid_reg$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)

The long leaves under the step gate remain. The tree builder's clustering
limits (16 sinks within 20 um) changed nothing there, since it clusters the
gated nets by count. Not checked in this run: detailed route, sign-off.
