Medlar-CGRA interface
=====================

This document gives what is seen at the ports and registers of ``cgra_top``
and of its hardened tile ``cgra_tile``, cycle by cycle, so that the design can
be verified from it alone. Wherever two requests can meet on one address or
resource, the outcome is stated, or the text says that the order is free.

Terms
-----

We count core cycles from rising edges of ``core_clk``. A register that
"loads at the end of cycle n" shows its new value in cycle n+1.

A *step* is a core cycle in which the array advances: the registered stall that
a tile or an adapter sees is low. In a cycle that is not a step, every
functional register of the array holds its value. Apart from reset, shadow
writes are the only state changes in the array that ignore the stall.

A *word* is 16 bits. A *valid word* is a word with its valid bit set. Data that
travels without its valid bit set is undefined, and nothing may depend on it.

P is the number of register stages between the context sequencer and the
register that acts on a control inside a tile or an adapter. The design uses
P = 3: the sequencer's own output register is stage 0, two distribution stages
in the top's channels follow, and the tile's or adapter's edge register is
stage 3.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - core_clk
     - 1
     - in
     - -
     - array clock, 1.176 ns
   * - core_rst_n
     - 1
     - in
     - async
     - core domain reset, low active
   * - cfg_clk
     - 1
     - in
     - -
     - register port clock, 4.0 ns, asynchronous to core_clk
   * - cfg_rst_n
     - 1
     - in
     - async
     - register port reset, low active
   * - csr_req
     - 1
     - in
     - cfg_clk
     - request, held with csr_we, csr_addr and csr_wdata until csr_ack
   * - csr_we
     - 1
     - in
     - cfg_clk
     - 1 for a write
   * - csr_addr
     - 16
     - in
     - cfg_clk
     - word address
   * - csr_wdata
     - 32
     - in
     - cfg_clk
     - write data
   * - csr_ack
     - 1
     - out
     - cfg_clk
     - one-cycle acknowledge
   * - csr_rdata
     - 32
     - out
     - cfg_clk
     - read data, valid in the cycle of csr_ack
   * - axis_in<k>_tdata
     - 64
     - in
     - core_clk
     - inbound beat, k = 0..3, four words, lowest word in bits 15:0
   * - axis_in<k>_tvalid
     - 1
     - in
     - core_clk
     -
   * - axis_in<k>_tlast
     - 1
     - in
     - core_clk
     - last beat of a packet
   * - axis_in<k>_tready
     - 1
     - out
     - core_clk
     -
   * - axis_out<k>_tdata
     - 64
     - out
     - core_clk
     - outbound beat, k = 0..1
   * - axis_out<k>_tvalid
     - 1
     - out
     - core_clk
     -
   * - axis_out<k>_tlast
     - 1
     - out
     - core_clk
     - last beat of a packet, see OUT0_WORDS
   * - axis_out<k>_tready
     - 1
     - in
     - core_clk
     -
   * - test_mode
     - 1
     - in
     - static
     - 1 in scan test: reset synchronizers are bypassed
   * - scan_en
     - 1
     - in
     - static
     - 1 during scan shift, also the clock gates' test enable
   * - scan_in
     - 9
     - in
     - both
     - chains 0 to 7 on core_clk, chain 8 on cfg_clk
   * - scan_out
     - 9
     - out
     - both
     - as scan_in

In functional operation test_mode and scan_en are 0. During a scan shift
core_rst_n and cfg_rst_n are held high. A shift leaves every register of the
array undefined, so functional operation after a scan test starts with a core
reset and a cfg reset, each of at least its minimum length, with test_mode and
scan_en 0. The length of each chain is set by scan insertion and can change
between releases (release 1.1 adds three flops to a tile's chains); the scan
test takes it from the scan-inserted netlist.

Stream ports follow AXI4-Stream: a beat transfers at a rising edge of core_clk
at which tvalid and tready are both high. The design never makes tready or
tvalid depend combinationally on an input. tdata and tlast of an outbound beat
are stable while tvalid is high and tready is low.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - core_clk
     - 1
     - in
     - clock
   * - rst_n
     - 1
     - in
     - synchronous reset, low active, registered at the tile's edge
   * - link_<d>_in_data
     - 16
     - in
     - link word from the neighbor in direction d (n, e, s, w)
   * - link_<d>_in_valid
     - 1
     - in
     -
   * - link_<d>_out_data
     - 16
     - out
     - link word to the neighbor in direction d, straight from a register
   * - link_<d>_out_valid
     - 1
     - out
     - straight from a register
   * - stall
     - 1
     - in
     - global stall, registered at the tile's edge
   * - swap
     - 1
     - in
     - swap pulse, registered at the tile's edge
   * - cfg_we
     - 1
     - in
     - shadow write enable, registered at the tile's edge
   * - cfg_addr
     - 8
     - in
     - shadow word address
   * - cfg_wdata
     - 32
     - in
     - shadow word
   * - scan_en
     - 1
     - in
     - scan shift enable and clock gate test enable
   * - scan_in
     - 4
     - in
     - four chains
   * - scan_out
     - 4
     - out
     - four chains

Every tile input is registered at the tile's edge before it is used, and every
tile output comes straight from a register, so no combinational path crosses a
tile boundary. The edge registers of rst_n, stall, swap and the cfg inputs load
in every cycle.

Tile behaviour
--------------

Crossbar sources
~~~~~~~~~~~~~~~~

Every source is a register output, or a register-file read, in the cycle in
which a sink takes it.

.. list-table::
   :header-rows: 1

   * - Code
     - Source
     - Data
     - Valid
   * - 0
     - none
     - 0
     - 0
   * - 1 to 4
     - link input n, e, s, w
     - link input register
     - its valid bit
   * - 5 to 10
     - register read port 0 to 5
     - entry at the port's address, 0 for an address of RF_DEPTH or more
     - 1
   * - 11, 12
     - ALU 0, ALU 1
     - result register
     - its valid bit
   * - 13, 14
     - MAC 0 low half, high half
     - accumulator bits 15:0, 31:16
     - accumulator valid bit
   * - 15, 16
     - MAC 1 low half, high half
     - as MAC 0
     - as MAC 0
   * - 17
     - shifter
     - result register
     - its valid bit
   * - 18, 19
     - memory 0 port A, port B
     - read data register
     - its valid bit
   * - 20, 21
     - memory 1 port A, port B
     - read data register
     - its valid bit
   * - 22
     - constant
     - the context's constant field
     - 1
   * - 23 to 31
     - none
     - 0
     - 0

Crossbar sinks
~~~~~~~~~~~~~~

Each sink has a 5-bit select in the shadow, stored one-hot in the active
context. A sink's operand is the selected source's data and valid bit.

.. list-table::
   :header-rows: 1

   * - Sink
     - Name
     - Operand register
   * - 0, 1
     - MAC 0 a, b
     - yes
   * - 2, 3
     - MAC 1 a, b
     - yes
   * - 4, 5
     - ALU 0 a, b
     - no, the ALU result register follows
   * - 6, 7
     - ALU 1 a, b
     - no
   * - 8, 9
     - shifter low half, high half
     - yes
   * - 10, 11
     - memory 0 port A, port B write data
     - yes
   * - 12, 13
     - memory 1 port A, port B write data
     - yes
   * - 14 to 16
     - register write port 0 to 2
     - yes
   * - 17 to 20
     - link output n, e, s, w
     - the link output register

A link output has a second select. The link output register takes the first
select's operand when it is valid, and the second select's operand otherwise.

Link registers
~~~~~~~~~~~~~~

In each step a link input register loads its valid bit from
``link_<d>_in_valid``, and loads its data only when that bit is 1. A link output
register does the same from its selected operand. A bubble is therefore passed
on as a bubble. A word leaving tile A's link output register in cycle n is in
tile B's link input register in cycle n+1, and B can forward it from its own
link output register in cycle n+2: a hop takes two cycles. A link input on
the grid's edge that has neither a neighbor nor an adapter carries no valid
word.

ALUs
~~~~

An ALU computes from its two crossbar operands a and b in the same cycle. In
each step its result register loads the valid bit of the table below, and loads
the data only when that bit is 1. The ALU's constant shift amount is a 4-bit
context field. Signed operations read the words as two's complement.

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Result
     - Valid
   * - 0
     - PASS
     - a
     - a
   * - 1
     - ADD
     - a + b, modulo 2^16
     - a and b
   * - 2
     - SUB
     - a - b, modulo 2^16
     - a and b
   * - 3
     - AND
     - a & b
     - a and b
   * - 4
     - OR
     - a | b
     - a and b
   * - 5
     - XOR
     - a ^ b
     - a and b
   * - 6
     - MIN
     - signed minimum
     - a and b
   * - 7
     - MAX
     - signed maximum
     - a and b
   * - 8
     - CMPLT
     - 1 if a < b signed, else 0
     - a and b
   * - 9
     - CMPEQ
     - 1 if a = b, else 0
     - a and b
   * - 10
     - SHL
     - a shifted left by the shift amount
     - a
   * - 11
     - SRA
     - a shifted right arithmetically
     - a
   * - 12
     - SRL
     - a shifted right logically
     - a
   * - 13
     - MERGE
     - a if a is valid, else b
     - a or b
   * - 14
     - PACK
     - {a[7:0], b[7:0]}
     - a and b
   * - 15
     - ADDS
     - a + b saturated to -32768..32767
     - a and b

MACs
~~~~

A MAC has two stages. In each step the operand registers take operands a and
b. A pair is valid when both are valid. The MAC's term counter (8 bits) numbers
valid pairs: the pair is *first* when the counter is 0 and *last* when it equals
the context field LEN (the sum length minus one). On a valid pair the counter
steps to 0 after a last pair and up by one otherwise. The first, last and load
flags are stored with the operands.

In the next step the accumulator acts on the stored pair, with
p_hi = a[15:8] * b[15:8] and p_lo = a[7:0] * b[7:0], all signed:

- a first pair with LOAD = 0: acc = p_hi + p_lo;
- a first pair with LOAD = 1: acc = {a, b}, so a gives bits 31:16;
- any other pair: acc = sat32(acc + p_hi + p_lo), summed in 34 bits and
  clamped to -2^31..2^31-1.

The accumulator valid bit loads in every step, and is 1 only after a last
pair. A sum of LEN+1 pairs therefore shows its result for one step, two steps
after its last pair left the crossbar. With LEN = 0 every pair is a sum of its
own.

When the MAC's field group is applied at a swap, the term counter loads the
context field START. The pair taken at that same edge keeps the flags of the
old count. A START above LEN makes the counter run on to 255 and wrap to 0
before its first last pair.

Shifter
~~~~~~~

The shifter has two stages. In each step the operand register takes a 32-bit
operand x:

- with SRC = 1 (MAC source), MAC 0's accumulator if its valid bit is set, else
  MAC 1's if its valid bit is set, else nothing valid;
- with SRC = 0, the crossbar halves: valid when the low half is valid, with
  the high half's word if that is valid and the low half's sign extended
  otherwise.

The shift amount s (5 bits) and the saturation width (SAT8) are stored with the
operand. In the next step the result register takes, when valid,
y = x for s = 0, and y = (x + 2^(s-1)) >> s arithmetically, computed in 33 bits,
for s > 0. This rounds half up. y is then clamped to -128..127 with SAT8 = 1,
or to -32768..32767 with SAT8 = 0, and written as a 16-bit word. In each step
the result register loads the operand's valid bit, and its data only when that
bit is 1. An operand taken at the edge at which group 4 is applied is taken with
the old selects and SRC, and stored with the old s, SAT8 and RELU.

From release 1.1 the shifter also has a RELU field, stored with the operand like
SAT8 and s. With RELU = 1 a negative y is replaced by 0 after the clamp, so the
result lies in 0..127 with SAT8 = 1 and in 0..32767 with SAT8 = 0. Rounding and
the shift are unchanged, so a negative x that rounds to 0 gives 0 and one that
rounds to -1 also gives 0. With RELU = 0, and in release 1.0, which has no RELU
field, the result is as above. RELU never changes the valid bit, so a clamped
result is a valid 0. RELU resets to 0 with the rest of the context. Like
every shadow word, word 0x07 can't be read back: a register port read of its TILE
or BROADCAST address returns 0 in either release. The release can't be read from
the register port either, since ID is the same in both, so software must know
which release it drives. Release 1.0 ignores bit 23 and gives negative results
with it set.

Shifter controls travel with the operand, not with the MAC pair that made it.
A sum that the MACs finish in the last steps of a context reaches the shifter
one or two steps later, so to requantize it with the old context's shifter
controls, group 4's swap delay must be at least the MAC groups' delay plus 2.

Data memories
~~~~~~~~~~~~~

Each memory is a 32 x 16 array with ports A and B. Each port has an address
generator with a pointer and a count (5 bits each) and the context fields MODE,
BASE, STEP and LEN. An access uses the pointer and then advances it: after the
access with count = LEN the count returns to 0 and the pointer to BASE,
otherwise the count steps up by one and the pointer by STEP, modulo 32. When
the port's field group is applied at a swap the pointer loads BASE and the
count 0; an access at that same edge uses the old pointer.

.. list-table::
   :header-rows: 1

   * - MODE
     - Port behaviour in each step
   * - 0
     - idle; read valid and write valid load 0
   * - 1
     - read: the read data register loads the word at the pointer, with valid
       1, and the generator advances; write valid loads 0
   * - 2
     - write: the write register takes the operand's valid bit, and takes data
       and pointer when the operand is valid, and the generator advances only
       then; read valid loads 0
   * - 3
     - as 0

A write register that is valid writes the array at the end of the next step,
whatever the context then says. Reads see the array as it is before the edge,
so a read and a write of one address in one step return the old word. When
both ports write one address at the same edge, port A's word is kept. Memory
contents are not reset and are undefined until written.

Register file
~~~~~~~~~~~~~

The register file has RF_DEPTH entries of 16 bits, six read ports and three
write ports. A read port returns the entry at its context address in the same
cycle. A write port's register takes the operand's valid bit in each step, and
its data and the context's write address when the operand is valid. A valid
write register writes the entry at the end of the next step. An address of
RF_DEPTH or more is not written. When several ports write one entry at the same
edge, the lowest port number is kept. A read in the cycle of a write to the
same entry returns the old value. The entries are not reset.

Context, swap and swap delays
-----------------------------

Each tile holds a shadow and an active copy of its context. The shadow is
written through the tile's configuration port. Every field belongs to one
*field group*, and a group is copied from the shadow into the active registers
(selects decoded to one-hot) when its swap delay has passed.

.. list-table::
   :header-rows: 1

   * - Group
     - Fields
   * - 0, 1
     - MAC 0, MAC 1: selects of a and b, LEN, START, LOAD
   * - 2, 3
     - ALU 0, ALU 1: selects of a and b, operation, shift amount
   * - 4
     - shifter: selects of both halves, shift, SAT8, SRC, RELU (from release 1.1)
   * - 5 to 8
     - memory 0 port A, 0B, 1A, 1B: write select, MODE, BASE, STEP, LEN
   * - 9 to 11
     - register write port 0 to 2: select, write address
   * - 12 to 15
     - link output n, e, s, w: first select
   * - 16 to 19
     - link output n, e, s, w: second select
   * - 20 to 25
     - register read port 0 to 5: address
   * - 26
     - constant

Each group has a 6-bit swap delay in the shadow. A swap delay is used only from
the shadow, and has no active copy.

The tile's swap counter works as follows. In a step with the registered swap
high, every group with delay 0 is applied at the end of that step, the counter
loads 1 and starts running. In each later step while it runs, every group whose
delay equals the counter is applied at the end of the step, and the counter
steps up by one, stopping after 63. A group with delay d is therefore applied at
the end of the d-th step after the swap step, and is active from the next step.
A swap that arrives in a cycle that is not a step is ignored; the sequencer
never sends one. A swap that arrives while the counter runs restarts it, and
groups not yet applied are then not applied for the earlier swap.

Operations already in a unit's pipeline finish with the controls that they were
issued with: MAC flags, shifter controls and the address of every memory and
register write travel with the data. Data in links, memories, the register file
and accumulators is kept across a swap.

A shadow write and a group copy at the same edge: the copy takes the old shadow
word, and the write lands after it.

Shadow word map
~~~~~~~~~~~~~~~

A shadow write writes a whole 32-bit word; bits that the table does not name
are ignored. Writes to words that the table does not name are ignored. Field
positions are given as msb:lsb.

.. list-table::
   :header-rows: 1

   * - Word
     - Fields
   * - 0x00
     - select of sinks 0 to 5 in bits 4:0, 9:5, 14:10, 19:15, 24:20, 29:25
   * - 0x01
     - select of sinks 6 to 11, same positions
   * - 0x02
     - select of sinks 12 to 16 in bits 4:0 to 24:20
   * - 0x03
     - first select of link outputs n, e, s, w in bits 4:0, 9:5, 14:10, 19:15
   * - 0x04
     - second select of link outputs n, e, s, w, same positions
   * - 0x05
     - register read addresses 0 to 5 in bits 4:0 to 29:25
   * - 0x06
     - register write addresses 0 to 2 in bits 4:0, 9:5, 14:10; constant in 31:16
   * - 0x07
     - ALU 0 operation 3:0, shift 7:4; ALU 1 operation 11:8, shift 15:12;
       shifter shift 20:16, SAT8 21, SRC 22, RELU 23 (from release 1.1;
       release 1.0 ignores bit 23)
   * - 0x08
     - MAC 0: LEN 7:0, START 15:8, LOAD 16
   * - 0x09
     - MAC 1, same positions
   * - 0x0A to 0x0D
     - memory port 0A, 0B, 1A, 1B: MODE 1:0, BASE 6:2, STEP 11:7, LEN 16:12
   * - 0x10
     - swap delays of groups 0 to 4 in bits 5:0, 11:6, 17:12, 23:18, 29:24
   * - 0x11 to 0x14
     - groups 5 to 9, 10 to 14, 15 to 19, 20 to 24, same positions
   * - 0x15
     - groups 25 and 26 in bits 5:0 and 11:6

Configuration port timing
~~~~~~~~~~~~~~~~~~~~~~~~~

With cfg_we high at the tile pins in cycle n, the edge register holds the write
in cycle n+1, and the shadow word holds the new value from cycle n+2. A swap at
the pins in cycle n is in the edge register in cycle n+1; that cycle is the swap
step if it is a step.

Reset of a tile
~~~~~~~~~~~~~~~

rst_n is registered at the tile's edge. In a cycle in which the registered
reset is active, every clock gate is open and every register other than the
memory arrays and the register-file entries loads its reset value at the end of
the cycle: all shadow and active fields 0 (every select none, every memory port
idle, every ALU on PASS, every LEN, START and delay 0), every valid bit 0, the
swap counter stopped. The top holds stall high and swap and cfg_we low while
it resets the tiles.

Top behaviour
-------------

Register port
~~~~~~~~~~~~~

A requester raises csr_req with csr_we, csr_addr and csr_wdata and holds all
four until the rising edge of cfg_clk at which csr_ack is high; that edge
completes the transfer. csr_ack is high for exactly one cycle per transfer.
csr_rdata carries the read data (0 for a write) from that cycle until the next
acknowledge, and is 0 after a cfg reset. In the cycle
after csr_ack the requester either lowers csr_req or presents the next request.
The port takes no new request for at least two cfg_clk cycles after an
acknowledge, so a request still held in the cycle after csr_ack is not taken
twice.

The request crosses to core_clk by a four-phase handshake. The cfg side
registers the request and raises its request flag; the flag passes a two-flop
synchronizer into the core domain. The core side acts on a rising request in
one cycle, holds the read data and raises its acknowledge flag, which passes a
two-flop synchronizer back. The cfg side then drives csr_ack for one cycle,
lowers its request flag, and waits for the core's acknowledge flag to fall
before it takes the next request. Address, data and read data stay in their
registers, unchanged, while they are read across the crossing. A transfer
takes about six cfg_clk cycles.

Address map
~~~~~~~~~~~

csr_addr is a word address. Reads of addresses that the table does not name
return 0; writes to them are acknowledged and ignored. Bits that a register
does not name read 0, and a read of COMMIT returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x43475241
   * - 0x0001
     - CTRL
     - RW
     - HALT 0; inbound lane enables 7:4 (lane k in bit 4+k); outbound
       stream enables 9:8
   * - 0x0002
     - STATUS
     - RO and W1C
     - COMMIT 0 (RO); RUNNING 1 (RO, set by the first swap after a core
       reset and held until the next core reset);
       ERR_WRITE 8 (W1C); ERR_COMMIT 9 (W1C)
   * - 0x0003
     - COMMIT
     - WO
     - writing bit 0 as 1 commits the shadow
   * - 0x0004
     - CTX_LENGTH
     - RW
     - 15:0, the next context's length in steps
   * - 0x0005
     - OUT0_WORDS
     - RW
     - 15:0, words in an axis_out0 packet, 0 for no packets
   * - 0x0006
     - OUT1_WORDS
     - RW
     - 15:0, the same for axis_out1
   * - 0x0007
     - SWAP_COUNT
     - RO
     - 31:0, swaps issued since reset
   * - 0x1000 to 0x1FFF
     - TILE
     - WO
     - shadow word bits 7:0 of tile number bits 11:8; reads return 0
   * - 0x2000 to 0x20FF
     - BROADCAST
     - WO
     - shadow word bits 7:0 of all 16 tiles; reads return 0

All of these reset to 0 with the core domain.

Tiles are numbered along rows from the south-west: tile (x, y) is number
4y + x for y = 0 to 2, and 12 + 2(y - 3) + x for y = 3 and 4, x = 0 and 1.

Loader
~~~~~~

A shadow write (TILE or BROADCAST) that the core side accepts in cycle n is put
into the loader's output registers (stage 0) at the end of n, and reaches the
tile pins in cycle n+3, through the same number of stages as swap. While COMMIT
is set, a shadow write or a CTX_LENGTH write is acknowledged and not applied,
and sets ERR_WRITE. So the committed context cannot change, and the port never
blocks.

Context sequencer
~~~~~~~~~~~~~~~~~

The sequencer holds the active context's remaining steps, COMMIT and the
stall. Writing COMMIT with bit 0 set:

- sets COMMIT if COMMIT is clear and CTX_LENGTH is at least L_MIN = 68;
- otherwise leaves COMMIT as it was and sets ERR_COMMIT.

COMMIT clears at the end of the (P + 64)-th step after the swap step (see
below), and a context must not end before that, so L_MIN = P + 65 = 68.

The sequencer's output registers carry stall and swap (stage 0). A cycle with
stage-0 stall low is a step of the array, P cycles later at every tile and
adapter. After reset no context is running, and the first commit starts one.
A context of length L occupies L steps: its swap step and L-1 more. In the step
after the last, the next context's swap step follows if COMMIT is set and
every inbound lane reports that it is ready for a swap (Inbound adapters);
otherwise the sequencer stalls until both hold. The swap step takes CTX_LENGTH as
the new context's length.

COMMIT clears at the end of the (P + 64)-th step after the swap step, when every
tile has applied every group. The sequencer does not issue a swap while a
shadow write is in the loader's stages, so every write accepted before the
commit reaches its tile before the swap.

Stage-0 stall is high in the next cycle when any of these holds in this cycle:
the core domain is in reset; HALT is set; an enabled inbound lane reports that
it cannot deliver; an enabled outbound stream reports that it cannot accept;
the active context has ended and COMMIT is clear, or an enabled inbound lane
reports that it is not ready for a swap. A disabled lane or stream always
reports that it can go on. A swap is sent only in a step.
The stall is high during the core reset and until the reset has passed every
distribution stage, so every tile and adapter starts stalled.

Inbound adapters
~~~~~~~~~~~~~~~~

Inbound stream k feeds one link input of one tile:

.. list-table::
   :header-rows: 1

   * - Stream
     - Tile link input
   * - axis_in0
     - tile (2,2), north
   * - axis_in1
     - tile (3,2), north
   * - axis_in2
     - tile (1,3), east
   * - axis_in3
     - tile (1,4), east

Each adapter has a FIFO of D_IN = 4 beats. Every beat delivers all four of its
words, the last beat of a packet too. tready is high when the lane is
enabled, the FIFO is not full and the core domain is not in reset; it comes from
registers alone. In each step the adapter's link output register takes the next
word of the oldest beat, lowest word first, with valid 1, or a bubble when no
word is buffered, the lane is disabled, or the lane is drained.

The lane reports that it can deliver (a register, for the sequencer) when it is
disabled, drained, holds a beat with tlast, or holds at least W_IN = P + 3 = 6
words.
W_IN covers the steps that pass while a report travels: one cycle into the
report register, one into the sequencer's stall, P stages back to the adapter,
and the step in which the count was read. A report loaded in cycle t decides
the step in cycle t + P + 2.

A disabled lane reports without reading its count, so the steps of the first
P + 2 = 5 cycles after its enable reaches the adapter's edge were decided by
reports of the disabled lane. The lane therefore delivers only in a step in
which its edge register holds the enable and held it P + 2 cycles before, and
delivers bubbles in the other steps. After an enable it delivers from its FIFO
from the fifth cycle after the edge register takes it. tready rises with the
enable itself, so beats are buffered meanwhile.

After it delivers the last word of a beat with tlast, the lane is *drained*:
it delivers bubbles, and still accepts beats while the FIFO has room, until the
adapter sees the next swap step. In that swap step the lane delivers from its
FIFO again, so the first word of the next packet belongs to the new context. A
tlast word delivered in a swap step leaves the lane drained until the following
swap.

Because the reports loaded before a swap decide the first steps after it, the
lane also reports on its readiness for a swap (two more registers, for the
sequencer). The first tells whether it is disabled, neither drained nor holding
a beat with tlast, or holding, in the beats that follow its first tlast beat
(every beat it holds, once drained), W_IN words or a tlast beat. The second
gives, for a lane that is not drained and holds a beat with tlast, the words
from its next word to the end of its first tlast beat, counted up to P + 3 = 6,
and 0 otherwise. A report loaded in cycle t is read by the sequencer in
t + 1 and decides the swap step in t + P + 2; the lane can deliver a word in
each of the P + 2 = 5 steps that the sequencer sent in cycles t - P to t + 1,
and no more. The lane is ready when the first report says so, or when the
second exceeds the number of those five steps that were not stalled: the steps
before the swap cannot then end its packet, so the lane is still in that packet
at the swap and needs none of the next one until the following swap. At the end
of a context the sequencer waits, stalled, until every lane is ready, so the
next context never receives a bubble that its lane did not send. A source that
sends the next packet late only delays the swap, and only when the lane reaches
its packet end before the swap step.
Inside a context a drained lane never stalls the array, and a drained lane
whose next packet never comes holds the swap until the lane is disabled.

A disabled lane delivers bubbles and holds tready low, and keeps its FIFO
contents and its place within the oldest beat.

Outbound adapters
~~~~~~~~~~~~~~~~~

Each outbound stream takes two link outputs, lane a and lane b:

.. list-table::
   :header-rows: 1

   * - Stream
     - Lane a
     - Lane b
   * - axis_out0
     - tile (2,2), north
     - tile (3,2), north
   * - axis_out1
     - tile (1,3), east
     - tile (1,4), east

The adapter's input registers take the link words in each step, as a tile's
link input registers do. In each step the valid words in its input registers,
lane a first, are packed into the next free words of the beat being built,
lowest word first. A beat that a step fills or closes enters a FIFO of
D_OUT = 8 beats at the end of that step. tvalid is high when the FIFO holds a
beat and the core domain is not in reset.

With OUTk_WORDS = C of 4 or more, the C-th word of each packet closes its
beat: the beat's unused words are 0, tlast is 1, and the next word starts a new
packet and beat. A packet whose count has reached OUTk_WORDS closes at its next
word, so lowering OUTk_WORDS in mid-packet closes the packet. C of 1 to 3 acts as 4, because packets shorter than a beat
would close a padded beat for every word. With C = 0, tlast is always 0 and
each packed word leaves the packet count at 0. The count changes only when a
word is packed, so a change of OUTk_WORDS leaves it as it is until the next
word.

A word is dropped when its packing step finds the stream disabled at the
adapter's edge, now or P + 2 = 5 cycles before. A disabled stream reports
without reading its count, and the steps of the first five cycles after the
enable were decided by its reports, so packing starts in the fifth cycle after
the edge register takes the enable, the first step that a report of the
enabled stream decides. Every word packed after that leaves the stream in order. A
disabled stream keeps its partly built beat and packet count, and goes on
offering the beats in its FIFO.

The stream reports that it can accept when it is disabled or at least
W_OUT = 6 of its D_OUT beats are free. Over the loop of W_IN (six steps) at most
twelve words arrive, and with packets of four words or more they close at most
six beats, counting the beat already being built.

The adapters register the CTRL enables and OUTk_WORDS at their edge, so a
register write reaches them one cycle after the register changes.

Clocks and resets
-----------------

core_clk's period must be at least 1.176 ns and at most half of cfg_clk's, and
cfg_clk's period at least 4.0 ns. The register port's behaviour around each
reset, as given below, holds only in that range (*Medlar-CGRA plan*, Resets).

core_rst_n and cfg_rst_n may change at any time. Each passes a two-flop
synchronizer in its own clock domain for both its assertion and its release,
so every reset inside the design, and every handshake output that a reset
closes, changes only at an edge of its own clock. Both clocks must run during a
reset. With test_mode high the synchronizers are bypassed and the pins act
directly.

Core reset
~~~~~~~~~~

The core reset resets the whole core domain: every tile, the sequencer, the
loader, the adapters and their FIFOs, and the core side of the register port.
It is distributed to the tiles through the stall stages, so every tile is reset
in the same cycle.

- The core domain is in reset from the second rising edge of core_clk after
  core_rst_n falls until the second rising edge after it rises. Every tready
  and tvalid is low in each cycle of that time, so no beat transfers at the
  third edge after core_rst_n falls or later. A beat can transfer at the first
  two edges, and is then cleared with its FIFO.
- Words that the tiles write into the data memories and the register files
  after core_rst_n falls may or may not be written. Every other word in them is
  kept.
- csr_ack is low in each cfg_clk cycle that begins at or after the fourth
  rising edge of cfg_clk after core_rst_n falls, until the core domain has left
  reset. A request that the core reset meets before its acknowledge is not
  acknowledged; it is carried out after the reset, if the requester still holds
  it. Its effect, if the core had already acted on it, is cleared by the reset.
- A read that is still acknowledged after core_rst_n falls returns the data
  that the core side loaded when it acted on the read. The core reset leaves
  that register alone, and it loads only when the core acts on a request, so
  it is stable whenever the cfg side can take it. csr_rdata changes only with
  csr_ack, also while the core is in reset.
- Each edge count above is one edge later when the first sample of a
  synchronizer is lost to metastability. Simulation has no metastability, so a
  testbench sees the counts as written.
- The minimum length of core_rst_n low is 8 cycles of core_clk and 4 cycles of
  cfg_clk, whichever is longer: two cycles to pass each synchronizer, P to
  reach the tiles, and two cfg_clk cycles for the register port to see the
  core's reset.

A first access is possible in the first cycle after the reset ends: a beat is
accepted once tready is high again, and a request is taken once the cfg side
sees the core out of reset.

Register port reset
~~~~~~~~~~~~~~~~~~~

cfg_rst_n resets the cfg side of the register port alone; the array keeps
running.

- The cfg side is in reset from the second rising edge of cfg_clk after
  cfg_rst_n falls until the second rising edge after it rises. csr_ack is a
  register that the reset clears at the next edge, so csr_ack is low in each
  cycle that begins at or after the third rising edge of cfg_clk after
  cfg_rst_n falls, until the reset ends. An acknowledge that is already due in
  the cycle that begins at the second edge is still given, and that request is
  complete.
- Any other request that the reset meets may or may not have been carried out
  in the core domain, and it is not acknowledged. Either outcome is allowed.
- Out of its own reset the cfg side takes the core as in reset until its
  synchronizer has seen otherwise, two cfg_clk cycles after the reset ends. Its
  acknowledge synchronizer is held at 0 through the reset and those two cycles.
  With the core out of reset, a request held then is taken in the cycle that
  begins at the fourth rising edge of cfg_clk after cfg_rst_n rises, whatever
  the core's acknowledge flag is.
- The reset lowers the cfg side's request flag at the third rising edge of
  cfg_clk after cfg_rst_n falls, and the core lowers its acknowledge flag by
  the third rising edge of core_clk after that. The acknowledge synchronizer
  samples the flag again at the fifth rising edge of cfg_clk after cfg_rst_n
  rises or later, at least six cfg_clk cycles after the request flag fell. In
  the clock range above three core_clk cycles are at most one and a half
  cfg_clk cycles, so the handshake cannot pair a new request with an old
  acknowledge.
- The minimum length of cfg_rst_n low is 4 cycles of cfg_clk.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - both ports of a memory write one address at one edge
     - port A's word is kept
   * - a memory read and write of one address in one step
     - the read returns the old word
   * - several register write ports write one entry at one edge
     - the lowest port number is kept
   * - a register read in the cycle of a write to the entry
     - the old value
   * - a link output's first and second operands both valid
     - the first is sent and the second is lost
   * - MAC 0 and MAC 1 results valid in one step with the shifter on SRC = 1
     - MAC 0's is taken and MAC 1's is lost
   * - a shadow write and a group copy at one edge
     - the copy takes the old word and the write lands after it, so a group of
       that word copied at a later edge of the same swap takes the new value
   * - a shadow write or CTX_LENGTH write while COMMIT is set
     - acknowledged, not applied, ERR_WRITE set
   * - COMMIT written while set, or with CTX_LENGTH below L_MIN
     - acknowledged, COMMIT unchanged, ERR_COMMIT set
   * - a swap due while the array is stalled
     - the swap step is the first step after the stall
   * - a swap due while shadow writes are in the loader's stages
     - the swap waits until they have left
   * - two lanes of an outbound stream valid in one step
     - lane a's word is packed before lane b's
   * - a register request that a core reset meets
     - not acknowledged during the reset; carried out after it if still held
   * - a register request that a cfg reset meets
     - not acknowledged; carried out or not, either is allowed
   * - a stream beat in the cycles after core_rst_n falls
     - a beat can transfer at the first two edges and is cleared with its FIFO;
       none transfers later until the core domain leaves reset
