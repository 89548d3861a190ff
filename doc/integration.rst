Medlar-CGRA integration notes
=============================

``cgra_top`` is the SoC's array block. It holds 16 instances of the hardened
tile ``cgra_tile`` in an L, with the register port, the context sequencer and
six 64-bit AXI4-Stream adapters in the channels between them. It is built on
ASAP7 for core_clk at 850 MHz and cfg_clk at 250 MHz. The feature-map buffer
partition sits in the notch of the L and is not part of the block. Ports,
registers and cycle behaviour are given in *Medlar-CGRA interface*, and the
derivations behind the figures below in *Medlar-CGRA plan*.

Release 1.1 adds the shifter's RELU field (*Medlar-CGRA interface*, "Shifter")
as an ECO on release 1.0's routed tile. It also repairs the top's stream
adapters, sequencer and register port (*Medlar-CGRA interface*, Context
sequencer, Inbound adapters, Outbound adapters and Core reset), so its top is
a new run of the released top flow on the patched RTL, timed on the new tile's
views. The tile's pins, outline, LEF and floorplan are those of release 1.0,
and the top is built by the same floorplan and pin scripts, so its LEF is
release 1.0's too. Among the repairs is a lane's readiness for a swap when
its packet runs past its context (*Medlar-CGRA interface*, Inbound adapters).
Figures of release 1.1 come from run signoff-swap-clean, the build of commit
``13267f0`` that signs it off, and from tile-relu-first for the tile's ECO.
Figures of release 1.0 come from run signoff-clean-first, the clean ``make
signoff`` that release 1.0 rests on, unless a row or paragraph names another
run. Release 1.0 has the same faults of the top and is not for use.

Views
-----

``make handoff`` collects the views into ``build/handoff`` with a manifest
that gives, for each file, what wrote it, its size and its SHA-256.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - cgra_tile
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for func and
       shift
   * - cgra_top
     - GDS, LEF, netlist, SPEF, SDC for func and shift

In release 1.1 the tile's GDS, netlist, SPEF and Liberty views are new, and
so are the top's GDS, netlist, SPEF and SDC. The top's LEF is release 1.0's. The tile's Liberty views are also
written in a new way, so that no class of path across its pins reads better
than flat timing (see "Open items").

The kit has one set of extraction rules, so each level has one SPEF, which
serves all three corners. The SDC files are the committed constraints as read
on the final database and written back by OpenROAD. Their port delays name the
register nearest the mean clock arrival as reference pin, and their times are
in ps. The top's netlist instantiates the tile, which is timed either by its
Liberty views or by its own netlist and SPEF in every instance.

Outline
-------

The die is the bounding box of the L, 386.748 x 488.160 um with its origin at
the south-west corner. The notch is its north-east corner from
(199.368, 298.080) um to the die's corner, 187.380 x 190.080 um. Inside the
box the notch holds a placement blockage and an obstruction on every routing
and cut layer, and no cell or wire of the block.

The LEF gives the bounding box as the macro's size. Its obstructions cover
only the L, so the notch is free for the buffer partition, and its supply pins
carry the M9 straps where the bumps are to land.

Tiles sit on a pitch of 96.660 x 97.200 um, all R0, with channels of 11.988 um
between columns and 10.800 um between rows. Routing uses M2 to M7. M8 and M9
carry only the power mesh.

Pins
----

The six stream ports sit on the notch's two inner edges, in front of the
adapters that serve them. Each port has 67 pins: tdata[0] to tdata[63], then
tvalid, tlast and tready, at a pitch of 0.384 um. Bits run west to east on the
south edge and south to north on the west edge. Each pin is a 0.024 x 0.240 um
rectangle that ends on the notch edge.

.. list-table:: Stream ports on the notch edges
   :header-rows: 1

   * - Port
     - Notch edge
     - Layer
     - Span along the edge (um)
     - Link it serves
   * - axis_in0
     - south, y = 298.080
     - M5
     - x 229.020 to 254.364
     - north link input of tile (2,2)
   * - axis_out0
     - south, y = 298.080
     - M5
     - x 277.356 to 302.700
     - north link outputs of tiles (2,2) and (3,2)
   * - axis_in1
     - south, y = 298.080
     - M5
     - x 325.692 to 351.036
     - north link input of tile (3,2)
   * - axis_in2
     - west, x = 199.368
     - M4
     - y 328.572 to 353.916
     - east link input of tile (1,3)
   * - axis_out1
     - west, x = 199.368
     - M4
     - y 377.196 to 402.540
     - east link outputs of tiles (1,3) and (1,4)
   * - axis_in3
     - west, x = 199.368
     - M4
     - y 425.772 to 451.116
     - east link input of tile (1,4)

The register port, both clocks, both resets and the test pins are on the die's
south edge on M5, between x = 148.572 and 238.044 um, at the foot of the
channel between tile columns 1 and 2. The pin placer orders them within that
span.

.. list-table:: South edge pins
   :header-rows: 1

   * - Pins
     - Count
     - Span in x (um)
   * - core_clk
     - 1
     - 150.492
   * - cfg_clk
     - 1
     - 175.068
   * - core_rst_n, cfg_rst_n
     - 2
     - 202.716, 193.500
   * - csr_req, csr_we, csr_ack
     - 3
     - 185.820, 201.564, 192.732
   * - csr_addr[15:0]
     - 16
     - 188.124 to 210.012
   * - csr_wdata[31:0]
     - 32
     - 175.452 to 210.780
   * - csr_rdata[31:0]
     - 32
     - 179.292 to 211.164
   * - test_mode, scan_en
     - 2
     - 207.708, 150.876
   * - scan_in[8:0]
     - 9
     - 148.572 to 238.044
   * - scan_out[8:0]
     - 9
     - 183.516 to 211.548

Buffer partition ports
----------------------

The stream ports are timed against a neighbor that abuts the notch edge. The
top gives each port an input and an output delay of 420 ps on core_clk, and a
minimum of 0, counted from the mean clock arrival at the top's own registers
(*Medlar-CGRA plan*, Top, Port budgets). The register port gets 2.2 ns on
cfg_clk, because the control fabric that drives it is across the die.

.. list-table:: Port budgets, func mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max and min
     - Inside the top
     - Drive and load assumed
   * - axis_in<k>_tdata, _tvalid, _tlast, axis_out<k>_tready
     - core_clk
     - 420 ps, 0 ps
     - 1,176 - 420 - 35 = 721 ps
     - BUFx4_ASAP7_75t_R
   * - axis_in<k>_tready, axis_out<k>_tdata, _tvalid, _tlast
     - core_clk
     - 420 ps, 0 ps
     - 721 ps
     - 5 fF
   * - csr_req, csr_we, csr_addr, csr_wdata
     - cfg_clk
     - 2.2 ns, 0 ns
     - 4,000 - 2,200 - 120 = 1,680 ps
     - BUFx4_ASAP7_75t_R
   * - csr_ack, csr_rdata
     - cfg_clk
     - 2.2 ns, 0 ns
     - 1,680 ps
     - 10 fF

The buffer partition must provide:

- every stream input launched from a register on core_clk, so that it
  settles within 420 ps of the edge and changes no earlier than the edge
  itself, both taken at the top's mean clock arrival
- a register for every stream output, whose wire, setup and clock skew
  together fit in 420 ps, with its hold met at 0 ps
- its core_clk balanced to the mean arrival at the top's registers, because
  both budgets count from it (see Clocks)
- drivers at least as strong as BUFx4_ASAP7_75t_R, and at most 5 fF on each
  of the block's stream outputs, pin and wire together

It may expect:

- each stream input to go straight into the FIFO of the adapter beside its
  pins, and each output to come from a register, with tready and tvalid gated
  only by the core reset
- tready and tvalid to change only at a core_clk edge, also into and out of a
  reset
- the buffering of *Medlar-CGRA plan*, Stream buffers: with D_IN = 4 beats, a
  freed beat slot may take up to six cycles to refill without a stall
- a stall, not a lost word, when it pauses between packets: a lane that
  reaches its packet's end before a swap step holds that swap until it has six
  words of its next packet or that packet's tlast beat, and one whose next
  packet never comes holds the swap until software disables the lane. A lane
  still inside its packet at the swap step, as when a packet runs a few words
  past its context, never holds the swap (*Medlar-CGRA interface*, Inbound
  adapters)

The control fabric's side of the register port is alike: its inputs are
registered at the south edge in the cfg side of the port, and csr_ack and
csr_rdata come from registers there. The fabric must launch within 2.2 ns and
capture with 2.2 ns of route and setup on cfg_clk, counted from the mean
arrival at the top's cfg_clk registers.

In shift mode every port gets 4.0 ns of the 10 ns period.

Power
-----

The tile has M1 and M2 rails, M5 and M6 straps and its supply pins on M6. The
top lands M7 straps on the tiles' M6 pins and on its own rails in the
channels, and adds a mesh of M8 straps running east-west and M9 straps running
north-south. On each layer a VDD and a VSS strap, 1.6 um wide with 1.6 um
between them, repeat every 25 um. The SoC is to feed M9 at bumps, which we
take on a 50 um pitch for analysis, one of each supply every 50 um along a
strap. There is no other supply and no level shifter. The supply is 0.63 V at
SS, 0.70 V at TT and 0.77 V at FF.

Static IR drop is held within 3% of the supply on each rail, from M9 down to
the cells. The budget is split between the levels, because their drops add,
with 1% in the tile and 2% in the top (7 mV and 14 mV at 0.70 V).

.. list-table:: Static IR drop at TT, throughput workload (release 1.1: signoff-swap-clean)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Supplies in the analysis
   * - cgra_tile
     - 1%
     - 0.19%
     - 0.18%
     - ideal at the tile's M6 pins
   * - cgra_top
     - 2%
     - 1.66%
     - 1.35%
     - bumps on a 50 um grid of each supply on M9, tiles drawing 4.32 mW each

The top's figure counts the 16 tiles' current through the top's grid, each
tile drawing the power of its own sign-off run, and takes its sources at the
bumps that the SoC is to place, generated from the top's DEF on a 50 um grid
of each supply. The sums are 1.85% on VDD and 1.54% on VSS, against 3%.
Release 1.0's top read 1.57% and 1.46% (signoff-clean-first).

Power at TT with the activity of the throughput workload (the ``workload``
run of the testbench, core_clk at 1.176 ns):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (signoff-swap-clean)
     - Release 1.0 (signoff-clean-first)
   * - one tile
     - 4.32 mW
     - 4.31 mW (leakage 0.07 mW, clock network 1.17 mW)
   * - the top's own cells
     - 4.35 mW
     - 4.35 mW (leakage 0.03 mW, clock network 2.57 mW)
   * - array, 16 tiles and the top
     - 73.40 mW
     - 73.37 mW

The array's figure takes every tile at the power of the tile's own run, which
drives one tile with its share of the workload.

Clocks
------

core_clk (1.176 ns) drives the 16 tiles, the adapters, the sequencer, the
loader and the core side of the register port. cfg_clk (4.0 ns) drives only
the cfg side of the register port. Both enter on the south edge. The top
builds a balanced tree from its core_clk pin to the 16 tile clock pins and
balances its own registers to the tiles' insertion delay, so that a path
between the top and a tile sees the same skew as a hop between tiles.

.. list-table:: Insertion delay from the top's clock pins
   :header-rows: 1

   * - Clock and sinks
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - core_clk, mean over the top's 2,120 port registers
     - 610.1
     - 470.3
     - 391.7
     - signoff-swap-clean
   * - cfg_clk, mean over the top's 86 port registers
     - 107.6
     - 79.0
     - 63.2
     - signoff-swap-clean
   * - core_clk, the 16 tile clock pins
     - 365.0 to 427.7
     -
     -
     - ``make relu-check-clock-skew`` in signoff-swap-clean
   * - core_clk, the top's own registers
     - 620.1 to 687.9
     -
     -
     - ``make relu-check-clock-skew`` in signoff-swap-clean
   * - core_clk, every tile register, flat
     - 567.1 to 745.8
     -
     -
     - ``make relu-check-clock-skew`` in signoff-swap-clean

The sign-off means are taken midway between the early and late arrival at each
register, and the port budgets count from them. The ``check-clock-skew`` rows
are late arrivals with the 5% derate.

The two clocks are asynchronous. They meet only in the register port, which
crosses by a four-phase handshake with a two-flop synchronizer on each flag,
while address, data and read data stay in their registers (*Medlar-CGRA
interface*, Register port). The block's SDC bounds every path between the
clocks to one core_clk period, without clock latency and without a hold check.
SoC timing must keep those exceptions and must not time the clocks as related.

core_clk's period must be at least 1.176 ns and at most half of cfg_clk's, and
cfg_clk's period at least 4.0 ns. The register port's behaviour around each
reset holds only in that range (*Medlar-CGRA plan*, Resets).

Resets
------

core_rst_n and cfg_rst_n are low-active and may be asserted and released at
any time. Each passes a two-flop synchronizer in its own clock domain, for
assertion and release. Both clocks must run while either reset is low. There
is no required order between them.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - Minimum length and sequence
   * - core_rst_n
     - the whole core domain: every tile, the sequencer, the loader, the
       adapters with their FIFOs, and the core side of the register port
     - *Medlar-CGRA interface*, Core reset, derived in *Medlar-CGRA plan*,
       Resets
   * - cfg_rst_n
     - the cfg side of the register port alone, while the array runs on
     - *Medlar-CGRA interface*, Register port reset, derived in
       *Medlar-CGRA plan*, Resets

The ports' behaviour during and right after each reset (tready, tvalid and
csr_ack held low, a request met by either reset, the first access after the
release) is given in those sections and in *Medlar-CGRA interface*,
Collisions and ordering. After a core reset no context runs and every lane and
stream is disabled, so the array stays stalled until software has written
CTRL, loaded a context and committed it (*Medlar-CGRA interface*, Context
sequencer).

With test_mode high the synchronizers are bypassed and both reset pins act
directly. In functional operation test_mode and scan_en must be held low.

Scan
----

Every flop is on a scan chain except the reset synchronizers. The block has
nine chains, and no chain mixes clocks. Chains 0 to 7 run on core_clk, each
through the four chains of two neighboring tiles and the top's flops nearest
them. Chain 8 holds the cfg_clk flops of the register port. Each tile chain
ends in a lockup latch that is transparent while the clock is low.

.. list-table:: Scan chains (``make relu-check-scan-top`` in signoff-swap-clean)
   :header-rows: 1

   * - Chain
     - Clock
     - Tiles, in the address map's numbering
     - Flops
     - scan_out against scan_in
   * - c = 0 to 6
     - core_clk
     - 2c and 2c + 1
     - 6,980 each
     - true
   * - 7
     - core_clk
     - 14 and 15, at (0,4) and (1,4)
     - 6,975
     - inverted
   * - 8
     - cfg_clk
     -
     - 87
     - inverted

For a shift, hold test_mode and scan_en high and run both clocks at 10 ns (100
MHz). scan_en is also the test enable of every clock gate. The scan flops have
only an inverting output, so a chain with an odd number of inversions returns
its stream inverted, as listed. scan_out[0] to scan_out[7] are gated by
test_mode and stay low in functional operation. scan_out[8] follows the last
flop of chain 8 in every mode. The block is signed off in func and shift mode
only. There is no capture-mode SDC and no pattern set.

Open items
----------

Release 1.1's views gave SIGNOFF PASS at both levels in their ECO
configurations, and every own check passed on them, in one call of ``make
signoff`` on a fresh clone of commit ``13267f0`` with an empty build folder
(signoff-swap-clean). The tile reads setup +21.7 ps at SS and hold +5.1 ps at
FF. The top reads setup +99.3 ps at SS and hold +4.2 ps at FF on the ECO
tile's Liberty, hold +10.7 ps at FF across the tile pins, and port-register
skew 32.8 ps at SS. Flat timing reads setup +21.7 ps at SS and hold +4.2 ps
at FF, and the register-file read ports +27.1 ps at worst. The spread of the
16 tile clock pins is 62.6 ps at SS, for which the specification gives no
limit. On that build ``make release`` passed the release bars at both levels, and
``make handoff`` collected the views with a manifest that names commit
``f822b3c`` and no open sign-off item (release-swap-clean). ``make
handoff-1.0`` collects release 1.0's views.

Release 1.0's views: ``make signoff`` from a clean checkout gave
SIGNOFF PASS at both levels and passed every own check, and ``make release``
passed the release bars at both levels on the same build
(signoff-clean-first); ``signoff/pending`` is empty. The tile's sign-off run
reads setup +21.9 ps at SS, hold +5.1 ps at FF and clock slew 42.7 ps at TT;
the top's reads setup +146.4 ps at SS and hold +4.7 ps at FF on the tile's
Liberty view, port-register skew 36.4 ps at SS. Flat timing, with the tile's
netlist and SPEF in all 16 instances, reads setup +21.9 ps at SS and hold
+4.7 ps at FF, and gives every register-file port a non-negative setup slack,
the read ports +26.5 ps at worst.

Release 1.0's Liberty view of the tile is optimistic against flat timing in
every class of path across tile pins, by 6.4 to 20.0 ps in hold and 4.4 to
23.9 ps in setup on the worst path of each class (top-route-fifth).
write_timing_model sets the SDC's derates aside, so its setup and hold arcs
carry no on-chip-variation derate, which the top does not add to check arcs
either. Its clock-to-output arcs take the latest arrival for hold too, and it
times the tile from an ideal clock edge with one input slew. The top's last
repair works to 20 ps more hold uncertainty on those pins for that reason.
Where the SoC times the array with release 1.0's view, paths that end in a tile
should keep that margin.

Release 1.1's views are written by ``flow/relu/tile_views.tcl``. Its setup and
hold arcs come from path searches in the tile under the SDC's own derates, as
tables over clock and data transition, the FF view's clock-to-output arcs take
the earliest arrival, each pin carries its range of loads, and setup arcs keep
2.5 ps for the lumped clock pin. On the worst path of each class the views read
0.7 to 2.9 ps worse than flat timing, in setup at SS and in hold at FF, on
the top of release 1.1 (signoff-swap-clean, and the same on the top before
its repairs in flat-timing-relu). The TT view reads 0.7 to 2.5 ps worse than flat timing in
setup at TT. Each view holds one clock-to-output arrival, the latest in the SS
and TT views and the earliest in the FF view, so a view used for the other
check is optimistic on paths that leave a tile through a link output (link
hops and paths into an outbound adapter). Against flat timing, on the worst
path of each class (tile-views-corners):

.. list-table::
   :header-rows: 1

   * - View and check
     - Paths from link outputs
     - Paths into a tile
   * - SS view, hold at SS
     - up to 17.6 ps optimistic
     - 2.1 to 2.2 ps pessimistic
   * - TT view, hold at TT
     - up to 12.5 ps optimistic
     - 1.9 to 2.1 ps pessimistic
   * - FF view, setup at FF
     - up to 11.0 ps optimistic
     - 1.1 to 1.3 ps pessimistic

An SoC that signs these checks with the views should add that much hold or
setup uncertainty on paths from the tile's link outputs. Release 1.1's top
has 21.8 ps of hold at SS and 264.5 ps of setup at FF (signoff-swap-clean),
and flat slack of the top before the repairs was positive in all four cases
(tile-views-corners).
