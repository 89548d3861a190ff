tile-eco-second: repair after routing, on the routed tile
==========================================================

The routed tile of tile-drt-clean missed setup by 33.8 ps at SS and the clock
slew limit on 25 pins at TT, with hold at +0.6 ps at FF. The repair on
extracted parasitics now runs as three stages of the tile flow between the
router and the final stage: ``10_extract`` writes the SPEF of the routed
database, ``10_eco`` repairs on it and legalizes, and ``10_eco_route`` routes
the result.

Cause of the first attempt's markers
------------------------------------

tile-eco-first extracted and repaired in one session and saved that database.
Extraction rewrites every wire as an ordered path and drops the router's
patches, so the saved database had lost them on every net. The same database
written as DEF before and after ``extract_parasitics``::

  before: 73,915 RECT patches, 953,057 path segments, 47.8 MB
  after:      195 RECT patches,  79,593 path segments, 21.7 MB

Every net then broke the minimum-area and end-of-line rules where its patches
had been, which is the 1.26 M small M3 markers of single nets. The SPEF is now
written by a session that never saves its database, and the repair reads the
routed database afresh.

A second fault showed in two short trials on the unchanged routed database.
The router, given the routed database with every wire kept (guides kept, or
cleared on all but 20 nets whose wires were removed), stopped in its first
pass with::

  [ERROR DRT-1231] Pin g_memory\[1\].u_memory.u_array.g_word\[23\].word\[10\]$_DFF_P_/SE does not have access point

on a net that neither trial had touched, while ``pin_access`` alone on the same
database found an access point for every pin. So the stage removes every
signal and clock wire and routes all nets again.

Guides for the rerouted tile
----------------------------

Three ways of giving the router its guides were tried, each on the same
repaired placement:

.. list-table::
   :header-rows: 1

   * - Guides
     - Outcome
   * - incremental global route of the 1,182 changed nets, all others on the
       guides of the global route stage
     - first pass 25,160 markers (18,727 in tile-drt-clean), then 12,230,
       12,002, 6,072 and about 5,300 after the fifth pass; stopped after
       76 minutes. 5,366 of the 6,072 markers after the fourth pass lay
       between untouched nets, 4,500 of them in a 16 x 11 um spot between the
       ALUs, which held only 5 new cells. The guides came to 419,624, against
       425,568 for the routed database with fewer cells
   * - the same, with the layers and adjustments of the global route stage set
       for the incremental route
     - the same guides (the incremental route had kept the stage's settings);
       stopped at once
   * - the same, with ``pin_access`` run for the moved cells inside the
       incremental window
     - the incremental route took every cell as changed, legalized all 32,244
       and stopped with ``[ERROR GRT-0232] Routing congestion too high``
   * - every wire removed, ``pin_access``, then a full global route as in the
       global route stage
     - see Routing below

The global route stage chooses access points before it routes, so that the
guides start where the router can reach the pins. That step is what the
incremental route lacks for the new and moved cells, and it cut the first
pass from 27,619 to 18,727 markers in tile-grt-pin-access, so the stage now
repeats the global route stage's own steps on the repaired placement.

Repair
------

The repair reads the SPEF at SS, TT and FF with the functional constraints
(scan_en free, as in the rest of the flow)::

  routed at ss: setup WNS -33.8 ps, hold WNS 8.5 ps
  routed at ff: setup WNS 140.3 ps, hold WNS 0.6 ps
  routed: 5 clock nets with sinks over 50 ps
  clock leaves split: 5, buffers added: 10
  [INFO RSZ-0038] Inserted 19 buffers in 25 nets.
  [INFO RSZ-0051] Resized 167 instances: 46 up, 0 up match, 0 down, 121 VT
  [INFO RSZ-0032] Inserted 347 hold buffers.
  repaired, before rerouting at ss: setup WNS 10.1 ps, hold WNS 24.6 ps
  repaired, before rerouting at ff: setup WNS 140.3 ps, hold WNS 8.0 ps

The clock leaves over the limit were gated leaves whose flops lie far apart,
for example the ALU 0 step clock (18 sinks over 31 x 52 um, 124 ps at TT) and
the shadow registers of one field group (12 sinks over 64 x 16 um, 76 ps). Each
is split at the median of its longer side, and a clock buffer at the middle of
each half drives that half. The setup margin of 10 ps and the hold margin of
8 ps cover the change from rerouting; 5 ps of the hold margin is the one that
flat timing at the top needs.

Worst path before the repair
----------------------------

The worst path at SS, from a read-address register of read port 5 in the
context through the register file, the crossbar and ALU 0 into its result
register bit 7 (tile sign-off run)::

  launch clock at the register        268 ps  (gated context leaf)
  clock to output                      61 ps
  read address buffering               85 ps  (fanout 24, then 49)
  register-file read multiplexer      282 ps  (158 ps of it on the OA211 behind the fanout-49 net)
  crossbar                            252 ps
  ALU 0                               460 ps  (17 cells)
  capture clock at the result         245 ps, so the clock costs 23 ps

Against the global route's estimate, extraction cost the worst paths 20 to
34 ps, all of them ALU result bits behind the register file and the crossbar,
while the MAC paths among the worst 100 gained up to 31 ps (median +4 ps, 5th
percentile -31 ps; global-route estimate of 9_global_route.odb against the SPEF
of the routed database). A uniform margin at placement would
therefore buy the MAC paths nothing. The repair after routing, on extracted
wires, is where that difference is now closed.

Routing
-------

With access points chosen and a full global route (no overflow, 61.7% of the
tracks against 60.4% before the repair), the router followed the course of
tile-drt-clean and ended clean after 60 minutes on eight threads::

  Number of violations: 18,202  5,738  5,678  308  35  0

Result
------

The final stage reads the routed database, extracts and times it at SS, TT and
FF (reports/11_final.rpt):

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-drt-clean
     - repaired, before rerouting
     - after rerouting
   * - Setup WNS at SS (ps)
     - -33.8
     - +10.1
     - -16.4 (TNS -46.4)
   * - Hold WNS at FF (ps)
     - +0.6
     - +8.0
     - -3.5 (TNS -9.1)
   * - Slew over 320 ps at SS
     - 39 pins (worst 383 ps)
     - 0
     - 32 pins (worst 393 ps)
   * - Cells, SLVT share
     - 31,866, 3.0%
     - 32,244
     - 32,244, 3.3%
   * - Router markers
     - 0
     - -
     - 0

Rerouting every net undid most of the repair. The worst setup endpoints are
again ALU 0 result bits behind the register file and the crossbar, the paths
that the global route underestimates most, and their new wires cost 20 to
27 ps against the extracted wires that the repair worked on. So a repair after
routing only holds when the nets that it did not touch keep their wires, which
the router refused here (DRT-1231). The stage stays in the flow, since it ends
clean and brings setup from -33.8 to -16.4 ps, but hold and slew are worse than
before it. Making the router keep the untouched wires, by removing the wires of
the nets whose pins it cannot reach as well, is the next step; a trial of that
follows in its own record.
