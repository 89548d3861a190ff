top-route-third: the top rebuilt with restitched scan, unit clock branches and the V6 cut pitch
==============================================================================================

The top was built from synthesis to GDS with the changes of top-grt-branches
and top-grt-leaves (scan_in[c] straight into tile 2c, the top's flops after
tile 2c+1, a clock branch for each unit, split leaves, 25 ps of extra hold
margin across tile pins, slew repair with a 40% margin) and the power grid's
78 nm cut pitch from M2 to M7. It read the tile's views from before the tile's
repair stage. The tile's abstract LEF of tile-eco-second is identical to those
views, so only the tile's Liberty differs; the GDS was merged again with the
tile of tile-eco-second for sign-off (``10_final.newtile.gds``, the same merge
command as the flow's GDS stage).

Detailed routing ran on four threads, since the tile's repair stage held the
other eight cores, and ended clean after 111 minutes::

  Number of violations: 4,243  875  748  56  21  18  17  17  3 ... 1  0

The final stage's extracted timing (reports/10_final.rpt)::

  setup WNS 142.9 ps at SS
  hold WNS 1.5 ps at SS
  hold WNS -19.2 ps at FF
  hold WNS 27.8 ps into tile pins and 21.0 ps out of them at FF
  ss     port-register skew 40.2 ps from the mean of 658.5 ps, at most 58.8 ps

Sign-off of the layout groups (``signoff run signoff/cgra_top.toml --only``
with every layout, equivalence and timing check, the tile by its views of
tile-eco-second)::

  PASS  structure, equiv, rtl, parasitics, corners, placement, crossings, grid,
        macros, constrained, exceptions, sdc, routing
  PASS  electrical (the 23 slew misses of top-signoff-first are gone)
  PASS  clocks (port-register skew and clock slew; the lockup latches are gone)
  OPEN  slack: hold/func/FF -19.2 ps, gen_in[1].u_in_adapter.entry_data[213]$_DFF_P_/QN
        to u_out_adapter0.stall_reg$_DFF_P_/SI; 13 of 7,874 endpoints miss, by 132.2 ps in all
  FAIL  lvs: gds/cells, cgra_tile is not drawn as in its library (the GDS then held
        the tile from before its repair stage)
  OPEN  drc: the deck on 383 of 1,911 windows (8,900 s) finds no marker outside the
        16 rules that stock blocks break too, so no V6.S.1-2-3 marker (28,812 before);
        only gds/cells fails, for the same tile GDS as lvs

With scan_in[c] on tile 2c as in the RTL, equiv and rtl now compare every
macro input and pass, so their ``tool:`` rows are gone. The hold misses are all
scan shift paths between units that the new chain order joins (an inbound
adapter's last flop into the outbound adapter's first), timed in both modes
since the SI pin's hold check does not depend on scan_en. They held +5.0 ps at
global route and lost up to 24 ps in routing, as the units sit on branches of
their own whose arrivals differ once the tree is routed. The next rebuild needs
the hold repair to keep more margin on paths between the units' branches, or a
repair after routing as at the tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-first
     - top-route-third
   * - Setup WNS at SS (ps)
     - met
     - +142.9
   * - Hold WNS at FF (ps)
     - -3.6 (6 link endpoints)
     - -19.2 (13 scan endpoints)
   * - Slew misses at SS
     - 23
     - 0
   * - Port-register skew at SS (ps, limit 58.8)
     - 99.7
     - 40.2
   * - equiv, rtl
     - 8 tile scan_in pins differ
     - pass
   * - Router markers
     - 0
     - 0
