Runs
====

Each row is one flow run that decided something. Timing is at SS with the
functional constraints, 5% derates and the specification's uncertainty; hold,
overflow and DRC are given once the run reaches the stage that measures them
("-" before that). Area is the placed standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `tile-place-rf16 <tile-place-rf16.rst>`_
     - cgra_tile
     - placement, ideal clocks
     - +2.0
     - 0
     - -
     - -
     - -
     - 27,139
     - 3,767
   * - `tile-place-rf24 <tile-place-rf24.rst>`_
     - cgra_tile
     - placement, ideal clocks
     - +1.3
     - 0
     - -
     - -
     - -
     - 29,245
     - 3,991
   * - `tile-grt-one-round <tile-grt-one-round.rst>`_
     - cgra_tile
     - global route, one repair round
     - -21.3
     - -489.1
     - -27.2
     - 0
     - -
     - 31,255
     - 4,280
   * - `tile-cts-first <tile-cts-first.rst>`_
     - cgra_tile
     - global route
     - -1.3
     - -7.4
     - +5.0
     - 0
     - -
     - 31,285
     - 4,283
   * - `tile-drt-first <tile-drt-first.rst>`_
     - cgra_tile
     - detailed route, stopped
     - -
     - -
     - -
     - 0
     - 27,619
     - 31,285
     - 4,283
   * - `top-place-guides <top-place-guides.rst>`_
     - cgra_top
     - global placement stopped, not converging
     - -
     - -
     - -
     - 0.39 to 0.52
     - -
     - -
     - -
   * - `top-place-guides <top-place-guides.rst>`__
     - cgra_top
     - placement, ideal clocks
     - +186.8
     - 0
     - +2.1
     - -
     - -
     - 11,324
     - 1,908
   * - `tile-grt-m2 <tile-grt-m2.rst>`_
     - cgra_tile
     - global route, stopped (GRT-0183)
     - -21.9 after the tree
     - -21.9
     - +4.1
     - -
     - -
     - -
     - -
   * - `tile-grt-nondefault <tile-grt-nondefault.rst>`_
     - cgra_tile
     - first global route, before repair
     - -48.7
     - -
     - -55.0
     - 0
     - -
     - -
     - -
   * - `tile-grt-pin-access <tile-grt-pin-access.rst>`_
     - cgra_tile
     - global route, two repair rounds
     - 0.0
     - 0
     - +5.1
     - 0
     - -
     - 31,866
     - 4,356
   * - `tile-drt-clean <tile-drt-clean.rst>`_
     - cgra_tile
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - 31,866
     - 4,356
   * - `tile-eco-first <tile-eco-first.rst>`_
     - cgra_tile
     - extracted timing; repair rerouting stopped
     - -33.8
     - -
     - +0.6
     - -
     - 1,257,642 at 60% of the pass, stopped
     - 31,866
     - 4,356
   * - `tile-signoff-first <tile-signoff-first.rst>`_
     - cgra_tile
     - sign-off run, both modes, all corners
     - -33.8
     - -460
     - +0.6
     - -
     - 0 (sign-off DRC)
     - 31,866
     - 4,325
   * - `top-route-first <top-route-first.rst>`_
     - cgra_top
     - detailed route on the placed tile's views
     - +121.2 at global route
     - -
     - +5.0
     - 0
     - 0
     - 17,238
     - -
   * - `top-route-second <top-route-second.rst>`_
     - cgra_top
     - detailed route on the routed tile's views
     - +104.6 at global route
     - 0
     - +5.0
     - 0
     - 0
     - 16,084
     - 2,388
   * - `top-signoff-first <top-signoff-first.rst>`_
     - cgra_top
     - sign-off run, both modes, all corners
     - met
     - 0
     - -3.6
     - -
     - 28,812 (V6 spacing, in 383 of 1,911 windows)
     - 16,084
     - 2,388
   * - `flat-timing-annotated <flat-timing-annotated.rst>`_
     - cgra_top, flat with 16 tiles
     - final views of both levels, flat timing at SS and FF
     - -33.7
     - -7,322.7
     - -15.4
     - -
     - -
     - 525,940
     - 71,588
   * - `top-grt-branches <top-grt-branches.rst>`_
     - cgra_top
     - global route, restitched scan and unit clock branches
     - +77.7
     - 0
     - +5.0
     - 0
     - -
     - 16,636
     - 2,582
   * - `top-grt-leaves <top-grt-leaves.rst>`_
     - cgra_top
     - global route, split clock leaves
     - +63.7
     - 0
     - +5.0
     - 0
     - -
     - 16,719
     - 2,589
   * - `tile-eco-second <tile-eco-second.rst>`_
     - cgra_tile
     - repair on extracted wires, every net rerouted, final
     - -16.4
     - -46.4
     - -3.5
     - 0
     - 0
     - 32,244
     - 4,357
   * - `top-route-third <top-route-third.rst>`_
     - cgra_top
     - routed, final, sign-off of the layout groups
     - +142.9
     - 0
     - -19.2
     - 0
     - 0 (router); deck not yet run
     - 16,719
     - 2,589
   * - `top-ir-bumps <top-ir-bumps.rst>`_
     - cgra_top
     - static IR drop at bumps, tiles drawing their own power
     - -
     - -
     - -
     - -
     - -
     - 16,084
     - 2,388
   * - `tile-eco-incremental <tile-eco-incremental.rst>`_
     - cgra_tile
     - trial: repair with untouched wires kept, routing stopped
     - +10.1 (before rerouting)
     - -
     - +8.0 (before rerouting)
     - 0
     - 6,085 after five passes, stopped
     - 32,244
     - 4,357
   * - `tile-trim-first <tile-trim-first.rst>`_
     - cgra_tile
     - Vt swaps and buffers after the reroute, final
     - +21.9
     - 0
     - +5.0
     - 0
     - 0
     - 32,405
     - 4,404
   * - `top-eco-first <top-eco-first.rst>`_
     - cgra_top
     - hold repair after routing, final
     - +142.8
     - 0
     - +3.3
     - 0
     - 0 (router); deck not run
     - 16,729
     - 2,590
   * - `top-signoff-second <top-signoff-second.rst>`_
     - cgra_top
     - sign-off of the layout groups, repaired tile's views
     - +142.3
     - 0
     - +3.3
     - -
     - deck not run
     - 16,729
     - 2,590
   * - `tile-signoff-second <tile-signoff-second.rst>`_
     - cgra_tile
     - sign-off run on the final tile
     - +21.9
     - 0
     - +5.0
     - -
     - 0 outside the stock classes
     - 32,405
     - 4,372
   * - `flat-timing-second <flat-timing-second.rst>`_
     - both
     - flat timing across the hierarchy
     - +21.9
     - 0
     - -5.0
     - -
     - -
     - 535,209
     - -
   * - `tile-clock-first <tile-clock-first.rst>`_
     - cgra_tile
     - clock leaves split after the reroute, then the last stage, final
     - +21.9
     - 0
     - +5.1
     - 0
     - 0
     - 32,409
     - 4,372
   * - `tile-signoff-third <tile-signoff-third.rst>`_
     - cgra_tile
     - sign-off run on the final tile, SIGNOFF PASS
     - +21.9
     - 0
     - +5.1
     - -
     - 0 outside the stock classes
     - 32,409
     - 4,372
   * - `flat-timing-third <flat-timing-third.rst>`_
     - both
     - flat timing across the hierarchy
     - +21.9
     - 0
     - +3.3
     - -
     - -
     - 535,209
     - -
   * - `top-route-fourth <top-route-fourth.rst>`_
     - cgra_top
     - rebuilt on the final tile views, last repair, final
     - +112.4
     - 0
     - +5.0
     - 0
     - 0 (router); deck not run
     - 16,801
     - 2,594
   * - `top-signoff-third <top-signoff-third.rst>`_
     - cgra_top
     - sign-off of every group but the DRC deck and function
     - +111.5
     - 0
     - +5.0
     - -
     - deck not run
     - 16,801
     - 2,594
   * - `flat-timing-fourth <flat-timing-fourth.rst>`_
     - both
     - flat timing of the final tile in the rebuilt top
     - +21.9
     - 0
     - +5.0
     - -
     - -
     - 535,345
     - -
   * - `top-signoff-fourth <top-signoff-fourth.rst>`_
     - cgra_top
     - full sign-off run on the rebuilt top, SIGNOFF PASS
     - +111.5
     - 0
     - +5.0
     - -
     - 0 outside the stock classes
     - 16,801
     - 2,594
   * - `top-route-fifth <top-route-fifth.rst>`_
     - cgra_top
     - on the default tile views, last repair with 5 hold buffers, final;
       sign-off passes every check but record; flat hold -7.4 ps at FF,
       then the last repair with the tile pin margin (21 hold buffers, 0
       markers, flat hold +4.7 ps)
     - +146.2
     - 0
     - +4.2
     - 0
     - 0 outside the stock classes
     - 16,564
     - 2,575
   * - `signoff-clean-first <signoff-clean-first.rst>`_
     - cgra_tile
     - make signoff from a clean checkout, tile built and signed off, SIGNOFF
       PASS
     - +21.9
     - 0
     - +5.1
     - 0
     - 0 outside the stock classes
     - 32,409
     - 4,372
   * - `signoff-clean-first <signoff-clean-first.rst>`_
     - cgra_top
     - make signoff from a clean checkout, top built and signed off, SIGNOFF
       PASS; every own check passes (flat setup +21.9 ps, hold +4.7 ps)
     - +146.4
     - 0
     - +4.7
     - 0
     - 0 outside the stock classes
     - 16,580
     - 2,576
   * - `tile-relu-first <tile-relu-first.rst>`_
     - cgra_tile
     - RELU ECO on the released routed tile, repaired, routed and extracted
       (23 cells of the change, 9 hold buffers, 71 Vt swaps, no start cell
       moved)
     - +21.7
     - 0
     - +5.1
     - 0
     - 0 outside the stock classes
     - 32,441
     - 4,376
   * - `top-relu-first <top-relu-first.rst>`_
     - cgra_top
     - released top timed on the ECO tile's views, no repair needed, GDS with
       the ECO tile
     - +139.6
     - 0
     - +5.0
     - 0
     - -
     - 16,580
     - 2,576
   * - `flat-timing-relu <flat-timing-relu.rst>`_
     - whole design
     - flat timing of the ECO build, new tile views 0.7 to 2.9 ps pessimistic
       against it
     - +21.7
     - 0
     - +4.7
     - -
     - -
     - 535,636
     - -
   * - `tile-views-corners <tile-views-corners.rst>`_
     - whole design
     - release 1.1 tile views against flat timing in hold at SS, setup at FF
       and both at TT: link outputs up to 17.6 ps optimistic, the rest
       pessimistic
     - -
     - -
     - -
     - -
     - -
     - 535,636
     - -
   * - `signoff-relu-first <signoff-relu-first.rst>`_
     - cgra_tile
     - release 1.1 tile signed off in its ECO configuration, SIGNOFF PASS
       (28 passed); every own check passes on the ECO build
     - +21.7
     - 0
     - +5.1
     - 0
     - 0 outside the stock classes
     - 32,441
     - 4,376
   * - `signoff-relu-first <signoff-relu-first.rst>`_
     - cgra_top
     - release 1.1 top signed off in its ECO configuration on the ECO tile's
       views, SIGNOFF PASS (31 passed)
     - +139.6
     - 0
     - +4.7
     - 0
     - 0 outside the stock classes
     - 16,580
     - 2,576
   * - `signoff-relu-clean-stopped <signoff-relu-clean-stopped.rst>`_
     - cgra_tile
     - one call of make signoff on a clean clone, stopped in 10_route with
       other runs on the machine; databases through 8_cts equal release 1.0's
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `function-relu-second <function-relu-second.rst>`_
     - cgra_tile, cgra_top
     - release 1.1 bench with a tile on its own pins (shadow write at a group
       copy) and reads of word 0x07; mutants 30 of 30 and 20 of 20 at both
       levels
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release-relu-kept <release-relu-kept.rst>`_
     - cgra_tile, cgra_top
     - release bars on release 1.1's configurations, kept ECO build: make
       release passes at both levels (29 and 32 passed)
     - +21.7, +139.6
     - 0
     - +5.1, +4.7
     - 0
     - 0 outside the stock classes
     - 32,441, 16,580
     - 4,376, 2,576
   * - `drc-top-seed2 <drc-top-seed2.rst>`_
     - cgra_top
     - DRC deck on a second draw of 383 windows of the ECO top: no marker
       outside the stock classes
     - -
     - -
     - -
     - -
     - 0 outside the stock classes
     - -
     - -
   * - `signoff-relu-clean <signoff-relu-clean.rst>`_
     - cgra_tile, cgra_top
     - make signoff on a clean clone of b809760 in two calls (7 h 34 min):
       both levels rebuilt, the ECO applied, SIGNOFF PASS cgra_tile_relu (28
       passed) and cgra_top_relu (31 passed), every own check passes
     - +21.7, +139.6
     - 0
     - +5.1, +4.7
     - 0
     - 0 outside the stock classes
     - 32,441, 16,580
     - 4,376, 2,576
   * - `release-relu-clean <release-relu-clean.rst>`_
     - cgra_tile, cgra_top
     - release bars on release 1.1's configurations, clean build of b809760:
       make release passes at both levels (29 and 32 passed), make handoff
       collects the views
     - +21.7, +139.6
     - 0
     - +5.1, +4.7
     - 0
     - 0 outside the stock classes
     - 32,441, 16,580
     - 4,376, 2,576
   * - `function-repairs-first <function-repairs-first.rst>`_
     - cgra_top
     - RTL and bench of the top's repairs (patched copy): twelve runs pass,
       coverage 99.84% and 98.68%, mutants 30/30 and 20/20; no layout
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `signoff-repairs-first <signoff-repairs-first.rst>`_
     - cgra_tile, cgra_top
     - make signoff with the top's repairs, empty build folder, calls at
       4f12a72 to f0301e0: the top's new run on the patched RTL, SIGNOFF PASS
       cgra_tile_relu (28 passed) and cgra_top_relu (31 passed), every own
       check passes
     - +21.7, +121.5
     - 0
     - +5.1, +4.9
     - 0
     - 0 outside the stock classes
     - 32,441, 16,895
     - 4,376, 2,618
   * - `function-swap-readiness <function-swap-readiness.rst>`_
     - cgra_top
     - RTL and bench of the swap-readiness mend (patched copy): twelve runs
       pass, the new case fails on the repairs' RTL; coverage 99.84% and
       98.69%, mutants 100%; no layout
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `signoff-swap-clean <signoff-swap-clean.rst>`_
     - cgra_tile, cgra_top
     - make signoff with the swap-readiness mend, one call on a fresh clone of
       13267f0 with an empty build folder: the top's new run on the patched
       RTL, SIGNOFF PASS cgra_tile_relu (28 passed) and cgra_top_relu (31
       passed), every own check passes
     - +21.7, +99.3
     - 0
     - +5.1, +4.2
     - 0
     - 0 outside the stock classes
     - 32,441, 17,364
     - 4,376, 2,658
   * - `release-swap-clean <release-swap-clean.rst>`_
     - cgra_tile, cgra_top
     - make release and make handoff on the build of signoff-swap-clean, at
       f822b3c: SIGNOFF PASS at both levels with the release bars (29 and 32
       passed, record checks equal), 15 views and the manifest
     - +21.7, +99.3
     - 0
     - +5.1, +4.2
     - 0
     - 0 outside the stock classes
     - 32,441, 17,364
     - 4,376, 2,658
