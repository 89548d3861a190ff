tile-relu-first: the RELU field as an ECO on the released routed tile
======================================================================

Release 1.1 adds the shifter's RELU field (*Medlar-CGRA interface*, "Shifter"
and "Shadow word map") without rebuilding the tile. The patched RTL is
resynthesized only to give equivalence its reference. The layout change is
``flow/relu/tile_eco.tcl`` on ``build/cgra_tile/11_final.odb``, the released
routed tile, followed by the released repair and final stages run unchanged on
its result (``flow/relu/relu.mk``). Threads were fixed as in the released flow
(eight for routing). Commit of the scripts: ``b2fb43b``.

The change
----------

The stage finds every object by name: the three SAT8 registers (shadow word
0x07, group 4's active copy and the shifter's operand copy), the registered
``cfg_wdata`` bit 23, the operand's sign register and the 16 result registers.
It adds 23 cells:

- three scan flops of the SAT8 twins' master, each on its twin's gated clock
  leaf and scan enable (``u_context.shadow_relu``, ``u_context.shifter_relu``,
  ``u_shifter.relu_reg``, named as synthesis names them so that equivalence
  pairs them);
- three NOR2 gates, one for each flop's synchronous reset, on the reset net of
  the twin's own reset gate, which the stage traces from the twin's D pin;
- one OR2 that forms keep = not (RELU and operand sign) from the two flops' QN
  outputs, and 16 AND2 gates between each result bit's old D net and its flop.

The clamp takes the operand's sign instead of the result's, since a rounded
arithmetic shift of a negative operand is never above 0. It is settled early
in the cycle, so each result bit only gains the AND2. Each new flop joins the
scan chain right after its twin. All three twins are in chain 3, which grows
from 824 to 827 flops and now ends inverted at scan_out.

.. image:: images/cgra_tile_relu_eco.png
   :width: 300
   :alt: ECO cells in the tile

The 32 added cells (red) and the 58 start cells swapped to another Vt (blue),
all in the shifter and the context's group 4 registers at the tile's east edge
(``reports/eco_cells.png``, from ``flow/relu/eco_image.py`` on the released
and the ECO DEF). The routed ECO tile is ``images/cgra_tile_relu_route.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - 12_eco (change, repair, incremental route)
     - about 27 min
     - 23 cells of the change and 9 hold buffers, no start cell moved,
       192 nets routed again, 0 markers
   * - 12_eco_extract
     - 38 s
     -
   * - 10_trim (released stage)
     - 1,901 s
     - 71 cells to SLVT for setup, 0 hold swaps, 134 nets routed again
       (the scan-enable nets, which the stage always reroutes), 0 markers
   * - 11_final (released stage)
     - 280 s
     - setup +21.7 ps SS, hold +5.1 ps FF
   * - 12_abstract, three corners
     - 433 to 455 s each
     - LEF identical to the released one

The stage's own report (``reports/12_eco.rpt``)::

  released, SS setup 21.9 hold 22.7, TT setup 109.6 hold 12.2, FF setup 139.0 hold 5.1
  result D pins before the change: SS setup 32.6, FF hold 7.1
  with the clamp, SS setup 14.0 hold 3.8, TT setup 109.6 hold -21.0, FF setup 139.0 hold -36.6
  result D pins with the clamp: SS setup 14.0, FF hold -36.6
  after repair, SS setup 14.0 hold 22.7, TT setup 109.6 hold 12.2, FF setup 139.0 hold 5.1
  cells added: 32 (the change 23, repair 9)
  start cells moved: 0

The hold misses came from the scan links: each spliced flop's QN drove its
successor's SI with no delay. Nine hold buffers mended them. The AND2 cost the
result registers 18.6 ps of setup before extraction, and 8.1 ps was left at SS
on the extracted wires. The released repair stage then swapped 71 cells to SLVT
(12 of them new AND2 gates), which brought setup back to +21.7 ps, above its own
20 ps target. The router's markers per pass::

  12_eco   2899  224  111  6  0
  10_trim  2704  208  102  6  0

Sign-off trial
--------------

``signoff run`` on a scratch configuration of the final ECO layout (the
released tile's settings, the ECO's files and a ``[frozen]`` table), with
``--only logic,timing,layout,decks``, on eight cores::

  PASS  slack        30 of 30 items passed
  PASS  equiv        5 of 5 items passed
  FAIL  frozen       4 of 5 items passed
        fail listed: 1 frozen.except names that match no change: FILLER_*
  PASS  lvs          7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  figures: ... power_mw=4.3158 ... setup_slack_ns=0.021668 hold_slack_ns=0.005123

Equivalence against the resynthesized patched RTL passed, so the hand-made
change is the RTL's. The frozen check counted cells_added 32, cells_removed 0,
cells_resized 58, cells_moved 0 and nets_rerouted 184. It failed only on its
exception for fill, which matched nothing: removing and placing fill again is
not counted as a change, so the exception was dropped. The same figures became
the ECO configuration's goals.

What was not checked here
-------------------------

The function group (bench, coverage, mutants, gate simulation) ran in its own
runs. Scan shift on this database passed in ``make relu-check-scan-tile``
(chain 3 at 827 flops).
