top-place-guides: first placement of cgra_top on its own RTL
=============================================================

The first placement of ``cgra_top`` on the top's RTL and the tile's views from
its placed database (tile 84.672 x 86.400 um). The die is 386.748 x 488.160 um
with 11.988 um channels between columns and 10.800 um between rows, since the
row pitch must land on the 2.16 um grid of rows and M4 tracks. Timing is at SS
with the functional constraints, the tile's Liberty (paths inside the tiles
are not in it), scan flops and clock gates, 5% derates and the specification's
uncertainty, with ideal clocks.

Global placement did not converge at first. Each guided module was held in its
region, but the overflow of the top-level region fell no lower than 0.39 and
stayed between 0.39 and 0.52 from iteration 850 on, while its density penalty
rose from 0.2 at iteration 600 to 4e8 at iteration 1,200, where the run was
stopped. This trial ran global placement alone, without timing, at the same
density and padding. The earlier run on the stand-in RTL had
shown the same pattern up to GPL-0305 at iteration 3,090. The top-level region
held 6,802 cells with 1,076 um2, the whole combinational logic of the top,
while the regions held only the flops and clock gates. Yosys names the cells
that ABC makes privately, and flatten keeps such names private, so the
netlist wrote them as ``_NNNNN_`` without their instance path and no guide
matched them. Their registers were held in the channel regions, and the logic
around them was pulled into areas that the top-level region could not fill.

Synthesis now gives every cell a public name in its module before flattening
(``rename -enumerate``), so each cell keeps the path of its instance and joins
its module's guide. Ten cells are left at the top level: the tie cell and the
nine scan output buffers. Every region then converged with the same density
of 0.6, the top level at iteration 255 and the last region at 367.

We also checked the two other suspects. The strips hold the most cells, and
even there the cell area is 40% of the free row area at synthesis and 46% of
the region after timing-driven repair, so a density of 0.6 fits. The notch
blockage is lifted for global placement. Kept in place, it is counted as fixed
area inside every region (35,516 um2 against a hub region of 1,101 um2, a
negative utilization), and the placer stopped at once:

::

  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Report lines (``reports/6_place_guides.rpt``, ``reports/6_place.rpt``)::

  region           box um2  free um2  cell um2  share
  hub               1101.5    1000.0     152.9  15.3%
  streams_south     2023.7    1824.0     732.5  40.2%
  streams_west      2278.7    2000.3     733.4  36.7%
  [INFO GPL-1016] Region 'streams_south' placement finished at iteration 367
  standard cells 11324, area 1908.4 um2 (taps and tiles not counted)
  tns max 0.0
  worst slack max 186.8
  axis_out1_tdata[2] (output)           721.00  534.23  186.77 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (logic unguided)
     - After
   * - Top-level overflow
     - 0.39 to 0.52, stopped at iteration 1,200
     - 0.0996 at iteration 255
   * - Cells in the top-level region
     - 6,802
     - 10
   * - Setup WNS at SS (ps)
     - -
     - +186.8
   * - Setup TNS (ps)
     - -
     - 0
   * - Hold WNS, SS and FF (ps)
     - -
     - +2.1 (FF, cfg_clk)
   * - Standard cells, area
     - -
     - 11,324, 1,908.4 um2
   * - RVT, SLVT share
     - -
     - 0, 0%

The flow from synthesis through placement takes about seven minutes on four
threads: synthesis 11 s, floorplan 18 s, pins 19 s, power grid 138 s, scan
flops 18 s and placement 174 to 245 s. The stage reports are now started
afresh in each run. They began with report_design_area, which writes to the
log only, so the file had kept the lines of earlier runs at its head.

The worst setup path is the read pointer of ``u_out_adapter1`` through its
output multiplexer to ``axis_out1_tdata``, 534 ps against the 721 ps that the
port budget leaves. Timing repair found no violation and used no SLVT cell.

Placement also stitches the scan chains. Chain c takes 380 of the top's 3,033
core_clk flops (373 on chain 7), cut in order along a serpentine from the
south, then a lockup latch (DLLx1, open while the clock is low) next to the
scan input of tile 2c, the four chains of tile 2c and those of tile 2c+1, whose
scan_out[3] drives scan_out[c] through the port buffer. Chain 8 holds the 87
cfg_clk flops of the register port and ends on ``request_addr[9]``, not on a
synchronizer's first stage. The reset synchronizers stay off the chains.
Electrical repair runs with scan_en and test_mode free of case analysis,
since the repair leaves a constant net alone and scan_en would otherwise keep
one driver for its 3,200 pins.

The early sign-off check passed on the synthesized netlist and on the placed
database (lock, placement taps, constrained, exceptions, sdc). On the placed
database it notes that scan_out[0] to scan_out[7] have no driver yet: the
tile's Liberty from its placed database has no timing arc to scan_out, so the
tiles' chain ends are untimed until the tile's views carry them. A whole run
will not allow that.

Not checked in this run: hold repair, shift-mode timing, the scan chains by
simulation, the clock tree (the top's registers are not yet balanced to the
tiles' insertion delay), routing and sign-off. The tile's views come from its
placed database, so the top's figures will move once the routed tile's views
replace them.
