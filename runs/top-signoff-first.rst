top-signoff-first: first full sign-off run of the top
=====================================================

``signoff run signoff/cgra_top.toml --record`` on the final database and GDS of
top-route-second, with the tile as a macro given by its LEF, its GDS and its
Liberty views at SS, TT and FF, in both modes. Placement, the power grid, IR
drop, routing, LVS, crossings, structure, bench, coverage and gate-level
simulation passed. The misses::

  FAIL  slack    hold/func/FF: -0.003582 ns, gen_in[3].u_in_adapter.link_valid/QN
                 to u_tile_x1_y4/link_e_in_valid; 6 of 7882 endpoints miss, by 0.01332 ns in all
  FAIL  electrical  slew/func/SS: 23 pins over; worst u_dist_group4.cell_1/Y 0.3835 ns
  FAIL  clocks   port_skew/func/SS/core_clk: 0.0997 ns (at most 0.0588),
                 u_out_adapter1.count[2]/CLK at 0.5127, mean 0.6124; 34 of 2123 port registers over
                 slew/func/TT: 226.91 ps (at most 60), scan_lockup_1/CLK; 5 of 3132 pins over
  FAIL  equiv    macros: 8 of 1920 macro inputs differ from the synthesised netlist:
                 u_tile_x2_y2/scan_in[0], u_tile_x2_y1/scan_in[0], ...

The hold misses are link hops from the inbound adapters into the tiles, timed
through the tile's Liberty view. The top's hold repair worked to 5 ps of margin
on the global routes, and the extracted routes took up to 8.6 ps of it. The
port-register skew comes from the top's own registers, whose clock arrivals
spread over about 200 ps on the second root,
against the 5% of the period that the port budget allows. The lockup latches
hang at the end of that root with long leaves, which gives their clock slew.

DRC (on 383 of the 1,911 windows that the deck drew) found one rule that stock
blocks do not break::

  FAIL  drc      rule/V6.S.1-2-3: 28812 of 'Min. spacing between V6 : 45nm'
                 at (193.64, 343.71) in cgra_top ...

The markers lie in the top's own grid: the connection from the M2 rails to the
M7 straps over the channels ends in V6 arrays whose cuts stand 34 nm apart
(``via6_7_544_36_1_8_66_66``). The tiles' connection from their M6 pins to the
M7 straps already had a 78 nm cut pitch and is clean. The rail connection now
gets the same pitch, which gives 46 nm in a trial of the grid stage; the top
has not been rebuilt with it yet. The levels item failed because no passing run
of the tile has judged its GDS.

Equivalence and the RTL comparison fail only on the tiles' scan_in pins: the
RTL joins scan_in[c] straight to tile 2c, and the scan stage puts the top's
flops and a lockup latch in between. ``[[inserted]]`` accepts only ports of the
final netlist (a trial with the tile pins listed stopped with "matches no port
of the final netlist"), so these stand as ``tool:`` rows, with the top's scan
shift check in their place.
