tile-cts-first: scan chains, clock tree and global route
========================================================

The first run of ``cgra_tile`` past placement, through the new stages
``7_stitch``, ``8_cts`` and ``9_global_route``, on the placed database of
tile-place-rf24.

Scan stitching runs after detailed placement. The 3,294 flops are split at
their x quantiles into four bands and each band into strips of about 3 um,
which each chain walks up and down, so every chain starts and ends on the
south edge beside the scan pins. Each chain ends in a lockup latch
(``scan_lockup_0`` to ``_3``, DLLx1 clocked with the chain's last flop) that
drives the RTL's scan_out buffer. The stage traces every chain from its port
and stops the flow if a flop is left off or a chain breaks.

::

  chain 0: 823 flops from cfg_wdata_reg\[0\]$_DFF_P_ to cfg_wdata_reg\[7\]$_DFF_P_, inverted at scan_out
  chain 1: 824 flops from cfg_wdata_reg\[20\]$_DFF_P_ to g_memory\[1\]...word\[12\]$_DFF_P_, true at scan_out
  chain 2: 823 flops from g_memory\[1\]...word\[12\]$_DFF_P_ to g_memory\[1\]...word\[7\]$_DFF_P_, inverted at scan_out
  chain 3: 824 flops from g_memory\[1\]...word\[12\]$_DFF_P_ to u_context.g_active_select\[12\].field\[18\]$_SDFF_PP0_, true at scan_out
  flops 3294, on chains 3294, broken chains 0

SDFH has QN alone, so each flop inverts the shifted data, and a chain of odd
length delivers scan_in inverted. A scan test must allow for that.

The tree is built of LVT buffers with clock wires taken on M5 (19 ohm/um),
and SLVT is barred while the tree builder picks its dummy loads. The 170
clock gates form one tree from the port and each gate a small tree of its
own. The gated branches arrive late, which leaves 77 ps of skew at SS.

After the tree, setup at SS fell from +1.3 ps (ideal clocks) to -73.3 ps on
the MAC accumulate. With the SDC read again for the mean clock arrival,
repair at SS, TT and FF closed setup to +2.3 ps with Vt swaps and sizing, and
hold with 867 buffers. Global route had no overflow, with M2 the fullest
layer at 68%. Repair on its parasitics in two rounds (see
tile-grt-one-round) ended within 1.3 ps of setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - Setup WNS at SS (ps)
     - +1.3
     - +2.3
     - -1.3
   * - Setup TNS (ps)
     - 0
     - 0
     - -7.4
   * - Hold WNS at SS / FF (ps)
     - -
     - +18.1 / +4.1
     - +21.2 / +5.0
   * - Cells (no taps or fill)
     - 29,245
     - 31,002
     - 31,285
   * - Cell area (um2)
     - 3,991
     - 4,258
     - 4,283
   * - SLVT share
     - 1.5%
     - 2.3%
     - 4.2%
   * - Run time (s)
     - 354
     - 701
     - 995

The cell area here is summed over the cells in the database, taps and fill
left out, which gives 3,991 um2 for the placed tile against the 4,023 of
tile-place-rf24.

Clock tree at SS and TT (``reports/8_cts.rpt``)::

  SS  180.8   258.2 latency   77.3 skew
  TT  132.6   188.3 latency   55.8 skew

Global route (``logs/9_global_route.log``)::

  M2              180265        122911           68.18%             0 /  0 /  0
  Total           927177        508118           54.80%             0 /  0 /  0
  after repair round 2 at ss: setup WNS -1.3 ps, hold WNS 21.2 ps
  after repair round 2 at ff: setup WNS 183.4 ps, hold WNS 5.0 ps

The tree builder's clustering limits (16 sinks within 20 um) and its
obsolete -balance_levels left the tree and every figure above unchanged in
scratch runs, so the stage keeps only the limits. Not checked in this run:
clock-pin slew and port-register arrivals, which sign-off measures.
