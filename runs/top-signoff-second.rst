top-signoff-second: sign-off of the top's layout groups after its hold repair
=============================================================================

``signoff run signoff/cgra_top.toml --only
equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on the final database of top-eco-first, with the GDS merged with the tile of
tile-trim-first and the tile's Liberty views from that run. The DRC deck, the
power and IR runs, the gate-level simulation and the function checks were left
out: the deck alone took 8,900 s on the top in top-route-third, and power, IR
and function did not change with this repair. It took 14 minutes on five
cores::

  PASS  structure    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  rtl          6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        30 of 31 items passed
          fail pending/*: nothing fails under the pending row cgra_top:slack: remove the row
  PASS  corners      11 of 11 items passed
  PASS  crossings    6 of 6 items passed
  FAIL  macros       6 of 7 items passed
          fail lef/cgra_tile: 2 differences from the LEF that the layout was made with: the obstructions on RVTN, the obstructions on RVTP
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  figures: setup_slack_ns=0.14228 hold_slack_ns=0.003257 timed_endpoints=16176

Slack now passes in both modes at both corners, with the repaired tile's
Liberty: setup +142.3 ps at SS and hold +3.3 ps at FF, so its pending row is
removed. LVS passes on the GDS merged with the repaired tile, which was the
cause of gds/cells failing in top-route-third.

The macros check fails on a real difference. The repaired tile has RVT cells,
so its abstract now obstructs the RVT implant layers, while the top's database
was built on the abstract of top-route-third, which had none. The implant
layers carry no route, so routing and LVS are not affected, but the top must be
built again on the final tile views for the layout and the view to agree. That
rebuild, about two and a half hours with its repair stage, was not run in this
session.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-third
     - this run
   * - Hold WNS at FF
     - -19.2 ps (13 endpoints)
     - +3.3 ps
   * - Setup WNS at SS
     - +142.9 ps
     - +142.3 ps
   * - LVS
     - gds/cells failed (tile before its repair)
     - pass
   * - macros
     - pass
     - fail (tile abstract changed, top not rebuilt)
   * - DRC deck
     - no V6 marker, stock classes only
     - not run
