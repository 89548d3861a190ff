Throughput workload
===================

The workload is a 1x1 convolution with 32 INT8 input channels. Each inbound lane
feeds a chain of tiles with one activation word (two channels) per step, and every
MAC of every tile multiplies that word by a weight word from its own port of data
memory 0. A sum of 16 pairs is one output channel of one pixel, so each MAC gives
one result every 16 steps and the 32 MACs take 64 products in every step. The
shifter requantizes each sum, and the results travel back along the chain to the
lane's outbound stream.

Mapping
-------

Each tile forwards the activation word to the next tile of its chain from a link
output, so the word reaches depth k of a chain 2k steps after the root. Results
return on the link that brought the activations in. That link output takes the
tile's own shifter result as its first select and the word from the next tile
down the chain as its second select.

.. list-table::
   :header-rows: 1

   * - Lane
     - Chain, root first
     - Activations enter on
     - Outbound stream
   * - 0
     - (2,2), (2,1), (2,0), (1,0), (0,0)
     - N, N, N, E, E
     - axis_out0 lane a
   * - 1
     - (3,2), (3,1), (3,0)
     - N, N, N
     - axis_out0 lane b
   * - 2
     - (1,3), (1,2), (1,1), (0,1)
     - E, N, N, E
     - axis_out1 lane a
   * - 3
     - (1,4), (0,4), (0,3), (0,2)
     - E, E, N, N
     - axis_out1 lane b

In every tile MAC 0 multiplies the activation by the word that memory 0 port A
reads, and MAC 1 uses port B. Port A reads words 0 to 15 (BASE 0, STEP 1, LEN 15)
and port B reads words 16 to 31. Both MACs have LEN 15, START 0 and LOAD 0. The
shifter runs with SRC = 1, SAT8 = 1 and a shift of 10 in the first workload context,
and SAT8 = 0 with a shift of 6 in the second, so that the swap changes what comes out.

The two MACs of a tile must finish in different steps, and the results of a chain
must reach its root in different steps modulo 16. Each MAC therefore takes the
activation with its own lag e, in steps after the word is in the tile's link
input register:

- e = 0: the link input register itself;
- e = 1: ALU 0 on PASS;
- e = 2: ALU 1 on PASS, fed from ALU 0;
- e = 3: a delay line in memory 1. Port A writes each activation (MODE 2, LEN 15),
  and port B reads it back three steps later (MODE 1, LEN 15). Three steps is the
  shortest line, because a write lands at the end of the step after its operand
  register loads and the read data is registered.

Tile (2,2) uses e = 2 for MAC 0 and e = 3 for MAC 1. Every other tile uses e = 0 for
MAC 0 and e = 1 for MAC 1.

Result schedule
---------------

Counting steps from the workload's first swap step, the last word of pixel p
is in the link input register of the tile at depth k in step 16p + 17 + 2k. The
MAC holds the sum two steps after that pair, the shifter result two steps later,
and the tile's link output one step later again. Two steps a hop back to the root
give the root's link output register the result in step

   16p + 22 + v, with v = 4k + e.

The outbound adapter packs it one step later. The table gives v and the slot
(22 + v) mod 16 for every MAC.

.. list-table::
   :header-rows: 1

   * - Lane
     - Tile
     - Depth
     - e of MAC 0, MAC 1
     - v
     - Root slot mod 16
   * - 0
     - (2,2)
     - 0
     - 2, 3
     - 2, 3
     - 8, 9
   * - 0
     - (2,1)
     - 1
     - 0, 1
     - 4, 5
     - 10, 11
   * - 0
     - (2,0)
     - 2
     - 0, 1
     - 8, 9
     - 14, 15
   * - 0
     - (1,0)
     - 3
     - 0, 1
     - 12, 13
     - 2, 3
   * - 0
     - (0,0)
     - 4
     - 0, 1
     - 16, 17
     - 6, 7
   * - 1
     - (3,2), (3,1), (3,0)
     - 0 to 2
     - 0, 1
     - 0, 1, 4, 5, 8, 9
     - 6, 7, 10, 11, 14, 15
   * - 2, 3
     - four tiles each
     - 0 to 3
     - 0, 1
     - 0, 1, 4, 5, 8, 9, 12, 13
     - 6, 7, 10, 11, 14, 15, 2, 3

Within a chain every v is distinct, and all of them lie in a window of 16 (2 to 17
for lane 0). Every result of a chain takes the same number of steps from the root
back to any tile on its way, so two results that differ in their root slot also
differ in every link and merge on the way. No two results meet on a link in one
step, and no link output loses a second-select word. The two MACs of a tile differ
in v, so the shifter never sees both results in one step. Lanes a and b of one
outbound stream can be valid in the same step, and lane a is packed first, as the
specification requires. Each stream carries 16 results every 16 steps, four full
beats. OUTk_WORDS is 16, so every fourth beat has tlast.

The window of 16 is what lets one swap delay serve each link output. A chain
whose v values spread over more than 16 steps would have old-context and
new-context results interleaved on its root link, and no delay could switch that
link between them. This is why the delay line is used only in tile (2,2).
Applied to the deeper tiles of lane 0, it would push their v past 17.

Swap delays
-----------

Each field group switches in the step after the last word of the old context
has used it, and before the first word of the new one does. The counts below are
steps after the swap step, for depth k and lags e0 and e1. The contexts are
multiples of 16 steps long, so the term counters and address pointers that a swap
reloads are already at START and BASE when it happens. The old and new contexts
then join without a seam.

.. list-table::
   :header-rows: 1

   * - Group
     - Delay
     - Reason
   * - MAC 0, MAC 1
     - 1 + 2k + e
     - the last old pair is taken at the edge that applies the group
   * - ALU 0, ALU 1
     - 1 + 2k, 2 + 2k
     - one step per PASS stage
   * - memory 0 port A, port B
     - 2k + e
     - the read runs one step ahead of the MAC operand
   * - memory 1 port A, port B
     - 1 + 2k, 2k + e1
     - the write follows the link input, the read runs one step ahead
   * - shifter
     - midpoint of 3 + 2k + max(e) and 18 + 2k + min(e)
     - between the last old sum and the first new one
   * - forwarding link output
     - 1 + 2k
     - the word is in the link input register in step 2 + 2k + i
   * - result link output, both selects
     - midpoint of 5 - 2k + max(v) and 20 - 2k + min(v), over the tile and
       the tiles below it
     - between the last old result and the first new one on that link

This gives, for example, 22 for the result link of (2,2), which is the only value
in its interval, and 21, 21, 21 and 21 for (2,1), (2,0), (1,0) and (0,0). Unused
groups keep delay 0. Every delay is below 63, and every context is longer than
L_MIN. The reference model counts any valid word that a context other than its
producer's routes or consumes, and the workload checks that this count stays 0.

Loading the weights
-------------------

Weights reach memory 0 through the lanes, in six loading contexts of 96 steps
each, before the workload contexts. In a loading context every tile forwards its
lane as in the workload, with the same delays. A tile at depth k also writes every
word that it receives into memory 0 through port A (MODE 2, BASE 0, STEP 1, LEN 31)
in loading contexts 0 to k, and is idle from context k + 1 on. Its port A group
uses delay 1 + 2k here, so it takes exactly the words that its own context
delivered. The memory therefore keeps the last 32 words of context k, with word i
of the lane stream at address i mod 32 (96 is a multiple of 32). The bench places
tile k's weights in those positions of the lane stream, MAC 0's 16 words first.
The sixth context only lets the deepest tile stop writing with the loading delays.

The lanes run without tlast from the first swap step, so word i of each lane is
delivered in step i, and the workload's activations start with word 576 (six
times 96). The bench computes weights and activations from a hash of the seed,
the lane and the word index, so no stimulus file is needed.

Measurement
-----------

The bench starts the window when the first workload context (1,024 steps) has
cleared COMMIT. It then writes the second context, with one shadow write per tile
of word 0x07 and a commit, while the window runs. The swap falls inside the window.
The window is 4,096 core cycles, and the figure counts the beats that both outbound
streams hand over in it:

   macs_per_cycle = beats x 4 results x 16 pairs x 2 products / 4,096

The inbound streams never withhold data and the outbound streams are always ready.
The pattern repeats every 16 cycles, so a window of 4,096 cycles holds exactly
1,024 beats on each stream, and the figure is 64.0 when the array never stalls. The
reference model's count of MAC pairs must agree. Every result that leaves the
array is compared with the sum that the bench computes from the words it sent, in
the order given by the result schedule.

The stall run repeats the workload with inbound lanes that withhold data, outbound
streams that are often not ready, and HALT pulses. It has no figure, but its
results and the model's re-steer count are checked in the same way.
