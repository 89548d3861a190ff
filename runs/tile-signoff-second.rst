tile-signoff-second: sign-off of the tile after its last stage
===============================================================

``signoff run signoff/cgra_tile.toml --record -j 5`` on the final database,
GDS and views of tile-trim-first. It took 45 minutes on five cores, beside the
top's sign-off run and flat timing::

  PASS  placement, size, structure, design, grid, equiv, crossings, lvs
  FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row cgra_tile:electrical: remove the row
  PASS  parasitics, corners
  FAIL  slack        30 of 31 items passed
          fail pending/*: nothing fails under the pending row cgra_tile:slack: remove the row
  PASS  exceptions, constrained, sdc
  OPEN  clocks       8 of 10 items passed
          fail slew/func/TT: 69.574 ps (at most 60), u_context.shadow_alu_operation[4]$_SDFF_PP0_/CLK; 2 of 3298 pins over
  PASS  rtl, bench, power, routing, coverage, ir, drc, gatesim, mutants, goals
  figures: setup_slack_ns=0.02188 hold_slack_ns=0.004962 power_mw=4.314 cell_area_um2=4371.6
  SIGNOFF FAIL cgra_tile (not signed off): 24 passed; failed: slack, electrical; open: clocks

Slack and electrical pass on the design. Each fails only on its pending row,
which nothing fails under any more, so both rows are removed: setup +21.9 ps
at SS and hold +5.0 ps at FF in both modes, and no pin over the slew,
capacitance or fanout limits. With the rows removed, the run's only open item
is the clock slew at TT on two pins of one gated leaf of the shadow registers
(69.6 ps against 60 ps), which the reroute of the repair stage lengthened.

DRC passes on the GDS with the RVT cells and the fill placed again around
them (36 of 81 windows, 23,444 markers in the 13 rules that stock blocks break
too). LVS, equivalence with the synthesized netlist and with the RTL, and the
gate-level simulation from four starts pass on the final netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - tile-signoff-first
     - this run
   * - Setup at SS
     - -33.8 ps, TNS -460 ps
     - +21.9 ps
   * - Hold at FF
     - +0.6 ps
     - +5.0 ps
   * - Data slew at SS
     - 39 pins over 320 ps
     - none over
   * - Clock slew at TT
     - 25 pins over 60 ps (worst 124 ps)
     - 2 pins over (69.6 ps)
   * - Static IR drop
     - VDD 0.185%, VSS 0.183%
     - VDD 0.186%, VSS 0.184%
   * - Power at TT, workload activity
     - 4.29 mW
     - 4.31 mW
   * - Mutants, all and control
     - 25 of 30, then 30 of 30 with new cases
     - 30 of 30, 16 of 20

Four control mutants survive, all in the valid logic of the crossbar and in
the apply condition of the context's swap delay:

- 90: ``select[sink][source] & source_valid[source]`` stuck at 0 in the
  crossbar's ``mux_valid`` (``rtl/tile/cgra_crossbar.sv`` line 22);
- 92: ``g_memory[0].u_memory.g_port[1].read_valid_reg`` stuck at 1 in the same
  term;
- 93: ``delay[group] == due_count`` inverted in the context's apply condition
  (``rtl/tile/cgra_context.sv`` line 234);
- 94: ``g_mac[0].u_mac.accumulator_valid`` inverted in the same crossbar term.

They pass the 70% bar for control mutants, but each still needs a bench case
that kills it; none was written in this run.

Trial on the clock slew
-----------------------

A trial of the last stage, outside make and on six threads, split every clock
leaf over 55 ps at any corner as the repair stage does (one leaf, two
buffers), before the slew and hold buffers. The router ended clean, and after
extraction no clock pin was over 55 ps at any corner, but hold read -12.9 ps at
FF (-1.7 ps at TT, -1.2 ps at SS) with the functional constraints, against
+5.0 ps without the split. The hold repair had timed the two new clock nets by
their placement estimate, and their routed wires moved the leaf's arrival. The
split was therefore not kept. A split has to come before the hold swaps, with
the new clock nets routed and extracted before hold is repaired, for example
as a stage of its own ahead of the last one.
