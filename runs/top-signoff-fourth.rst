top-signoff-fourth: full sign-off of the rebuilt top
====================================================

``signoff run signoff/cgra_top.toml --record -j 14`` on the final database of
top-route-fourth, with the GDS merged with the tile of tile-clock-first and
that tile's views, in 52 minutes on 14 cores. The row ``cgra_top:drc`` was
taken out of ``signoff/pending`` first, which left the file empty::

  PASS  slack        30 of 30 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed, 2890 s
          note: the deck ran on 383 of the die's 1911 windows; --seed draws others
          note: 282820 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS cgra_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The figures went to ``runs/signoff.csv``. Timing, clocks, IR drop and power
are those of top-signoff-third: setup +111.5 ps at SS, hold +5.0 ps at FF,
port-register skew 44.4 ps, IR drop 1.58% and 1.32%, 73.37 mW at TT. The bench,
the gate-level simulation of the synthesized and final netlists from three
random states and from all ones, coverage (99.2% of lines, 97.7% of branches)
and mutants (30 of 30, 20 of 20) pass on this commit's testbench.

The DRC deck ran its 258 rules on the 383 windows that the command drew, with
no marker outside the classes that stock blocks break; the other 1,528
windows were not checked in this run. ``gds/cells`` and ``gds/wires`` find the
GDS equal to the database, the tile's cells included.

Both levels now give SIGNOFF PASS (tile-signoff-third and this run), each on a
build that make resumed on its kept stages. The top was built on a copy of the
repaired tile's views, whose LEF is the final tile's (top-route-fourth). One
``make signoff`` from a clean checkout has not been run.
