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
     - every slack non-negative, every net fully annotated
     - a missing tile SPEF, and the negative slack of a placed top without its
       clock tree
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
valid registers and the enable of its clock gate. A net that crosses a tile
pin is split between the two SPEF files, and OpenSTA annotates only the top's
part, so the check also fails while any driver is partly annotated.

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
