Sucrose-CXE interface
=====================

This is what is seen at the ports and registers of ``sucrose_cxe``. It is written so that
the testbench and the reference model can be built from it alone. Where two requests can
meet on one address or resource, the outcome is given, or it is said that the order is free.

All multi-bit fields are little-endian: bit 0 is the least significant bit, and byte ``j``
of a 256-bit beat is bits ``[8j+7:8j]``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.35 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     -
     - recovered lane clocks, 804.9 MHz ±100 ppm
   * - ``rx_rst0_n`` to ``rx_rst3_n``
     - in
     - async
     - lane resets, active low
   * - ``rx_data0[65:0]`` to ``rx_data3[65:0]``
     - in
     - ``rx_clkN``
     - one 66-bit word of lane N per cycle, bit 0 first on the wire
   * - ``hclk``
     - in
     -
     - register bus clock, 400 MHz
   * - ``hrst_n``
     - in
     - async
     - register bus reset, active low
   * - ``tx_valid``, ``tx_ready``
     - out, in
     - ``core_clk``
     - transmit handshake
   * - ``tx_data[255:0]``
     - out
     - ``core_clk``
     - transmit beat
   * - ``tx_first``
     - out
     - ``core_clk``
     - beat starts a frame (header or grant)
   * - ``tx_last``
     - out
     - ``core_clk``
     - beat ends a frame (trailer or grant)
   * - ``dma_rd_valid``, ``dma_rd_ready``
     - in, out
     - ``core_clk``
     - host to engine handshake
   * - ``dma_rd_data[255:0]``, ``dma_rd_last``
     - in
     - ``core_clk``
     - host vector beat, and last beat of a chunk
   * - ``dma_wr_valid``, ``dma_wr_ready``
     - out, in
     - ``core_clk``
     - engine to host handshake
   * - ``dma_wr_data[255:0]``, ``dma_wr_last``
     - out
     - ``core_clk``
     - result beat, and last beat of a chunk
   * - ``dma_wr_chunk[15:0]``
     - out
     - ``core_clk``
     - chunk index of the result beat
   * - ``ahb_*``
     - 
     - ``hclk``
     - AHB-Lite subordinate: ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready`` in;
       ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out
   * - ``irq``
     - out
     - ``hclk``
     - interrupt, active high, level
   * - ``test_clk``
     - in
     -
     - scan clock, 100 MHz, used only when ``test_mode`` is high
   * - ``test_mode``
     - in
     - static
     - selects ``test_clk`` at every clock root and holds resets inactive
   * - ``scan_en``
     - in
     - ``test_clk``
     - scan shift enable
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - ``test_clk``
     - scan chains (32)

Every valid/ready port follows the usual rule: a beat moves in a cycle where both valid and
ready are high, and once valid is high the sender holds it and the data until the beat
moves. The engine never makes ``dma_rd_ready``, ``tx_valid`` or ``dma_wr_valid`` depend
combinationally on the other side's signal.

Lanes
-----

Word alignment
~~~~~~~~~~~~~~

Lane N delivers one 66-bit word per ``rx_clkN`` cycle. Bit 0 of a word is earlier on the
wire than bit 65, and every bit of a word is earlier than every bit of the next word. The
block boundary can lie at any of the 66 bit positions. A block is 66 consecutive wire bits.
Its first two bits are the sync header (header bit 0 first), and the other 64 are the
scrambled payload, payload bit 0 first.

A sync header of ``01`` in wire order (bit 0 = 0, bit 1 = 1) marks a data block, and ``10`` (bit
0 = 1, bit 1 = 0) marks a control block, as in IEEE 802.3 Clause 49.2.4.3. Headers ``00`` and
``11`` are invalid.

Block lock
~~~~~~~~~~

Each lane searches the 66 candidate positions as in IEEE 802.3 Clause 49.2.9.

- Out of lock, a candidate position is tested header by header. An invalid header slips
  the position by one bit and restarts the count. 64 valid headers in a row give lock.
- In lock, headers are counted in windows of 64. A window with 16 invalid headers drops
  lock and slips the position by one bit. A window that ends with fewer than 16 starts a new
  window.

Only blocks received in lock go further. A block with an invalid header received in lock is
kept as a data block and counted in CNT_LANE, so a corrupted data block costs one frame with a
bad CRC rather than a shifted lane.

Descrambling
~~~~~~~~~~~~

The payload is descrambled by the self-synchronizing x^58 + x^39 + 1 descrambler of
Clause 49.2.6. With ``s[n]`` the n-th scrambled payload bit on the lane (the sync headers
are not part of this sequence), the descrambled bit is ``d[n] = s[n] ^ s[n-39] ^ s[n-58]``.
The descrambler runs on every block at the current candidate position, in lock or not. It is
correct from the 59th payload bit at a position, and lock needs 64 blocks, so the first block
passed on is already descrambled correctly.

Block kinds
~~~~~~~~~~~

After descrambling, payload bits ``[7:0]`` of a control block hold its type.

.. list-table::
   :header-rows: 1

   * - kind
     - header (wire order)
     - type byte
     - rest of payload
     - treatment
   * - data
     - ``01``
     -
     - 64 data bits
     - stored
   * - start
     - ``10``
     - ``0x78``
     - 56 bits of a header or grant beat
     - stored, whole 64 bits with the type byte
   * - alignment marker
     - ``10``
     - ``0x4B``
     - bits [15:8] lane number, bits [63:16] zero
     - used for deskew, then deleted
   * - idle
     - ``10``
     - ``0x1E``
     - zero
     - deleted
   * - other control
     - ``10``
     - any other
     -
     - stored as an error block, which keeps the lane's place; its column is a framing error

The link outside the engine (the testbench plays it) carries frames as columns: one block on
each lane, lane i carrying bits ``[64i+63:64i]`` of a 256-bit beat. Idle blocks always fill
whole columns. Idle columns can fall between any two beats of a frame, and a marker column
anywhere. Every 16,384 columns the link puts one alignment-marker column on all four
lanes. Lanes may be skewed against each other by up to 24 blocks.

Deskew and lane merge
~~~~~~~~~~~~~~~~~~~~~

After a flush (reset, lost lock, overflow or misalignment), all lanes are unaligned. Each
lane then drops the blocks it holds until it holds a marker. Alignment is reached when all
four lanes hold a marker and the first and last of those markers reached the head of their
lanes within 48 ``core_clk`` cycles of each other. A lane whose marker has waited longer
than that drops it and searches on, so markers from different marker periods are never
paired. The four markers are then dropped together. The four lane clocks come from one
transmitter and share its frequency. Only their phases differ, so the skew stays within its
limit.

Once aligned, a column is taken only when all four lanes hold a block, and the four blocks
form one 256-bit beat. A column of four markers is dropped. A column with markers on only
some lanes is a misalignment: all lanes are flushed and search for the next marker column.
A column whose lanes disagree between data and start kinds, or that holds an error block, is
passed to the parser as a framing error. An idle or marker block corrupted on one lane into
another kind shifts that lane by one block, and the next marker column then shows the
misalignment and flushes the lanes.

Elastic buffers
~~~~~~~~~~~~~~~

Each lane has a 64-entry elastic buffer, written in its ``rx_clkN`` domain and read in
``core_clk``. A write into a full buffer is an overflow: the block is lost, and the lane and
then all lanes are flushed. The buffer holds 24 blocks of skew plus the pointer
synchronization delay, so it never fills in normal operation. The lanes cannot be held off.

Frames
------

Beats
~~~~~

A frame is carried as 256-bit beats at the transmit port and as columns on the lanes.

- A data frame is a header beat, 64 payload beats and a trailer beat.
- A grant frame is one beat.

The header and grant beats are the only beats that start a frame. They have ``0x78`` in byte
0 of each 64-bit lane slice (bits ``[7:0]``, ``[71:64]``, ``[135:128]``, ``[199:192]``), and
``tx_first`` is high with them, so the link sends them as start blocks. ``tx_last`` is high
with a trailer beat and with a grant beat. All other beats are sent as data blocks.

Header and grant fields
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - [7:0], [71:64], [135:128], [199:192]
     - block type
     - ``0x78``
   * - [15:8]
     - frame type
     - ``0x01`` data, ``0x02`` grant
   * - [23:16]
     - operation id
     - 0 to 255
   * - [27:24]
     - round k
     - 0 to 11
   * - [29:28]
     - operation
     - 0 FP32 sum, 1 INT32 sum, 2 FP32 max, 3 FP32 min
   * - [47:32]
     - chunk index
     - 0 to 65,535
   * - [83:72]
     - source rank
     - 0 to 4,095
   * - [95:84]
     - destination rank
     - 0 to 4,095
   * - [255:224]
     - grant CRC-32
     - grant beats only
   * - all other bits
     - reserved
     - sent as zero, not checked

A data frame (chunk c, round k) carries the partial sum P_k of chunk c from the source rank
to the destination rank. A grant (chunk c, round k) from rank r tells rank r XOR 2^k that r has
reserved a slot for that rank's (c, k) data frame.

Payload and trailer
~~~~~~~~~~~~~~~~~~~

A chunk is 2,048 bytes, 64 beats of 256 bits. Element e (0 to 511) of a chunk is a 32-bit word
at beat e / 8, bits ``[32(e mod 8)+31 : 32(e mod 8)]``. The trailer holds the frame's
CRC-32 in bits [31:0], and its other bits are zero.

CRC-32
~~~~~~

The CRC is the one of IEEE 802.3: polynomial 0x04C11DB7, bits taken least significant
first, initial value 0xFFFFFFFF and a final inversion. It equals Python's ``zlib.crc32``
over the bytes in order, byte 0 of a beat first and the beats in frame order.

- A data frame's CRC covers the header beat and the 64 payload beats, 2,080 bytes.
- A grant's CRC covers the grant beat with bits [255:224] taken as zero, 32 bytes.

Merge rules
-----------

Round k combines the local partial P_k with the partner's P'_k element by element, giving
P_(k+1). Each rule is commutative to the bit, so both partners get identical results.

.. list-table::
   :header-rows: 1

   * - operation
     - rule
   * - FP32 sum
     - IEEE 754 binary32 addition with round to nearest, ties to even. Subnormal inputs are
       taken as zero of their sign, and a subnormal result becomes zero of its sign. A NaN
       input or the sum of opposite infinities gives 0x7FC00000. Overflow gives an infinity.
       An exact zero sum of operands of opposite sign is +0.
   * - INT32 sum
     - two's complement addition, wrapping
   * - FP32 max, FP32 min
     - subnormal inputs are taken as zero of their sign; -0 orders below +0; if either input
       is a NaN the result is 0x7FC00000; otherwise the larger (smaller) input
       after flushing.

The round-0 frame carries P_0 as the host wrote it, and K = 0 returns P_0 to the host as it was
written, with no flush or NaN change.

Operation
---------

Start
~~~~~

Software writes RANK, OP_CFG, CHUNKS and TIMEOUT and then sets CTRL.START. The engine takes a
copy of all four at the start, so later writes to them act only at the next start. A start
clears every slot, the grant table entries of older operations (all of them when RANK differs
from the destination of the kept grants, see Errors after a stop), the sticky error, ERR_CAUSE
and the done flag. A start while the engine is busy and without error is ignored.

With K rounds (OP_CFG.ROUNDS, 0 to 12) the operation combines 2^K ranks. Rank r's partner at
round k is r XOR 2^k. The vector is CHUNKS chunks, numbered 0 upwards in the order in which
the host delivers them.

Host read channel
~~~~~~~~~~~~~~~~~

The host delivers each chunk as 64 beats on ``dma_rd_*``, with ``dma_rd_last`` high on the
64th beat. A beat with ``dma_rd_last`` in any other place, or a 64th beat without it, is a
DMA framing error. ``dma_rd_ready`` is high only while an operation runs, the chunk index is
below CHUNKS, the window admits the chunk, and two free slots on different bank residues
(mod 8) exist for its local and partner slots. It can drop between the beats of one chunk.
Which slots are taken follows the allocation order given in the specification (Round buffer
and bank access).
The engine needs at most 29 of its 32 slots: three for each of the 9 chunks of the window,
and two more while a merge runs at K of 3 or more.

A chunk is admitted when its first beat is accepted. The window admits chunk c only while
c is less than the oldest unretired chunk plus 9.

Exchange
~~~~~~~~

For each chunk c and each round k below K the engine does the following.

1. It grants (c, 0) to its round-0 partner when c is admitted. It grants (c, k+1) to its
   round-(k+1) partner when its own (c, k) data frame starts (the header beat is accepted
   at ``tx_data``), for k + 1 < K.
2. It sends the (c, k) data frame to its round-k partner only after it holds that partner's
   grant for (c, k) of the current operation, and only after P_k is complete in its slot.
   The (c, 0) frame carries P_0.
3. It receives the partner's (c, k) frame into the slot that it granted.
4. When P_k is local, P'_k has arrived with a good CRC, every beat of its own (c, k) frame has
   been read, and (for k + 1 < K) it holds the grant for (c, k+1), it merges the two. For
   k + 1 < K the result is sent as the (c, k+1) frame and also written back as P_(k+1). For
   k + 1 = K the result goes to the host write channel. The two source slots are then free.

With K = 0, each chunk is returned to the host unchanged and no frame or grant is sent.

The order of frames and grants between different chunks is free, and so is the order of the
result chunks on the host write channel. Grants are never sent inside a data frame.

Transmit
~~~~~~~~

A data frame is sent as the header beat, 64 payload beats and the trailer. ``tx_valid`` may
drop between payload beats and before the trailer. The header beat is offered only when
payload beat 0 can be offered in the next cycle. A grant frame is one beat.

Host write channel
~~~~~~~~~~~~~~~~~~

Each result chunk is 64 beats on ``dma_wr_*``, with ``dma_wr_chunk`` holding the chunk index
on every beat and ``dma_wr_last`` on the 64th. The beats of one chunk are sent in order, with
no other chunk's beats between them. ``dma_wr_valid`` may drop between beats. A chunk is
retired when its last beat is accepted. The operation is done when CHUNKS chunks have
retired.

Operation ids
~~~~~~~~~~~~~

Each frame and grant carries the operation id of OP_CFG.

- A grant with the current id is entered in the grant table.
- A grant with a later id is entered too and kept with its id, and it is used when that
  operation starts. Later is taken modulo 256: ids 1 to 127 ahead of the current one are
  later, the others older. While an operation runs, such a grant is judged against its RANK:
  one whose destination is not RANK, whose source is not RANK XOR 2^round or whose round is 12
  or more is an unexpected frame, also when it belongs to a next operation that gives this rank
  another RANK.
- A grant or data frame with an older id is dropped and counted in CNT_STALE. It does not stop
  the operation.
- A data frame with a later id cannot be legal, because no grant was sent for it. It is an
  unexpected frame.

While no operation runs (after a stop, after DONE, since a core reset, and from a START until
the operation starts), a grant is judged on its own fields (see Errors after a stop). A data
frame is then judged against the id of the operation that ended, or, at a rank that has started
none since its reset, against the id of the grant that the grant table last chose since then (0
before one, see Errors after a stop).

The grant table has one entry for each chunk index modulo 32 and round. An entry is freed
when the data frame that it allows is scheduled, which is at the latest when its header beat
is first offered on ``tx_data``. A grant arriving for an entry that already holds a grant of
another id is a grant conflict while an operation runs. While none runs, the grant takes over
the entry instead (see Errors after a stop). While a START waits for the engine to drain (one
or two ``core_clk`` cycles with the transmit port ready), a stopped rank still takes entries
over, a rank that has run no operation since its reset takes over entries of ids earlier than
the START's, and a rank that had finished takes over entries of ids earlier than the finished
operation's. A grant that meets any other entry then is a conflict. A grant of a later id for
the entry of a frame that is being scheduled is therefore a conflict before the frame is
scheduled and held once the header is offered, and either of the two in between. A second
current-id grant for (c, k) is unexpected in every case, as a duplicate before the frame is
scheduled and as a late grant after.

A grant conflict while a START waits stops the operation that the START starts, with cause 5,
and from that conflict on the rank takes the rest of the wait as a stopped rank (see Errors after
a stop), so CNT_UNEXP counts the stop once. A START whose RANK differs from the table's
destination drops the grants that reach the table in its first two cycles together with every
entry, since the parser judged them against the old destination. A conflict there is counted in
CNT_UNEXP and stops nothing, as for any grant that fails the START's destination.

Changed in release 1.7: in releases 1.1 to 1.6 a grant conflict while a START waits is counted in
CNT_UNEXP but sets no ERR_CAUSE bit and stops nothing, and the grant is dropped, so its chunk
waits for it until the progress timeout (cause 4), or for good with TIMEOUT 0.

Errors
~~~~~~

Each error stops the operation, sets STATUS.ERROR and its ERR_CAUSE bit, and raises the error
interrupt, also when the operation stops within a few cycles of its start (see Interrupt). The
operation stops as follows: no chunk is admitted, no new frame or grant is
started, and the beat on ``tx_data`` or ``dma_wr_data`` when the error happens is still
delivered. A partner sees the unfinished frame as truncated when the next start arrives.
There is no retransmission. Software starts a new operation.

.. list-table::
   :header-rows: 1

   * - cause
     - ERR_CAUSE bit
     - counter
   * - data or grant frame with a bad CRC
     - 0
     - CNT_CRC
   * - unexpected frame: wrong destination, wrong source for its round, a round of 12 or
       more, a current-id frame or grant whose round is not below K or whose operation is not
       the current one, no grant outstanding for (c, k), a duplicate, a later id on a data
       frame, an unknown frame type, a framing error (mixed block kinds, an error block, or a
       payload beat outside a frame), a grant for (c, k) after the (c, k) frame has started, or
       a grant for an entry that already holds the same grant
     - 1
     - CNT_UNEXP
   * - truncated frame: a start beat arrives while a data frame is open (the open frame is
       discarded, and the new one is parsed)
     - 2
     - CNT_UNEXP
   * - lost block lock, overflow or misalignment while a data frame is open
     - 3
     - CNT_LANE
   * - progress timeout
     - 4
     -
   * - grant conflict
     - 5
     - CNT_UNEXP
   * - DMA framing error
     - 6
     -

After an error BUSY stays 1 until the next START. Cause 3 is counted once in CNT_LANE, as its
flush cause.

A data frame is open from the cycle its start beat reaches the parser. Blocks that reach the
lanes between a flush and the next alignment are dropped. So a frame whose start had not reached
the parser at the flush, or that arrives before the lanes realign, is lost without an error of
its own, and the progress timeout ends the operation (cause 4).

Lost lock, overflow and misalignment outside a frame are counted in CNT_LANE but do not stop
the operation. CNT_LANE counts events rather than blocks: each invalid header received in lock,
each error block and each flush cause adds one, and events that reach the core in the same
``core_clk`` cycle add one together. A lane that loses lock, or receives an invalid header in
lock, while the buffers are being flushed after an earlier cause is counted too, though it
starts no further flush. Releases before 1.4 do not count these. Once an operation has stopped
on an error, frames and grants of its id are dropped without a further error or count (see
Errors after a stop). After a flush or a discarded frame, payload beats are dropped without a
further error until the next start beat. Frames are discarded whole when they are in error; a
discarded data frame leaves its slot reserved.

The progress timeout counts ``core_clk`` cycles while some chunk of the running operation waits
on a partner, and restarts whenever a data frame of the running operation is taken with a good
CRC. A chunk waits on a partner while one of these holds:

- the partner frame of its current round is expected or being received;
- for k + 1 < K, the partner frame of round k+1 is expected or being received, which is from the
  start of the chunk's own round-k data frame, when the round-(k+1) partner slot is reserved and
  the grant (c, k+1) is sent, until that frame has arrived;
- it needs a partner's grant to send its next data frame and has not received it: the grant
  (c, 0) before its first frame, and for k + 1 < K the grant (c, k+1) from the start of its
  round-k frame.

A chunk that holds every frame and grant that it needs and waits only for the merge or for the
transmit port is not counted. The count also stays at zero while a grant of this rank waits to
be sent, from its admission or frame start until its beat is accepted at ``tx_data``, because
the partner frame that it allows cannot come before. The grant (c, k+1) that a round-k frame
start queues waits for that frame's trailer. Once no grant waits, the count starts from zero in
the second cycle after the last grant beat was accepted. A stall of ``tx_ready`` is therefore
never counted as a partner's wait, and TIMEOUT need not cover it. A grant received does not
restart the count, and neither does a data frame with a bad CRC. The timeout fires when the
count reaches TIMEOUT. A TIMEOUT of 0 turns it off.

While a grant of this rank waits to go out, the count is held at zero. A ``tx_ready`` held low
for good is not timed out while a grant of this rank waits behind it. Once none waits, a chunk
that waits on a stopped partner is timed out as usual. The link or software must watch
``tx_ready``.

Changed in release 1.4: release 1.3 also counts a chunk whose round-(k+1) frame has arrived
while it waits for the merge or the transmit port, and a partner frame whose grant waits behind
a stall, so TIMEOUT there must exceed the longest stall of ``tx_ready``. No earlier release
counts a chunk that waits only for a grant, so a rank whose partner frame is in but whose grant
never comes waits for ever. Releases before 1.3 count only the first kind of waiting.

Errors after a stop
~~~~~~~~~~~~~~~~~~~

ERROR and the first cause bit are set together. The receive path (bad CRC, unexpected or
truncated frame, lane loss in a frame) registers each error it finds one to three ``core_clk``
cycles after the column that carries it reaches the parser, by kind. The receive path stops the
operation at most 200 ``core_clk`` cycles after the last block of the column in error reaches
the lane input. An error that it registers while ERROR is still clear is recorded in ERR_CAUSE
and counted, even if it reaches them a cycle later than the first. One that it would register once ERROR is set is dropped, with no cause bit
and no count in CNT_CRC or CNT_UNEXP. So a frame that was open at the stop leaves ERR_CAUSE and
those counters as they were. CNT_LANE goes on counting lane events and CNT_STALE
frames of older ids, as at any time. The progress timeout and late grants count only while the
operation runs.

While the operation is stopped the parser takes no data frame and drops every payload beat, so
a frame that was open at the stop ends there, and after the restart it takes no payload beat
until the next start beat. A payload beat before that start beat is dropped without an error.
Grant beats are still checked. A partner may start the next operation before this rank's
software has written its configuration, so a grant whose first beat reaches the parser while no
operation runs is judged on its own fields and not against the registers. This holds after a
stop, after DONE, at a rank that is idle since a core reset or power-up, and from a START's
arrival in the core until the operation starts. Such a grant is handled as follows:

- A grant with the id of the operation that stopped or is done is ignored, with no count.
- At a rank that has stopped or is done, a grant with an older id than that operation's is
  counted in CNT_STALE. At a rank that has started no operation since its reset, no id is
  older, but the id of the grant that the table last chose stands for the operation's until a
  START, and entries of older ids are later removed from the grant table with no count.
- Its source must be its destination XOR 2^round, and its round must be below 12.
- The grants kept in the grant table have one destination, that of the latest operation whose
  grants have arrived. While no START waits, the first grant that passes the checks above
  chooses the destination and the id, and so does each later one whose id is later than the
  chosen id. If a choice's destination differs from the one that the table held (the last
  START's RANK, the previous choice's, or 0 after a core reset), every entry is dropped first.
  A grant of the chosen id must carry the chosen destination. A grant of an older id than the
  chosen one belongs to an operation that this rank will not run, and is dropped with no count
  whatever its destination. From a START on, grants must carry the START's RANK, and a START
  whose RANK differs from the table's destination drops every entry.
- The choice is made before the grant's CRC is checked. A grant with a bad CRC that would be
  chosen sets the destination and the id, and drops the entries where its destination differs,
  and the next grant that passes the checks above then chooses again.

A grant that fails a check is dropped, and counted in CNT_UNEXP where ERROR is clear (at a rank
that is done or idle). Its verdict comes three ``core_clk`` cycles after its column, so for a
grant that arrives just before a START's arrival in the core it can fall after the operation has
started, and it then stops that operation as an unexpected frame (cause 1). A grant that passes
is entered. Where its entry still holds a grant of another id, it takes over the entry, with no
error and no count. A second grant of the same id for one entry is a duplicate: it is counted in
CNT_UNEXP, and at a stopped rank it also sets ERR_CAUSE bit 1. ROUNDS and OPERATION are not
checked for these grants, and a grant of a round that the operation does not have is never used.

A START whose RANK differs from the destination of the kept grants drops every entry. Otherwise
an entry kept in this way is used by the next START whose OP_ID it holds, whatever the registers
held when the grant arrived, and an ``hclk`` reset drops none.

Changed in release 1.4: in release 1.3 a grant of the next operation that meets an entry of the
stopped one is a grant conflict (cause 5, counted in CNT_UNEXP) and is dropped, and a frame open
at the stop stays open in the parser across the restart. At a rank that is done or idle, such a
grant is dropped and counted in CNT_UNEXP without an error. Releases before 1.3 also record
and count the receive-path errors after the stop.

Restart after an error
~~~~~~~~~~~~~~~~~~~~~~

A group restarts after a stop in three steps:

1. Software waits until every rank of the group reads STATUS.ERROR 1 or STATUS.BUSY 0. With
   TIMEOUT 0, a rank whose partner stopped inside a frame sent to it never stops, because
   neither a truncating start beat nor a timeout comes, so software resets that rank's core.
2. Every core reset of the recovery ends before the first rank restarts. A core reset clears
   the grant table, so a reset after a partner has restarted drops the grants of the next
   operation that the partner has already sent, and that operation then ends on cause 4, or
   hangs with TIMEOUT 0.
3. Software writes the next operation's configuration on each rank, resets each rank's host
   read channel, so that no beat of the stopped operation is still offered at the START, and
   clears IRQ_STATUS (see Interrupt). ``dma_rd_valid`` may then fall without its beat moving.
   Then it starts the ranks. Stopped ranks may start in any order, including in the same cycle.
   When the group retries an attempt that it abandoned, software starts the ranks that had
   finished before the others: at such a rank a grant of the retry that arrives while its START
   waits for the engine to drain, and meets an entry of the abandoned attempt, is still a grant
   conflict (see Operation ids).

A rank that has stopped, is done, or is idle since a core reset runs no operation. A grant of
the next operation that reaches it before it restarts takes over the entry that it meets, of the
stopped operation or of an attempt that the group abandoned, and is used after the restart. It
is judged on its own fields (see Errors after a stop). Frames and grants of the stopped
operation that are still in flight are dropped, with no count before the rank restarts and
counted in CNT_STALE after it, and a partner frame that was open at the stop was dropped at the
stop. At a rank whose core was reset, such a grant can be kept until a grant of a later id or
the START removes it, and it is never used. A data frame there is counted as Operation ids
gives.

The next operation must take a later OP_ID than the stopped or finished one, and than every
attempt that the group abandoned, because a rank that runs no operation keeps the grants of the
latest id. A rank ignores grants of its stopped id until it restarts, and after a restart with
the same id it would still hold the stopped operation's grants as its own.

Only one order is unsafe, and the first step rules it out: a rank that starts while one of
its partners (rank r XOR 2^k, k < K) still runs an operation, which reads as STATUS.BUSY 1 with
STATUS.ERROR 0. That partner has not yet stopped on the failed operation, so a grant of the new
operation that meets an entry of the running one is a grant conflict there. It stops the partner
with cause 5 and is dropped, and after the partner restarts, its chunk waits for that grant
until the progress timeout stops it with cause 4 (with TIMEOUT 0 it waits for ever). A partner
stops by itself when it sees the truncated frame or reaches its timeout. Software retries an
operation that ends with cause 4.

A rank that has restarted counts its progress timeout while its partners have not, so the ranks
must restart within TIMEOUT ``core_clk`` cycles of each other, less the time that the last of
them takes to send its first data frame.

Changed in release 1.4: in every earlier release a partner that restarts first loses its grants
to the stopped operation's entries and the restarted operation hangs with STATUS busy and no
error, and a partner frame left open at the stop stops the new operation with cause 2 (cause 3
for a lane loss). Software had to reset the core of every rank before the restart.

Registers
---------

The register file is an AHB-Lite subordinate on ``hclk``. Only 32-bit accesses (``hsize`` =
2) to word addresses are supported. Any other size gets an ERROR response, as does an
access to a core-side register while the core is in reset. Address bits [31:8] are ignored.
Offsets that are not listed read as 0 and ignore writes, with an OKAY response. Bits outside
the listed fields read 0 and ignore writes. IDLE and BUSY
transfers get an OKAY response with no wait state. Every access completes with no wait
state, and an ERROR response takes the usual two cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 12 6 8 66

   * - offset
     - name
     - type
     - side
     - fields
   * - 0x00
     - ID
     - RO
     - hclk
     - [31:16] part number 0x5C3E, [15:0] revision (see ID register)
   * - 0x04
     - CTRL
     - RW
     - core
     - bit 0 START (write 1 to start; reads 0), bit 1 IRQ_DONE_EN, bit 2 IRQ_ERR_EN
   * - 0x08
     - RANK
     - RW
     - hclk
     - [11:0] this engine's rank
   * - 0x0C
     - OP_CFG
     - RW
     - hclk
     - [3:0] ROUNDS K, [5:4] OPERATION, [15:8] OP_ID. ROUNDS reads back as written, and values
       over 12 act as 12.
   * - 0x10
     - CHUNKS
     - RW
     - hclk
     - [15:0] chunk count; 0 gives an operation that is done at once
   * - 0x14
     - TIMEOUT
     - RW
     - hclk
     - [31:0] progress timeout in ``core_clk`` cycles, 0 for none
   * - 0x18
     - STATUS
     - RO
     - core
     - bit 0 BUSY, bit 1 DONE, bit 2 ERROR, bit 3 ALIGNED, [7:4] lane lock (bit 4 + N for lane
       N), [31:16] chunks retired
   * - 0x1C
     - ERR_CAUSE
     - RO
     - core
     - sticky error causes (see Errors), cleared at start
   * - 0x20
     - CNT_CRC
     - RO
     - core
     - [15:0] saturating count since core reset
   * - 0x24
     - CNT_UNEXP
     - RO
     - core
     - [15:0] saturating count since core reset
   * - 0x28
     - CNT_STALE
     - RO
     - core
     - [15:0] saturating count since core reset
   * - 0x2C
     - CNT_LANE
     - RO
     - core
     - [15:0] saturating count since core reset
   * - 0x30
     - IRQ_STATUS
     - W1C
     - hclk
     - bit 0 done, bit 1 error; set by each rise of DONE or ERROR in the core (see Interrupt)

RANK, OP_CFG, CHUNKS and TIMEOUT are copied to the core continuously by a handshake with the
data held. A write reaches the core within seven ``hclk`` cycles after its data phase, and a
START rides on the next copy, so it reaches the core two to seven cycles after its write.
STATUS, ERR_CAUSE and the counters are refreshed from the core continuously in the same way,
so a read can show a value up to 30 ``hclk`` cycles old. After a start, STATUS.BUSY reads 1
within that delay.

Changed in release 1.4: earlier releases copy the configuration only with a START, which reaches
the core two cycles after its write.

Interrupt
~~~~~~~~~

``irq`` is high while (IRQ_STATUS bit 0 and IRQ_DONE_EN) or (IRQ_STATUS bit 1 and
IRQ_ERR_EN). IRQ_DONE_EN and IRQ_ERR_EN are kept on the hclk side, though CTRL is a core-side
register.

Each rise of DONE or ERROR in the core sets its IRQ_STATUS bit with the next status refresh, also
when the level falls again before the refresh and STATUS never shows it. So an operation that
stops within a few cycles of its start, while STATUS.ERROR still reads 1 from the operation
before, sets the error bit, and an operation of zero chunks started while DONE reads 1 sets the
done bit. Rises of one level that fall into one refresh set its bit once. A bit is set, rather
than cleared, when its event meets a write that clears it in the same cycle. The first refresh
after an hclk or core reset sets no bit, because it can carry state from before the reset. A
core reset alone sets no bit, also when it falls while a refresh crosses to ``hclk``.

Software clears IRQ_STATUS before it writes START, not after. An operation that stops at once
can set the error bit as soon as 11 ``hclk`` cycles after the START write, and a clear after the
write would remove that bit.

Changed in release 1.4: earlier releases set a bit on the rising edge of STATUS.DONE or
STATUS.ERROR as seen in ``hclk``, so a rise that no refresh shows sets no bit.

ID register
~~~~~~~~~~~

The revision field names the release. Releases 1.0 and 1.1 share a revision although their
netlists differ (release 1.1 adds the SRAM clock gates), so software and the test program
cannot tell them apart. Release 1.2 is the first with a revision of its own. Release 1.3 moves
revision bit 0 from its tie-low cell to its tie-high cell in metal alone. Release 1.4 moves bits
0 and 1 to their tie-low cells and bit 2 to its tie-high cell. Release 1.5 moves bit 0 to its
tie-high cell. Release 1.6 moves bit 0 to its tie-low cell and bit 1 to its tie-high cell.
Release 1.7 moves bit 0 to its tie-high cell.

.. list-table::
   :header-rows: 1

   * - release
     - revision
     - ID reads
   * - 1.0
     - 0x0001
     - 0x5C3E0001
   * - 1.1
     - 0x0001
     - 0x5C3E0001
   * - 1.2
     - 0x0002
     - 0x5C3E0002
   * - 1.3
     - 0x0003
     - 0x5C3E0003
   * - 1.4
     - 0x0004
     - 0x5C3E0004
   * - 1.5
     - 0x0005
     - 0x5C3E0005
   * - 1.6
     - 0x0006
     - 0x5C3E0006
   * - 1.7
     - 0x0007
     - 0x5C3E0007

ID is a constant of the layout, not a register, and it has no reset. The first read that the
register file accepts after an hclk reset, four to five cycles after ``hrst_n`` rises (see
Resets), therefore returns the same value as any later one. A transfer offered before that is
ignored with an OKAY response, as while ``hrst_n`` is asserted. As for every other register,
the read data are selected by the registered data-phase address.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - a bank in one cycle
     - merge write-back, parser write, stream read, host write
     - one access a cycle, in that priority; a parser write waits in a four-beat queue, a
       stream read waits at issue, a host write waits with ``dma_rd_ready`` low; both operand
       reads of a beat issue in the same cycle or the beat waits, and when the framer-bound
       beat cannot issue the host-bound beat may take the cycle
   * - a slot
     - a partner frame and a merge read
     - a slot is read only after the frame that fills it has passed its CRC check and every
       payload beat has been written into its bank
   * - a slot
     - the chunk's own (c, k) frame read and any merge of round k
     - the merge starts only after every beat of the frame has been read
   * - the grant table
     - two grants for one entry with different ids
     - grant conflict error while an operation runs. While none runs, the grant that arrives
       second takes over the entry (see Operation ids for the cycles in which a START waits).
   * - the grant table
     - a grant of the next operation before it starts
     - kept, used when the operation starts
   * - a register
     - an access while the core is in reset
     - core-side registers: ERROR response, no effect; hclk-side: normal
   * - a register
     - a write then a read of the same register in consecutive transfers
     - the read returns the written value for hclk-side registers
   * - START
     - a start while busy
     - ignored unless STATUS.ERROR is set
   * - the transmit port
     - a grant and a data frame ready together
     - order free, never inside a data frame
   * - the host write channel
     - two result chunks ready together
     - order free, never interleaved

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own
domain. Inside the engine every functional register resets synchronously, from the
synchronized reset of its domain, so the ports change only on their own clock edges. From
the cycle the synchronized reset asserts, no port of that domain accepts a transfer:
``dma_rd_ready``, ``tx_valid`` and ``dma_wr_valid`` are low, and ``ahb_hreadyout`` is high
with an OKAY response to IDLE transfers. ``irq`` is low from that cycle too. The reset masks
``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` directly, so an ERROR response whose first cycle
would fall in the first reset cycle is not given, and the transfer gets OKAY (AHB-Lite lets a
reset abort a transfer). An ERROR response whose first cycle is the last cycle before the reset
ends with its second cycle in the first reset cycle. Releases before 1.3 give the first cycle of
such a response, or leave ``irq`` high, in the first reset cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - effect of that reset alone
   * - ``core_rst_n``
     - The operation is lost. Every slot, the grant table, the scoreboard, the counters and the
       status are cleared. The transmit and host write channels drop valid. All four elastic
       buffers are flushed, and after the reset the lanes realign at the next marker column.
       The register file keeps its configuration. Block lock is kept. The reset's own flush is
       not counted in CNT_LANE. While the core is in reset, core-side registers answer with an
       ERROR response. After the reset BUSY, DONE, ERROR and the
       retired count read 0 until a start, while ALIGNED and the lane lock bits follow the lanes.
   * - ``rx_rstN_n``
     - Lane N loses block lock and its elastic buffer is flushed. All four lanes realign at the
       next marker column after lane N relocks. A data frame open at the time is an error
       (cause 3). Other lanes and the core keep running.
   * - ``hrst_n``
     - The register file returns to its reset values and ``irq`` falls. The configuration
       handshake is reset on both sides, so no transfer is repeated. A transfer
       offered while ``hrst_n`` is asserted is ignored and gets an OKAY response. A START
       written less than seven ``hclk`` cycles before ``hrst_n`` falls starts the operation
       once or not at all. The running operation goes on with its copy of the configuration,
       and STATUS shows it again once the refresh resumes.
   * - ``test_clk``
     - has no reset of its own; in scan shift every reset is held inactive and every root
       takes ``test_clk``.

Each clock must run for at least four cycles while its reset is asserted. A reset takes
effect at the ports two to three cycles of the domain's clock after the reset pin falls, and the
ports accept transfers again four to five cycles after it rises. Core-side registers answer
ERROR from two to three ``hclk`` cycles after ``core_rst_n`` falls until four to five ``hclk``
cycles after it rises.

Reset values: every register of the table above reads 0 after its own reset except ID.

Test
----

With ``test_mode`` high, each of the six clock roots takes ``test_clk`` and every reset is held
inactive. ``test_mode`` changes only while all resets are asserted. With ``scan_en`` high,
each of the 32 chains shifts one bit per ``test_clk`` edge from ``scan_in[i]`` to
``scan_out[i]``. Chains stay within one clock domain, hold at most 1,000 flops, and exclude
synchronizer flops. Chain assignment is given in the scan report of each build. A chain
inverts its data, because the scan flop has only an inverted output, so ``scan_out[i]``
gives each bit inverted an odd or even number of times as the build's scan report states.
