Medlar-CGRA plan
================

Medlar-CGRA is a coarse-grained reconfigurable array of 16 identical tiles. It
runs the convolution layers of an edge vision SoC that the fixed NPU can't, and
is built on ASAP7 at 850 MHz with no macros. The array is statically scheduled.
Every tile advances one step in each core cycle in which the global stall is
low, and its active context decides what each unit does in that step. The next
context is written into shadow registers while the array runs. One swap makes
it active in every tile with no idle cycle, each tile at its own place in the
data wavefront.

The ports, registers and cycle behaviour of both levels are specified in
*Medlar-CGRA interface* and are not repeated here. These notes derive the sizes
and margins behind that specification and set the floorplan, clocking, power
and test structure. Every figure below is derived from the inputs stated with
it, or is marked as an estimate, or names the run in runs/ that measured it.

Design
------

Each tile contains:

- two MACs, each summing two signed INT8 products into a 32-bit saturating
  accumulator
- two 16-bit ALUs
- a shifter that requantizes an accumulator to INT8 or INT16
- two dual-port 32 x 16 flop memories with an address generator per port
- a register file of RF_DEPTH x 16 bits with six read and three write ports
- one crossbar from 22 sources to 21 sinks, and four registered 16-bit links
  to the grid neighbors

The top contains the 16 tiles, the register port on cfg_clk, the loader, the
context sequencer with the global stall, and four inbound and two outbound
64-bit AXI4-Stream adapters. The adapters face the feature-map buffer
partition, which sits in the notch of the L and is not part of this block.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Planned cells
     - Built as
   * - tile
     - cgra_tile
     - 28,000
     - hardened once, handed on as GDS, LEF and Liberty at each corner
   * - top
     - cgra_top
     - 15,000 of its own, 463,000 in all
     - 16 tile instances u_tile_x<X>_y<Y>, all placed R0

Tile (x, y) counts x = 0 to 3 from the west and y = 0 to 4 from the south. The
places of (2,3), (3,3), (2,4) and (3,4) form the notch.

Clocks, modes and corners
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Clocks
   * - core_clk
     - 1.176 ns (850 MHz)
     - 35 ps
     - 10 ps
     - tiles, adapters, sequencer, loader, core side of the register port
   * - cfg_clk
     - 4.0 ns (250 MHz)
     - 120 ps
     - 10 ps
     - cfg side of the register port, asynchronous to core_clk

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held inputs
   * - func
     - as above
     - scan_en = 0, test_mode = 0
   * - shift
     - both at 10 ns
     - scan_en = 1, test_mode = 1

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply and temperature
     - Used for
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - FF
     - 0.77 V, 0 C
     - setup and hold
   * - TT
     - 0.70 V, 25 C
     - power, static IR drop and clock slew

Every corner carries a 5% derate on cells and nets, early and late. The flow
repairs hold at SS and at FF, because sign-off judges both corners for setup
and for hold.

Throughput
----------

The array sustains 64 INT8 multiply-accumulates per cycle: 16 tiles, two MACs
each, two products per MAC. At 850 MHz that is 54.4 GMAC/s.

The workload that measures it is a 1x1 convolution. Each inbound lane feeds a
tree of tiles (5, 3, 4 and 4 tiles cover the grid), and every MAC of a tree
takes the same activation word, which carries two INT8 channels. Each MAC reads
its own weight word from its own port of data memory 0. With 32 input channels
a sum has 16 terms, so each of the 32 MACs gives one result every 16 cycles,
which the shifter requantizes into one word.

.. list-table::
   :header-rows: 1

   * - Path
     - Words per cycle
     - Rate at 850 MHz
   * - one inbound lane (one 64-bit beat in four cycles)
     - 1
     - 1.7 GB/s
   * - four inbound lanes
     - 4
     - 6.8 GB/s
   * - results of the array (32 words in 16 cycles)
     - 2
     - 3.4 GB/s
   * - one outbound link
     - 0.5
     - 0.85 GB/s
   * - one outbound stream (two links)
     - 1
     - 1.7 GB/s

Each stream uses one beat in four of what its port could carry. The two MACs of
a tile each finish once in 16 cycles, and their start counts keep them out of
the same step, so one shifter serves both.

Control distribution
--------------------

Stall, swap, reset and the configuration bus leave the sequencer and the loader
as registers and reach every tile and adapter through the same number of
register stages, P. We use P = 3:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Placed
     - Drives
   * - 0
     - sequencer and loader outputs
     - hub
     - stage 1
   * - 1
     - one register set
     - hub
     - five group banks
   * - 2
     - one bank per tile group
     - middle of its group
     - up to four tiles and three adapters
   * - 3
     - edge register of a tile or adapter
     - at its pins
     - the unit's own logic

The hub sits at the channel crossing between tiles (1,1), (2,1), (1,2) and
(2,2), near the centroid of the tiles. The farthest control pin, on tile
(0,4), is about 330 um of channel route away (138 um west and 190 um north),
and the bus fans out to 16 tiles and six adapters, 44 signals to each tile. We
estimate a repeated M4 or M5 wire at SS at about 0.5 ps/um, so the route alone
takes about 170 ps. One stage could carry it on paper, but with a 22-way
fanout, the detour around the notch and the derate, it would leave no margin
that the top level could recover if the estimate proves wrong.

Three stages split the route where it branches. The longest hop is the one
from the hub to the bank of the north group, about 280 um up the channel west
of the notch with a single load. Every bank is within about 100 um of its
tiles' control pins and 160 um of its adapters. Each stage costs one more word
in W_IN, up to two words of room in W_OUT and one more step in L_MIN, and nothing in throughput,
so the extra stages are cheap.

.. list-table::
   :header-rows: 1

   * - Group
     - Tiles
     - Adapters
   * - 0
     - (0,0), (1,0), (0,1), (1,1)
     -
   * - 1
     - (2,0), (3,0), (2,1), (3,1)
     -
   * - 2
     - (0,2), (1,2), (0,3), (1,3)
     - axis_in2, axis_out1
   * - 3
     - (2,2), (3,2)
     - axis_in0, axis_in1, axis_out0
   * - 4
     - (0,4), (1,4)
     - axis_in3

Stream buffers
--------------

An inbound lane reports whether it can deliver, and the sequencer stalls the
array when it cannot. The report of cycle t decides whether the adapter steps
in cycle t + 5, so when the count is read the FIFO must already hold a word for
each of the six steps from t to t + 5:

.. list-table::
   :header-rows: 1

   * - Cycle
     - The report of cycle t
     - Words delivered
   * - t
     - count read, report register loads
     - 1
   * - t + 1
     - sequencer reads it, stage-0 stall loads
     - 2
   * - t + 2
     - stage 0 holds it, stage 1 loads
     - 3
   * - t + 3
     - stage 2 loads
     - 4
   * - t + 4
     - adapter edge register (stage 3) loads
     - 5
   * - t + 5
     - the adapter steps on it
     - 6

This gives the watermark ``W_IN = P + 3 = 6`` words. The FIFO depth follows
from the refill. At one word per step a beat slot frees every four steps, and
the count is then ``4 (D_IN - 1)`` words. If the next beat takes k cycles to
arrive, the count falls by k more, and ``4 (D_IN - 1) - k`` must stay at or
above W_IN. With three beats the buffer partition would have two cycles to
fill a free slot, with four it has six. We take ``D_IN = 4`` beats.

An outbound stream takes words from two links, each up to one word a step.
Over the same six-step loop up to 12 words can arrive after the count was
read. Room is counted in whole beats, because a packet end closes a beat early
and its padding takes FIFO space. With packets of at least four words
(OUTk_WORDS of 1 to 3 act as 4), 12 words and the three that a partly built
beat can already hold close at most six beats, the worst case being five-word
packets. Hence ``W_OUT = 6`` free beats. With ``D_OUT = 8`` beats the FIFO can
hold two beats before the report drops. At the workload's one word a step per
stream a beat leaves every four cycles, so the report stays high while the
downstream side takes one beat in four cycles or faster.

The loop above holds only while every report reads the count. A disabled lane
or stream reports that it can go on without reading it, so when its enable
reaches the adapter's edge register in cycle n, the steps of cycles n to
n + 4 were decided by reports loaded before n. The adapter therefore delivers
or packs only in a step whose report was loaded with the enable set: it keeps
its enable for ``P + 2 = 5`` cycles, acts only when the enable is set now and
was set five cycles before, and so starts in cycle n + 5. The register port
can't clear and set an enable within five core_clk cycles, so checking the two
ends is enough. In the
cycles between, an inbound lane delivers bubbles and an outbound stream drops
its words, exactly as while disabled. A lane at a packet end waits for the next swap step, and the
reports loaded before that step decide the first steps after it, when the lane
delivers the next packet. Its delivery report cannot cover them, since it must
not stall the array inside a context while the lane waits. So the lane gives a
second report, on the beats after its first tlast beat, and the sequencer takes
the swap only when every lane at its packet end holds W_IN words of the next
packet or its tlast beat. The report of cycle t decides the swap step t + 5 and
the lane needs words for the six steps t + 5 to t + 10, W_IN as above. A lane
is at its packet end at the swap only if the steps t to t + 4 deliver every
word up to the end of its first tlast beat, and each of those steps delivers
one word at most. So a third report gives those words, up to six, and the
sequencer counts the steps among its five stage-0 decisions that reach the
adapters as steps t to t + 4: a lane that holds more words to its packet end
than those steps is still in its packet at the swap and needs nothing of the
next one. This covers a packet that runs a few words past its context with the
next packet not yet behind it (the swap then goes in the step after the
context's last, with no idle cycle) and a lane that holds a whole packet while
the array waits for COMMIT (all five decisions stalled). A source that sends the
next packet late costs a stall at the context's end only when the lane reaches
its packet end before the swap step.

Context length
--------------

A swap leaves the sequencer in its swap step s. A tile sees it P steps later
and applies a group with delay 63 at the end of step ``s + P + 63``. COMMIT
stays set until the end of step ``s + P + 64``, one step after the last
application. A context of length L occupies steps s to ``s + L - 1``, and the
sequencer swaps again in step ``s + L`` if COMMIT is set. If that step came
before COMMIT had cleared, it would swap the same shadow again and restart the
swap counters of every tile. So the length must satisfy
``s + L >= s + P + 65``, which gives ``L_MIN = P + 65 = 68`` steps.

Resets
------

Each reset is synchronized in its own clock domain, for assertion and for
release. Then tready, tvalid and csr_ack, which a reset forces low, change only
at an edge of their own clock, and a neighbor that keeps running never sees
them change in mid-cycle. The reset synchronizers are the only flops outside
the scan chains. test_mode routes each reset pin around its synchronizer.

The minimum length of each reset is set so that the pin is still low when the
reset reaches the last register that it clears. A reset of the minimum length
then has exactly the effect of a long one, and the testbench checks one
outcome. The count starts with one cycle for the first sampling edge, which
may go metastable and resolve to the old value.

The core reset, counted in core_clk cycles:

- 1 for the first sampling edge
- 2 through the synchronizer
- P + 1 = 4 from the synchronizer output into stage 0 and on through stage 3,
  the tile's edge register
- 1 in which every tile register loads its reset value

That is 8 core_clk cycles. The core reset must also reach the cfg side, which
holds csr_ack low and clears its acknowledge synchronizer while it sees the
core in reset. It passes two synchronizers in series, u_core_reset_sync in
core_clk and then u_sync_core_reset in cfg_clk. u_core_reset_sync raises the
core reset at the second core_clk edge after core_rst_n falls, at most two
core_clk periods after the fall. The second cfg_clk edge after the fall comes
more than one cfg_clk period after it. The core reset is therefore up before
that edge when two core_clk periods are at most one cfg_clk period, so we
require core_clk's period to be at most half of cfg_clk's. In cfg_clk cycles
the count is then:

- 1 for the first sampling edge, which may come before the core reset is up
- 2 through u_sync_core_reset
- 1 in which csr_ack and the acknowledge synchronizer load 0

That is 4 cfg_clk cycles, and csr_ack is low from the fourth cfg_clk edge after
core_rst_n falls. With a slower core_clk the core reset can miss the second
cfg_clk edge as well, and csr_ack would fall a cycle later. The core reset must
meet both counts. With that ratio 8 core_clk periods are at most 4 cfg_clk
periods, so the cfg count governs, at 16 ns at the nominal clocks.

The register port reset stays in the cfg domain and takes 1 + 2 + 1 = 4
cfg_clk cycles, with the last cycle for the cfg side's registers to load. It
covers the crossing without reaching the core. The reset lowers the request
flag at the third cfg_clk edge after cfg_rst_n falls, and holds the
acknowledge synchronizer at 0. Out of the reset, u_sync_core_reset starts from
its reset value, which takes the core as in reset, and keeps the acknowledge
synchronizer at 0 for two more cycles. A request is then taken in the cycle
that begins at the fourth cfg_clk edge after cfg_rst_n rises, whatever the
core's acknowledge flag is, and the request flag rises at the fifth edge,
where the acknowledge synchronizer samples the core's flag for the first time.
That edge comes at least six cfg_clk cycles after the request flag fell,
exactly six with a reset of the minimum length. The core lowers its
acknowledge flag by the third core_clk edge after the request flag falls (two
through u_sync_request and one into the flag register). This is safe while
three core_clk periods are shorter than six cfg_clk periods. With the ratio
above they are at most one and a half cfg_clk periods.

The core reset also holds the stall high at stage 0 until it has passed all P
stages after its release, so every tile and adapter leaves reset stalled.

Tile
----

Size
~~~~

The tile's core area follows from its cell area A, including scan flops, at
the starting utilization U = 0.52, with an aspect ratio r between 1 and 1.2::

    W = sqrt(A r / U)        H = sqrt(A / (r U))

The planned 28,000 cells come to about 3,300 um2 with scan flops, by estimate.
That gives 6,346 um2 and a square of 79.7 um, which we round up to about
80 x 80 um on whole rows (0.27 um) and sites (0.054 um). The measured cell area
of the first synthesis replaces the planned one, with each flop counted as a
scan flop (SDFHx1, 0.3645 um2, against 0.2916 um2 for DFFHQNx1).

RF_DEPTH is the main lever on tile size, and throughput doesn't depend on it.
We estimate about 150 cells per entry: 16 flops, their share of six 16-bit read
multiplexers and of the write selection. After the first synthesis at
RF_DEPTH = 16 we set the depth, between 12 and 24, that brings the tile nearest
28,000 cells, and size the tile from the synthesis at that depth. The range
moves the tile by about -600 to +1,200 cells. Note that the 28,000 cells were
estimated before the swap delays became one per field group, which added 162
shadow bits and 27 comparators to each tile.

The first synthesis gave 23,722 cells at RF_DEPTH = 16, 24,447 at 20 and
25,356 at 24 (run tile-place-rf24). We set RF_DEPTH = 24, which is nearest and
still about 2,600 cells short of the plan after synthesis. With scan, taps and
repair the placed tile has 29,245 cells. At that depth the tile is
84.672 x 86.400 um (aspect 1.020) at 51.99% utilization.

Flop count
~~~~~~~~~~

The flop count follows from the registers in *Medlar-CGRA interface* at
RF_DEPTH = 16. It sets the scan chain lengths, and at 0.3645 um2 a flop the
flops take about 1,160 um2, a third of the tile's cell area.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
   * - data memories, 2 x 32 x 16
     - 1,024
   * - register file entries
     - 256
   * - shadow context, with 27 six-bit swap delays
     - 473
   * - active context, 25 selects stored one-hot over 22 sources
     - 736
   * - link input and output registers
     - 136
   * - MAC operands, flags, accumulators and term counters
     - 156
   * - memory port write, read data and address generator registers
     - 196
   * - register write ports
     - 66
   * - shifter
     - 56
   * - ALU result registers
     - 34
   * - edge registers and swap counter
     - 51
   * - total
     - about 3,180

Single-cycle paths
~~~~~~~~~~~~~~~~~~

Two paths are fixed at one cycle. One runs from an ALU result register through
the crossbar and the same ALU back into that register. The other runs from a
register-file entry through its read multiplexer and the crossbar into an
operand register. A register read through the crossbar and an ALU into the
ALU's result register contains both, and is the tile's longest path. The
estimates at SS, before derate, are in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Clock to output
     - Read mux
     - Crossbar and wire
     - ALU
     - Setup
     - Total
   * - register read to operand register
     - 70
     - 120
     - 200
     -
     - 30
     - 420
   * - ALU loop
     - 70
     -
     - 200
     - 450
     - 40
     - 760
   * - register read through an ALU
     - 70
     - 120
     - 200
     - 450
     - 40
     - 880

The period less setup uncertainty is 1,141 ps. The longest path leaves about
260 ps, of which the 5% late derate takes about 45 ps. A select decoder on the
path would take most of the rest, so the active selects are stored one-hot and
the swap adds no logic to these paths. The register read addresses are kept in
binary and fan out to their multiplexer trees, which the flow may buffer.

The registered stall fans out to every clock gate enable in the tile. A clock
gate sits earlier in the tree than its registers, so the enable path has less
than a full cycle, and the flow may duplicate the stall edge register.

We report the worst setup slack of each register-file port, six read and three
write, at SS from flat timing of the assembled top. Each must be non-negative.

Floorplan
~~~~~~~~~

The two single-cycle paths run through the register file, the crossbar and the
ALUs, so these sit together at the centre:

- the crossbar in the middle, the register file just south of it and the two
  ALUs just north
- MAC 0 on the west side, MAC 1 and the shifter on the east side (the shifter
  takes MAC 0's accumulator into a register, so the distance costs wire and no
  cycle)
- memory 0 and its address generators along the north edge, memory 1 and its
  address generators along the south edge
- each link's input and output registers at its pins

The placer is guided toward these regions, and the first placement shows
whether it keeps them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - north
     - link_n_*
     - 34
   * - east
     - link_e_*
     - 34
   * - west
     - link_w_*
     - 34
   * - south
     - link_s_* (34), stall, swap, rst_n, cfg_we, cfg_addr, cfg_wdata (44),
       scan_en, scan_in, scan_out (9), core_clk
     - 88

Link pins sit at the middle of their edge. A north output pin has the same x
as the matching south input pin, a north input the same x as the south output,
and the east and west pins pair up in y the same way. Every tile is then
placed R0 and every hop crosses its channel straight. Each edge pair uses one
pin layer. The control and test pins are on the south edge on either side of
the link pins, and core_clk is at a fixed offset west of the south link pins,
so the clock pin is at the same place on every tile.

Port budgets
~~~~~~~~~~~~

The tile's ports are budgeted from a link hop, which runs from the link output
register of one tile across a 12 um channel into the link input register of
the next. We give each tile 30% of the period for its part of the hop, and the
channel, the uncertainty and the skew between tile clocks the remaining 40%:

.. list-table::
   :header-rows: 1

   * - Part of the hop
     - Share
     - ps
   * - sending tile, register to pin
     - 30%
     - 353
   * - channel, uncertainty and clock skew between the two tiles
     - 40%
     - 470
   * - receiving tile, pin to register with its setup
     - 30%
     - 353

Seen from one tile, the outside of every port takes 70% of the period, so the
tile's constraints give every input an input delay of 823 ps and every output
an output delay of 823 ps. The control and cfg inputs take the same budget.
They come from the top's stage-2 banks within about 100 um, so 823 ps is ample.
The earliest arrival is the clock edge itself (a minimum delay of 0), so the
tile closes input hold inside. In shift mode the ports take the same shares of
10 ns.

scan_out is the exception. Each chain ends in a lockup latch that opens while
the clock is low, so scan_out moves half a period after the edge, and the next
tile's first flop takes it at the following edge. Its outside share comes from
that second half, after the latch's own clock insertion: 30% of the period
(353 ps in functional mode, 3.0 ns in shift), for the channel and the receiving
tile's short path from its scan_in pin to the first flop beside it. The 35%
first given left the latch path 21.9 ps short after the clock tree (run
tile-grt-m2).

Hold is the tighter side of a hop, since the two registers are close and the
top's clock tree sets the skew between tile clock pins. The top keeps that
skew small and balances its tree to the tiles' insertion delay.

Top
---

Outline
~~~~~~~

The tiles sit on a grid of 4 columns and 5 rows with the north-east 2 x 2
removed. With a tile of side T and channels of C = 12 um, half a channel is
kept outside the outer tiles, so the grid pitch is T + C:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - At T = 80 um
   * - tile (x, y) lower-left corner
     - (C/2 + x (T + C), C/2 + y (T + C))
     - (6 + 92x, 6 + 92y) um
   * - bounding box width
     - 4 (T + C)
     - 368 um
   * - bounding box height
     - 5 (T + C)
     - 460 um
   * - notch, x from and y from
     - 2 (T + C) + C/2 and 3 (T + C) + C/2
     - 190 um and 282 um
   * - notch size
     - 2T + 3C/2 each way
     - 178 x 178 um
   * - area of the L
     - bounding box less notch
     - 137,596 um2

The notch edges follow the removed tiles, so the full 12 um channel between
them and tiles (1,3), (1,4), (2,2) and (3,2) stays inside the L. The 16 tiles
take 102,400 um2, and the channels and margins 35,196 um2. We use a polygon
die where every tool accepts it, and otherwise the bounding box with the notch
blocked on every layer.

Floorplan
~~~~~~~~~

- Channels are 12 um wide and routed on M2 to M7. M7 also crosses the tiles.
- The hub (sequencer, loader, control and status registers, core side of the
  register port and stages 0 and 1) sits at the crossing between tiles (1,1),
  (2,1), (1,2) and (2,2), at (184, 184) um, and spreads along the four channel
  arms next to it.
- Each stage-2 bank sits in the channel in the middle of its group, between its
  tiles' south edges. The route to the north arm runs up the channel between
  column 1 and the notch.
- The adapters of axis_in0, axis_in1 and axis_out0 sit in the channel along
  the notch's south edge, against the north links of tiles (2,2) and (3,2).
  Those of axis_in2, axis_in3 and axis_out1 sit in the channel along the
  notch's west edge, against the east links of tiles (1,3) and (1,4).
- Each notch edge carries three streams, 201 pins on 178 um, spread along the
  edge in front of their adapters.
- The register port, clocks, resets and test pins are on the south edge, at
  the foot of the channel between columns 1 and 2. The cfg side of the register
  port and both of its two-flop synchronizers sit there, and the channel leads
  straight north to the hub.

Each adapter strip is 178 x 12 um. By estimate the three adapters of one strip
hold about 1,200 flops with their FIFOs and beat builder, about 40% of the
strip's area once their logic is added. If the first placement crowds the
strips, the FIFOs spread along the channels toward the hub, never into the
notch.

The report path from an adapter to the sequencer's stall is a single cycle and
runs up to about 230 um, from the far end of a strip to the hub. It is the
top's longest single-cycle wire.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Left inside
   * - axis_*
     - core_clk
     - 420 ps
     - 1,176 - 420 - 35 = 721 ps
   * - csr_*
     - cfg_clk
     - 2.2 ns
     - 4,000 - 2,200 - 120 = 1,680 ps
   * - other ports in func mode
     - their own clock
     - 420 ps
     -
   * - every port in shift mode
     - 10 ns
     - 4.0 ns
     - 5,965 ps on core_clk

Stream inputs go straight into the FIFO of their adapter, and stream outputs
come from registers, with tready and tvalid gated only by the reset. So 721 ps
is ample when the adapters sit against their pins. The register port's cfg side
registers every input and output at the south edge.

The two clocks are asynchronous. Every path between them is bounded to one
core_clk period (1.176 ns) with no hold check. The request and acknowledge
flags each pass a two-flop synchronizer, and the address, write data and read
data stay in their registers until the flag has passed, so a bound of one
period makes every bit arrive within one sampling cycle.

Clocking
--------

The top drives core_clk from its south-edge pin up the channel between columns
1 and 2 to the hub, which is the root of a balanced tree to the 16 tile clock
pins. The tile's own tree is built inside the tile, and the top sees each
tile's clock pin with the insertion delay from the tile's Liberty model. The
top's own core_clk registers (hub, stages, adapters and the core side of the
register port) are balanced to the tiles' insertion delay, so that a path
between the top and a tile sees the same skew as a hop between two tiles.
Each unit of the top (each stream adapter, the hub and each distribution
group) has a branch of its own, with its gated and ungated registers on
separate nets. The ungated registers are padded to the mean of the unit's
gated ones and every unit to the latest, so that the port registers of one
interface arrive together.

Flat timing reads hold across a tile pin up to 20 ps worse than the tile's
Liberty model does, and setup up to 31 ps worse, mainly because the model's
setup and hold constraints carry no on-chip-variation derate
(flat-timing-third, flat-timing-fourth). The top's hold repair therefore keeps 25 ps more on paths
into and out of tile pins than on its own paths.

Skew between tile clock pins is kept small. Link hops are short
register-to-register paths between tiles, and they fail hold first. Inside the
tile, the tree places the link and edge registers at the tile's mean insertion
delay, so that the port budgets hold for every port register.

cfg_clk has a small tree at the south edge for the cfg side of the register
port alone.

Every register group has its own clock gate, instantiated through
cgra_clock_gate. The enable is reset OR (the group's enable AND NOT the
registered stall), so a synchronous reset reaches every gated register. scan_en
is the test enable of every gate and opens it in shift mode.

Clock slew is judged at TT. We build the tree to meet the limit at SS, which
leaves it met at TT.

Scan
----

Every flop is on a scan chain except the reset synchronizers. The tile has four
chains of about 800 flops each, stitched after placement. Each chain ends in a
latch that is transparent while the clock is low, so the next tile on the chain
gets half a cycle of hold margin whatever the skew between the two tiles.

The top joins the tile chains into eight core_clk chains. Chain k runs through
the four chains of tiles 2k and 2k + 1, which are neighbors in a row, and
then through the top flops nearest that pair. Chain 8 holds the cfg_clk flops,
about 100 of them, so no chain mixes clocks. The top has about 3,100 core_clk
flops of its own by estimate, mostly in the stream FIFOs, so each core_clk chain
holds about 6,800 flops and a load takes about 68 us at the 10 ns shift period.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
   * - tile
     - M1 and M2 rails on every row, M5 and M6 straps, power pins on M6
   * - top
     - M7 straps over the tiles and channels, landing on the tiles' M6 pins,
       and an M8 and M9 mesh
   * - SoC
     - bumps on M9, taken on a 50 um pitch for analysis

The channels carry rows for the top's own cells, with their rails tied up to
M7. The bump pitch gives about 50 sites over the L, half VDD and half VSS.

Static IR drop is held within 3% of the supply on each rail. A cell in a tile
sees the top's drop at its tile's pins plus the tile's own drop from the pins
to its rail, so the budget is split between the levels: 1% in the tile and 2%
in the top (7 mV and 14 mV at 0.70 V). The analysis runs at TT with the
activity of the throughput workload. The strap pitches are set by the first
analysis of each level.

Threshold voltages
------------------

Flops, clock gates and clock tree cells are LVT, which keeps hold and clock
slew stable across corners. Synthesis maps to LVT. The flow may swap a cell on
a failing setup path to SLVT, and SLVT cells must stay at or below 32% of the
cells at each level.

After the last routing, the remaining setup and hold misses are fixed by Vt
swaps alone, since a cell and its twin in another Vt have the same footprint
and pin shapes, so the wires stay as they are. Data cells on paths under the
setup target go to SLVT. Cells on paths under the hold target go to RVT where
their setup slack is at least 60 ps, and a scan flop goes to RVT where a shift
path has no cell between two flops. Clock gates and the clock tree are never
swapped.

Implementation
--------------

Each level is built by its own Tcl scripts, one per stage, with a checkpoint
after each: synthesis, scan insertion, floorplan with pins placed by query,
power grid, placement, clock tree, routing and ECO. make drives them. The tile
is built first, at RF_DEPTH and size from its first synthesis, and its LEF and
per-corner Liberty views feed the top.

Beyond ``signoff`` at each level, scripts of our own cover:

- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset
- flat timing of the assembled top, with the worst setup slack of each
  register-file port and every tile-to-tile hop
- the Vt mix, utilization, skew between tile clock pins, and the floorplan and
  scan targets (pin sides, chain count, routing layers).
