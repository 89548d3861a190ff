flat-timing-annotated: flat timing with every net across a tile pin joined
==========================================================================

``make check-flat-timing`` on the top's final netlist and SPEF (top-route-second)
and the tile's final netlist and SPEF (tile-signoff-first) in all 16 instances,
one OpenSTA session at SS and one at FF, three cores and two threads.

The first run of the check failed on annotation::

  FAIL: 1254 drivers are only partly annotated, listed in build/checks/flat_timing/annotation_ss.rpt
  note: 3991 drivers without parasitics, listed in build/checks/flat_timing/annotation_ss.rpt

Cause
-----

OpenSTA does join a net that crosses a tile pin. The top's SPEF makes the
net's network with the tile pin as a node, and a tile's SPEF read with
``-path`` below its instance adds its own segment to that network at the same
pin. The session then read the top's SPEF a second time after the SDC. That
read makes each top net's network anew from the top's file alone, which
dropped the tile segment of every boundary net. A session that stops after
the SPEF reads shows it::

  after the top and 16 tile SPEF reads:  Found 0 partially unannotated drivers.
  after the top's SPEF again:            Found 1254 partially unannotated drivers.

The second read was meant to bring in port loads that the SDC sets. On the
top with the tile's Liberty view, the setup and hold slacks and the worst port
paths were the same with and without it (setup 162.16 ps, hold 6.05 ps).

Fix
---

The top's SPEF is read once, ahead of the 16 tile reads, and the SDC after
them. The annotation report is now read line by line. Any partly annotated
driver fails the check, and so does a driver without parasitics that has a
load. The check stops before the SDC on a miss. Drivers without parasitics and
without a load are counted and listed with their reason:

.. list-table::
   :header-rows: 1

   * - Drivers without parasitics
     - Count
     - Reason
   * - clock tree dummy loads (``clkload*``), 201 in each tile and 279 in the top
     - 3,495
     - output not connected
   * - buffers from placement repair (``place*``), 31 in each tile
     - 496
     - net has no load

A write port is now also timed from its registers into the entries and the
entries' clock gates. That stage has 460.8 ps or more of slack, so the write
figures still come from the path into the port registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (top SPEF read twice)
     - After (joined)
   * - Partly annotated drivers
     - 1,254
     - 0
   * - Drivers without parasitics, all without load
     - 3,991
     - 3,991
   * - Read port 0 (ps)
     - -16.5
     - -16.6
   * - Read port 1 (ps)
     - -11.4
     - -11.5
   * - Read port 2 (ps)
     - -22.1
     - -22.2
   * - Read port 3 (ps)
     - -16.8
     - -17.0
   * - Read port 4 (ps)
     - -19.8
     - -19.9
   * - Read port 5 (ps)
     - -33.6
     - -33.7
   * - Write port 0 (ps)
     - +161.3
     - +161.4
   * - Write port 1 (ps)
     - +149.3
     - +149.3
   * - Write port 2 (ps)
     - +119.5
     - +119.5
   * - Setup WNS / TNS at SS (ps)
     - -33.6 / -7,270.4
     - -33.7 / -7,322.7
   * - Hold WNS / TNS at FF (ps)
     - -7.8 / -106.9
     - -15.4 / -112.5
   * - Session time, peak memory at SS
     - -
     - 25.4 min, 8.8 GB
   * - Session time, peak memory at FF
     - -
     - 16.0 min, 7.8 GB

The worst paths after the fix::

  setup  u_tile_x2_y2/u_context.g_active_read[5].address[0]$_SDFF_PP0_/QN
         to u_tile_x2_y2/g_alu[0].u_alu.result[7]$_SDFF_PP0_/D
  read0  u_tile_x2_y2/u_context.g_active_read[0].address[0] to u_tile_x2_y2/g_alu[0].u_alu.result[6]
  read1  u_tile_x2_y2/u_context.g_active_read[1].address[2] to u_tile_x2_y2/g_alu[0].u_alu.result[7]
  read2  u_tile_x1_y3/u_context.g_active_read[2].address[2] to u_tile_x1_y3/g_alu[0].u_alu.result[6]
  read3  u_tile_x1_y3/u_regfile/g_entry[8].g_stored.entry[3] to u_tile_x1_y3/g_alu[0].u_alu.result[6]
  read4  u_tile_x2_y2/u_context.g_active_read[4].address[0] to u_tile_x2_y2/g_alu[0].u_alu.result[6]
  read5  u_tile_x2_y2/u_context.g_active_read[5].address[0] to u_tile_x2_y2/g_alu[0].u_alu.result[7]
  write0 u_tile_x3_y0/u_context.g_active_read[2].address[2] to u_tile_x3_y0/u_regfile/g_write[0].data_reg[7]
  write1 u_tile_x0_y0/u_context.g_active_read[2].address[2] to u_tile_x0_y0/u_regfile/g_write[1].data_reg[7]
  write2 u_tile_x3_y0/u_context.g_active_read[2].address[2] to u_tile_x3_y0/u_regfile/g_write[2].data_reg[7]
  hold   gen_in[3].u_in_adapter.link_valid$_SDFFE_PP0N_/QN
         to u_tile_x1_y4/g_link[1].u_in.u_data_gate.u_icg/ENA

The register-file paths lie inside one tile and start and end on its own
registers, so joining the boundary nets moved them by 0.2 ps at most. The read
ports keep missing by the tile's own setup miss at SS, on the read of the
register file through the crossbar into an ALU result register.

Hold at FF is 7.6 ps worse. The worst path is a link hop from an inbound
adapter into tile (1,4), the hop that the top's sign-off run reports at
-3.6 ps through the tile's Liberty view. The joined clock net now carries the
tile's own wire from its clock pin, which is the likely cause, since it delays
the capture clock of every top-to-tile hop. The two runs' paths have not been
compared stage by stage.

Failing input
-------------

The check was run once on a tile SPEF without two nets, the tile half of
``link_e_in_data[4]`` and the net behind
``u_context.g_active_read[5].address[0]``. Both sessions stopped before the
SDC::

  FAIL: 14 drivers are only partly annotated, first _9083_/L, listed in .../annotation_ss.rpt
  FAIL: driver u_tile_x0_y0/u_context.g_active_read\[5\].address\[0\]$_SDFF_PP0_/QN has 3 loads and no parasitics
  ...
  FAIL: flat timing stopped before the constraints, 17 failures
  FAIL: the ss session stopped early, see .../ss.log

Each session took 5.5 minutes and 4.8 GB there.

Not checked
-----------

- OpenSTA joins the two segments only when the top's SPEF comes first. The
  order is fixed in the script, and the annotation check catches a later
  change of it, as the first run showed.
- Coupling capacitance is grounded (the default of ``read_spef``), and each
  SPEF is one extraction corner, read at both SS and FF.
- The inputs were copies of the four files taken before other jobs could
  rewrite them. The check has not yet run inside ``make signoff``.
