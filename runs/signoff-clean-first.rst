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

The top's stages ran on the tile views above. A build of the same top in the
kept folder (top-route-fifth) showed flat hold at FF into tile pins failing
by 7.4 ps, so the top's last repair stage was changed to keep a margin for
the tile view's optimism (commit ``8315de8``). The clone moved to that
commit before its ``9_eco`` ran; make found every earlier stage up to date
and reran ``9_eco`` and the stages after it.

The top's stages took 2 h 40 min in all, the longest ``9_route``
(4,405 s), ``9_eco`` (2,911 s) and ``8_global_route`` (1,225 s). ``9_eco``
printed the same lines as in top-route-fifth (500 cells to RVT, 21 hold
buffers, router passes down to 0 markers), and the final netlist and LEF are
byte for byte those of top-route-fifth; the SPEF differs only in its
``*DATE`` line, the GDS in its header's time stamp.

The top's recording run, after the tile's, took 51 min (DRC 3,058 s of it)::

  PASS  slack        30 of 30 items passed, 111 s
  PASS  clocks       16 of 16 items passed, 472 s
  PASS  ir           2 of 2 items passed, 810 s
  PASS  lvs          7 of 7 items passed, 985 s
  PASS  mutants      2 of 2 items passed, 1216 s
  PASS  drc          3 of 3 items passed, 3058 s
  PASS  levels       1 of 1 items passed, 0 s
          note: the deck ran on 383 of the die's 1911 windows; --seed draws others
  figures: bench_macs_per_cycle=64 synth_cells=9979 die_area_um2=1.8879e+05 core_area_um2=1.8838e+05 cell_area_um2=2576.3 wire_length_um=2.0684e+05 power_mw=73.375 period_ns=1.176 setup_slack_ns=0.14639 hold_slack_ns=0.004715 timed_endpoints=16176 exceptions=12 excepted_endpoints=744 max_delays_ns=11.176
  SIGNOFF PASS cgra_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its items give, among others::

  clocks port_skew/func/SS/core_clk | 0.036404 ns (at most 0.0588) ... 0 of 2120 port registers over
  clocks slew/func/TT | 39.84 ps (at most 60), u_dist_group0.cfg_we_out[2]$_DFF_P_/CLK; 0 of 3124 pins over
  electrical slew/func/SS | 0 pins over; worst u_out_adapter0.gen_entry[5].u_gate_entry.u_icg/SE 0.204 ns (at most 0.32)
  slack output_setup/func/SS | 0.14639 ns (at least 0), u_out_adapter0.read_ptr[2]$_SDFF_PP0_/QN to axis_out0_tdata[40]
  slack hold/func/FF | 0.004715 ns (at least 0), axis_in2_tdata[26] to gen_in[2].u_in_adapter.entry_data[218]$_DFF_P_/D
  ir drop/VDD | 1.5727 % (at most 2), 11 mV
  ir drop/VSS | 1.4644 % (at most 2), 10.3 mV
  power total | 73.37 mW on the run test=workload, mode func, corner TT

It wrote 14 figures to ``runs/signoff.csv``: against top-signoff-fourth,
setup +146.4 ps (was +111.5), hold +4.7 ps (was +5.0), power 73.37 mW (was
73.37), cell area 2,576.3 um2 (was 2,593.5) and wire length 206,835 um (was
208,800); the rest are unchanged. The record is committed as ``039f62c``.

Own checks
----------

After the two sign-off runs, ``make signoff`` ran every own check of
``doc/checks.rst`` on the clean build; each passed, and the target ended
with ``signoff: every level and own check passed`` (00:34, 2 h 14 min after
it was resumed)::

  XCHECK PASS (core): 400 samples, no unknown control output
  XCHECK PASS (cfg): 400 samples, no unknown control output
  XCHECK PASS (both): 400 samples, no unknown control output
  SCAN PASS: 4 chains                          (tile: 823, 824, 823, 824 flops)
  SCAN PASS: 9 chains, 7224 shift cycles       (top: 6,968 x 7, 6,961, 87 flops)
  setup WNS 21.9 ps, TNS 0.0 ps                (flat, SS)
  hold WNS 4.7 ps, TNS 0.0 ps                  (flat, FF)
  register file read0..read5 worst setup slack 28.7, 26.5, 30.5, 36.7, 42.1, 30.4 ps
  register file write0..write2 worst setup slack 192.7, 172.9, 159.8 ps
  note: 0 drivers partly annotated
  PASS: flat timing
  core_clk tile clock pins  16  383.9  421.7  404.9  37.8   (top, SS, ps)
  tile means                16  627.5  665.3  648.4  37.8   (flat, SS, ps)
  PASS: clock skew figures recorded in build/checks/clock_skew/clock_skew.rpt
  cgra_tile                     32409    30771     1495    143   4.613%    10370
  cgra_top, own cells           16580    16073        7    500   0.042%     5305
  design, 16 tiles and top     535124   508409    23927   2788   4.471%   171239
  VT PASS: SLVT at most 32% of cells at every level
  FLOORPLAN TOP CHECK PASSED
  FLOORPLAN CHECK PASSED

Flat timing's figures equal those of the same top in the kept folder
(top-route-fifth): hold at FF across the hierarchy is +4.7 ps, on a stream
input port path, and the worst path into a tile pin now has +8.6 ps flat.
The ``flat_timing`` row is taken out of ``signoff/pending``, which is empty
again.

Release runs
------------

``make release`` ran ``signoff run --release -j 7`` at both levels side by
side on the same build, from commit ``039f62c`` (the clean build's inputs
and the record just written). ``signoff/pending`` then still held the
project's own ``flat_timing`` row, a key that ``signoff`` does not judge; it
was removed at ``47e9296`` once the flat check above had passed. Both runs
compare every recorded figure with ``runs/signoff.csv``::

  PASS  drc          3 of 3 items passed, 1962 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 5399 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cgra_top: 31 passed; not applicable: frozen, antenna, rebuilt
  release: both levels pass the release bars

The top's release run took 92 min, most of it DRC on the same 383 windows.
The release runs' figures (83 at the tile, 91 at the top, in each
``report.json``) equal those of the recording runs, all but the RTL
simulation's run time, so every figure that the README takes from the
recording runs stands for the release runs too.

Hand-off views
--------------

``make handoff`` at ``47e9296`` collected the 15 views from this build in
8 min (four SDC files written back on the final databases, the rest
copied)::

  Collected by make handoff on 2026-12-27 00:53 UTC from commit 47e9296 (clean).
  Open sign-off items at collection (signoff/pending)
    none
  cgra_tile/cgra_tile.lef      sha256 1d006562f21175cce9b018d1ab8ce2efca0bb32f5e266fcff050969478f4af4c
  cgra_tile/cgra_tile_ss.lib   sha256 e1fbe43f739c16fc34898c6a3078a595f5b30fd962e2df25180d4617a8e6c8b6
  cgra_tile/cgra_tile_tt.lib   sha256 1aa6cce96c42bb94809b500c979ce923f628f08d1fc873a032d2b27450c0e963
  cgra_tile/cgra_tile_ff.lib   sha256 9565082cb5e429cc96d131a237edc5e1453e7cdcca205269c73d554fadd70c0f
  cgra_tile/cgra_tile.v        sha256 5d55b266e3a7a8cd9d5620c469e4c4daedb9ec8b0112e448c95621dd65bfa66d
  cgra_top/cgra_top.lef        sha256 655a2c9a1e569f11778a90f6d9103ec00f32826900ae01f7744ce6864145fd19
  cgra_top/cgra_top.v          sha256 45914e2bef21534a5946fff59121d13a20a2efb87bbad0585347944d7eb74dd8

The GDS and SPEF digests are in the manifest; the GDS carries a time stamp
in its header and the SPEF in its ``*DATE`` line, so those two digests
change with every build.

What this run leaves out
------------------------

- The clean build spans three commits: ``3d41e8c`` for the tile and the
  top's stages through ``6_place``, ``5720927`` (the Makefile alone) and
  ``8315de8`` (the top's ``9_eco`` script alone). make reran exactly the
  stages whose inputs changed. Each stamp hashes its stage's inputs and the
  stages repeat exactly at fixed thread counts, so a run at ``8315de8``
  alone is expected to give the same result, but no such run was made.
- The top's DRC ran the deck on 383 of the die's 1,911 windows, as
  ``signoff`` draws them.
- The top is timed by the tile's Liberty view in its sign-off; flat timing
  checks the same paths with the tile's netlist and SPEF.
