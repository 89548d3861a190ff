signoff-relu-clean-stopped: one call of make signoff, stopped in the tile's routing
===================================================================================

Release 1.1 has not been built in one call of ``make signoff`` from a clean
checkout. This run was ``make signoff`` on a fresh clone of commit
``5b91cbc`` with an empty build folder, started at 12:55 UTC. Other work ran on
the same machine beside it: a flat timing measurement on cores 8 to 11 for its
first 35 minutes (tile-views-corners), function and mutant runs on cores 12
to 14, and from 13:45 two release runs on cores 0 to 6.

The tile's stages ran as in the clean build of release 1.0, only slower. The
netlist and the databases through ``8_cts`` are byte for byte those of that
build, and the ``9_global_route`` log differs only in run times:

.. list-table::
   :header-rows: 1

   * - Stage
     - This run (s)
     - signoff-clean-first (s)
   * - ``6_place``
     - 470
     - 402
   * - ``8_cts``
     - 819
     - 779
   * - ``9_global_route``
     - 1,766
     - 1,703
   * - ``10_route``, first iteration
     - 1,154
     - 720

The router's first iteration ended with the same 18,727 violations as in
signoff-clean-first, and ran 60% longer than there. At that pace the tile alone
would have taken about 4 h 40 min, and the whole target some 7 h 30 min, past
the time left for the run. The run was stopped at 14:33 in ``10_route``, 1 h 38
min after it started.

The stages of the whole target add up to over five hours even without other
load (the tile, then the ECO tile and its sign-off beside the released top's
build, the top ECO, and the top's sign-off beside the own checks), so the
one-call time can only be measured with nothing else running. The next
attempt starts on an idle machine and is left alone until it ends.
