Sucrose-CXE microarchitecture
=============================

The RTL is split into four groups that meet at the boundaries below. Each module is in a
file of its own name under ``rtl/``. Shared codes and sizes are in ``cxe_pkg``.

Conventions
-----------

- Every functional register resets synchronously from its domain's synchronized reset,
  ``rst_n`` (active low). Only the reset synchronizers use the kit's asynchronous-reset flop.
  Inside ``cxe_engine`` each group of units takes ``rst_n`` through a register of its own, so
  the engine's registers enter and leave reset one cycle after ``rst_n``. Its port
  handshakes are gated by ``rst_n`` itself.
- Kit cells appear only in the wrappers: ``cxe_sync_bit``, ``cxe_reset_sync``,
  ``cxe_clock_gate``, ``cxe_clock_mux``, ``cxe_bank_ram``, ``cxe_elastic_ram`` and, from
  release 1.2, ``cxe_revision``. The spare cells of the layout, asynchronous-reset flops among
  them, belong to no RTL module (*Sucrose-CXE specification*, section Spare cells).
- Every crossing goes through ``cxe_sync_bit``, a Gray pointer into ``cxe_sync_bit``, or
  data held stable and qualified by one of these.

Modules
-------

.. list-table::
   :header-rows: 1

   * - group
     - modules
   * - top and infrastructure
     - ``sucrose_cxe`` (top), ``cxe_reset_sync``, ``cxe_sync_bit``, ``cxe_clock_gate``,
       ``cxe_clock_mux``, ``cxe_bank_ram``, ``cxe_elastic_ram``, ``cxe_ahb_regs``,
       ``cxe_revision`` (release 1.2), ``cxe_cfg_cdc``
   * - receive path
     - ``cxe_rx_path`` and the modules below it (lane front end, block lock, descrambler,
       elastic buffer write and read sides, deskew)
   * - engine control
     - ``cxe_engine`` and the modules below it (grant table, scoreboard and scheduler, slot
       allocation, issue and streams, round buffer and steering, host DMA, skid buffers,
       timeout, errors and status); it instantiates ``cxe_parser``, ``cxe_framer`` and
       ``cxe_merge_array``
   * - frame datapath
     - ``cxe_merge_array``, ``cxe_merge_lane``, ``cxe_fp32_add``, ``cxe_fp32_minmax``,
       ``cxe_crc32_acc``, ``cxe_parser``, ``cxe_framer``

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - behaviour
   * - ``cxe_sync_bit``
     - ``clk``, ``d``, ``q``
     - two kit flops in series, no reset
   * - ``cxe_reset_sync``
     - ``clk``, ``arst_n``, ``test_mode``, ``rst_n``
     - two asynchronous-reset kit flops, then two plain flops, so both edges of ``rst_n``
       are synchronous; ``test_mode`` forces ``rst_n`` high
   * - ``cxe_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - the kit's ICG
   * - ``cxe_clock_mux``
     - ``clk``, ``test_clk``, ``test_mode``, ``clk_out``
     - AND-OR kit cells
   * - ``cxe_bank_ram``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - one ``fakeram_256x64``, read data in the cycle after ``ce``
   * - ``cxe_elastic_ram``
     - ``wclk``, ``we``, ``waddr[5:0]``, ``wdata[63:0]``, ``rclk``, ``re``, ``raddr[5:0]``,
       ``rdata[63:0]``
     - one ``fakeregfile_64x64``, read data in the ``rclk`` cycle after ``re``
   * - ``cxe_revision``
     - ``revision[15:0]``, parameter ``VALUE``
     - a ``TIEHIx1`` and a ``TIELOx1`` for each bit, the bit wired to one of them by ``VALUE``

``cxe_revision`` (instance ``u_ahb_regs.u_revision``) gives the revision field of the ID
register from release 1.2 on, and ``cxe_ahb_regs`` sets ``VALUE`` to the release's revision.
Bit N has its own pair of RVT tie cells, ``g_bit[N].u_high`` (``TIEHIx1``) and
``g_bit[N].u_low`` (``TIELOx1``). The bit is wired to one of them, and the other cell's output is left open.
Synthesis keeps all 32 cells from optimization, so each bit reaches the read multiplexer as a
net from a tie cell rather than as a folded constant. A change of metal alone can then move any
bit to the other cell of its pair.

Receive path to engine
----------------------

``cxe_rx_path`` holds the four lane front ends and their elastic buffers and the deskew. It
gives the engine one column stream on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``col_valid``
     - 1
     - a column of four non-marker blocks
   * - ``col_data``
     - 256
     - the four payloads, lane i in bits [64i+63:64i]
   * - ``col_start``
     - 1
     - all four blocks are start blocks
   * - ``col_mixed``
     - 1
     - the four blocks disagree between data and start (framing error)
   * - ``rx_flush``
     - 1
     - one-cycle pulse: alignment was lost (lost lock, overflow, misalignment or lane reset)
   * - ``aligned``
     - 1
     - level, the lanes are aligned
   * - ``lane_lock``
     - 4
     - level, block lock of each lane, synchronized to ``core_clk``
   * - ``lane_event``
     - 1
     - one-cycle pulse for each flush cause, for CNT_LANE
   * - ``col_hold``
     - 1
     - input from the engine: take no column while high (two beats wait in the parser's
       write queue); the elastic buffers' headroom absorbs the wait

A merge stream whose reads follow the banks of an incoming partner frame can settle one
cycle behind the parser, and its write-backs then take the parser's banks every time.
The engine therefore holds a write-back stream's reads while two parser beats are queued,
and holds the column stream at the same point. Every beat spends one cycle in the queue, so a
hold at one beat would stop the columns for every beat. Two beats are still in the deskew and
the parser when the hold rises, and the four entries take them.

Register file to engine
-----------------------

``cxe_cfg_cdc`` carries the configuration to the core and the status back.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cfg_start``
     - 1
     - one-cycle pulse in ``core_clk``
   * - ``cfg_rank``, ``cfg_rounds``, ``cfg_operation``, ``cfg_op_id``, ``cfg_chunks``,
       ``cfg_timeout``
     - 12, 4, 2, 8, 16, 32
     - held from ``cfg_start`` until the next; ``cfg_rounds`` is already limited to 12
   * - ``st_busy``, ``st_done``, ``st_error``, ``st_aligned``
     - 1 each
     - status levels from the core
   * - ``st_lane_lock``, ``st_retired``, ``st_err_cause``
     - 4, 16, 7
     - status from the core
   * - ``st_cnt_crc``, ``st_cnt_unexp``, ``st_cnt_stale``, ``st_cnt_lane``
     - 16 each
     - counters from the core

Merge lanes
-----------

``cxe_merge_array`` takes one 256-bit beat and gives the merged beat a fixed number of cycles
later. It never stalls. The design uses ``MERGE_LANES`` = 8; the four-lane form is kept only as
the parameter's other legal value.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``in_valid``
     - 1
     - a beat enters; at ``MERGE_LANES`` = 4 at most every second cycle
   * - ``in_operation``
     - 2
     - operation code of ``cxe_pkg``
   * - ``in_bypass``
     - 1
     - pass ``in_a`` unchanged (round 0 and K = 0)
   * - ``in_a``, ``in_b``
     - 256 each
     - local and partner beats
   * - ``in_tag``
     - ``TAG_BITS``
     - carried alongside, unchanged
   * - ``out_valid``, ``out_data``, ``out_tag``
     - 1, 256, ``TAG_BITS``
     - ``MERGE_LATENCY`` cycles after ``in_valid``: 4 at 8 lanes, 5 at 4 lanes
   * - ``out_copy``
     - 256
     - a second register of ``out_data``, for the host write channel and the write-back,
       while ``out_data`` feeds the framer

The valid and the tag travel beside the beat in ``valid_stage`` and ``tag_stage``. In releases
1.0 and 1.1 ``tag_stage[0]`` is written by a continuous assignment and the later elements in the
``always_ff``. IEEE 1800 clause 6.5 (Nets and variables) does not allow that mixture on one
variable, and a stricter simulator may refuse the file. From release 1.2 ``tag_stage`` runs
from stage 1 to ``MERGE_LATENCY``, and stage 1 takes ``in_tag`` in the same ``always_ff``, so one
process alone writes the array. The registers, their reset and the latency are unchanged.

``cxe_crc32_acc`` keeps the running CRC-32 of a frame, one beat a cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``in_valid``, ``in_first``, ``in_data``
     - 1, 1, 256
     - a beat; ``in_first`` restarts the CRC at this beat
   * - ``in_grant``
     - 1
     - take bits [255:224] of this beat as zero
   * - ``crc``
     - 32
     - the final CRC of all beats since the last ``in_first``, two cycles after the last of
       them

Parser
------

``cxe_parser`` takes the column stream, checks every frame and tells the engine what
arrived. It holds no slot state. Its configuration inputs are ``cfg_rank``, ``cfg_rounds``,
``cfg_operation``, ``cfg_op_id`` and ``running`` (an operation runs and has not stopped).

- ``done_valid`` comes two cycles after the trailer column and ``grant_valid`` three cycles
  after the grant column. Every error pulse and ``stale_drop`` comes exactly three cycles
  after its column, so two events never merge into one pulse.
- In the cycle the lookup answer arrives, ``write_valid`` and ``write_slot`` follow
  ``lookup_hit`` and ``lookup_slot`` directly.
- While ``running`` is low, data frames and grants of the current id are dropped with no
  error and no lookup. A column in the same cycle as ``rx_flush`` is dropped.
- After a reset, a flush, a discarded frame or a stray payload beat, payload columns are
  dropped without error until the next start column, so a frame cut by realignment raises
  one error and not one per beat.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``col_valid``, ``col_data``, ``col_start``, ``col_mixed``, ``rx_flush``
     - in
     - from ``cxe_rx_path``
   * - ``grant_valid``, ``grant_chunk[15:0]``, ``grant_round[3:0]``, ``grant_op_id[7:0]``
     - out
     - a grant with a good CRC, for this rank from the right source for its round, with the
       current or a later id, and for the current id with the current operation code and a
       round below K
   * - ``lookup_valid``, ``lookup_chunk[15:0]``, ``lookup_round[3:0]``
     - out
     - a data frame header passed its field checks and asks for its slot
   * - ``lookup_hit``, ``lookup_slot[4:0]``
     - in
     - the engine's answer, registered, in the cycle after ``lookup_valid``; no hit means no
       grant outstanding or a duplicate
   * - ``write_valid``, ``write_slot[4:0]``, ``write_beat[5:0]``, ``write_data[255:0]``
     - out
     - a payload beat for the slot; never held off, at most one in 1.6 cycles on average
   * - ``done_valid``, ``done_good``, ``done_slot[4:0]``, ``done_chunk[15:0]``,
       ``done_round[3:0]``
     - out
     - a data frame ended; ``done_good`` means its CRC matched, at most three cycles after
       the trailer column
   * - ``err_crc``, ``err_unexpected``, ``err_truncated``, ``err_lane``, ``stale_drop``
     - out
     - one-cycle pulses, for ERR_CAUSE and the counters

Framer
------

``cxe_framer`` drives the transmit port. It sends grant frames and data frames, one at a time,
never a grant inside a data frame. Its configuration inputs are ``cfg_rank``,
``cfg_operation`` and ``cfg_op_id``, and ``test_enable`` goes to its buffer's clock gates.

- One frame may wait behind the open one, so ``frame_ready`` stays high while a frame is
  open and none waits. A frame's payload beats are issued only after its handshake, and
  they follow the previous frame's beats in order.
- A pending grant goes out before a waiting header, so back-to-back frames cannot starve
  grants. ``grant_ready`` depends only on the transmit register being empty.
- With ``tx_ready`` high, ``beat_soon`` in cycle X puts the header on the transmit register
  in X+1 and beat 0 in X+2. The trailer follows the last payload beat after two idle
  cycles, because the CRC takes each beat from a register of its own and is ready three
  cycles after the last beat is loaded.
- ``stop`` abandons the open and the waiting frame. The buffer drains one beat a cycle, and
  late beats from the merge pipeline are dropped, each with a ``credit_return``, so the
  engine's credit count stays whole.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``grant_valid``, ``grant_ready``, ``grant_chunk``, ``grant_round``, ``grant_dest``
     - in, out, in
     - a grant frame to send
   * - ``frame_valid``, ``frame_ready``, ``frame_chunk``, ``frame_round``, ``frame_dest``
     - in, out, in
     - a data frame header to send; accepted while no data frame is open
   * - ``beat_valid``, ``beat_data[255:0]``
     - in
     - the open frame's payload beats in order, from the merge array, with gaps allowed
   * - ``beat_soon``
     - in
     - a payload beat of the open frame will be valid in the next cycle
   * - ``credit_return``
     - out
     - one pulse for each payload beat that leaves the framer's buffer of
       ``FRAMER_BUFFER`` beats; the engine issues a framer-bound beat only against a credit
   * - ``frame_started``, ``started_chunk``, ``started_round``
     - out
     - the header beat was accepted at ``tx_data``
   * - ``tx_valid``, ``tx_ready``, ``tx_data``, ``tx_first``, ``tx_last``
     - out, in, out, out, out
     - the transmit port, driven from registers
