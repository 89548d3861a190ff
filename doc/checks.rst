Own checks
==========

The ``signoff`` command judges function, equivalence, crossings, timing of each
level by itself, layout, power and the decks. The scripts below cover what it
leaves to the project: scan shift, the four-state state after reset, timing
across the hierarchy, the threshold-voltage mix, the floorplan rules and clock
skew. Each is a make target that prints its figures, exits non-zero on a miss
or on an input it cannot read, and has been seen to fail on a bad input.
``make signoff`` runs all of them after the sign-off runs.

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
     - tile places, channel widths, the notch, link pin pairs, and the tile's
       utilization and aspect
     - channels at most 12 um, tiles R0 on their grid, 52% starting
       utilization, aspect within 1.2:1
     - a top database with tile (1,2) moved east by one site
   * - ``tile-check-floorplan``
     - the tile's utilization, aspect, pin sides, routing layers and scan
       enables (also run in CI on the globally placed tile)
     - as above
     - settings that give 55% utilization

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
     - ``+test=reset_core``, core reset over a register transfer: 28 core
       resets with all four lanes and both streams moving and a register write
       in flight, every fourth one with the array halted.
       ``+test=array``, a core reset in the middle of a whole-array run with
       register-file writes in flight. ``+test=reset_cfg``: 16 register port
       resets over a register write while the streams keep moving, and the run
       fails if the array stops.
     - top-signoff-first (bench and gate-level), bench again at commit
       ``c3df0d8``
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
       start of ``+test=reset_core``
     - as above
   * - The resets at their minimum length from a random start state
     - ``+test=reset_core`` starts with both resets at their minimum length,
       but only after the power-on reset, so not from a random state (see
       below)
     - not covered
   * - The resets in each cycle of a transfer between the clocks
     - ``+test=reset_core``: the core reset asserted in each of 28 core
       cycles from csr_req on (37 ps to 32.2 ns after it rises), at a phase
       that moves by an eighth of a cycle each time, over a register write,
       and at 28 points 487 ps apart, from 1.5 to 14.6 ns, over a read of ID.
       ``+test=reset_cfg`` and ``+test=reset_both``: the register port reset,
       alone or with the core reset, at two points in each of eight cfg_clk
       cycles of a write.
     - as above
   * - No control output unknown after reset
     - ``make check-reset-x``: Icarus, four-state RTL of the top and of a
       lone tile, both resets held for 40 core cycles with every data input
       unknown, then 400 samples of csr_ack, tready, tvalid, tlast, scan_out
       and the tile's link valid bits
     - commit ``c3df0d8`` (and at the RTL freeze); fails on the planted
       fault in top-signoff-first
   * - A scan shift through every chain of the tile, final netlist
     - ``make check-scan-tile``: four chains of 823 and 824 flops
     - final database of tile-drt-clean, again at commit ``c3df0d8``
   * - A scan shift through every chain of the top, final netlists
     - ``make check-scan-top``: nine chains, 6,961 to 6,968 flops on the core
       chains and 87 on chain 8
     - final database of top-route-second

Both scan checks write their netlists from the final databases with
write_verilog, without taps, decaps and fill, as the final stages do.

These parts are not covered, or only in part:

- No reset of the minimum length acts on a random start state. The only reset
  that meets the simulator's random state is the power-on reset, which holds
  both pins for 16 core cycles (about 19 ns). The reset of minimum length at
  the start of ``+test=reset_core`` follows it, so it starts from the reset
  state with 20 cycles of stream input that the disabled lanes ignore. Neither
  reset alone is applied to a random state.
- The pulses of ``+test=reset_core``, ``reset_cfg`` and ``reset_both`` last
  16.0 to 16.4 ns, because the release is moved clear of both clocks' edges.
  Some of them span one cfg_clk edge more than the minimum.
- With both resets together, the 16 points sit at two phases of each cfg_clk
  cycle, so they meet at most 16 of the about 27 core_clk cycles of the write,
  not each of them.
- The core reset's sweep over a write ends 32.2 ns after csr_req. Whether that
  reaches the last cycle of the handshake's return, when the cfg side sees the
  core's acknowledge flag fall, has not been measured.
- ``check-reset-x`` runs on the RTL only, with both resets together and held
  well past their minimum. It does not apply either reset alone.
- ``check-scan-top`` runs in Verilator, which is two-state, so it shows the
  chains' order and length but cannot show an unknown value.
