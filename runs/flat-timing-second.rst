flat-timing-second: flat timing on the repaired tile and top
=============================================================

``make check-flat-timing`` on the top's final netlist and SPEF of
top-eco-first and the tile's final netlist and SPEF of tile-trim-first in all
16 instances, one OpenSTA session at SS (22.1 minutes, 8.8 GB) and one at FF
(15.6 minutes, 7.7 GB), on three cores. Every net across a tile pin was
annotated (0 drivers partly annotated).

Setup and the register-file ports
---------------------------------

Setup WNS is +21.9 ps at SS with a TNS of 0, worst from a MAC operand register
into its accumulator in tile (1,2). The worst setup slack of each
register-file port, over the 16 tiles (``regfile_ports_ss.rpt``):

.. list-table::
   :header-rows: 1

   * - Port
     - flat-timing-annotated
     - this run
   * - read 0
     - -16.6 ps
     - +28.6 ps
   * - read 1
     - -11.5 ps
     - +25.2 ps
   * - read 2
     - -22.2 ps
     - +30.6 ps
   * - read 3
     - -17.0 ps
     - +37.0 ps
   * - read 4
     - -19.9 ps
     - +42.0 ps
   * - read 5
     - -33.7 ps
     - +30.5 ps
   * - write 0
     - +161.4 ps
     - +193.0 ps
   * - write 1
     - +149.3 ps
     - +172.8 ps
   * - write 2
     - +119.5 ps
     - +160.2 ps

Every port is now non-negative, as the specification requires. The read ports
gained from the tile's last stage, which swapped the cells of every path under
+20 ps to SLVT. The worst read paths are in tile (2,1), from a read-address
register of the context through the register file, the crossbar and ALU 1
into its result register.

Hold
----

The FF session failed the check::

  hold WNS -5.0 ps, TNS -114.6 ps
  hold worst path from axis_in2_tdata[9] to gen_in[2].u_in_adapter.entry_data[137]$_DFF_P_/D
  FAIL: hold WNS -5.0 ps at FF

The worst endpoints are inbound stream inputs into their adapter's entry
registers, a path that lies wholly in the top. The top's own sign-off run
(top-signoff-second), with the tiles by their Liberty views, passes hold at
+3.3 ps on the same database. The flat session takes its port budgets from
the same SDC, whose reference is the mean clock arrival over the registers
that the session sees, and in the flat session those include the 16 tiles'
registers. That difference has not been traced in this run, so the miss stays
open in ``signoff/pending`` under flat_timing.

The previous run's hold miss of -15.4 ps on the link hop from inbound adapter
3 into tile (1,4) is no longer among the worst paths.
