tile-place-rf24: RF_DEPTH set to 24
===================================

The plan sets RF_DEPTH between 12 and 24 after the first synthesis, to bring
the tile nearest 28,000 cells. We synthesized the tile at three depths with the
flow's own synthesis script.

.. list-table::
   :header-rows: 1

   * - RF_DEPTH
     - Cells after synthesis
     - Cell area (um2)
   * - 16
     - 23,722
     - 3,177
   * - 20
     - 24,447
     - 3,280
   * - 24
     - 25,356
     - 3,370

Depth 24 is nearest, and still about 2,600 cells short of the plan's figure
after synthesis. The plan's 28,000 counts the tile with scan and repair
buffers. After placement the tile has 29,245 cells (taps included). We set
the RTL default to 24, and the flow no longer overrides the parameter, so the
top instantiates the same tile.

The placed standard-cell area is 3,991 um2 without taps (4,023 um2 in the placer's
own report, which counts them). The deeper read multiplexer did not move the worst path, which is still the MAC
accumulate.

.. list-table::
   :header-rows: 1

   * - Figure
     - RF_DEPTH 16
     - RF_DEPTH 24
   * - Die (um)
     - 84.240 x 82.080
     - 84.672 x 86.400
   * - Utilization at floorplan
     - 51.95%
     - 51.99%
   * - WNS at SS (ps)
     - +2.0
     - +1.3
   * - SLVT share
     - 1.3%
     - 1.5%

Report lines::

  die 84.672 x 86.400 um, core 82.512 x 84.240 um, aspect 1.020
  worst slack max 1.3
  cells by Vt: L 28817 SL 428 of 29245
  SLVT fraction 1.5% (limit 32%)

The margin of about 1 ps will not survive the clock tree and routing. Setup
repair has used SLVT on 1.5% of the cells, against the 32% allowed, so that is
the first reserve. Not checked: clock tree, hold, routing, shift-mode timing.
