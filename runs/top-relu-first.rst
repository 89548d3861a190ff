top-relu-first: the released top on the ECO tile's views
==========================================================

The RELU ECO keeps the tile's pins, outline and LEF, so the top needs no
change of its own. ``flow/relu/top_eco.tcl`` opens the released routed top
(``build/cgra_top/10_final.odb``) with its own extraction and the ECO tile's
Liberty views, times it with the sign-off SDC, and repairs only if a path
across a tile pin falls under the flow's targets (setup below 0, or hold below
5 ps at either corner). The released final stage then writes the top's views,
and the GDS merge takes the ECO tile's GDS. Commit of the scripts: ``d31a54f``.

A first version repaired wherever the whole top read hold under 5 ps. It
swapped two flops of the inbound adapter to RVT (``gen_in[1]`` entry 100 and
``u_out_adapter0`` entry 446), whose paths touch no tile and which the released
top had signed off at +4.7 ps. The condition was narrowed to paths across the
tile pins, so that the ECO changes the top only where the new views call for
it.

Timing on the new views
-----------------------

``reports/9_eco.rpt``::

  released top, ECO tile views, SS setup 139.6 hold 20.2, FF setup 302.0 hold 5.0
  released top, ECO tile views, tile pins, SS setup 139.6 hold 63.9, FF setup 302.0 hold 7.1
  no repair: hold across the tile pins 7.1 ps, target 5 ps
  cells added: 0
  nets routed again: 0

Against the released views, from the final stage's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 views
     - Release 1.1 views
   * - setup WNS at SS
     - +145.5 ps
     - +139.6 ps
   * - hold WNS at FF
     - +5.0 ps
     - +5.0 ps
   * - hold into tile pins at FF
     - +24.0 ps
     - +7.1 ps
   * - hold out of tile pins at FF
     - +30.0 ps
     - +15.7 ps
   * - hold into and out of tile pins at SS
     - +87.5, +79.3 ps
     - +63.9, +83.7 ps

The new views read 17 ps less hold into the tiles at FF, as expected from
their derated check arcs, and still leave 7.1 ps. No cell was added or
swapped, and the stage wrote a database byte-identical to the released one.
The top's netlist, DEF and LEF are the released files byte for byte; only its
SPEF header date and its GDS, which now holds the ECO tile, differ. The 9_eco
stage took 112 s and the final stage 109 s.

Sign-off trial
--------------

``signoff run`` of a scratch configuration (the released top's settings, the
ECO's files and views) with ``--only logic,timing,layout,decks,project`` on
eight cores, stopped during DRC to free the cores for the recording runs::

  PASS  equiv        6 of 6 items passed
  PASS  slack        30 of 30 items passed
        note: timed by the project's Liberty views as given, not flat: cgra_tile
  PASS  corners      11 of 11 items passed
  PASS  rtl          6 of 6 items passed
  PASS  macros       7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  ERROR frozen       0 of 1 items passed
        error run: frozen.start is the final layout itself

The frozen check refuses a start whose database is the final one's file,
which it is here byte for byte. The configuration's start is therefore the
released top's DEF, written by its final stage from that database; a run of
``--only frozen`` with it passed 5 of 5 items (logic, pins, pin order,
outline, placement) with cells_added, cells_removed, cells_resized,
cells_moved and nets_rerouted all 0.
