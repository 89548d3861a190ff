top-signoff-third: sign-off of the rebuilt top, without the DRC deck
====================================================================

``signoff run signoff/cgra_top.toml --only
equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,levels``
on the final database of top-route-fourth, with the GDS merged with the tile of
tile-clock-first and that tile's views. The rows ``cgra_top:macros`` and
``cgra_top:levels`` were taken out of ``signoff/pending`` first. The DRC deck
(about 2.5 hours at the top) and the function checks were left out. It took
12 minutes on eight cores::

  PASS  slack        30 of 30 items passed
  PASS  macros       7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PARTIAL cgra_top (not signed off): 20 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, frozen, drc, rebuilt, goals, faults, record

``macros`` now finds no difference between the tile's LEF and the one that the
layout was made with, and ``levels`` reads the tile's passing run
(tile-signoff-third).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-second
     - this run
   * - Setup WNS at SS
     - +142.3 ps
     - +111.5 ps
   * - Hold WNS at FF
     - +3.3 ps
     - +5.0 ps (a scan shift path in inbound adapter 2)
   * - Port-register skew at SS, core_clk
     - 40.2 ps (top-route-third)
     - 44.4 ps against 58.8 ps
   * - Clock slew at TT
     - pass
     - 29.5 ps
   * - Static IR drop, bumps on a 50 um grid
     - VDD 1.31%, VSS 1.22% (top-ir-bumps)
     - VDD 1.58%, VSS 1.32% against 2%
   * - Power at TT, workload activity
     - -
     - 73.37 mW, of which the 16 tiles 69.03 mW and the top's own cells
       4.34 mW
   * - Macros, levels
     - fail, not run
     - pass, pass

The worst IR drop on VDD sits at a clock buffer of inbound adapter 2, in the
channel south of the notch. With the tile's 0.186% the sum is 1.76% on VDD
and 1.51% on VSS, against 3%. The power run reads the top's own cells from the
workload's activity and each tile at the power of the tile's own sign-off run.

Left out: the DRC deck (the ``cgra_top:drc`` row stays in
``signoff/pending``), the gate-level simulation and the function checks, which
CI runs on the RTL.
