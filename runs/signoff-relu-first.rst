signoff-relu-first: release 1.1 signed off in its ECO configurations
======================================================================

The RELU ECO was built on the kept build of release 1.0 (tile-relu-first,
top-relu-first) and each level's ECO configuration was then run whole with
``--record``, the tile's first, since the top's levels check reads its report.
The own checks ran on the ECO build with ``make relu-checks``. Scripts of the
build are those of commit ``d31a54f``, and the configurations and bench those
of ``055acbf``. This is not one call of ``make signoff`` from a clean checkout:
the released stages came from the kept build, and the ECO stages and runs were
started one by one.

The tile
--------

``signoff run signoff/cgra_tile_relu.toml --record -j 8`` on cores 0 to 7,
32 minutes beside other runs::

  PASS  equiv        5 of 5 items passed, 196 s
  PASS  slack        30 of 30 items passed, 202 s
  PASS  frozen       4 of 4 items passed, 237 s
  PASS  coverage     3 of 3 items passed, 719 s
  PASS  gatesim      24 of 24 items passed, 1667 s
  PASS  drc          3 of 3 items passed, 1733 s
  PASS  rtl          6 of 6 items passed, 1738 s
  PASS  mutants      9 of 9 items passed, 1934 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS cgra_tile_relu: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Equivalence and the RTL comparison pass against the resynthesized patched RTL
(64 of 9,959 compare points of the RTL comparison rest on random runs, as in
release 1.0). Figures: setup +21.7 ps at SS, hold +5.1 ps at FF, port-register
skew 45.2 ps at SS (limit 58.8), clock slew 43.8 ps at TT, IR 0.186% and
0.184%, 4.32 mW on the workload at TT, lines and branches 100%. The goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - cells_added
     - 32
     - at most 46
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 58
     - at most 324
   * - nets_rerouted
     - 184
     - at most 323

Mutants are drawn from the three modules that the ECO changes
(``[[mutants.keep]]`` holds the others as released, whose own sign-off drew
mutants from them). Without that list the draw met the new logic once, on one
data bit of the result multiplexer, and caught 30 of 30 and 20 of 20. With it,
every mutant in the new logic was caught (the clamp stuck at 1, the active
field stuck at 1, a bit of the result multiplexer), and the run caught 26 of
30 and 19 of 20. The survivors, caught by the cases of the next section:

- ``cgra_tile.sv`` line 142, a select bit of the memory 0 port A write sink
  stuck at 0;
- ``cgra_context.sv`` line 39, one comparator each of the select decoders of
  sinks 12 and 15 stuck at 1;
- ``cgra_context.sv`` line 238, the step term of a group's apply stuck at 1,
  first taken as possibly equivalent;
- ``cgra_context.sv`` line 53, the write enable of shadow word 0x0D's clock
  gate inverted, first taken as not observable from the top.

The top
-------

``signoff run signoff/cgra_top_relu.toml --record -j 10`` on cores 0 to 9,
once the tile's report was written, 64 minutes, 63 of them in DRC::

  PASS  slack        30 of 30 items passed, 101 s
        note: timed by the project's Liberty views as given, not flat: cgra_tile
  PASS  equiv        6 of 6 items passed, 123 s
  PASS  frozen       5 of 5 items passed, 161 s
  PASS  rtl          6 of 6 items passed, 540 s
  PASS  power        4 of 4 items passed, 589 s
        note: each cgra_tile counts with the 4.316 mW of its own run
  PASS  ir           2 of 2 items passed, 833 s
  PASS  lvs          7 of 7 items passed, 999 s
  PASS  mutants      2 of 2 items passed, 1773 s
  PASS  drc          3 of 3 items passed, 3762 s
        note: the deck ran on 383 of the die's 1911 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       1 of 1 items passed, 132 s
  SIGNOFF PASS cgra_top_relu: 31 passed; not applicable: antenna, rebuilt, record

The levels check read the tile's report (``build/signoff/cgra_tile_relu``) and
found it PASS on the same GDS and RTL. Frozen found 0 changes in logic, pins,
pin order, outline and placement, and every ECO goal is 0. Figures on the ECO
tile's views: setup +139.6 ps at SS (a tile's scan_out into the top's chain),
hold +4.7 ps at FF (a stream input, as in release 1.0), hold at SS +20.2 ps,
port-register skew 36.4 ps at SS (limit 58.8), clock slew 39.8 ps at TT, IR
VDD 1.573% and VSS 1.465% (with the tile 1.759% and 1.649% against 3%), array
power 73.40 mW at TT, lines 99.2% and branches 97.7%, mutants 30 of 30 and 20
of 20.

Own checks
----------

``make relu-checks`` on cores 8 to 11 (``build/relu/checks``)::

  XCHECK PASS (core), (cfg), (both): 400 samples, no unknown control output
  SCAN PASS: 4 chains          (tile, chain 3 at 827 flops, inverted)
  SCAN PASS: 9 chains, 7230 shift cycles
  PASS: flat timing            (setup +21.7 ps SS, hold +4.7 ps FF)
  PASS: clock skew figures recorded (16 tile clock pins 37.8 ps at SS)
  VT PASS: SLVT at most 32% of cells at every level (4.679% of 535,636)
  FLOORPLAN TOP CHECK PASSED, FLOORPLAN CHECK PASSED
  relu-checks: every own check passed on the ECO build

Flat timing and the views' comparison are in flat-timing-relu.

Bench cases for the survivors
-----------------------------

Three cases were then added to the RELU run, on tile (2,2) and its
neighbours, each checked word for word against the model: a route set-up and
read-back in which memory 0 port A takes register read port 3 (#0), memory 1
port A takes the shifter (#21) and write port 1 takes the south link (#28),
while tile (3,2) writes its own word 0x0D after (2,2) with other port 1B
settings (#93, which is observable because cfg_addr and cfg_wdata reach every
tile and only cfg_we is per tile), and a swap whose link selects wait through
a stall, with an exact 16-word packet expected (#13, not equivalent: the
mutant applies group 17 at the end of a stall cycle, one step early). Each
case was first run by hand against the mutated netlist with the mutant
selected. A function run of the ECO configuration's checks (lock, design,
bench, coverage, mutants; ``-j 3``, the same draw) on the new bench then gave::

  PASS  bench        15 of 15 items passed, 449 s
  PASS  coverage     3 of 3 items passed, 450 s
  PASS  mutants      9 of 9 items passed, 988 s

with 30 of 30 and 20 of 20 caught, lines and branches 100%, and 33.1 s of
simulation (82.0 us simulated, 1 us more than before). The recording run's
figures in ``runs/signoff.csv`` are those of the bench before these cases.

What this run leaves out
------------------------

- One call of ``make signoff`` from a clean checkout, and ``make release`` on
  release 1.1's configurations, were not run. ``make handoff`` collected
  release 1.1's 15 views and its manifest from this build, with nothing open.
- The tile's recording run predates the survivors' bench cases; a whole run
  on the new bench is left for the one-call build.
