tile-views-corners: release 1.1's tile views at the other corners and checks
============================================================================

Flat timing compares the ECO tile's Liberty views with the flat design in
setup at SS and hold at FF only (flat-timing-relu). Each view holds one
clock-to-output table per arc, the latest arrival in the SS and TT views and
the earliest in the FF view, so a view used for the other check was expected
to be optimistic on paths that leave a tile. This run measures it with
``make relu-tile-model-corners`` on the ECO build of signoff-relu-first
(database, netlists, SPEF and views of ``build/relu``), on four cores.

The target times the same six classes of paths across tile pins as
``make check-flat-timing``, with the same procedures, in four more cases:
hold at SS, setup at FF, and setup and hold at TT. Each view is timed at its
own corner and each corner in its own session, model first (under a minute
each), then flat (10.3 to 10.6 min and 7.9 GB each).

Results
-------

Worst slack of each class, model minus flat (positive is optimistic)::

  corner check tile pin class     model ps   flat ps model-flat
  ss     hold  link_hop               98.8      84.4      +14.4  optimistic
  ss     hold  inbound_to_tile        63.9      66.1       -2.2
  ss     hold  tile_to_outbound       83.7      66.1      +17.6  optimistic
  ss     hold  stall                 127.0     129.1       -2.1
  ss     hold  swap                  122.3     124.5       -2.2
  ss     hold  configuration          97.7      99.8       -2.1
  ff     setup link_hop              881.7     874.2       +7.5  optimistic
  ff     setup inbound_to_tile       942.7     944.0       -1.3
  ff     setup tile_to_outbound      923.6     912.6      +11.0  optimistic
  ff     setup stall                 849.8     850.9       -1.1
  ff     setup swap                  843.7     844.8       -1.1
  ff     setup configuration         808.5     809.7       -1.2
  tt     setup link_hop              796.9     799.4       -2.5
  tt     setup inbound_to_tile       874.9     875.8       -0.9
  tt     setup tile_to_outbound      859.9     862.1       -2.2
  tt     setup stall                 775.8     776.5       -0.7
  tt     setup swap                  762.8     763.5       -0.7
  tt     setup configuration         730.9     731.7       -0.8
  tt     hold  link_hop               55.8      46.3       +9.5  optimistic
  tt     hold  inbound_to_tile        33.1      35.0       -1.9
  tt     hold  tile_to_outbound       53.0      40.5      +12.5  optimistic
  tt     hold  stall                  79.9      82.0       -2.1
  tt     hold  swap                   71.2      73.3       -2.1
  tt     hold  configuration          54.9      57.0       -2.1

Only the two classes that leave a tile through a link output are optimistic,
and only where a view serves the check it was not written for. On the worst
SS hold path into an outbound adapter the data arrives at 703.0 ps in the
model and 685.4 ps flat, the 17.6 ps being the SS view's latest
clock-to-output. The classes that end in a tile read 0.7 to 2.5 ps
pessimistic in every case. The TT view is not optimistic for setup. Flat
slack is positive in every case, at least 66.1 ps in hold at SS and 40.5 ps
at TT.

The earlier estimate (about 16 ps in hold at SS and 8 ps in setup at FF) was
low in setup by 3 ps. The integration notes now give the measured figures as
the margin an SoC must add on paths from the tile's link outputs if it signs
these checks with the views.

Failures seen
-------------

- A missing view (``RELU_TILE_VIEW`` pointed at an empty folder) stops the
  target at once with ``FAIL: tile model corners input ... is missing``.
- A TT view whose cell was renamed links the tiles as black boxes; the model
  session prints ``FAIL: cgra_tile is not linked from its Liberty view`` and
  the target fails before any flat session.

The table's own failures (an unparsed line, a missing class figure) were not
provoked separately. The comparison covers the worst path of each class, not
every path.
