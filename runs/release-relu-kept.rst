release-relu-kept: release bars on release 1.1's configurations, kept build
===========================================================================

``make release`` runs ``signoff run --release`` at both levels, which applies
every check with nothing allowed open and compares every recorded figure with
``runs/signoff.csv``. These runs judge the ECO build of signoff-relu-first,
the kept build of release 1.0 with the ECO stages run on it, since the one-call
build of release 1.1 has not been made (signoff-relu-clean-stopped).

Trial at 538a24b
----------------

A first pair of runs (``--release -j 2`` at the tile, ``-j 5`` at the top)
judged the sources of ``5b91cbc``, the bench of the recording runs. They ran
beside other work for about two hours, and both passed::

  PASS  mutants      9 of 9 items passed, 7350 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS cgra_tile_relu: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 7159 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       1 of 1 items passed, 141 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cgra_top_relu: 32 passed; not applicable: antenna, rebuilt

make release at dc1e9cf
-----------------------

``make release`` with ``RELEASE_JOBS=7`` then ran both levels side by side on
the same build, after ``make relu-source`` had applied the bench of
function-relu-second, so that a full run judges its two new cases too. The
tile's run took 32 min::

  PASS  frozen       4 of 4 items passed, 245 s
  PASS  drc          3 of 3 items passed, 1694 s
  PASS  gatesim      24 of 24 items passed, 1714 s
  PASS  mutants      9 of 9 items passed, 1912 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_macs_per_cycle=64 synth_cells=25294 die_area_um2=7315.7 core_area_um2=6950.8 cell_area_um2=4375.6 wire_length_um=3.1218e+05 power_mw=4.3158 period_ns=1.176 setup_slack_ns=0.021668 hold_slack_ns=0.005123 timed_endpoints=13680 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS cgra_tile_relu: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Its mutants caught 30 of 30 and 20 of 20, coverage 100% of lines and
branches. The record check passed, so every figure equals the recording run's
within the tool's tolerance.

The top's run took 80 min, 78 of them until DRC ended on the same 383 of
1,911 windows::

  PASS  frozen       5 of 5 items passed, 154 s
  PASS  bench        16 of 16 items passed, 664 s
  PASS  gatesim      24 of 24 items passed, 780 s
  PASS  mutants      2 of 2 items passed, 2860 s
  PASS  drc          3 of 3 items passed, 4691 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       1 of 1 items passed, 111 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_macs_per_cycle=64 synth_cells=9979 die_area_um2=1.8879e+05 core_area_um2=1.8838e+05 cell_area_um2=2576.3 wire_length_um=2.0684e+05 power_mw=73.4 period_ns=1.176 setup_slack_ns=0.13959 hold_slack_ns=0.004715 timed_endpoints=16176 exceptions=12 excepted_endpoints=744 max_delays_ns=11.176
  SIGNOFF PASS cgra_top_relu: 32 passed; not applicable: antenna, rebuilt
  release: both levels pass the release bars

Mutants caught 30 of 30 and 20 of 20, and coverage stayed at 99.178% of
lines and 97.748% of branches.

Not covered
-----------

These runs judge the kept build, not a build made by one call of
``make signoff`` from a clean checkout, and the top's DRC covers the 383
windows that ``signoff`` draws, not the whole die.
