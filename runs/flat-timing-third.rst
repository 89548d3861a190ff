flat-timing-third: port budgets of the flat session, and the tile model against flat timing
===========================================================================================

``make check-flat-timing`` on the same inputs as flat-timing-second: the top's
final netlist and SPEF of top-eco-first and the tile's final netlist and SPEF
of tile-trim-first in all 16 instances, with the tile's Liberty views of
tile-trim-first for the comparison. The inputs were copied to
``build/flat_inputs_r3`` and named on the command line::

  make check-flat-timing TOP_NETLIST=build/flat_inputs_r3/10_final.v \
    TOP_SPEF=build/flat_inputs_r3/10_final.spef \
    TILE_NETLIST=build/flat_inputs_r3/11_final.v \
    TILE_SPEF=build/flat_inputs_r3/11_final.spef \
    TILE_SS_LIB=build/flat_inputs_r3/abstract/cgra_tile_ss.lib \
    TILE_FF_LIB=build/flat_inputs_r3/abstract/cgra_tile_ff.lib \
    TIMING_CPUS=13-14 FLAT_TIMING_OUT=build/flat_inputs_r3/run_third

It took 35.9 minutes on two cores: the flat SS session 23.2 minutes at 8.8 GB,
the flat FF session 12.1 minutes at 7.7 GB, and the two sessions on the top
with the tile's Liberty views about 30 seconds each at 0.5 GB.

Hold miss at FF
---------------

flat-timing-second failed hold at FF on a path that lies wholly in the top::

  hold WNS -5.0 ps, TNS -114.6 ps
  hold worst path from axis_in2_tdata[9] to gen_in[2].u_in_adapter.entry_data[137]$_DFF_P_/D

The top's own sign-off run (top-signoff-second) times the same path at
+5.3 ps. We took the path apart in both views on the same netlist and SPEF. The
sign-off SPEF differs from the flow's only in its date line.

.. list-table::
   :header-rows: 1

   * - Item
     - Top sign-off
     - Top with tile Liberty
     - Flat, flat-timing-second
   * - Reference register of the input delay
     - ``u_sequencer.swap_count[22]``
     - ``u_dist_hub.cfg_we_out[8]``
     - ``u_tile_x1_y3/u_regfile/g_entry[3].g_stored.entry[2]``
   * - Mean arrival it stands for
     - 390.5 ps
     - 389.6 ps
     - 378.8 ps
   * - Early clock arrival at the reference (launch)
     - 363.3 ps, timed on the top with the tile model
     - 363.2 ps
     - 353.0 ps
   * - Port to D (7 hold buffers and the input buffer, input net 0.88 fF)
     - not reported
     - 89.6 ps
     - 89.6 ps
   * - Late clock arrival at the capture register
     - not reported
     - 433.2 ps
     - 433.1 ps
   * - Uncertainty and hold time
     - not reported
     - 10 ps, 4.5 ps
     - 10 ps, 4.4 ps
   * - Slack
     - +5.3 ps
     - +5.2 ps
     - -5.0 ps

The derates (0.95 and 1.05) come from the same SDC in every session, and the
FF libraries are the kit's. Sign-off reads its own copies of the sequential
libraries, in which the clock gate's falling output arc has no ``when``
condition. That arc is not on this path. Every figure but the launch agrees
within 0.1 ps, and the launch accounts for the whole 10.2 ps.

Cause
-----

The SDC counts each port budget from the register nearest the mean clock
arrival, which the sign-off helper measures over every register the session
can see. Sign-off reads the top with the tiles as macros and skips them, so its
mean is that of the top's own 3,035 core_clk registers. The flat session sees
55,803 registers, 52,768 of them inside the tiles, and the mean over all of
them is 11.7 ps earlier at FF (378.8 against 390.5 ps). The reference then
fell on a register-file entry of tile (1,3), whose early arrival is 10.2 ps
before the top's reference, so every input's minimum delay started 10.2 ps
early. The flat figure was a different budget
from the specification's as sign-off applies it, not a miss in the design.

Fix
---

``scripts/flat_design.tcl`` now drops every register inside a tile from the
helper's measurement, as soon as the SDC has sourced the helper, and reports
both means and the chosen reference::

  note: core_clk mean arrival 390.5 ps over 3035 registers of the top, 378.8 ps over all 55803
  note: port budgets of core_clk count from u_sequencer.swap_count[22]$_SDFF_PP0_/CLK

That is the register that sign-off chose. The check fails when the
measurement was not filtered or when a reference lies in a tile. Both were
tried once on the top with the tile model: an SDC without the helper gave
``FAIL: the port budgets were not measured over the top's registers``, and a
filter that took every register gave ``no register of the top is clocked by
core_clk``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-timing-second
     - this run
   * - Hold WNS at FF
     - -5.0 ps (TNS -114.6 ps)
     - +3.3 ps (TNS 0)
   * - Worst hold path
     - ``axis_in2_tdata[9]`` into inbound adapter 2
     - inbound adapter 0 into the scan input of ``u_out_adapter0.packet_count[0]``
   * - ``axis_in2_tdata[9]`` into ``entry_data[137]``
     - -5.0 ps
     - +5.3 ps
   * - Setup WNS at SS
     - +21.9 ps
     - +21.9 ps
   * - Register-file ports at SS
     - read +25.2 ps, write +160.2 ps at worst
     - unchanged
   * - Verdict
     - FAIL
     - PASS

The figure for ``axis_in2_tdata[9]`` comes from one more FF session with the
same design script (10.8 minutes, 7.7 GB), which also found this path still
the worst stream input. Hold now agrees with top-signoff-second (+3.3 ps on
the same endpoint), so the flat_timing row in ``signoff/pending`` can go.

Tile model against flat timing
------------------------------

The check also times six classes of paths across tile pins, the same searches
in the flat sessions and on the top with the tile's Liberty view and the top's
SPEF, as the top's own flow sees them (``tile_model.rpt``). The figures are the
worst slack of each class over the 16 tiles, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Model
     - Flat
     - Model minus flat
   * - link hop into the neighbour tile
     - setup
     - 687.4 ps
     - 672.7 ps
     - +14.7 ps
   * - inbound adapter into a tile
     - setup
     - 765.8 ps
     - 747.7 ps
     - +18.1 ps
   * - tile into an outbound adapter
     - setup
     - 785.1 ps
     - 780.2 ps
     - +4.9 ps
   * - stall
     - setup
     - 632.9 ps
     - 619.7 ps
     - +13.2 ps
   * - swap
     - setup
     - 621.8 ps
     - 596.5 ps
     - +25.3 ps
   * - configuration
     - setup
     - 577.7 ps
     - 556.5 ps
     - +21.2 ps
   * - link hop into the neighbour tile
     - hold
     - 49.0 ps
     - 29.0 ps
     - +20.0 ps
   * - inbound adapter into a tile
     - hold
     - 30.4 ps
     - 15.4 ps
     - +15.0 ps
   * - tile into an outbound adapter
     - hold
     - 13.9 ps
     - 6.0 ps
     - +7.9 ps
   * - stall
     - hold
     - 84.0 ps
     - 74.6 ps
     - +9.4 ps
   * - swap
     - hold
     - 69.0 ps
     - 60.3 ps
     - +8.7 ps
   * - configuration
     - hold
     - 61.5 ps
     - 50.8 ps
     - +10.7 ps

A link hop is searched through the receiving pins and kept when it starts in a
tile. The first run searched through both the sending and the receiving pins,
which lie on one net when flat. It found no setup path that way and failed on
its own table (``FAIL: no flat figure for link_hop setup``). The figures above
are from the second run.

The model is optimistic in every class. We took the two largest gaps apart
along their paths:

- swap setup, +25.3 ps. The data reaches the tile pin 0.4 ps later flat, and
  the top's tree reaches the tile's clock buffer 2.7 ps earlier. The other
  22.2 ps lie inside the tile, between its setup constraint of -59.9 ps at
  the pin and the flat path (143.3 ps from the pin to ``swap_reg``, 202.7 ps
  of clock inside the tile).
- link hop hold, +20.0 ps. The receiving tile accounts for 14.7 ps and the
  launch inside the sending tile for 5.4 ps, while the top's tree nets to
  -0.1 ps.

Most of the receiving tile's share matches the on-chip variation that the
model leaves out. 5% of the tile's own
clock and data paths behind the pin comes to 17.5 ps for the swap and 12.2 ps
for the link hop. The swap pin's constraint of -59.9 ps is close to what
those paths give without derates (-57.8 ps) and far from what they give with
them (-40.3 ps). The SDC's derates act on delay arcs only, not on a model's
setup and hold constraints, so in the model the tile's internal paths escape
the 5% OCV. The remaining 4.7 and 2.5 ps were not traced further.

Every flat slack is positive, and the largest hold gap (20.0 ps on link hops)
stays inside the 25 ps that the top's hold repair keeps on paths across tile
pins. It is larger than the 12 ps that the plan gives for it (Medlar-CGRA
plan, Clocking).

Not checked
-----------

- The sessions on the top with the tile model count the 16 tile instances as
  registers in the port-budget mean (389.6 ps against sign-off's 390.5 ps).
  That moves only port paths, and no class above has one.
- The classes take the worst path over all 16 tiles, so a gap is the
  difference between two worst paths. They run through the same pins in
  every hold class but stall and in the setup of link hops, outbound adapters
  and swap. For inbound adapters, stall and configuration at SS, the two
  views pick different tiles.
- The model-side figures rest on the tile's Liberty views of tile-trim-first.
  A new tile build needs this comparison run again.
