top-route-first: the top routed on the placed tile's views
==========================================================

The first run of the top's clock tree, global route and detailed route, on the
tile views of tile-place-rf24 (written from the placed tile, before its clock
tree and scan chains).

The tree builder put the 16 tile clock pins and the clock gates on one macro
tree with a single level (CTS-0032), which left 220 ps between tile pins, and
its latency balancing added 589 delay buffers. The tree is therefore built by
the stage itself: a trunk from the south-edge clock pin up the channel to the
hub, then a spine, row buffers, half-row buffers and one leaf per tile, with pad
buffers that equalize the rows at SS. The top's own registers and clock gates
hang on a second root built by the tree builder and padded until their mean
latency equals the mean tile-pin latency plus the tile's own insertion delay.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Tile pins at SS (ps), spread
     - Top registers at SS, mean (ps), spread
     - Cells
   * - clock tree
     - +155.9
     - +17.2 / +3.9
     - 743, 15.9
     - 793, 201
     - 16,106
   * - global route
     - +121.2
     - +21.1 / +5.0
     - 794, 64
     - 812, 208
     - 17,238

Global route had no overflow, with M3 the fullest layer at 13.9% of its tracks.
Detailed routing took 91 minutes on four threads and ended with no marker::

  4490 -> 714 -> 547 -> 27 -> 13 -> 12 -> 0

The old views gave each tile clock pin 382 fF, so the leaf buffers reached
about 720 ps of slew, which is also why the tile-pin spread grew to 64 ps on
the global routes. The routed tile's views give 14.9 fF. The same tree on the
routed tile's views reads -289.5 ps of setup at SS after the tree, all of it on
the core scan_out ports: in functional mode the tile's lockup latch launches
on the falling edge after the tile's own insertion delay, which cannot meet the
port's 420 ps budget. The scan stage now gates each core scan_out with
test_mode, so that the port carries no path in functional mode.

Hold repair added 3,975 buffers after the tree and 1,127 after global route,
mostly at scan inputs of the top's registers, whose clock arrivals spread over
about 200 ps. The final report of this database showed 90 pins over the 320 ps
slew limit, on the reset and distribution nets; global route now runs a design
repair with a 20% slew and capacitance margin, not yet judged.

No GDS or sign-off run came of this database, since its tile views were out of
date when it finished.
