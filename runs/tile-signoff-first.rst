tile-signoff-first: first full sign-off run of the routed tile
==============================================================

``signoff run signoff/cgra_tile.toml`` on the final database and GDS of
tile-drt-clean, in both modes at SS, TT and FF, with the extraction rules'
parasitics. It took 36 minutes on five cores. The layout checks passed: DRC,
LVS (metal and vias traced to the cells' pins, since the kit has no LVS deck),
equivalence with the synthesized netlist and with the RTL, the power grid,
static IR drop, placement, structure and crossings::

  FAIL  slack        setup/func/SS: -0.033756 ns, u_context.g_active_read[5].address[0]
                     to g_alu[0].u_alu.result[7]; 29 of 6762 endpoints miss, by 0.4599 ns in all
  FAIL  electrical   slew/func/SS: 39 pins over; worst _27955_/B2 0.3829 ns (at most 0.32)
  FAIL  clocks       slew/func/TT: 124.25 ps (at most 60),
                     g_memory[0].u_memory.g_port[1].write_valid_reg/CLK; 25 of 3298 pins over
  FAIL  gatesim      synth/test=swap: fails from seed1, seed2: word 0 across the route change:
                     got 0xf9d1, expected 0x523f
  figures: synth_cells=25356 die_area_um2=7315.7 cell_area_um2=4324.5 power_mw=4.2909
           setup_slack_ns=-0.033756 hold_slack_ns=0.000565

The setup and data-slew misses are those that the repair after routing closed
before its rerouting failed (tile-eco-first). The clock slew misses sit on
leaves behind clock gates whose flops are far apart, such as the shadow
registers beside the crossbar selects. The gate-level runs test=swap and
test=commit fail from two of the three random start states, on both netlists,
with every outbound word four words late.

Bench, coverage and mutants failed in this run for a reason outside the tile:
the run read a testbench whose new reset_core check was still being written.
That check found a fault in the register port, fixed at the top in the same
session. The gate-level failures came from the bench, which took a beat that
the outbound adapter may hand over from its random start state before the
reset acts (Medlar-CGRA interface, Core reset), and are fixed there.

The run was then repeated on the same layout with ``--record``, which wrote
``runs/signoff.csv``. Bench, coverage and gate-level simulation passed, and
the tile's own mutation run caught 25 of 30 (83.3%, against 85%). Five new
bench cases in the collisions and links runs kill the five survivors, and a
mutants run of the tile then caught 30 of 30. Setup, slew and clock slew read
as before.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - DRC, LVS, equivalence, RTL, structure, crossings
     - pass
   * - Power, IR drop, grid
     - pass
   * - Setup at SS
     - -33.8 ps, TNS -460 ps
   * - Hold at FF
     - +0.6 ps
   * - Data slew at SS
     - 39 pins over 320 ps
   * - Clock slew at TT
     - 25 pins over 60 ps
   * - Gate-level simulation
     - 18 of 24 items, then all after the bench fix
   * - Mutants of the tile
     - 25 of 30 in the repeated run, 30 of 30 with the new cases
