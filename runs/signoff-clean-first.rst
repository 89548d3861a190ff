signoff-clean-first: make signoff from a clean checkout
=======================================================

Both levels had been signed off on builds that make resumed on kept stages,
with the top built on a copy of an earlier tile's views (tile-signoff-third,
top-signoff-fourth). This run is ``make signoff`` on a fresh clone of commit
``3d41e8c`` with an empty build folder, on 15 cores with the flow's fixed
thread counts (four per stage, eight in the routers).

Course of the run
-----------------

The first call asked ``make signoff`` to record and apply the release bars in
one run. The tile's run stopped at once on::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The build was stopped in the top's ``7_cts``, the Makefile changed so that
``make signoff`` records both levels and ``make release`` applies the release
bars afterwards (commit ``5720927``, which changes no input of any stage), the
clone moved to that commit and ``make signoff`` started again. make found
every tile stage and the top's stages through ``6_place`` up to date and went
on from ``7_cts``.

The tile
--------

The tile's 24 stages took 4 h 39 min (``logs/runtimes.txt``), the longest
``10_route`` (69 min), ``10_eco_route`` (62 min), ``10_trim`` (39 min) and
``10_clock`` (32 min). The build repeats the kept tile of tile-clock-first
exactly:

- the databases through ``8_cts`` are byte for byte the same;
- every stage log through ``10_eco_route`` is the same but for run times, and
  the reports of ``9_global_route``, ``10_clock``, ``10_trim`` and
  ``11_final`` are the same;
- the LEF, the three Liberty views and the final netlist are byte for byte
  the same, and the SPEF differs only in its ``*DATE`` line.

The tile's recording run, beside the top's build, gives::

  PASS  slack        30 of 30 items passed, 212 s
  PASS  drc          3 of 3 items passed, 999 s
  PASS  mutants      2 of 2 items passed, 1068 s
  PASS  ir           2 of 2 items passed, 1740 s
  figures: bench_macs_per_cycle=64 synth_cells=25356 die_area_um2=7315.7 core_area_um2=6950.8 cell_area_um2=4372.1 wire_length_um=3.1191e+05 power_mw=4.3142 period_ns=1.176 setup_slack_ns=0.021884 hold_slack_ns=0.005124 timed_endpoints=13668 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It wrote the same 13 figures to ``runs/signoff.csv`` as tile-signoff-third,
so the file did not change.

The top
-------

The top's stages ran on the views above. A build of the same top in the
kept folder (top-route-fifth) showed that flat hold at FF into tile pins
fails by 7.4 ps on it, so the top's last repair stage was changed to keep
a margin for the tile view's optimism. The clone is to move to that commit
before its ``9_eco`` runs. The rest of this build had not finished when this
record was written.
