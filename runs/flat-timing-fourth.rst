flat-timing-fourth: flat timing of the signed-off tile in the rebuilt top
========================================================================

``make check-flat-timing`` on the final netlists and SPEF of tile-clock-first
and top-route-fourth, one OpenSTA session a corner on three cores: SS in
20.8 minutes at 8.8 GB, FF in 9.1 minutes at 7.7 GB. Every driver with a load
is fully annotated (0 partly annotated; 3,503 drivers with no connected output
and 496 on nets with no load are listed in ``no_load_*.rpt``). The port
budgets count from the top's own registers, as in flat-timing-third::

  note: core_clk mean arrival 379.4 ps over 3035 registers of the top, 378.3 ps over all 55803
  setup WNS 21.9 ps, TNS 0.0 ps
  hold WNS 5.0 ps, TNS 0.0 ps
  hold worst path from gen_in[2].u_in_adapter.entry_data[181]$_DFF_P_/QN to gen_in[2].u_in_adapter.entry_data[245]$_DFF_P_/SI
  PASS: flat timing

The worst hold path is the top's own worst path of top-signoff-third, at the
same slack.

.. list-table:: Worst setup slack of each register-file port at SS, flat
   :header-rows: 1

   * - Port
     - flat-timing-third
     - this run
   * - read 0 to 5
     - +28.6, +25.2, +30.6, +37.0, +42.0, +30.5 ps
     - +28.7, +26.5, +30.5, +36.7, +42.1, +30.4 ps
   * - write 0 to 2
     - +193.0, +172.8, +160.2 ps
     - +192.7, +172.9, +159.8 ps

Every read path ends in an ALU result register of tile (0,3), through the
crossbar, and every write path in a write port's data register of tile (1,1).

The tile's Liberty model against flat timing, worst slack of each class of
path across tile pins (``tile_model.rpt``)::

  tile pin class    check  model ps   flat ps model-flat
  link_hop          setup     676.1     661.3     +14.8  optimistic
  inbound_to_tile   setup     742.7     729.5     +13.2  optimistic
  tile_to_outbound  setup     782.1     776.7      +5.4  optimistic
  stall             setup     641.1     619.9     +21.2  optimistic
  swap              setup     657.9     627.1     +30.8  optimistic
  configuration     setup     599.1     578.8     +20.3  optimistic
  link_hop          hold       48.7      28.5     +20.2  optimistic
  inbound_to_tile   hold       33.7      18.5     +15.2  optimistic
  tile_to_outbound  hold       26.0      18.3      +7.7  optimistic
  stall             hold       68.4      59.7      +8.7  optimistic
  swap              hold       68.3      58.6      +9.7  optimistic
  configuration     hold       59.2      48.6     +10.6  optimistic

The model stays optimistic in every class, by up to 30.8 ps in setup (swap)
and 20.2 ps in hold (link hops); every flat slack is positive, the least
+18.3 ps in hold.

``make check-clock-skew`` on the same inputs: the 16 tile clock pins at SS
arrive within 30.9 ps (374.3 to 405.2 ps), the top's own core_clk flops at
597.7 to 685.1 ps, and the tile flops flat at 575.6 to 723.4 ps.
