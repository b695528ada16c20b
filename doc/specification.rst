Sucrose-CXE specification
=========================

Sucrose-CXE is the allreduce engine of one fabric port of our NIC, and the NIC has four of
them. The host sends it a vector in 2 KB chunks, and the engine combines every chunk with
the same chunk on the other ranks by recursive doubling. In round k, rank r swaps
its partial sum with rank r XOR 2^k and merges the copy it receives, so after K rounds (K up
to 12, or 4,096 ranks) every rank holds the same bits, which go back to the host. Chunks
overlap in time. A chunk starts its next round as soon as its merge inputs are complete,
while later chunks are still in earlier rounds.

The block is one flat level, ``sucrose_cxe``, signed off in ASAP7. The ports, frame
formats, registers, errors and the effect of each reset are specified in *Sucrose-CXE
interface*, and the module split in *Sucrose-CXE microarchitecture*. This document gives the
architecture, its budgets, the floorplan and the clocking.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - names
   * - level and top module
     - ``sucrose_cxe``
   * - clocks (SDC names are the ports)
     - ``core_clk``, ``rx_clk0`` to ``rx_clk3``, ``hclk``, ``test_clk``
   * - modes
     - ``func`` (the six functional clocks), ``shift`` (scan shift, every root on
       ``test_clk``)
   * - resets (active low)
     - ``core_rst_n``, ``rx_rst0_n`` to ``rx_rst3_n``, ``hrst_n``
   * - sizing parameter
     - ``MERGE_LANES``, fixed at 8

Units and data flow
-------------------

Received data moves from the west edge eastwards into the bank array, and transmitted data
moves back west to the framer. The host channels are on the east edge.

1. **Lane front ends.** There are four, one in each ``rx_clkN`` domain. Each finds the block
   boundary and block lock as in IEEE 802.3 Clause 49, descrambles with x^58 + x^39 + 1,
   deletes idles and detects alignment markers. Payloads are written to an elastic buffer in
   one ``fakeregfile_64x64`` (written on ``rx_clkN``, read on ``core_clk``), and the block
   kinds go into a 64-entry flop array beside it. Each buffer sends a 7-bit Gray write pointer
   to the core and receives a Gray read pointer back, eight Gray buses in all.
2. **Deskew and lane merge.** The lanes are aligned on their markers, and one block from each
   lane forms a 256-bit beat with per-lane kind flags.
3. **Chunk parser.** Frames are delimited by start blocks, header fields and the CRC-32 are
   checked, and payload beats are written into the slot that was reserved for them. Since
   CRC-32 is linear, the four 64-bit slices are folded separately and combined in two
   stages.
4. **Round buffer.** Eight banks, each of four ``fakeram_256x64`` side by side, hold 32 slots
   of one chunk (64 beats). Each macro holds one 64-bit slice of the bank's 256-bit word.
5. **Merge lanes.** Eight lanes of 32 bits take one beat a cycle. They do FP32 sum, INT32 sum,
   FP32 max and FP32 min, with the bit-exact rules of the interface. The FP32 adder has four
   stages. Round 0 and K = 0 use the bypass.
6. **Round scoreboard and send scheduler.** It keeps the state of the 32 slots and of up to 9
   chunks in flight. It picks the next ready chunk over all 32 slots in a single cycle,
   preferring the oldest round and taking equals round-robin.
7. **Transmit framer.** It sends the header beat, 64 payload beats and the trailer with the
   CRC-32, and one-beat grant frames. ``tx_first`` is high with every header and grant beat.

The AHB-Lite register file on ``hclk``, the host DMA channels with their skid buffers, and a
reset synchronizer, clock gates and a test clock mux for each domain complete the block.

Round buffer and bank access
----------------------------

Beat i of slot s is stored in bank (s + i) mod 8 at word 8s + i/8. The 32 slots of 64 beats
fill the 8 x 256 words exactly. Consecutive beats of a slot rotate through the eight banks,
and a stream uses each bank on only one cycle in eight. Each bank takes one access a cycle.
The steering logic selects what is written into each bank (write-back, parser or host data)
and delivers read data to the merge operands and the bypass.

A chunk's local and partner slots never share a residue mod 8, so the two operand reads of a
beat always fall in different banks. The write-back slot must differ in residue from the
slot already reserved for the next partner frame. This is always possible, because five
slots are free when it is chosen and a residue has only four slots. Among those, the
allocator picks one whose banks are clear of the stream's reads at the pipeline offset. Such a
slot does not always exist (two residues can hold all five free slots). The stream then
still issues, and a read that meets the write-back waits one cycle at issue.

Slots are allocated in the order of the events that need them, at most one allocation a cycle,
with merge write-back first, then the next partner slot, then admission. Slot s lies in residue
s mod 8 and row s / 8. An allocation takes the lowest residue that holds a free slot, and the
lowest free row in it. An admission takes its local slot this way, and its partner slot in the
lowest other residue that holds a free slot. The write-back slot takes the lowest residue that
holds a free slot, differs from the residue of the chunk's next partner slot and has its bank
clear of the stream's reads at the pipeline offset. If no such residue exists, it takes the
lowest residue that holds a free slot and differs from that of the next partner slot. The
order is fixed so that the testbench can drive the buffer into a state that depends on it,
such as free slots left on only two residues.

Each bank serves, in this order: merge write-back, parser write (through a queue of four
beats), stream reads (which wait at issue) and host write (``dma_rd_ready`` low). When the
parser queue is full the deskew stops taking columns, and the elastic buffers absorb the
wait with their headroom (see Elastic buffers below). The demand is well under the eight
banks:

.. list-table::
   :header-rows: 1

   * - requester
     - peak per cycle
     - mean per cycle at K = 4
   * - stream reads (two operands)
     - 2
     - 576 / 449.5 = 1.28
   * - merge write-back
     - 1
     - 192 / 449.5 = 0.43
   * - parser writes
     - 740.7 / 1242.2 = 0.60
     - 256 / 449.5 = 0.57
   * - host writes
     - what is left
     - 64 / 449.5 = 0.14
   * - total, against 8 banks
     - 3.6 and the host
     - 2.42

The means take one chunk every 449.5 cycles, the link rate at K = 4 (see Throughput). Each
chunk then makes 576 reads (64 for the bypass and 128 for each of four merges), 192 write-back
beats, 256 parser beats and 64 host beats.

Exchange protocol
-----------------

Frames
~~~~~~

A data frame is a header beat, 64 payload beats and a trailer beat with the CRC-32 over the
header and payload. A grant frame is one beat with its own CRC. Header and grant beats are
sent as start blocks (type 0x78) with ``tx_first`` high, and every other beat as data blocks.
A start block inside an open data frame ends that frame, which is discarded as truncated,
and the new frame is parsed. A frame cut short by a partner that stopped can therefore not
absorb the grants that come after it. Between frames the link carries whole idle columns,
and every 16,384 columns a marker column.

Grants one round ahead
~~~~~~~~~~~~~~~~~~~~~~

A rank may send its (c, k) frame only once the receiver has reserved a slot for it and said
so with a grant. Admitting a chunk allocates its P_0 slot and a slot for the round-0 partner
frame, and the grant for that slot is sent. Starting the chunk's own (c, k) frame allocates
the slot for round k + 1 and sends its grant, for k + 1 < K. Grants are never sent inside a
data frame, and a waiting grant goes ahead of the next data frame. When all ranks run in
step, the (c, k+1) grant reaches the round-(k+1) partner one beat after the trailer of the
round-k frame that this partner receives. That adds about 1.7 cycles to the round-dependency
loop (see below), and no grant round trip lies inside the loop. Received grants are kept in
a table of one entry for each chunk index mod 32 and round.

Window
~~~~~~

Between merges a chunk occupies three slots (P_k, and the slots for P'_k and P'_(k+1)). A
chunk is admitted only if its index is less than the oldest unretired chunk plus 9.

- Slots: 9 chunks x 3 slots = 27 of the 32, which leaves 5 for merge write-back. A merge
  holds one more slot only until its two sources are freed, so 28 is the peak.
- Grant table: let o be our oldest unretired chunk. We receive frames only for chunks o to
  o + 8, the chunks we hold. A partner cannot retire a chunk that we have not admitted, so
  its oldest unretired chunk is at most o + 9, and it grants only chunks up to o + 17. The
  grants we receive are for chunks that we have not yet sent in that round, so none is below
  o. The 18 indices o to o + 17 are fewer than 32, and the mod-32 table cannot alias within
  an operation.

Merge at send
~~~~~~~~~~~~~

The scheduler merges chunk c of round k when all of these hold:

- P_k is complete in its slot,
- P'_k has arrived with a good CRC,
- every read of the chunk's own (c, k) frame has been issued,
- for k + 1 < K, the grant for (c, k+1) is held.

The two slots are read in step through the merge lanes. Before the last round the result
is sent as the (c, k+1) frame and also written to a free slot, which becomes the chunk's new
local slot. In the last round it goes only to the host write channel, with its chunk index.
Both source slots are released afterwards. The round-0 frame is P_0 itself, read through the
bypass, and at K = 0 the chunk occupies one slot, sends no grant and returns P_0 to the host
through the bypass.

The third condition matters at K = 1, where the final merge can otherwise be ready while the
round-0 frame is still being read from P_0. When both partners send together it costs
nothing, because our own frame ends before the partner's trailer reaches our lanes.

Two streams
~~~~~~~~~~~

Two streams can be open at once, one bound for the framer and one for the host write
channel. In each cycle the issue stage picks a beat from a stream whose output buffer has a
credit, preferring the framer, and tags the beat with its stream. Because a beat enters only
with a credit, nothing stalls once issued, and a read that loses its bank leaves a gap in
``tx_valid`` instead. ``dma_rd_ready`` stays low while the window admits no chunk. These are
the only stalls, and round 0 (with K = 0) is the only bypass.

Operations
~~~~~~~~~~

Frames and grants carry the operation id. Grants of every later id (1 to 127 ahead, modulo
256) are held in the grant table with their id and used when that operation starts. Our
round and operation checks apply to the current id only, because a later operation may
have another K and operation. Frames and grants of older ids are counted and dropped
without stopping the running operation. A data frame with a later id is unexpected.

Errors
~~~~~~

Every error cause of the interface stops the operation with a sticky error and ``irq``, and
a frame in error is discarded and counted. The causes are a bad CRC, an unexpected or
truncated frame, a grant conflict, a DMA framing error, and lost lock, overflow or
misalignment during a frame. A programmable progress timeout stops the operation in the same
way when a waiting chunk sees no frame, so a rank whose partner stopped does not hang. A chunk
waits on a partner while it expects or receives its current or next partner's frame, or needs a
grant that has not come, and no grant of its own waits to be sent (*Sucrose-CXE interface*,
section Errors). Once the operation
has stopped, errors that the receive path detects are dropped, the parser takes no data frame,
and a grant of a later operation replaces an entry of the stopped one. The engine does not
retransmit, and software starts a new operation (see Release 1.4 ECO).

Throughput
----------

Eight merge lanes take 8 x 32 bits x 1.35 GHz = 345.6 Gb/s. The link carries 4 x 64 bits x
804.9 MHz = 206 Gb/s of payload, which is 0.596 beats per core cycle. Per chunk and K rounds
the pipeline makes K + 1 passes of 64 beats (the bypass, K - 1 transmit merges and the host
merge), and the port sends K data frames of 66 beats and K grants, 67K beats in all.

.. list-table::
   :header-rows: 1

   * - K
     - beats sent
     - link cycles
     - pipeline cycles, 8 lanes
     - Gb/s, 8 lanes
     - pipeline cycles, 4 lanes
     - Gb/s, 4 lanes
   * - 1
     - 67
     - 112
     - 128
     - 181
     - 256
     - 91
   * - 2
     - 134
     - 225
     - 192
     - 206
     - 384
     - 121
   * - 4
     - 268
     - 450
     - 320
     - 206
     - 640
     - 145
   * - 12
     - 804
     - 1,348
     - 832
     - 206
     - 1,664
     - 167

The port gives the larger of the two cycle counts. At K = 4 with four lanes a beat takes two
cycles, so the five passes take 5 x 64 x 2 = 640 cycles for 268 beats, or 268 x 256 bits in
640 x 0.741 ns = 145 Gb/s, below the 200 Gb/s goal. With eight lanes the link limits at K of 2
or more. At K = 4 the pipeline is busy for 320 of the 450 cycles, which leaves 29% for bank
waits.

At K = 1 the table gives the rate of a long operation, and a short one sends faster. Each chunk
sends one 66-beat frame and one grant, 67 beats or 112.4 cycles at the link rate, and passes the
issue stage twice, once for its round-0 frame through the bypass and once for its host merge.
The issue stage takes one beat per cycle and prefers the framer, so the frames leave at the link
rate and the host merges get the 112.4 - 64 = 48.4 cycles that each frame leaves over. The
merges therefore fall behind by at least 1 - 48.4 / 64 = 0.24 chunks per frame, and the window
of 9 chunks fills after at most 9 / 0.24 = 37 frames. From then on a chunk is admitted only when
one retires, and each chunk costs its 128 issue cycles plus the cycles that its host merge loses
to busy banks.

.. list-table::
   :header-rows: 1

   * - K = 1 operation
     - cycles per chunk
     - Gb/s
   * - before the window fills
     - 112.4
     - 206
   * - after it, without bank waits
     - 128
     - 181
   * - after it, measured over 128 chunks
     - 143.2
     - 161.7

Each rate is 67 x 256 bits over the cycles per chunk at 0.7407 ns. The bench's K = 1 operation
(``rounds``, 16 chunks) ends before the window fills, so its ``tx_gbps`` of 206.0 is the link
rate and not the sustained rate at K = 1. The last row comes from the same run with a 128-chunk
case, for which the bench's limit of 32 chunks was raised. There the window filled after 20
frames, because the merges also lost cycles to busy banks. Over the steady part the issue stage
sent 4,826 frame beats and 4,843 host beats in 10,801 cycles. Of the 1,132 idle cycles, 1,090
held a host beat off a busy bank, which is 14.5 cycles per chunk or 11% of the 128.

``MERGE_LANES`` is therefore fixed at 8. The earlier rule that took 4 or 8, whichever came
nearer 82,000 cells, is dropped, and the outline follows the measured eight-lane area at RTL
freeze. The four-lane case stays in the budget table below only for reference.

Round-dependency budget
-----------------------

We measure the loop from the lane input register that takes the partner frame's trailer,
on the last lane to deliver it, to the transmit output register that sends the first beat of
the chunk's next-round frame. The target is 32 core cycles without contention. The protocol
fixes this latency, and extra pipeline stages only add to it, so we count every stage. One rx
cycle is 1242.2 / 740.7 = 1.68 core cycles.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - align, descramble, delete and detect, SRAM write (4 rx cycles)
     - 6.7
   * - Gray pointer launch flop (1 rx cycle)
     - 1.7
   * - Gray bus flight (600 ps at most)
     - 0.8
   * - two-flop synchronizer and phase
     - 3
   * - elastic read and capture
     - 2
   * - deskew and merge
     - 1
   * - parser and CRC check
     - 3
   * - scoreboard update and ready-select
     - 2
   * - bank read issue, SRAM read, steering capture
     - 3
   * - merge lanes, FP32 add (5 at four lanes)
     - 4
   * - framer and transmit output register, less the header's one cycle
     - 1
   * - total
     - 28.2

The spare is 3.8 cycles. When the ranks run in step, the grant for the next round arrives one
beat behind the trailer and takes up to 1.7 of it, which leaves about 2 cycles. Any stage
added to the loop has to be removed somewhere else in it.

Clocks, crossings, resets and test
----------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in the SDC
     - tree targets
   * - ``core_clk``
     - NIC core PLL, 1.35 GHz
     - 740.7 ps
     - skew 60 ps, insertion 380 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - SerDes recovery, 804.9 MHz ±100 ppm
     - 1242.2 ps (at +100 ppm)
     - each skew 60 ps, insertion 380 ps
   * - ``hclk``
     - fabric, 400 MHz
     - 2500 ps
     -
   * - ``test_clk``
     - tester, 100 MHz, ``shift`` only
     - 10000 ps
     -

Uncertainty is 22 ps for setup and 8 ps for hold. Setup is signed off at SS (0.63 V, 100 C)
and hold at SS and FF (0.77 V, 0 C), with 5% OCV.

Crossings
~~~~~~~~~

No two functional clocks are related. A signal crosses between them only through the
two-flop synchronizer wrapper, as a Gray pointer into that wrapper, or as data that is held
stable and qualified by a synchronized signal. Each crossing is constrained by
``set_max_delay -ignore_clock_latency`` of 600 ps and ``set_false_path -hold``. The 600 ps is
the Gray-bus bound from launch flop to first synchronizer, and the bits of each Gray bus must
arrive within 120 ps of each other. Our own script reports both for all eight buses.

The configuration goes to the core through a request and acknowledge handshake, with the
data held stable. The handshake runs continuously, so the core's copy follows the registers
within seven ``hclk`` cycles, and a START rides on the next copy as one more held bit. Either
domain's reset, synchronized into each side, resets both ends, so a reset of one side never
repeats a transfer; a START that has not yet left with a copy is lost to an hclk reset. Status
comes back by continuous refresh.

Elastic buffers
~~~~~~~~~~~~~~~

Each lane buffer has 64 entries and must hold the lane-to-lane skew plus the pointer delays.

- Skew: the earliest lane holds its marker and what follows while the latest lane catches
  up, at most 24 blocks.
- Write pointer to the reader: launch 1.7, flight 0.8, synchronizer 3 and read 2 core cycles,
  7.5 core cycles or 4.5 blocks.
- Read pointer back to the writer: launch and flight 1.8 core cycles (1.1 rx cycles) and
  synchronizer and phase 3 rx cycles, about 4.1 blocks.
- Depth needed: 24 + 4.5 + 4.1 = about 33 entries, which leaves about 31 entries (52 core
  cycles at full skew) of headroom for the parser queue.

The reader is faster than the writer (1.35 GHz against 805 MHz), so the buffer does not fill
in normal operation. A write into a full buffer is an overflow.

To flush a buffer, the reader stops reading and raises a request. The writer clears its
pointer and acknowledges, and only then does the reader clear its own. Core reset, lane
reset, lost lock and overflow all flush this way, after which the four lanes look for the
next marker column.

Deskew
~~~~~~

Four markers are paired only if all of them reach the heads of their lanes within 48 core
cycles. A marker that has waited longer is dropped and the lane searches on. The 48 cycles
cover the largest skew and the difference in pointer delay between two lanes:

- 24 blocks x 1242.2 ps = 29.8 ns = 40.3 core cycles,
- one rx cycle and one core cycle of sampling difference, 2.7 core cycles,
- 40.3 + 2.7 = 43.0 cycles, against 48.

Markers of successive periods are 16,384 columns, or about 27,500 core cycles, apart, so
markers of different periods are never paired. Once aligned, a column with markers on only
some lanes is a misalignment, and all lanes are flushed.

Resets
~~~~~~

Every domain has a reset of its own. The pin asserts it asynchronously, and
``cxe_reset_sync`` in the domain releases it. The wrapper's two asynchronous-reset flops are
followed by two plain flops, so both edges of the synchronized reset fall on the domain's
clock, and no asynchronously asserted signal reaches synchronous logic. The scan flop,
``SDFHx1``, has no asynchronous reset, and so every functional register resets
synchronously. Every port handshake is masked by its domain's synchronized reset from the
first cycle of reset, which keeps a port from taking a transfer that the logic behind it
would lose. What a reset of each domain alone does is
specified in *Sucrose-CXE interface*, section Resets. While the core is in reset, an access
to a core-side register gets an ERROR response.

Test
~~~~

With ``test_mode`` high, each of the six clock roots is switched to ``test_clk``, and the
reset synchronizers are bypassed with their outputs inactive. There is no mux cell in ASAP7,
and ``cxe_clock_mux`` uses AND-OR cells instead. To keep a switch of the mux from clocking
logic that is out of reset, ``test_mode`` changes only while every reset is asserted. The
clock gates take ``scan_en`` as their test enable.

Each chain lies in one domain and holds at most 1,000 flops, and the chains of a domain are
balanced. Both flops of every synchronizer are left out of the chains. Because ``SDFHx1``
keeps its D hold check in ``shift``, every shift-mode exception names registers rather than a
clock.

The chain count comes from the flop estimate of 20% of 82,000 cells, about 16,400 flops:

.. list-table::
   :header-rows: 1

   * - domain
     - flops (estimate)
     - chains
     - capacity
   * - ``rx_clk0`` to ``rx_clk3``
     - under 1,000 each (aligner, lock, descrambler, kind array, write side)
     - 1 each, 4
     - 4,000
   * - ``hclk``
     - a few hundred (register file, handshake ends)
     - 1
     - 1,000
   * - ``core_clk``
     - about 22,500 (trial netlist)
     - 27
     - 27,000
   * - total
     - about 24,000 (trial netlist: 23,959 registers)
     - 32
     - 32,000

The first estimate was 16,400 flops and 24 chains. The trial netlist has 23,959 registers,
most of them in the core (the grant table, the framer and host buffers and the merge
pipeline), so the core alone needs 22 to 23 chains of 1,000 flops. We fixed the count at 32,
which leaves the chains below 1,000 flops after hold and repair changes.

Floorplan
---------

Outline
~~~~~~~

We define utilization as the standard-cell area (fill, decap and tap cells excluded) divided
by the core area that remains after the macros and their halos are removed. The routed
database must reach 66%.

.. list-table::
   :header-rows: 1

   * - quantity
     - arithmetic
     - um2
   * - bank macros
     - 32 x 16.72 x 42 um = 32 x 702.24
     - 22,472
   * - elastic macros
     - 4 x 8.36 x 28 um = 4 x 234.08
     - 936
   * - halos, pin edges
     - 32 x 42 + 4 x 28
     - 1,456
   * - halos, short edges that face logic
     - 53 x 16.72 + 8 x 8.36
     - 953
   * - standard cells at 66%
     - 13,500 / 0.66
     - 20,455
   * - core
     - 23,408 + 2,409 + 20,455
     - 46,272

At 2:1 the height is (46,300 / 2)^0.5 = 152 um, so the core is about 304 x 152 um. Halos are
1 um on the pin edges and on short edges that face logic, and there are none on backs that
abut or on edges flush with the core boundary. The 53 short edges are the top edges of the
south row and both edges of the other two rows, with the empty site outside the south row.
The 13,500 um2 is for 82,000 cells after routing, of which about a fifth are scan flops of
0.36 um2, plus a few thousand hold cells. Sign-off reports a utilization that includes the
macros, about 84% for this layout, and the README says which of the two it quotes.

The outline was set again from the measured area at RTL freeze (RTL of commit f6d9900). On the
first outline of 302.4 x 151.2 um the routed layout held 16,160 um2 of standard cells, and a
2:1 core of 315.36 x 157.68 um was sized from it with the keep-outs taken as 1 um all round.
Measured with the keep-outs that the rows actually leave (up to 1 um beside a pin edge and
about 0.5 um above and below a macro), that core reached only 64.8%. The frozen outline is one
2.16 um step smaller, a 311.04 x 155.52 um core (48,373 um2) in a 315.36 x 159.84 um die
(50,407 um2). Its routed layout holds 15,920 um2 of standard cells over 22,989 um2 of core
outside the macros and their keep-outs, or 69.25%. 66% falls between the two grid steps, and
the frozen outline is the larger one that reaches it. Sign-off's own figure for the same layout
is 81.8%.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - region
     - place and size
     - contents
   * - lane islands
     - west edge, four of about 32 um, lane 0 north
     - each ``fakeregfile_64x64`` flush with the edge and mirrored with its pins east, then
       the front end, the Gray launch flops, the core-side synchronizers, and the lane's reset
       synchronizer and test clock mux
   * - north strip
     - top of the west column, about 20 um
     - register file, the ``core_clk`` and ``hclk`` reset synchronizers, the ``hclk`` test
       clock mux
   * - west column
     - about 60 um wide
     - deskew, parser, scoreboard, framer, the merge lanes' output end, transmit output
       registers
   * - bank array
     - three rows of eleven columns, flush with the south edge
     - the 32 ``fakeram_256x64``, one site empty
   * - vertical channels
     - five of about 8 um, one in each facing pair
     - each bank's address, write-data and read-capture flops
   * - horizontal channels
     - two of about 11 um
     - east-west traffic under the macros' M1 to M4 blockage, part of the merge lanes, the
       ``core_clk`` root in the upper one
   * - east channel
     - about 20 um
     - host DMA skid buffers against the east pins

The heights fit in 152 um. The bank array takes 3 x 42 + 2 x 11 = 148 um, and the west column
20 + 4 x 32 = 148 um. Across, 60 um of west column, 11 x 16.72 = 184 um of macros and 5 x 8 =
40 um of channels leave 20 um for the east channel. The layout keeps the east channel at 14 um,
so on the frozen outline of 311.04 x 155.52 um the west column is 73.1 um wide and the
horizontal channels are 14.8 um high.

Rules
~~~~~

- Bank columns stand in facing pairs, FN against N and never R90, with their pins on the
  channel between them. The eleventh column faces the east channel.
- A macro lies flush with the core boundary or at least 14 um from it, because tap
  insertion skips rows shorter than 14 um beside a macro. The east channel is therefore at
  least 14 um wide.
- We put no soft blockage on a channel that holds logic.
- Eight macros make up a slice, but a channel faces only six, so which slice goes where (and
  which site stays empty) is decided from the congestion map of the first global route.
- Pins on the west edge in front of a lane SRAM are on M6, the only pin layer left there, and
  the lane's wires pass over the SRAM on M5 to M7.

Spare cells
~~~~~~~~~~~

Release 1.2 places groups of spare cells in the rows of the release 1.1 layout. Every point
of the standard-cell area, the lane islands at the west edge and the channels between the SRAM
columns and rows included, must lie within 25 um (Euclidean, to the cell centre) of a spare of
every kind. A group holds one cell of each kind, all in RVT for the lowest leakage:

.. list-table::
   :header-rows: 1
   :widths: 22 16 32 10 10 10

   * - kind
     - cell
     - inputs
     - width (um)
     - area (um2)
     - leakage (pW)
   * - inverter
     - ``INVx1``
     - tied low
     - 0.162
     - 0.0437
     - 51.2
   * - select inverter
     - ``INVx1``
     - tied low
     - 0.162
     - 0.0437
     - 51.2
   * - buffer
     - ``BUFx2``
     - tied low
     - 0.270
     - 0.0729
     - 136.4
   * - NAND2
     - ``NAND2xp5``
     - tied low
     - 0.216
     - 0.0583
     - 49.6
   * - NOR2
     - ``NOR2xp33``
     - tied low
     - 0.216
     - 0.0583
     - 27.4
   * - AOI21
     - ``AOI21xp5``
     - tied low
     - 0.270
     - 0.0729
     - 63.5
   * - OAI21
     - ``OAI21xp5``
     - tied low
     - 0.270
     - 0.0729
     - 76.6
   * - mux
     - ``AO22x1``
     - tied low
     - 0.486
     - 0.1312
     - 109.7
   * - flop
     - ``DFFHQNx1``
     - D and clock tied low
     - 1.080
     - 0.2916
     - 229.7
   * - flop with set and reset
     - ``DFFASRHQNx1``
     - D and clock tied low, ``SETN`` and ``RESETN`` tied high (inactive)
     - 1.404
     - 0.3791
     - 288.6
   * - tie-low
     - ``TIELOx1``
     -
     - 0.162
     - 0.0437
     - 1.7
   * - tie-high
     - ``TIEHIx1``
     -
     - 0.162
     - 0.0437
     - 0.9
   * - group
     - 12 cells
     -
     - 4.860
     - 1.3122
     - 1,086.3

The kit's library has no MUX2 cell, so the ``AO22x1`` is the mux. An ECO that uses it drives
one of its select inputs through the group's second inverter. The group's own tie cells hold
every input, and every other output is left open. A spare flop's clock stays tied low until an
ECO uses it, so the timer reports each spare flop as an unclocked register (124 of them); its D
is constant, so no endpoint is left unconstrained. An ECO that uses a spare flop connects its
clock to the nearest leaf buffer of the flop's own domain, and the tree check (``make
clock_trees``) must then be run again, since the core tree has 15.7 ps of skew in hand. The
flops are plain flops, so no spare is ever part of a scan chain.

- Sites. The group sites come from a greedy cover of the rows with a radius of 20 um, the
  25 um less 5 um for a group's own spread and legalization. A group whose cells abut takes
  4.86 um of row (90 sites). Spares go only into rows, so never under a macro or into a macro
  keep-out, and they only fill gaps between the cells of release 1.1, which never move.
- Protection. The spares are placed FIXED and marked ``dont_touch``, so placement, repair and
  the clock tree builder leave them alone.
- Check. ``scripts/spare_coverage.py`` measures, on the final layout, the distance from every
  point of the rows (1 um grid) to the nearest cell of each kind, and fails above 25 um or on a
  spare that is not FIXED.
- Names. A spare is named ``spare_<group>_<kind>``, for example ``spare_07_nand2``.

The widths are the LEF sizes of the kit's RVT cells, whose rows are 0.27 um high. The leakage
is from the typical-corner (0.70 V, 25 C) RVT Liberty files, in their unit of 1 pW. These files
give no ``cell_leakage_power``, so we take each cell's ``leakage_power`` group without a
condition. With the inputs as tied, the groups that depend on the state give 1,045.3 to
1,086.8 pW a group, depending on the values that the two flops hold.

The cover of the release 1.1 rows gives 62 groups (744 cells), every sampled point of the rows
within 20.0 um of a group site. They add 81.36 um2 of cell area and 67.4 nW of leakage at the
typical corner. Utilization (see Outline) counts spares as standard cells over an unchanged core
area outside the macros and keep-outs, so the 62 groups add 81.36 / 22,989.2 = 0.35 points.

Clocking
--------

Roots and trees
~~~~~~~~~~~~~~~

- The ``core_clk`` pin is placed at the middle of the north edge. The root buffer and the
  test mux are placed below it in the upper horizontal channel, close to the centre of the
  core. The transmit port registers on the west edge and the host port registers on the east
  edge are then about equally far from the root.
- Each ``rx_clkN`` pin is in the middle of its lane's pin group, and its root and test mux
  sit in the island. The tree covers the island's front end, the Gray write-pointer launch
  flops and the SRAM's write clock.
- ``hclk`` and ``test_clk`` enter on the north edge over the north strip. ``test_clk`` reaches
  all six muxes, and at 100 MHz its timing is not critical.

A lane's test mux and reset synchronizer stay in its island, so the lane tree does not have
to reach the north strip.

The elastic SRAM read clocks, the core-side synchronizers and the Gray read-pointer launch
flops in the islands are on the ``core_clk`` tree.

SRAM clock gates
~~~~~~~~~~~~~~~~

Every macro clock pin is driven through a gate of its own, the ``cxe_clock_gate`` wrapper
around ``ICGx1``. The kit's SRAM views charge 1.345 pJ for every clock transition whether the
macro is selected or not, and in the workload the macros are idle most of the time. The
release 1.0 layout at the workload (run 10, from sign-off's power report and the workload's
activity) gives:

.. list-table::
   :header-rows: 1

   * - clock pins
     - count
     - enable high
     - clock pin power
     - share of 284.0 mW
     - saved by gating
   * - bank SRAM ``clk``
     - 32
     - 25.8% of cycles
     - 116.2 mW
     - 40.9%
     - about 86 mW
   * - register file ``rclk`` (``core_clk``)
     - 4
     - 50.8%
     - 14.5 mW
     - 5.1%
     - about 7 mW
   * - register file ``wclk`` (``rx_clkN``)
     - 4
     - 85.2%
     - 8.7 mW
     - 3.0%
     - about 1.3 mW

The enable shares are averages over the whole workload run, its fill and drain included. At the
steady link rate the bank demand (see Round buffer and bank access) is 2.42 accesses a cycle
over eight banks, or 30.3%, which would save about 81 mW on the banks. All three show a gain
well above the cost of a gate (about 3 uW), so all 40 pins are gated. The figures rest on the
kit's view, which charges a deselected edge as much as an access. A compiled SRAM whose idle
clock costs less would save less.

- Gate and enable. Each bank SRAM has its own gate, enabled by its chip enable, which is the
  bank's registered enable (``bank_enable``). Each register file has one gate per port,
  enabled by the port's own enable (``ram_we`` in the lane domain, ``ram_re`` in the core).
  One gate per SRAM rather than per bank keeps every gated wire a few microns long, because the
  four SRAMs of a bank lie in different columns.
- Enable timing. The gate's latch is open while its clock is low and holds through the high
  phase, so the enable must settle before the rising edge at which the macro samples the same
  enable. The bank enable is launched from a register one cycle earlier. The register file
  enables are combinational from core or lane registers and already meet the macro's 50 ps
  setup, so the gate's own setup, at a clock edge one gate delay earlier, is the new check.
  Sign-off times it as a clock gating check at every corner.
- No cycle changes. A macro edge with its enable low does nothing, and the read data holds.
  A gated edge is therefore one that would have done nothing, and no port sees a different
  cycle. Back-to-back accesses keep the gate open, and the macro then sees the free-running
  clock.
- Resets. The enables reset synchronously to zero, so every gate is closed from the second
  edge of a reset. The first access after reset raises its enable in the first cycle, and the
  gate passes the next edge, at which the macro samples the access, exactly as without the
  gate.
- Test. ``scan_en`` is the gate's test enable, as on every other gate. In ``shift`` the gates
  pass every ``test_clk`` edge. In capture the gate follows its enable, so the enable logic is
  testable. The macros are in no chain, and the gates are not scan cells.
- Clock tree. An ``ICGx1`` driving a macro clock pin of 25 fF directly would take 120 to
  160 ps at SS and give a slew of 250 to 400 ps, far beyond the clock slew limit, and the pin
  would land one such delay after the flops. The tree builder therefore drives each gated
  macro pin through a buffer of its own behind the gate, and taps the gate earlier in the tree
  by the gate's and the buffer's delay, so that the macro pin, not the gate, is balanced with
  the flops. Our own tree script counts the 40 gated macro clock pins among the sinks of their
  trees, held to the same 60 ps skew and 380 ps insertion.
- Placement. Each gate stands in the row of its macro's clock pin, just clear of the keep-out,
  and the placer draws the enable register toward it.

The plan first called for tapping the bank clock pins about 45 ps early to save delay cells
on their 55 ps of hold at FF. Both forms of early tap that we built made setup worse (see the
record of run 4), so none is built, and hold at the macro inputs is repaired with delay cells
(410 at the SRAM inputs in run 10). A gated macro pin lies one gate later than a flop at the
same depth unless the tree builder takes the gate into account, which would need more of them.
The number is recorded with each run.

The kit models for both memories are typical-only (0.7 V, 25 C), so every memory timing and
power figure here is an estimate.

Port registers
~~~~~~~~~~~~~~

Every port has a register next to its pins: the lane input registers in the islands, the
transmit output registers on the west edge, the host DMA port registers in the east
channel and the AHB-Lite registers in the north strip. The clock arrivals at a port's
registers must lie within 30 ps of their mean, the bound that sign-off applies on ASAP7.

Power grid and IR budget
------------------------

Signal routing stops at M7, and M8 and M9 are kept for the grid:

- M1 and M2: followpins on the cell rows,
- M5 and M6: straps, where M5 also connects the macros' horizontal M4 power pins, which no
  other layer reaches,
- M7: light straps, to leave room for signals,
- M8 and M9: dense straps, and the M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - quantity
     - arithmetic
     - value
   * - macro power, requirement's estimate
     - 32 x 2.5 mW + 4 x 1.2 mW
     - 85 mW
   * - kit Liberty power, ``fakeram_256x64``
     - 1.345 pJ x 2 edges x 1.35 GHz
     - 3.6 mW each
   * - kit Liberty power, ``fakeregfile_64x64``
     - 1.345 pJ x 2 edges x (1.35 + 0.805) GHz
     - 5.8 mW each
   * - macro power as analysed
     - 32 x (2.5 + 3.6) + 4 x (1.2 + 5.8)
     - 224 mW
   * - IR limit at the SS supply
     - 3% x 0.63 V
     - 18.9 mV per rail
   * - IR limit at the typical supply
     - 3% x 0.70 V
     - 21.0 mV per rail

Sign-off adds the kit Liberty's own macro power to the requirement's estimate, so the
analysed figure is the larger, and the grid is sized for it. Most of it sits over the bank
array. The table gives the macros with their clocks running in every cycle, which is what the
grid was sized for. With the SRAM clock gates the workload clocks each bank SRAM in about a
quarter of the cycles, so the analysed macro power falls to about 130 mW and the grid keeps
that margin. The gates pass every edge in ``shift`` and when every bank is busy, so the grid
stays sized for the ungated figure. Sign-off analyses at the typical corner's supply, and we size the grid for the 18.9
mV of the SS supply, so it meets the limit at either. The drop is measured from the M9 pins.
In the chip the drop above those pins adds to ours, so the 3% is this block's share. The
standard-cell power is taken from the workload run's activity and has not been measured.

Sizing and Vt
-------------

The plan took each merge lane as about 3,000 cells, 24,000 for eight. The trial synthesis
measured about 1,600 (12,656 for the merge array at eight lanes, *Trial synthesis* run record),
and the rest of the design made up the estimated 82,000. ``MERGE_LANES`` is fixed at 8 (see Throughput). Sign-off fits about 110,000 cells in
one level on our machine. A trial netlist above that would call for a change of
``MERGE_LANES``, which is an architecture change and gets its own review, since four lanes
miss the throughput goal.

The default threshold is LVT. Critical paths may use SLVT, up to 32% of all cells, and RVT
may replace LVT where it saves leakage. Our own script counts the SLVT share.

Release 1.2 ECO
---------------

Release 1.1 (commit 6d2c582) is signed off. Release 1.2 is a functional ECO on its routed
layout, for three reasons:

- Software and the test program cannot tell release 1.1 from release 1.0 by the ID register.
  Release 1.2 has a revision of its own, held in tie cells (*Sucrose-CXE interface*, section ID
  register, and ``cxe_revision`` in *Sucrose-CXE microarchitecture*, section Wrappers).
- ``cxe_merge_array`` writes its tag array from two processes, which the language standard
  does not allow. The tag pipeline is rewritten with the same logic (*Sucrose-CXE
  microarchitecture*, section Merge lanes).
- The layout has no spare cells, so any later fix would need new base layers. Release 1.2
  adds them (see Spare cells).

The frozen design's RTL and scripts stay as release 1.1 has them, so ``make`` rebuilds its
database. The RTL and testbench changes are patches in ``eco/``, which ``make`` applies to a
copy (``build/eco/src``). The ECO then runs as follows:

1. The patched RTL is synthesized.
2. The fan-in cones of the changed read-data bits, ``ahb_hrdata[15:0]``, are taken from the new
   netlist, cut at registers, macros and input ports, which keep their names. A carried cell or
   net takes its name from the new netlist with the prefix ``eco_``, since the generated names
   of the two netlists overlap. The revision's 32 tie cells keep their own names
   (``u_ahb_regs.u_revision.g_bit[N].u_high``, ``.u_low``), and the open one of each pair comes
   with them.
3. A layout stage on the release 1.1 routed database takes out the fill, connects each port's
   output buffer and hold buffers of release 1.1, which stay, to the new cone, removes the cells
   of release 1.1 that then drive nothing, and adds the spares. The new cells are legalized into
   the gaps with every cell of release 1.1 locked, so none of them moves. The spares and the
   revision's tie cells are then fixed and marked ``dont_touch``.
4. Only the nets whose pins changed are routed again. The cones come with the smallest cells, as
   synthesis mapped them, so they are repaired against the extracted wires with every cell and
   net of release 1.1 held, and the nets that the repair changed are routed again.
5. The rows are filled again.

The tag pipeline feeds only an assertion in ``cxe_result_steer``, so synthesis leaves it out in
both releases and the layout needs no change for it. The revision is part of the netlist and
the layout, and equivalence against the patched RTL proves it. The 32 tie cells of the revision
add 1.3997 um2 (0.0061 points of utilization) and 40.5 pW. The carried cones are repaired
against the extracted wires with every cell of release 1.1 held, so that only new cells change.

The ECO has its own sign-off configuration, with the same locked limits and goals of its own.
Its frozen table holds it to the release 1.1 layout: placement, clock tree, pins, pin order and
outline are kept. Every cell of release 1.1 that the ECO removes, and every spare flop (a new
flop, which the clock tree check counts), is listed by name with its reason. Fill and decap are
taken out and placed again, and sign-off's placement comparison leaves such cells out.
``scripts/revision_ties.py`` checks on the final layout that every revision bit has its two tie
cells, fixed, with the bit wired to the cell that the RTL selects and the other cell open.

A later metal-only ECO reconnects spares and revision tie cells with new wires and vias only.
A revision bit, for example, moves its net from one cell of its pair to the other. Release 1.3
is the first (see Release 1.3 ECO).

Release 1.3 ECO
---------------

Release 1.2 (commit 2fec952) is signed off. Reading its RTL against the interface found three
faults, which releases 1.1 and 1.2 share, and release 1.3 fixes them in metal alone on the
release 1.2 layout:

- A rank hangs when its next-round partner stops before it sends its grant. The timer's
  ``waiting`` term looked only at the current round's partner slot. It now also holds while a
  record has a next-round slot reserved (``next_state`` not NONE), so a chunk that waits for
  the grant that lets it send its round-(k+1) frame is timed (*Sucrose-CXE interface*, section
  Errors).
- ERR_CAUSE and the counters changed after a stop. The parser's CRC, unexpected, truncation and
  lane error registers now take their next value ANDed with "not stopped" (``stop`` = busy and
  error), so an error that the receive path detects after the stop neither sets a cause bit nor
  counts in CNT_CRC or CNT_UNEXP (*Sucrose-CXE interface*, section Errors after a stop).
- The AHB outputs and ``irq`` kept their values for the first cycle of an hclk reset.
  ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` are now masked by the synchronized hclk reset
  itself, except the second cycle of an ERROR response begun before the reset (*Sucrose-CXE
  interface*, section Resets).

The revision becomes 0x0003: bit 0 moves from its tie-low cell to its tie-high cell. Nothing
else in the logic changes. The RTL and bench changes are patches in ``eco/`` applied after
release 1.2's.

Gates
~~~~~

Every gate is a spare of release 1.2 (see Spare cells), all of the smallest drive. A NOR2 is
made from an AOI21 and a NAND2 from an OAI21 with their first two inputs joined, an OR2 from an
AO22 with both inputs of each pair joined, and an AND2 from an AO22 whose second pair stays on
the group's tie-low net, so that no input moves to a tie net. The distance is from the spare to
the farthest cell of release 1.2 that it joins, centre to centre.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 30

   * - fix
     - spare
     - function
     - farthest cell joined
   * - timeout
     - ``spare_28_nor2``
     - records 4 and 6 have no next slot (NOR of their NAND2 terms)
     - 15.9 um
   * - timeout
     - ``spare_28_aoi21``
     - records 7 and 8 have no next slot
     - 16.4 um
   * - timeout
     - ``spare_28_mux2``
     - AND of the two above
     - within the group
   * - timeout
     - ``spare_28_nand2``, ``spare_28_inv``
     - and record 0 (its AND2 term), with the inverse
     - 10.3 um; output 36.3 um to group 20
   * - timeout
     - ``spare_28_oai21``
     - record 2 has a next slot (NAND of its two ``next_state`` QN nets)
     - 20.5 um; output 37.3 um to group 20
   * - timeout
     - ``spare_22_nor2``
     - records 3 and 5 have no next slot
     - 10.2 um
   * - timeout
     - ``spare_20_oai21``, ``spare_20_nor2``
     - and record 1 (its AND2 term); no next slot in records 1, 2, 3, 5
     - 17.6 um
   * - timeout
     - ``spare_20_nand2``
     - some record has a next slot
     - within the group
   * - timeout
     - ``spare_20_aoi21``, ``spare_20_inv``
     - ``waiting`` next value: the old term (the output of the existing NOR2) OR (a next slot AND
       NOT reset or clear)
     - 32.6 um (the reset and clear inverter), 21.6 um (the NOR2); output 12.0 um to the flop
   * - stop
     - ``spare_23_nand2``, ``spare_23_inv``
     - ``err_crc`` D AND not stopped
     - 47.8 um (the AOI21 that drives D); output 16.3 um to the flop
   * - stop
     - ``spare_20_mux2``
     - OR of the stop into the B input of the AOI31 that drives ``err_unexpected``'s D, the
       input with the most slack
     - 21.1 um
   * - stop
     - ``spare_14_nand2``, ``spare_14_inv``
     - ``err_truncated`` D AND not stopped
     - 33.8 um; output 26.5 um to the flop
   * - stop
     - ``spare_14_oai21``, ``spare_14_inv2``
     - ``err_lane`` D AND not stopped
     - 33.8 um; output 27.9 um to the flop
   * - reset
     - ``spare_10_inv``, ``spare_10_nand2``
     - ``ahb_hreadyout`` = NOT error_first OR NOT reset, into the output buffer
     - 5.1 um
   * - reset
     - ``spare_10_inv2``, ``spare_10_mux2``
     - ``ahb_hresp`` = ((error_first OR error_second) AND NOT reset) OR error_second, from the
       existing OR of the two and error_second's QN
     - 5.5 um
   * - reset
     - ``spare_16_mux2``
     - ``irq`` AND NOT reset
     - 33.6 um (the reset's OR2); output 17.2 um to the buffer

That is 24 spares of seven groups (10, 14, 16, 20, 22, 23, 28) and no other cell, and 55 nets
change their connections (31 of release 1.2 and 24 new). The revision
bit's net moves from ``u_ahb_regs.u_revision.g_bit[0].u_low`` to ``.u_high``, 1.0 um apart. The
plan is ``eco/metal_1_3.tcl``, which names every driver that it taps with its cell, so that the
stage stops if the layout is not the one planned.

Group 22 sits in a dense stretch of the scoreboard, where the wires of release 1.2 hem in its
pins: with the wires held, only its NOR2 routed clean. Its other cells were tried for the timer
and the CRC gate and left router violations, so the work moved to groups 20 and 28, 20 to
37 um away.

Timing
~~~~~~

On the extracted layout (the open extractor that sign-off uses), setup at SS and hold at FF, in
ps. A tapped net is one of release 1.2 that gained a load; the figure is the worst path through
its driver.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - changed path
     - setup SS
     - release 1.2
     - hold FF
     - release 1.2
   * - ``waiting`` D, through the new gates
     - +73.3
     - +189.0
     - +89.8
     - +96.6
   * - ready-select paths through the tapped record terms of records 0, 1 and 3 to 8 (worst)
     - +34.1
     - +75.3
     - +85.6
     - +78.8
   * - ``next_state[2]`` outputs (tapped)
     - +42.6
     - +92.7
     - +47.8
     - +27.2
   * - ``err_crc``, ``err_unexpected``, ``err_truncated``, ``err_lane`` D
     - +115.0 to +185.7
     - +200.0 to +394.7
     - +83.4 to +103.4
     - +50.9 to +68.4
   * - the "not stopped" OR2 (tapped)
     - +44.2
     - +71.2
     - +78.1
     - +64.1
   * - its inverse, tapped by the unexpected-error gate (a framer path)
     - +68.6
     - +261.8
     - +134.8
     - +72.6
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``irq`` through the new gates
     - +554.0 to +620.2
     - +645.8 to +705.6
     - +199.3 to +236.9
     - +179.7 to +188.9
   * - ``error_second`` output (tapped; its worst hold path ends at ``ahb_hresp``)
     - +625.7
     - +719.1
     - +28.4
     - +22.2

A first wiring took ``waiting``'s old term from the NOR5 that computes it, whose smallest drive
gave 205 ps into a 16 um wire and left the path 311 ps short; the final wiring leaves the
existing NOR2 in place and ORs the new term in behind it. The first wiring of the stop also
gated the events at the counters and at the ERR_CAUSE enable, where the events arrive with 88
to 106 ps of slack and the error flag comes through a buffer and an inverter: 123 ps short.
Gating the error registers' D pins, which have 172 to 309 ps, met timing. No hold cell was
needed; no spare is a buffer in the changed paths. ``make eco13_paths`` writes the table.

Layers
~~~~~~

The ECO changes the wires and vias of the 55 nets whose connections change, and no other. Their
old wires are removed and new ones routed on M2 to M7, so M2 to M7 and V1 to V6 change.
M1 changes in the database only, where the new vias land on cell pins, and its drawn shapes in
the GDS are unchanged. The base layers, V0, V7, M8, V8 and M9 are unchanged: no cell is added,
removed, moved or resized, and fill stays as it is. ``scripts/gds_layers.py`` compares the two
GDS files layer by layer with an exact XOR and fails on a change to a frozen layer or on a moved
cell.

Flow
~~~~

1. ``eco/metal_patch.tcl`` reads release 1.2's final database, checks the planned drivers,
   wires the spares, moves the loads and the revision bit, and lists the nets whose pins changed
   and the spares used. The changed nets lose their wires.
2. ``eco/metal_route.tcl`` copies every other net's wires and vias into special wiring in a
   session of its own, so the router takes them as fixed and cannot move them, and routes the
   changed nets.
3. ``scripts/def_splice.py`` puts the changed nets' new wires into the patched DEF and checks
   that every other net reads exactly as in release 1.2.
4. ``eco/metal_final.tcl`` reads the result back and writes database, DEF, netlist and
   parasitics; the GDS is streamed as for every release.

The sign-off configuration ``signoff/sucrose_cxe_eco13.toml`` keeps base layers, clock tree,
pins, pin order and outline against release 1.2's final DEF, and the layers V7, M8, V8 and M9.
Its goals, set from the plan before the ECO ran, allow no cell added, removed, moved or resized
and 55 nets routed again (53 before the review's fix M3 added a spare).

What the spares could not do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The timer also counts while a chunk, with its next round's grant and frame in, waits for the
  merge or the transmit port. Counting only while the next-round slot is expected or filling
  needs an XOR of each record's two state bits, nine more gates than the groups near the
  scoreboard hold.
- A grant of the next operation that conflicts with a grant table entry of the stopped one still
  sets cause 5 and counts. Grant conflicts and duplicates come from the grant table as logic,
  not a register, and reach the counter with 88 ps of slack; a spare 12 um away and the error
  flag's path cost more than that. The same conflict loses the next operation's grants, which
  can hang a restart (review finding M1); that and a frame left open across a restart (M2) are
  older than this release and stay open (*Sucrose-CXE interface*, section Restart after an
  error).
- Every spare has the smallest drive. It limited the timer fix (the NOR5 case above) and the
  stop fix (the counter paths), and it made the long hops to groups 20 and 28 the larger part of
  the delays. A later base-layer release should add an AND2, an OR2 and a NAND2 and NOR2 of x1
  drive to each group, and more groups in the scoreboard and operation-control region, where
  group 22 is hemmed in.

Release 1.4 ECO
---------------

Release 1.3 (commit 0c5bf43, run 18) is signed off. Its metal-only ECO left the faults that its
spares could not take, review findings M1, M2 and M5, and a reading of its RTL outside the
scoreboard found two more. The review of release 1.4 found two faults in the first fixes, N1
and N2, and two receive-side faults were found after it: the next operation's early grants are
dropped at a rank that runs no operation, and the sync header is decoded inverted. Release 1.4
fixes all nine as a functional ECO on the release 1.3 layout, by the method
of release 1.2 (see Release 1.2 ECO), so the base layers change. Nothing else in the logic
changes. The revision becomes 0x0004: bits 0 and 1 move to their tie-low cells and bit 2 to its
tie-high cell. The RTL and testbench changes are patches in ``eco/`` applied after release
1.3's.

Each fault was traced in the RTL before it was fixed, N1 and N2 in release 1.4 as first patched,
and each exists as described.

Faults and fixes
~~~~~~~~~~~~~~~~

**A restart hangs when the partner restarts first (M1, serious).** A stopped rank keeps the grant
table entries of its operation. A grant of the next operation that meets one is a grant conflict
(cause 5) and is dropped, so after the restart the chunks wait, before their first frame and
with the partner frames already in, for grants that never come. The timer's ``waiting`` term
looked only at slot states, so it did not count that wait. Both halves are fixed:

- ``cxe_grant_table`` takes a new input, ``stopped``, which the engine drives with ``stop`` OR
  NOT ``busy`` (see N1 below), and ``grant_conflict`` is ANDed with NOT ``stopped``. While the
  operation is stopped or none is busy, a grant that reaches the table therefore enters its
  entry and takes it over.
  The parser judges the grants that reach a rank running no operation against the next
  operation's configuration (see the early grants below).
- In ``cxe_scoreboard`` the ``waiting`` term also holds for every record that needs a grant and
  does not hold it, ``needs_grant`` AND NOT ``grant_held``. That is the round-0 grant in
  PHASE_SEND and the round-(k+1) grant in PHASE_MERGE before the last round.

**A partner frame open across a restart stops the new operation (M2, moderate).** The parser's
frame state had no clear, so a frame left open at the stop was still open after the restart,
and the partner's next start beat truncated it inside the new operation (cause 2, or cause 3
for a lane loss). The parser's ``state_next`` now goes to FRAME_HUNT while ``stopped`` is high,
the input that release 1.3 added for its error gates. The frame state thus enters hunt at the
stop and stays there through the start's clear. A state set to hunt by the clear alone would
keep the open frame up to the clear cycle, and a start beat in the last two of those cycles
would register its truncation after ERROR has cleared. Holding hunt from the stop closes that
window and needs no new port.

**The timeout fires on a transmit stall (M5, moderate).** Release 1.3's term ``next_state`` not
SLOT_NONE also held after the round-(k+1) frame had arrived, while the chunk waited for the merge
or the transmit port, so TIMEOUT 1000 fired with ``tx_ready`` held. The term is now
``next_state`` SLOT_EXPECT or SLOT_FILLING.

That alone does not keep a stall out of the count. A partner frame is expected from the time its
slot is reserved, before this rank's grant for it has left, and the round-(k+1) grant that a
frame start queues waits for that frame's trailer. In a scratch case of the testbench (K = 2,
TIMEOUT 1000, ``tx_ready`` held from payload beat 2 of the first round-0 frame), release 1.3 and
the next-slot term alone both stopped on the timeout, with the error interrupt 1,219 cycles into
the hold. The scoreboard therefore takes a new input, ``grant_waiting``, which the engine drives
high while a grant of this rank has not left: the grant sender holds one (NOT
``admit_grant_free``, NOT ``start_grant_free``, ``send_grant_valid``) or the transmit register
holds a grant beat (``tx_valid``, ``tx_first`` and ``tx_last`` together). While it is high,
``waiting`` is cleared, so the count stays at zero. The same case then ran 4,000 held cycles
without an error and finished after the release. With the grant term above, the timer counts
exactly while every grant of this rank has left and a chunk expects or receives a partner frame
of its current or next round, or needs a grant that it does not hold. All of these are
registered signals.

**The error interrupt can be lost when a restarted operation stops at once (moderate).**
``cxe_ahb_regs`` took an interrupt event from the edge of STATUS.ERROR between two status
snapshots, which are one handshake round trip apart, 27 to 35 ``core_clk`` cycles. After a
start's clear, ERROR is low only until the new operation stops, a few cycles for a DMA framing
error on the host's first beat or a truncation like M2's. Both snapshots then read 1 and no edge
is seen. DONE of an operation shorter than a round trip is lost the same way. The fix carries
each rise across as an event:

- In ``cxe_cfg_cdc``, a rise of ``st_done`` or ``st_error`` against its value one cycle before
  sets that level's event flag. At the next ``status_launch`` the flag, or a rise in that very
  cycle, flips the level's toggle, and the flag clears.
- The toggles change only at a launch, so they stay still while the request crosses and are
  taken on the hclk side at ``status_take``, beside the levels. No synchronizer is added.
- ``cxe_ahb_regs`` raises an event when a toggle differs from its value one ``hclk`` cycle
  before, ORed with the old level edge. A rise that the level edge shows always flips its toggle
  in the same snapshot, so no rise is taken twice, and the level edge keeps its registers.
- Rises of one level between two launches count once. The first snapshot after a reset still
  only primes the detector, for the toggles as for the levels.

In a scratch case of the testbench, 40 operations each stopped on a DMA framing error of their
first host beat, each started at a different ``core_clk`` offset after IRQ_STATUS was cleared.
Release 1.3 set the error bit for 10 of them and release 1.4 for all 40.

**A retry hangs at a rank that had finished (N1, moderate).** The first fix masked the conflict
only while the operation was stopped. A rank that has finished, or is idle since a core reset,
keeps the grants that a partner one operation ahead sends it. When the group abandons that
operation before this rank starts it and retries with a later id, partner first, each grant of
the retry meets an entry of the abandoned id. The rank is not stopped, so it takes the grant as
a conflict, drops it and counts it in CNT_UNEXP, with no error because nothing runs. After its
start its chunks wait for grants that never come, until the timeout stops them with cause 4,
or for ever with TIMEOUT 0. The grant table's ``stopped`` input is now driven by ``stop``
OR NOT ``busy``, so the conflict is masked after a stop, after DONE and from a core reset until
the next start. A running operation is not affected. The review proposed NOT ``running``, which
also covers the cycles in which a start at a finished rank waits for its clear. With that form,
synthesis spread the changed term over the grant table's row logic, and the ECO grew from 159
new cells to 1,153 and missed setup by 32 ps at the stage's own timing, where ``stop`` OR NOT
``busy`` changes one net of the layout. A grant of a retry that reaches a finished rank in the
one or two cycles between its START and the clear, and meets an entry of an abandoned attempt,
is therefore still dropped as a conflict; the interface's restart procedure avoids it by
starting no rank until every rank has stopped or finished. Resetting the core of every finished
rank before a retry would also work, but software cannot tell which ranks hold such grants.

**A core reset alone can set an IRQ_STATUS bit (N2, moderate).** The core end of ``cxe_cfg_cdc``
enters reset one or two ``hclk`` cycles before the hclk end, which can still take a snapshot
whose request is already in its synchronizer. The first fix cleared the event toggles with
``core_side_rst_n``, so that snapshot could carry a toggle that the reset had just changed, and
``cxe_ahb_regs`` took the change as a rise. With one DONE or one stop since the last reset, a
core reset placed 0.35 to 3.5 ns after a status launch set the done or error bit, which is about
one reset in seven at a random time. The toggles now keep their value through the core end's
reset. They are loaded only at a ``status_launch`` with ``core_side_rst_n`` high, and cleared
only while ``hclk_side_active_core`` is low, which is once the hclk end is in reset. They thus
never change while the hclk end can take a snapshot, and both ends hold 0 when the handshake
restarts. No flop is added.

**CNT_LANE misses a lock loss during a flush (minor).** ``cxe_elastic_read`` gated ``lock_lost``
and ``lane_error`` by ``running`` (READ_RUN), so a lane that lost lock, or took an invalid header
in lock, while its read side was in the flush handshake was not counted. ``lock_lost`` also
starts a flush, so it keeps its gate. ``lane_error``, which feeds only the deskew's
``lane_event`` and thus only CNT_LANE, now also holds for ``lock_previous`` AND NOT
``lane_locked`` in every state, and its toggle term counts outside READ_RUN once the lane is seen
locked (``lock_previous``). The toggle term needs that gate because a core reset restarts
``error_previous`` at zero while the lane keeps its toggle, which would add a count in the first
cycle after the reset. In READ_RUN the lock term meets ``lock_lost`` in the same cycle, and the
toggle term is as before, so nothing changes there.

**Early grants of the next operation are dropped at a rank that runs no operation (serious).**
The parser judged every grant against the engine's copy of the last START's configuration in
``cxe_operation_control``, which a core reset sets to rank 0 and id 0. A grant of the next
operation that reached a rank before its START was therefore dropped whenever that operation
took another RANK, and after a core reset or power-up also when its OP_ID was 0 (ignored as the
id of the operation just ended) or 128 and above (stale against id 0). The chunks whose grants
came early never sent their frames, so the operation hung with STATUS busy, or ended on cause 4.
After power-up every rank but rank 0 met this in its first operation whenever a partner started
first. The fix has three parts:

- ``cxe_cfg_cdc`` copies the configuration registers to the core continuously. The hclk end
  launches a request whenever the handshake is idle, rather than for a START alone, and the held
  word gains a START bit, ``cfg_held[74]``, so that ``cfg_start`` pulses only for a copy that
  carries one. The core's copy (``cfg_rank`` and the rest) follows a register write within
  seven ``hclk`` cycles, and a START waits for the next launch, up to five cycles more than
  before.
- ``cxe_parser`` takes that copy as ``next_rank``, ``next_rounds``, ``next_operation`` and
  ``next_op_id``, and judges grants against it while ``running`` is low. The next operation has
  its own subtractor and rank compare beside those of the running operation. Their results are
  registered with the grant's first beat in four new flops (``next_first_current``,
  ``next_first_older``, ``next_first_current_match``, ``next_first_later_match``) and selected
  into ``grant_second_older`` and ``grant_second_match`` a cycle later, so the running
  operation's checks keep their logic and timing. A grant of the ended operation's id is ignored
  with no count while ``ended`` is high, which the engine drives with ``stop`` OR ``st_done``,
  also when it is older than the next id. A rank idle since a reset ignores no id. Data frames
  keep their checks against the engine's copy, since none is legal before the START.
- The grant table's scrub judges age against the engine's copy of the id, which a core reset
  sets to 0, so it cleared an early grant of an id 128 or more ahead of 0 as older. In
  ``cxe_operation_control`` the copy ``op_id`` now follows ``cfg_op_id`` while the engine is
  neither busy nor done, which is from a reset to the first start. After a stop or DONE it keeps
  the ended operation's id, against which the next operation's id is later.

**The lane front end decodes the sync header inverted (serious).** ``cxe_pkg`` gave
``SYNC_DATA`` as 2'b01 and ``SYNC_CONTROL`` as 2'b10, compared with ``block[1:0]``, where
``block[0]`` is the first bit on the wire. IEEE 802.3 Clause 49.2.4.3 gives ``01`` in
transmission order for a data block, which is ``block[1:0]`` = 2'b10. Lanes from a Clause 49
transmitter therefore gained lock, since both values are valid headers, but never aligned,
because no marker, idle or start block was recognised. The two constants are swapped, and the
testbench's lane encoder, which followed the same inverted rule, is corrected with them. Block
lock does not change. The change reaches the kind decode of ``cxe_lane_rx`` on each lane, in its
``rx_clkN`` domain.

New registers
~~~~~~~~~~~~~

Each new flop of the first seven rows has a synchronous reset, as the flops beside it do. The
parser's check registers and the START bit have none, as the registers beside them. None is a synchronizer flop, so each could join a
scan chain of its own clock; the ECO leaves them out of the chains (see Scan).

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 12 38

   * - module
     - register
     - width
     - clock
     - reset
   * - ``cxe_cfg_cdc``
     - ``done_previous``, ``error_previous``
     - 1 each
     - ``core_clk``
     - ``rst_n`` (core reset)
   * - ``cxe_cfg_cdc``
     - ``done_event``, ``error_event``
     - 1 each
     - ``core_clk``
     - ``core_side_rst_n`` (core or hclk reset, as ``status_req``)
   * - ``cxe_cfg_cdc``
     - ``done_toggle``, ``error_toggle``
     - 1 each
     - ``core_clk``
     - cleared while ``hclk_side_active_core`` is low (the hclk end in reset); loaded at
       ``status_launch`` with ``core_side_rst_n`` high
   * - ``cxe_cfg_cdc``
     - ``status_done_toggle``, ``status_error_toggle``
     - 1 each
     - ``hclk``
     - ``hclk_side_rst_n`` (hclk or core reset); loaded at ``status_take``
   * - ``cxe_ahb_regs``
     - ``done_toggle_seen``, ``error_toggle_seen``
     - 1 each
     - ``hclk``
     - ``rst_n`` (hclk reset)
   * - ``cxe_parser``
     - ``next_first_current``, ``next_first_older``, ``next_first_current_match``,
       ``next_first_later_match``
     - 1 each
     - ``core_clk``
     - none, as the parser's other grant check registers
   * - ``cxe_cfg_cdc``
     - ``cfg_held[74]`` (START carried by a copy)
     - 1
     - ``hclk``
     - none; loaded at ``cfg_launch``, as the rest of ``cfg_held``

That is ten flops on ``core_clk`` and five on ``hclk``. A rise is found against the level of
the cycle before. Taking it from the set terms in ``cxe_operation_control`` instead would save
those two flops, but it would add ports on three modules and put the grant conflict's late path
on the event flags. The new ports are ``stopped`` into ``cxe_grant_table``, ``grant_waiting``
into ``cxe_scoreboard``, and ``status_done_toggle`` and ``status_error_toggle`` from
``cxe_cfg_cdc`` to ``cxe_ahb_regs``.

Changed logic
~~~~~~~~~~~~~

These registers of release 1.3 get a new next-state function. Every other register keeps its
own, and the ECO replaces the cones of these alone.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - registers
     - fault
     - through
   * - ``u_engine.grant_table.entry_valid``, ``entry_id`` (write enable), ``last_commit``
     - restart
     - ``grant_conflict``, ``grant_enter``
   * - ``u_engine.scoreboard.grant_held``
     - restart
     - ``commit_valid``
   * - ``u_engine.operation_control.error``, ``error_cause[5]``
     - restart
     - ``error_events``
   * - ``u_engine.event_counters.unexpected_count``
     - restart
     - ``unexpected_events``
   * - ``u_engine.scoreboard.waiting``
     - restart, stall
     - the grant term, the next-slot term and ``grant_waiting``
   * - ``u_engine.parser.state``
     - open frame
     - ``state_next``
   * - ``u_ahb_regs.irq_status``
     - interrupt
     - ``irq_event``
   * - ``u_rx_path.u_deskew.lane_event``
     - CNT_LANE
     - ``lane_error`` of each lane
   * - ``u_engine.parser.grant_second_match``, ``grant_second_older``, ``grant_first_ignored``
     - early grants
     - ``running``, the ``next_first_*`` registers, ``ended``
   * - ``u_engine.operation_control.op_id``
     - early grants
     - ``cfg_op_id`` while neither busy nor done
   * - ``u_cfg_cdc.cfg_req``, ``cfg_held`` (load enable), ``cfg_start``
     - early grants
     - ``cfg_launch`` and the START bit
   * - ``u_rx_path.g_lane[N].u_lane.store_kind``, ``store_valid``, ``error_toggle``
     - sync header
     - ``is_control``, ``is_data``
   * - the revision ties of bits 0, 1 and 2
     - revision
     - ``u_ahb_regs.u_revision``

The function of ``grant_held`` changes, but not its behaviour: the grants that now enter while
the operation is stopped or none is busy are of later ids, which never set it. The
``error_cause`` bits other than 5 do not depend on the conflict. The synthesis of the patched
RTL also moves a few gates shared with these cones, so the ECO's endpoint comparison finds
2,287 changed register inputs, nearly all of them the grant table's entries. An equivalence check of the release 1.3 netlist against
the release 1.4 RTL should therefore differ at the registers above and the new ones, and nowhere
else.

What is left
~~~~~~~~~~~~

- A rank that starts the next operation while a partner still runs the stopped one can lose a
  grant there: the grant conflicts with the running operation's entry, stops the partner with
  cause 5 and is dropped, and the partner's restart then ends on the timeout (cause 4). The
  conflict is what tells the partner to stop, so it stays. The interface states the rule
  (*Sucrose-CXE interface*, section Restart after an error).
- A ``tx_ready`` held low for good is not timed out while a grant of this rank waits behind it,
  since a stalled grant holds the count at zero, and a chunk that waits only for the port is not
  counted. Once no grant waits, a chunk that waits on a stopped partner is timed out as usual.
  The link or software must watch ``tx_ready``. A bound on such a stall is left to a later
  release.
- A grant that reaches a rank running no operation is judged against RANK and OP_CFG as the
  register file holds them when it arrives. Release 1.5 replaces this (see Release 1.5 ECO).
- A START waits for the next configuration copy, so it reaches the core two to seven ``hclk``
  cycles after its write, against two before release 1.4, and a START written less than seven
  cycles before ``hrst_n`` falls starts the operation once or not at all.
- The grant gate holds the count at zero for every chunk while any grant of this rank waits, so
  a timeout on a stopped partner comes later by the time that grant takes to leave.
- A rise of DONE or ERROR that the first snapshot after an hclk or core reset carries sets no
  IRQ_STATUS bit, as in release 1.3.
- An invalid header whose toggle reaches the core one cycle after its lane's lock loss adds no
  count of its own outside READ_RUN, as in READ_RUN.
- With TIMEOUT 0, a rank whose partner stopped inside a frame sent to it never stops, so a
  recovery must reset that rank's core, and every core reset must end before the first rank
  restarts (*Sucrose-CXE interface*, section Restart after an error).

Release 1.5 ECO
---------------

Release 1.4 (commit acacc7d, run 23) is signed off. Two faults of its early-grant fix were found
after it, both serious. Release 1.5 fixes them as a functional ECO on the release 1.4 layout, by
the method of release 1.4, and nothing else in the logic changes. The revision becomes 0x0005:
bit 0 moves to its tie-high cell. The RTL and testbench changes are patches in ``eco/`` applied
after release 1.4's.

Faults and fixes
~~~~~~~~~~~~~~~~

**A grant in the cycle of a start's clear stops the operation.** The parser computes the running
operation's verdict on a grant in the cycle of its first beat, against the engine's copy of the
configuration, and picks it by ``running`` a cycle later. A first beat in the clear cycle is
judged against the copy from before the start (rank 0 and ROUNDS 0 after a reset) and is then
picked as the running operation's verdict, so the grant is unexpected (cause 1). The parser now
registers ``running`` with the first beat (``grant_first_running``) and picks by that register,
so the grant is judged as an early grant.

**Early grants are judged against the register file.** A grant that reaches a rank running no
operation is judged against the configuration that the register file copies to the core. The
registers hold the next operation's values only once software has written them, and hold their
reset values after an hclk reset, so the next operation's early grants are dropped after an hclk
reset at a rank that is done, after a START lost to an hclk reset, and whenever a partner starts
before software writes this rank's configuration. An early grant is now judged on its own
fields, and its destination is checked against the START that uses it:

- The parser loses its four ``next_first`` registers and the register file's inputs. A grant
  whose first beat comes while no operation runs is ignored with the ended operation's id, stale
  with an id older than that (at a rank that has run no operation since its reset, nothing is
  older), and unexpected unless its source is its destination XOR 2^round and its round is
  below 12.
- The grant table's entries are kept for one destination, ``table_rank`` in the parser. While no
  operation runs and no START waits, the first early grant that passes the checks above sets it
  (``claim``, once, with ``early_seen``), and later early grants must match it. In the first
  cycle in which a START waits (``start_first``), ``table_rank`` takes the START's RANK, and
  early grants are compared with that RANK from then on. When either step changes
  ``table_rank``, the parser empties the grant table by holding its reset register
  (``table_rst_n``) for one cycle. The grants that are in the table's three pipeline stages then
  were judged against the old destination and are dropped with it, and the grant that sets a new
  destination reaches the table a cycle after the reset. The destination's match joins
  ``grant_second_match``, so ``grant_valid`` and the unexpected-grant pulse keep their logic and
  the CRC compare feeds no changed logic.
- Every compare with a destination is registered with the grant's column: against
  ``table_rank``, against the previous grant's destination (for a grant right behind a choice),
  against ``pending_rank``, and against the register copy of RANK (for a grant whose first beat
  comes in the cycle in which the START is taken, as ``pending_rank`` loads from that copy). The
  START's own compare is registered in the cycle in which the START is taken, against both
  ``table_rank`` and the destination of a choice made in that cycle.
- A choice is made before the grant's CRC is known. A first grant that is not taken (a bad CRC)
  clears ``early_seen`` two cycles later, when ``grant_valid`` stays low behind it
  (``third_claim``), so the next good grant makes the choice again.
- ``cxe_operation_control`` no longer lets ``op_id`` follow OP_CFG before the first start. At a
  rank that has run no operation since its reset, ``op_id`` takes the id of the grant that makes
  the choice (``choice_valid``, ``choice_id`` from the parser), and the START's id when the START
  is taken. The grant table's scrub then keeps the next operation's early grants, which it would
  take as older than id 0, and while the START waits the table takes entries of earlier ids as
  older (review finding Q1). At a rank that is done or stopped, ``op_id`` stays the ended
  operation's, whose later ids the scrub keeps. ``cxe_operation_control`` also gives the parser
  ``start_pending`` and ``pending_rank``. The grant table is unchanged.

New and removed registers
~~~~~~~~~~~~~~~~~~~~~~~~~

Every new register is in ``cxe_parser`` on ``core_clk``. ``table_rank``, ``early_seen``,
``start_seen`` and ``second_claim`` have a synchronous reset, as the parser's state does; the
check and compare registers have none, as the grant check registers beside them. The ECO removes
``next_first_current``, ``next_first_older``, ``next_first_current_match`` and
``next_first_later_match``, and leaves the new flops out of the scan chains, as release 1.4's
(see Scan).

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - register
     - width
     - holds
   * - ``grant_first_running``
     - 1
     - ``running`` in the cycle of a grant's first beat
   * - ``early_first_match``, ``early_first_stale``
     - 1 each
     - the early checks of the grant's own fields and of its id against the ended one, from its
       column
   * - ``first_dest_is_table``, ``first_dest_is_previous``, ``first_dest_is_start``,
       ``first_dest_is_next``
     - 1 each
     - the grant's destination against ``table_rank``, the previous grant's destination,
       ``pending_rank`` and the register copy of RANK, from its column
   * - ``second_claim``, ``third_claim``
     - 1 each
     - the grant chose the destination, one and two cycles later
   * - ``table_rank``
     - 12
     - the destination of the grant table's entries
   * - ``early_seen``, ``start_seen``
     - 1 each
     - a destination was chosen since the operation ended; a START waits since the cycle before
   * - ``start_differs_table``, ``start_differs_choice``
     - 1 each
     - the register copy's RANK against ``table_rank`` and against the destination of a choice
       in the same cycle

That is 25 flops added and four removed, all on ``core_clk``.

Changed logic
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - registers
     - through
   * - ``u_engine.parser.grant_second_match``, ``grant_second_older``
     - ``grant_first_running``, the early checks and the destination compares
   * - ``u_engine.table_rst_n``
     - ``table_wipe``
   * - ``u_engine.operation_control.op_id``
     - the load at the clear, and at a choice or a START taken at a rank that has run no
       operation
   * - the revision tie of bit 0
     - ``u_ahb_regs.u_revision``

What is left
~~~~~~~~~~~~

- The destination of the early grants is the first good one's. A first early grant with a wrong
  destination and a good CRC (a fault of the fabric) makes the right ones unexpected, and the
  START then drops the wrong entry, so the chunks wait for grants that never come and the
  operation ends on the timeout (cause 4), or hangs with TIMEOUT 0.
- A grant on the two columns right after a first early grant with a bad CRC is judged against
  that grant's destination, since the choice comes back two cycles later. A good grant is dropped
  there only if the bad grant's destination field was hit as well.
- ROUNDS and OPERATION are not checked for early grants. One for a round that the operation does
  not have is never used and gets no count, and one for another operation is used.
- At a rank that had finished, a grant of a retry that arrives while its START waits for the
  engine to drain, and meets an entry of the abandoned attempt, is still a grant conflict, as in
  release 1.4. The wait is one or two cycles with the transmit port ready, longer behind a
  ``tx_ready`` stall. Making the table's ``stopped`` input follow NOT ``running`` would end it,
  but it reshapes the table's decision stage (design review, Q1).
- An early grant that fails its own checks just before a START's arrival in the core has its
  verdict after the operation has started, and stops it with cause 1 (design review, Q2).
- A first early grant with a bad CRC whose destination and source are hit alike chooses another
  destination and empties the grant table before its CRC is known, so later-id grants entered
  while the rank ran are lost (design review, Q3).
- A data frame at a rank that has run no operation since its reset is judged against the id of
  the first early grant that the rank has kept since then, or against id 0 before one.
- At a rank that has run no operation since its reset, early grants of ids older than the
  chosen grant's are removed by the scrub, as stale.
- The 25 new flops, with release 1.4's 11 that remain, are outside the scan chains.

Release 1.6 ECO
---------------

Release 1.5 (commit 6cc634f, runs 25 and 27) is not signed off. One fault of its early-grant
rule was found after it: the grant table's destination could be chosen by a grant of an
operation that the rank will never run. Release 1.6 fixes it as a functional ECO on the release
1.5 layout, by the method of releases 1.4 and 1.5, and nothing else in the logic changes. The
revision becomes 0x0006: bit 0 moves to its tie-low cell and bit 1 to its tie-high cell. The RTL
and testbench changes are patches in ``eco/`` applied after release 1.5's.

Fault and fix
~~~~~~~~~~~~~

**A grant of another operation fixes the early grants' destination.** In release 1.5 the first
early grant that passes its own checks sets ``table_rank`` once (``claim`` needs ``!early_seen``),
whatever its id. A grant still in flight after a core reset, or one of an attempt that the group
abandoned, can be that grant. When the next operation gives the rank another RANK, every one of
its early grants is then unexpected and dropped, and the operation hangs after its START.

The table now keeps the grants of the latest operation whose early grants have arrived. The
interface requires every attempt of a group to take a later OP_ID than the attempts before it,
so the operation that the next START runs is that one.

- The parser holds the id of the choice (``chosen_id``). An early grant that passes its own
  checks also makes the choice when its id is later than ``chosen_id`` (1 to 127 ahead, modulo
  256), and the table is emptied as before when the new destination differs from ``table_rank``.
  The wipe now takes the destination compare that covers a choice in the cycle before
  (``dest_table_now``), since two choices can follow each other.
- A grant of ``chosen_id`` must still match ``table_rank``. A grant of an older id than
  ``chosen_id`` joins the ignored grants (``early_other`` into ``grant_second_ignored``), which
  are dropped with no count, whatever its destination. With the chosen destination it would
  otherwise be entered and could take over an entry of the chosen operation, whose chunk would
  then wait for good.
- The id compares are registered with the grant's column, against ``chosen_id`` and against the
  previous column's id, and ``second_claim`` picks between them, as for the destination. The
  previous column's id has a register of its own (``previous_id``) beside the compares, because
  the column register's outputs are loaded across the parser and too slow for the subtraction.
- ``op_id`` at a rank that has run no operation since its reset follows every choice, so the
  grant table's scrub keeps the latest operation's entries, and a data frame there is judged
  against the id of the last choice.

New registers
~~~~~~~~~~~~~

Every new register is in ``cxe_parser`` on ``core_clk``, and none has a reset. ``chosen_id`` is
read only while ``early_seen`` is set, which a choice sets together with it. The ECO leaves the
new flops out of the scan chains, as those of releases 1.4 and 1.5 (see Scan).

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - register
     - width
     - holds
   * - ``chosen_id``
     - 8
     - the id of the grant that made the last choice
   * - ``first_id_later_chosen``, ``first_id_is_chosen``
     - 1 each
     - the grant's id later than, and equal to, ``chosen_id``, from its column
   * - ``previous_id``
     - 8
     - the previous column's id field
   * - ``first_id_later_previous``, ``first_id_is_previous``
     - 1 each
     - the grant's id later than, and equal to, ``previous_id``, from its column

That is 20 flops added, all on ``core_clk``.

Changed logic
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - registers
     - through
   * - ``u_engine.parser.table_rank``, ``second_claim``
     - ``claim``
   * - ``u_engine.parser.grant_second_match``, ``grant_second_ignored``
     - ``claim`` and ``early_other``
   * - ``u_engine.table_rst_n``
     - ``table_wipe``
   * - ``u_engine.operation_control.op_id``
     - ``choice_valid``
   * - the revision ties of bits 0 and 1
     - ``u_ahb_regs.u_revision``

What is left
~~~~~~~~~~~~

- The rule rests on the group's ids. A group that gives an abandoned attempt a later id than
  the operation that follows it (within 127) makes the table keep the abandoned attempt's
  grants, and the next operation's early grants are then dropped with no count, so it hangs as
  in release 1.5. The interface forbids such ids.
- A choice is still made before the grant's CRC is known. A grant with a bad CRC whose id
  field reads later and whose source and destination fields are hit alike empties the table
  when its destination differs. One whose id field alone reads later moves ``chosen_id`` for
  the two cycles until it is given back, and a grant of the right id on those columns is
  dropped with no count. Either needs a corruption that keeps the source equal to the
  destination XOR 2^round. Once a choice is given back, the next early grant that passes its
  checks chooses again whatever its id.
- A grant conflict while a START waits stops nothing in release 1.6 (Release 1.7 ECO mends it).
- The other items of release 1.5 remain: ROUNDS and OPERATION unchecked for early grants, the
  conflict window at a finished rank while a START waits (Q1), the verdict after a START (Q2).
- The 20 new flops, with the 36 of releases 1.4 and 1.5, are outside the scan chains.

Release 1.7 ECO
---------------

Release 1.6 (commit afc8e52, runs 28 and 30) is not signed off. One fault that predates it was
left open there: a grant conflict while a START waits stopped nothing. Release 1.7 mends it as a
functional ECO on the release 1.6 layout, by the method of releases 1.4 to 1.6, and nothing else
in the logic changes. The revision becomes 0x0007: bit 0 moves to its tie-high cell. The RTL and
testbench changes are patches in ``eco/`` applied after release 1.6's.

Fault and fix
~~~~~~~~~~~~~

**A grant conflict while a START waits is counted and lost.** While a START waits for the engine
to drain (``start_pending``, the clear's own cycle included), the grant table judges grants
against the ended operation's id, and at a rank that had finished or is idle since a reset its
``stopped`` input is low, because the START has set BUSY. A grant that meets an entry of another
id that is not older then sets ``grant_conflict``, as the interface gives (Operation ids). Up to
release 1.6, ``cxe_operation_control`` took error events only while ``busy & !start_pending``, and
the clear set ERROR and ERR_CAUSE to zero, so the conflict was counted in CNT_UNEXP, set no cause
and stopped nothing, and the grant was dropped. Its chunk then waited for that grant for good:
the operation ended on the progress timeout (cause 4), or with TIMEOUT 0 stayed busy.

The conflict now stops the operation that the START starts:

- ``cxe_operation_control`` holds a grant conflict that comes while ``start_pending`` is set in
  ``start_conflict``, and the clear loads ERROR and ERR_CAUSE bit 5 from it, or directly from a
  conflict in the clear's own cycle. The operation then starts stopped: BUSY and ERROR are set,
  ERR_CAUSE reads 0x20, the error interrupt rises with ERROR, and no chunk is admitted.
- From the cycle after the conflict, ``start_conflict`` joins the ``stopped`` inputs of the grant
  table and the parser, so the rest of the window is taken as at a stopped rank: a later grant of
  the window takes over the entry that it meets, one that fails its own checks is dropped, both
  with no count, and CNT_UNEXP counts the stop once. After the clear, ERROR keeps them so, as
  after any stop.
- A START whose RANK differs from ``table_rank`` empties the table (``table_wipe`` in its first
  cycle, ``table_rst_n`` low in the second). A grant in the table's decision stage in those two
  cycles was judged against the old destination and is dropped with its entries, so its
  conflict is not held (``table_emptying``). It is still counted in CNT_UNEXP, as in release
  1.6.
- Other error events in the window are not held: a grant that fails its own checks there before
  any conflict is counted and dropped and the operation runs, as the interface gives (Errors
  after a stop).

New register
~~~~~~~~~~~~

``start_conflict`` in ``cxe_operation_control``, on ``core_clk`` with the control's synchronous
reset: set by a grant conflict while ``start_pending`` is set outside a wipe, and cleared by the
clear. One flop added. The ECO leaves it out of the scan chains, as the flops of releases 1.4 to
1.6 (see Scan).

Changed logic
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - registers
     - through
   * - ``u_engine.operation_control.error``, ``error_cause[5]``, ``start_conflict``
     - ``start_pending``, ``grant_conflict`` and ``table_emptying`` at the clear
   * - the grant table's entries and ``last_commit``, ``u_engine.event_counters.unexpected_count``
     - ``grant_conflict`` and ``grant_enter``, through ``stopped``
   * - the parser's error pulses and frame state
     - its ``stopped`` input
   * - the revision tie of bit 0
     - ``u_ahb_regs.u_revision``

What is left
~~~~~~~~~~~~

- The items of release 1.6 other than the mended one remain: the rule rests on the group's ids;
  a choice of the early grants' destination is made before the grant's CRC is known; ROUNDS and
  OPERATION are unchecked for early grants; the conflict window at a finished rank while a START
  waits (Q1), which now stops the operation that the START starts; the verdict after a START
  (Q2).
- An operation with CHUNKS 0 whose START meets a grant conflict stops on cause 5 and stays
  BUSY, where one without a conflict is done at once.
- A duplicate grant in the window is still counted after a conflict there, as at a stopped
  rank.
- The bench reaches the window at its own length of two cycles by timing: the two sweeps of
  ``start_window_conflict`` move grants against the START's arrival with the lane delay that the
  cases before it in its run leave. A grant in the clear's own cycle, and one in each cycle of a
  wipe, which only a few tries give, are what kill the mutants that drop those terms. The held
  window needs the framer to hold the tail of a frame while ``tx_ready`` is low, as
  ``back_to_back_choice_wipe``.
- The new flop, with the 56 of releases 1.4 to 1.6, is outside the scan chains.

Protocol models
---------------

The grant, slot and operation protocol is model-checked in two small Murphi models, which
``make model`` runs outside CI.

- The message model covers the exchange between ranks. A message that a state does not
  expect is an error. It runs at four ranks (K = 2), the smallest size at which the round-1
  grant cycle closes, with two or three chunks and a window of two, and also at K = 1.
- The pipeline model covers the scoreboard and bank pipeline cycle by cycle, with its slot
  table, grant table and bank timing, and only the stalls and the bypass given above.

Both check slot ownership, data, order and deadlock. A model that runs past five minutes is
cut down, and this section then says what it leaves out. No model result is recorded here
yet. Each counterexample becomes a testbench case in tests/cases/.

Verification and figures
------------------------

The testbench is written from this specification and the interface by someone other than the
RTL's author, against a Python reference model. Its remote ranks grant only as the rule
above allows, never freely. The bench drives the four lanes with scrambled 64b/66b blocks,
skew, idles and markers, and compares every frame the engine sends and every result chunk
with the reference model. A bank assertion in every run checks that no bank takes two
accesses in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it does
   * - workload
     - K = 4, every lane full, transmit credits at the link rate. It prints
       ``FIGURE tx_gbps`` (beats accepted at ``tx_data`` in Gb/s over the steady window) and
       gives the activity for power.
   * - latency
     - uncontended traffic. It prints ``FIGURE round_latency_cycles`` for the worst chunk.
   * - reset_core, reset_lane, reset_hclk
     - that reset alone in mid-traffic, then an access in the first cycle after it ends
   * - errors
     - bad CRC, lost lock in a frame, overflow, unexpected frame, truncated frame, grant
       conflict, progress timeout, DMA framing, and each lane's buffer filled with the core
       clock held (64 blocks pass and the 65th overflows, from four start entries)
   * - lanes
     - maximum skew, markers outside the 48-cycle window, a partial marker column, lock and
       slip
   * - operations
     - back-to-back operations, later and older ids, every operation, K = 0, 1, 2 and 12,
       with ``tx_gbps`` printed at K = 1 and K = 2
   * - window
     - a full window at maximum skew, host hold-off

Scripts of our own check what the bench and sign-off do not:

- scan shift through every chain, in simulation,
- a four-state simulation, with no control output unknown after reset,
- utilization and the SLVT share,
- skew and insertion of each clock tree,
- the Gray-bus report,
- the floorplan and scan rules, in CI.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - ``tx_gbps`` at K = 4
     - at least 200 Gb/s
     - 206.1 Gb/s (run 10; 206 by the table above)
   * - ``round_latency_cycles``
     - at most 32
     - 22.7 (run 10; 28.2 by the budget)
   * - Gray-bus bit-to-bit spread
     - under 120 ps
     - 52.3 ps (run 10)
   * - Gray bus, launch flop to first synchronizer
     - under 600 ps
     - 174.1 ps (run 10)
   * - utilization
     - 66%
     - 68.20% (run 10), above the target because the outline was frozen on the core's 2.16 um step
   * - SLVT share
     - at most 32% of cells
     - 17.42% (run 10)
   * - static IR drop
     - 3% per rail
     - 1.28% (run 10)
   * - tree skew and insertion
     - 60 ps and 380 ps for each tree
     - core 49.3 ps and 342.7 ps, lanes at most 5.2 ps and 149.6 ps (run 10)
