tile-signoff-third: sign-off of the tile after the clock split
==============================================================

``signoff run signoff/cgra_tile.toml --record -j 7`` on the final database of
tile-clock-first, on seven cores shared with the top's routing, in 36 minutes.
The testbench held the new operand-valid cases of ``+test=links``. The row
``cgra_tile:clocks`` was taken out of ``signoff/pending`` first, since a
pending row with nothing failing under it fails the run; a first start with the
row in place was stopped after the clock check had passed under it.

::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  power        3 of 3 items passed
  SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-second
     - this run
   * - Setup WNS at SS
     - +21.9 ps
     - +21.9 ps
   * - Hold WNS at FF (SS, TT)
     - +5.0 ps
     - +5.1 ps (+22.7, +12.2 ps)
   * - Clock slew at TT
     - 69.6 ps, 2 of 3,298 pins over 60 ps
     - 42.7 ps, none over
   * - Port-register skew at SS
     - -
     - 45.3 ps against 58.8 ps
   * - Data slew at SS
     - none over 320 ps
     - 309.5 ps, none over
   * - Static IR drop
     - VDD 0.186%, VSS 0.184%
     - VDD 0.186%, VSS 0.184%
   * - Power at TT, workload activity
     - 4.31 mW
     - 4.31 mW
   * - Mutants, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 20 of 20

The four control mutants that survived tile-signoff-second (crossbar valid
terms and the swap-delay apply condition) are caught by the new cases of
``+test=links``. DRC ran the kit's 258 rules with no marker outside the stock
classes, and LVS traced the GDS's metal and vias to the cells' pins, since the
kit has no LVS deck. The worst hold path at FF is a scan shift path between two
swap-delay registers of the context, +5.1 ps, the margin kept for flat timing.
