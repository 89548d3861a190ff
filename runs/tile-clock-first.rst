tile-clock-first: clock leaves split on the extracted wires, ahead of the last stage
===================================================================================

The tile's sign-off run tile-signoff-second found two clock pins over the
clock slew limit at TT, 69.6 ps against 60 ps. Both sit on one gated leaf of
the context's shadow registers, which the reroute of the repair stage had
lengthened. A trial that split the leaf inside the last stage cleared the slew
but left hold at -12.9 ps at FF after routing, because the hold repair had
timed the new clock wires by estimate.

Cause
-----

The slow net is ``clock_split_net_910123``, one half of a leaf that the repair
stage ``10_eco`` had already split at the median of its longer side. The half
still held registers at both ends of the tile, since the shadow registers of
one context group are placed beside the units that they steer::

  clock_split_910123                 BUFx12f  (30.2, 57.6) um
  u_context.shadow_alu_shift[3]      SDFHx1   (3.0, 57.4)
  u_context.shadow_alu_shift[2]      SDFHx1   (4.8, 57.1)
  u_context.shadow_alu_operation[2]  SDFHx1   (3.3, 63.3)
  u_context.shadow_alu_operation[6]  SDFHx1   (64.7, 59.8)
  u_context.shadow_alu_operation[4]  SDFHx1   (65.8, 59.0)

On the extraction of the reroute (``10_eco.spef``) the far pins read 69.5 ps
at TT and 76.8 ps at SS, and the three near ones 50 to 51 ps at TT.

Fix
---

A stage of its own, ``10_clock``, now follows the extraction of the reroute.
It reads that SPEF at SS and TT and takes every leaf with a register clock pin
over 55 ps at SS (about 50 ps at TT). The leaf's registers are cut in two
where the larger of the two groups' spans is smallest, along either axis. The
leaf's buffer moves to the middle of the first group, and a twin buffer on the
same parent net drives the second, so the depth of the tree is kept. Only the
nets whose pins changed or whose cells moved are routed again, with the rest
of the wires kept, and ``10_clock_extract`` writes a new SPEF. The last stage
``10_trim`` then repairs hold and setup on wires that already hold the new
clock nets. The routing steps that both stages share moved to
``flow/tile/eco_route.tcl``.

``reports/10_clock.rpt``::

  split clock_split_net_910123: 3 and 2 registers, larger span 8.0 um
  leaves split: 1, buffers added: 1
  nets routed again: 137
  router violations 0

The router ended clean after 50 minutes on eight threads, on a machine shared
with the top's detailed routing::

  Number of violations: 2741  225  84  17  9  0

The last stage then ran as in tile-trim-first (``reports/10_trim.rpt``)::

  routed, SS setup -45.4 hold -3.8, TT setup 109.6 hold -16.7, FF setup 138.9 hold -31.2
  after setup swaps, SS setup 21.9 hold 22.9, TT setup 109.6 hold 6.8, FF setup 138.9 hold -13.9
  after buffers, SS setup 21.9 hold 22.9, TT setup 109.6 hold 12.2, FF setup 138.9 hold 5.2
  cells to RVT for hold: 143
  cells to SLVT for setup: 298
  nets routed again: 164
  router violations 0

Result
------

Clock pins were read on the extraction of each stage by a short OpenSTA
session, one corner at a time (not a committed script):

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-trim-first
     - this run
   * - Clock pins over 50 ps at TT, after the reroute
     - 5, worst 69.5 ps
     - 0 after ``10_clock``, none over 45 ps
   * - Worst clock pin at SS, after ``10_clock``
     - 76.8 ps
     - 49.1 ps (another leaf)
   * - Setup WNS at SS, final
     - +21.9 ps
     - +21.9 ps
   * - Hold WNS at SS, TT, FF, final
     - +18.2, +9.7, +5.0 ps
     - +22.7, +12.2, +5.1 ps
   * - Router markers
     - 0
     - 0
   * - Cells (LVT, SLVT, RVT)
     - 32,405 (30,774, 1,495, 136)
     - 32,409 (30,771, 1,495, 143)

The abstract's LEF is byte for byte the one of tile-trim-first. The Liberty
views differ from it by under 1.6 ps in every arc but one: the clock to
``link_w_out_data[1]`` is 24.9 ps slower at SS, because the last stage swapped
that output's flop (``g_link[3].u_out.out_data[1]``) to RVT for a scan shift
hold path. Link hops have over 600 ps of setup slack in flat timing. The sign-off run on
this layout is recorded in tile-signoff-third.

.. image:: images/cgra_tile_route.png
   :width: 360
   :alt: routed cgra_tile after the clock split and the last stage
