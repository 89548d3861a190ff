Own checks
==========

The ``signoff`` command judges function, equivalence, crossings, timing of each
level by itself, layout, power and the decks. The scripts below cover what it
leaves to the project: scan shift, the four-state state after reset, timing
across the hierarchy, the threshold-voltage mix, the floorplan rules and clock
skew. Each is a make target that prints its figures, exits non-zero on a miss
or on an input it cannot read, and has been seen to fail on a bad input.
``make signoff`` runs all of them on release 1.1's build beside the top's
sign-off run, and ``make signoff-1.0`` on release 1.0's build after it.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Limit
     - Seen to fail on
   * - ``check-reset-x``
     - no control output of the top is unknown after either reset, in Icarus
       with four-state RTL
     - every control output 0 or 1
     - the planted fault ``tests/faults/link_valid_reset.patch`` (a link
       valid register without reset)
   * - ``check-scan-tile``
     - a stream shifted through each of the tile's four chains returns after
       exactly the chain's length, in Icarus on the final netlist
     - length and polarity from the stitching report
     - a tile netlist with one scan input broken
   * - ``check-scan-top``
     - the same through the top's nine chains, with all 16 tile netlists
     - length and polarity from both stitching reports
     - a top database with one flop taken out of chain 3
   * - ``check-flat-timing``
     - setup at SS and hold at FF across the hierarchy, with the tile's final
       netlist and SPEF in all 16 instances, and the worst setup slack at SS of
       each register-file read and write port
     - every slack non-negative, and every driver with a load fully annotated
     - a missing tile SPEF, the negative slack of a placed top without its
       clock tree, and a tile SPEF without two nets, one of them across a tile
       pin
   * - ``check-clock-skew``
     - clock insertion delay at SS in the tile, in the top to the 16 tile clock
       pins, and flat across the tiles
     - none given by the specification, so only a missing input or figure
       fails
     - a missing tile SPEF
   * - ``check-vt-share``
     - SLVT cells in the tile, in the top and in the whole design
     - at most 32% of cells
     - a tile database with one SLVT cell over the limit
   * - ``check-floorplan-top``
     - tile places, channel widths, the notch, link pin pairs, the tile's
       utilization and aspect, and the order and length of every scan chain
     - channels at most 12 um, tiles R0 on their grid, 52% starting
       utilization, aspect within 1.2:1
     - a top database with tile (1,2) moved east by one site, and one with a
       flop taken out of chain 3
   * - ``tile-check-floorplan``
     - the tile's utilization, aspect, pin sides, routing layers and scan
       enables (also run in CI on the globally placed tile)
     - as above
     - settings that give 55% utilization

Release 1.1
-----------

The RELU ECO is checked by the same scripts on its own build, through
``make relu-checks`` (one target per check, ``relu-check-reset-x`` to
``relu-check-floorplan-tile``), with results in ``build/relu/checks``. The
reset check compiles the patched copy of the RTL. The tile's scan check reads
the ECO stage's chain report (``reports/12_eco_stitch.rpt``), since the new
flops lengthen chain 3. The top's scan check reads the ECO top with the ECO
tile, and the chain report of the top's new run on the patched RTL
(``build/relu/cgra_top_base``), which the ECO does not change. Flat
timing and clock skew read the ECO top's netlist and SPEF and the ECO tile's
netlist, SPEF and views. The floorplan checks read the final databases. The
tile's starting utilization is read from the released tile's scan database,
since the ECO starts from the released layout and has no floorplan of its own.
Each check's output folder and the RTL root of the reset check are make
variables (``CHECKS_DIR``), so that the released targets write where they did.
``make relu-checks`` with a missing ECO database was seen to fail each check on
its missing input.

The reset check defines ``SYNTHESIS`` when it compiles, so that it simulates
the logic that synthesis reads. Icarus can't parse the concurrent assertion
that the repairs add on the register port's read data (a property with an
implication), and that assertion is checked by the bench in Verilator.

Scan shift
----------

The final netlists are written from the databases without fill and taps, and
the cells are modelled from the kit's Liberty, with the clock gate modelled in
``tests/cases/icg_model.v``. With test_mode and scan_en high and both clocks at
10 ns, a pseudo-random stream goes into every chain. A chain must return it
after exactly its number of flops, inverted when that number is odd, since the
scan flops have only an inverting output. The lockup latches add no cycle.
The tile check runs in Icarus. The top check runs in Verilator, with the tile
built once as a hierarchical block, because Icarus takes hours for the whole
array. Verilator is two-state, so the top check cannot see an unknown value.

Flat timing
-----------

The top is timed in OpenSTA in one session per corner, as in sign-off, with
the tile's final netlist linked into all 16 instances, the top's SPEF, and the
tile's SPEF read for each instance, under the top's functional constraints.
A register-file read port is timed through the 16 nets that its multiplexer
drives into the crossbar. A write port is timed into its data, address and
valid registers and the enable of its clock gate, and from those registers
into the entries. A net that crosses a tile pin is held in both SPEF files.
OpenSTA joins the two parts at the pin when the top's SPEF is read first, and
once only. The check fails on any driver that is partly annotated, or that has
a load and no parasitics, and then stops before the constraints. Drivers
without a load are listed with the reason.

The SDC counts each port budget from the register nearest the mean clock
arrival, which sign-off measures over the top's own registers, since it sees
the tiles as macros. The flat session therefore leaves every register inside a
tile out of that measurement, and fails if the measurement was not filtered or
the reference lies in a tile. Without the filter the reference moved 10.2 ps
early and read a hold miss at FF that sign-off does not see
(flat-timing-third).

The check also times six classes of paths across tile pins (link hops,
inbound adapter into a tile, tile into an outbound adapter, stall, swap and
configuration), setup at SS and hold at FF, both flat and on the top with the
tile's Liberty view and the top's SPEF, and writes both worst slacks and their
difference to ``tile_model.rpt``. It fails on a missing input, a session that
stops early or a class without a path. No limit is set on the difference.

``make relu-tile-model-corners`` times the same classes on the ECO build in
the four cases that the check leaves out (hold at SS, setup at FF, setup and
hold at TT), each view at its own corner and each corner in its own session.
It is a measurement for the integration notes, so it is not part of
``make relu-checks`` and sets no limit. It fails on a missing input, a session
that stops early or links a tile without its view, an unparsed line or a
missing class figure.

Threshold-voltage mix
---------------------

Cells are counted by their threshold suffix in the final databases of both
levels, without taps, fill and decaps. The whole design counts the top's own
cells and 16 copies of the tile. An unknown cell or block fails the check.

Top floorplan
-------------

The check reads the top's final database. Every tile must be R0, fixed, on its
grid place and on the site, row and track grid. Every channel must be at most
12 um wide, with one width in each direction. The die starts at the origin
with equal margins on opposite edges. The notch must cover the places of tiles
(2,3) to (3,4) with a placement blockage and an obstruction on every routing
and cut layer, and hold no row or cell. Each north and east link pin must face
the matching south or west pin of its neighbour at the same x or y. The tile's
own utilization and aspect are held by ``scripts/check_floorplan.tcl`` on the
tile's final database.

Reset and scan tests
--------------------

The specification asks for the tests below. The reset tests are runs of the
top-level testbench, which compares every port with the reference model in
every cycle and checks the reset windows of *Medlar-CGRA interface*, Clocks and
resets, at every clock edge. ``signoff`` runs them on the RTL (bench) and, as
gate-level simulation, on the synthesized and final netlists from three random
start states and from all ones. The testbench applies each reset for the
minimum length of that section, 16 ns at the nominal clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Requirement
     - Test
     - Last passed
   * - Each reset alone, in mid-traffic
     - ``+test=reset_core``, core reset over a register transfer: 21 core
       resets with all four lanes and both streams moving and a register write
       in flight, every fourth one with the array halted.
       ``+test=array``, a core reset in the middle of a whole-array run with
       register-file writes in flight. ``+test=reset_cfg``: 14 register port
       resets over a register write while the streams keep moving, and the run
       fails if the array stops.
     - bench in the sign-off runs of signoff-clean-first (build of
       commit ``8315de8``)
   * - An access in the first cycle after each reset ends
     - ``+test=reset_core``, first access after a core reset: a register
       request is raised in the first cfg_clk cycle after the release, and the
       lanes offer beats in every cycle, with tready and csr_ack compared with
       the model in each cycle. ``+test=reset_cfg`` and ``+test=reset_both``: a
       request is raised in the first cfg_clk cycle after each release, or is
       held across the reset.
     - as above
   * - The resets at their minimum length, alone and together
     - ``+test=reset_core`` (core alone), ``+test=reset_cfg`` (register port
       alone), ``+test=reset_both`` (both at once), and both at once at the
       start of the other runs. Every pulse lasts exactly 16.000 ns. The fall
       is placed so that neither it nor the release lies within 30 ps of an
       edge of either clock, so the synchronizers and the testbench's edge
       counters never see the pin change in the time step of an edge.
     - as above
   * - The resets at their minimum length from a random start state
     - The first reset of every run meets the start state, with stream beats
       offered at random: in ``+test=reset_core`` the core reset alone, in
       ``+test=reset_cfg`` the register port reset alone and then the core
       reset alone, in the other ten runs both at once. The gate-level runs
       of ``signoff`` start from three random states and from all ones, and
       the RTL run from zeros. Each domain is compared with the model from
       the edge at which its reset has forced the handshake outputs low. After
       the core reset alone, csr_rdata is compared from the first acknowledge
       on, since no reset has cleared it.
     - bench and gate-level in the sign-off runs of signoff-clean-first
   * - The resets in each cycle of a transfer between the clocks
     - ``+test=reset_core`` and ``+test=reset_both``: the core reset, alone or
       with the register port reset, at one point in each core_clk cycle of a
       register write, counted back from the transfer's close to the cycle of
       csr_req, and one cycle after the close (21 points). The close is the
       cfg_clk edge at which the cfg side sees the core's acknowledge flag low
       again, 22 ns after csr_req at the nominal clocks. The point in the
       closing cycle falls 206 ps (core alone) and 106 ps (both) before it.
       ``+test=reset_core`` also puts the core reset at 28 points 487 ps
       apart, from 1.5 to 14.6 ns after csr_req, over a read of ID.
       ``+test=reset_cfg``: the register port reset 113 ps after each edge of
       cfg_clk, from csr_req to 26.1 ns after it (14 points), the nearest one
       1.9 ns before the close. Each sweep fails if no point falls in the last
       cycle before a close or none after one.
     - bench in the sign-off runs of signoff-clean-first
   * - No control output unknown after reset
     - ``make check-reset-x``: Icarus, four-state RTL of the top and of a
       lone tile from an all-unknown state, with every data input unknown.
       Three cases: the core reset alone, the register port reset alone and
       both together, each exactly 16 ns, then 400 samples of csr_ack, tready,
       tvalid, tlast, scan_out and the tile's link valid bits. After the
       register port reset alone the core domain is still unknown, so only
       csr_ack and scan_out are sampled in that case.
     - signoff-clean-first (all three cases); seen to fail at commit
       ``889e5f9``: the planted fault fails the core and both cases, and a
       trial with csr_ack kept through the reset failed the register port
       case
   * - A scan shift through every chain of the tile, final netlist
     - ``make check-scan-tile``: four chains of 823 and 824 flops
     - final database of signoff-clean-first
   * - A scan shift through every chain of the top, final netlists
     - ``make check-scan-top``: nine chains, 6,961 to 6,968 flops on the core
       chains and 87 on chain 8
     - final databases of signoff-clean-first

Both scan checks write their netlists from the final databases with
write_verilog, without taps, decaps and fill, as the final stages do. The cell
models include the RVT cells that the last stages place for hold.

These parts are not covered, or only in part:

- The RTL run starts from zeros, so only the gate-level runs give the first
  reset a random start state, and only at three seeds and all ones.
- The close of a transfer is read from the reference model's cfg side, since
  the design shows its synchronized acknowledge flag at no port. The model's
  csr_ack is compared with the design's in every cycle. The sweeps are sized
  from the longest transfer seen in the run, 22 ns in all three runs at the
  nominal clocks, and were not tried at other clock ratios.
- With the register port reset, csr_ack is checked low from the third cfg_clk
  edge after cfg_rst_n falls. The specification said the second edge until a
  check at that edge failed (``+test=reset_cfg`` at 2342 ns, seed 1): the
  design and the model both give an acknowledge that is already due in the
  cycle that begins at the second edge, since csr_ack is a register that the
  reset clears at the next edge. The specification now states that behaviour
  (*Medlar-CGRA interface*, Register port reset); the RTL is unchanged.
- ``check-reset-x`` runs on the RTL only. It samples control outputs, not
  data, and in the register port case only csr_ack and scan_out.
- ``check-scan-top`` runs in Verilator, which is two-state, so it shows the
  chains' order and length but cannot show an unknown value.
