Sucrose-CXE design review
=========================

The architecture was reviewed before design work by reviewers who had no part in it and who
had only the requirements and the architecture. They worked concrete cases through it and
recomputed its budgets, and each finding below has the case that fails. R1 to R21 come from
the first review and S1 to S6 from a second review of the fixed architecture. G1 to G4 come
from a review of the SRAM clock gates of release 1.1, given the requirements and the changed
specification alone, and E1 to E8 from a review of the release 1.2 ECO on the same terms. M1 to M7 come from a review of the
release 1.3 metal-only ECO, given the requirements, the changed specification and interface,
the gate plan and the RTL patch, and N1 to N9 from a review of the release 1.4 functional ECO on
the same terms, with its bench patch. Q1 to Q5 come from a review of the release 1.5 ECO on the
same terms, with the RTL patch and its bench. The specification already carries every fix.

Bench figures come from commit 6f16669 and were measured again in run 7 (commit 6103d17),
unchanged. Bench runs are named as in the specification, the two protocol models run by
``make model``, and floorplan and layout runs are recorded in runs/. Runs 7 and 8 are the whole
sign-off and our own checks on the frozen RTL and outline.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At K = 2, rank 0's round-0 merge needs rank 2's grant for (c, 1), which rank 2 gave only
       from a slot freed by its own round-0 merge, which waits on rank 0 in turn. No rank
       leaves round 0.
     - serious
     - Grants go out one round ahead, from a slot reserved when the round-k frame starts. A
       chunk holds three slots, and the window is a span of 9 chunks.
     - ``exchange_k2`` passes and ``exchange_grant_after_merge`` finds the deadlock (make
       model). Bench: the remote ranks follow the grant rule in every run, and the protocol run
       plays the R1 order; passes.
   * - R2
     - When the parser and a merge stream share a bank, the bank is asked for 0.6 + 1
       accesses a cycle and can give one. With the parser first, a write-back beat is dropped and
       the ranks end with different sums. With streams first, the parser waits 64 cycles,
       more than the elastic headroom.
     - serious
     - Slots interleaved over all banks by beat, operand slots on different residues, a
       write-back slot clear of the reads, and the priority write-back, parser (four-beat
       queue), stream reads, host.
     - ``pipeline_k2``, ``pipeline_window`` and ``pipeline_shared_residue`` (make model). The
       RTL asserts one access per bank per cycle and no queue overflow in every bench run;
       skew_window and workload pass with them.
   * - R3
     - With one stream at a time, the host-bound pass idles the link, about 162 Gb/s at K = 2
       against 206.
     - serious
     - One framer-bound and one host-bound stream share the pipeline by credit, with a stream
       tag.
     - workload run, ``tx_gbps`` 206.1 at K = 4 (goal 200); back_to_back (K = 2) 206.1;
       rounds (K = 1) 206.0 over 16 chunks, which end before the window fills (a long K = 1
       operation runs near 162, as the specification derives).
   * - R4
     - At four merge lanes a beat takes two cycles, so a frame that must leave without gaps
       waits about 62 cycles before its header. The loop then takes 48 to 90 cycles, and the
       framer needs a 32-beat buffer.
     - serious
     - ``tx_valid`` may drop between payload beats, and the header leaves only when beat 0
       follows. Counts of 5 to 7 lanes are excluded.
     - latency run, ``round_latency_cycles`` 22.6 (goal 32) at ``MERGE_LANES`` = 8.
   * - R5
     - A lane reset zeroes a write pointer at 40 (Gray 0111100), four bits change together,
       and the core can capture 0101100 (55) and read 15 stale words. A short core reset
       resumes on old pointers. Lost lock stops deskew while the healthy lanes overflow.
     - serious
     - A flush handshake on each lane for core reset, lane reset, lost lock and overflow,
       after which all lanes realign at the next marker column.
     - reset_lanes and reset_core runs, lost lock and overflow in mid-frame in errors_link,
       each checking realignment at the next marker; pass.
   * - R6
     - After an odd number of configuration transfers a core reset clears the acknowledge and
       a held start is taken twice. An hclk reset looks like a toggle to the core, and a
       sticky error is never sent again.
     - serious
     - Both handshake ends are reset by either reset, the core refreshes its status
       continuously, and core-side registers answer ERROR while the core is in reset.
     - reset_hclk and reset_core runs, each with an AHB-Lite access in the first cycle after
       the reset, and a check that no start repeats; pass.
   * - R7
     - The bank array (148 um) and the lane islands (4 x 37 um) each took the full height, so
       the register file and the core clock root landed on SRAMs. Soft blockages on the
       logic channels and halos pushed the rest to 76 to 88% utilization.
     - serious
     - Islands of 32 um free a 20 um north strip. The core clock root sits in the upper
       channel. No soft blockage where logic sits, halos of at most 1 um, and utilization
       without macros and halos (core about 304 x 152 um).
     - global route without overflow in every run from run 2, with the congestion maps of
       runs 2 and 7 in runs/; routed utilization 69.25% on the frozen outline (run 7).
   * - R8
     - The latency table left out the Gray-bus flight time.
     - minor
     - 0.8 cycle added, total 28.2 cycles.
     - latency run, 22.6 cycles measured.
   * - R9
     - At K = 0 a chunk took a partner slot and granted a rank outside the operation.
     - minor
     - One slot, no grant, bypass to the host.
     - rounds run at K = 0; passes.
   * - R10
     - Grants from a partner already in the next operation stopped the current one.
     - minor
     - Next-id grants and frames are held, and older ids are dropped and counted.
     - back_to_back run (partners one operation ahead) and errors_frame (two ahead); pass.
   * - R11
     - A rank whose partner stopped hung with no interrupt.
     - minor
     - Progress timeout with an error.
     - errors_frame run, progress timeout and TIMEOUT = 0; passes.
   * - R12
     - The host hold-off rule could admit a chunk past the window.
     - minor
     - Admission follows the window span.
     - skew_window run, window reaches exactly 9 chunks; passes.
   * - R13
     - A window without a span could alias the mod-32 grant table.
     - minor
     - The span of 9 keeps grants within 18 chunk indices.
     - skew_window and protocol runs (full window at K = 3); pass.
   * - R14
     - ASAP7 has no mux cell, so the test clock mux as drawn could not be built, and a mux
       switched under running clocks can clock logic out of reset.
     - minor
     - AND-OR cells, with every reset held across a change of ``test_mode``.
     - scan shift simulation through all 32 chains of the routed layout, 25,439 flops and
       0 bad bits (run 8); sign-off's clocks check in both modes passes (run 7).
   * - R15
     - Synchronizer flops in scan chains, and shift-mode exceptions on whole clocks, which
       hide the hold check that ``SDFHx1`` keeps in shift.
     - minor
     - Synchronizer flops stay out of the chains, and shift-mode exceptions name registers.
     - layout check in CI (210 synchronizer flops, none in a chain); sign-off slack and
       crossings in ``shift`` pass (run 7).
   * - R16
     - Port handshakes could accept a transfer while the logic behind them was in reset.
     - minor
     - Handshakes gated by the synchronized reset from the cycle it asserts.
     - reset_core, reset_lanes and reset_hclk runs, and the bench's check that no valid or
       ready follows the other side within a cycle; pass.
   * - R17
     - Only M5 reaches the macros' M4 power pins, and west pins over a flush SRAM can use
       only M6.
     - minor
     - The grid lands M5 on the macros, and the pin placement keeps M6 in front of the lane
       SRAMs.
     - sign-off grid, routing and drc checks pass, with 0 router violations (runs 4 and 7).
   * - R18
     - The kit Liberty adds about 3.6 mW per ``fakeram_256x64`` to the 2.5 mW estimate in
       sign-off's power.
     - minor
     - The grid is sized for the larger analysed figure, 224 mW in the macros.
     - sign-off ir passes on the routed database: 1.28% on VDD and 1.23% on VSS at 284.3 mW
       (run 8).
   * - R19
     - Hold of 55 ps at 2,368 SRAM inputs would cost 7,000 to 12,000 delay cells.
     - minor
     - Early SRAM clock taps were built in two forms and dropped, because each made setup
       worse and saved few hold cells (run 4 record). Hold cells repair the SRAM inputs.
     - sign-off hold passes, +7.9 ps (run 10); 1,359 hold cells in all, of which 410 drive
       SRAM pins (run 10 layout, ``make hold_cells``).
   * - R20
     - Port registers placed freely miss sign-off's port-skew bound of 30 ps of their mean.
     - minor
     - The tree builder balances port registers with the rest, within its 30 ps skew bound,
       and the host port registers are held beside their east pins during global placement.
     - sign-off clocks check, port skew in both modes, passes (runs 4 and 7).
   * - R21
     - The kit's simulation models of both memories are wrong: writes OR into the old word,
       and the register file model has one clock.
     - minor
     - The project writes its own models behind the wrappers.
     - every bench run on the RTL with the project's memory models; pass.
   * - S1
     - At K = 1 the final merge could free P_0 while the round-0 frame was still being read
       from it.
     - serious
     - The merge waits until every read of the chunk's own (c, k) frame has been issued.
     - ``exchange_k1_early_merge`` and ``exchange_k2_early_merge`` fail as expected, and
       ``exchange_k1`` passes (make model). Bench: protocol run, early merge at K = 1 and
       K = 2 with the link held; passes.
   * - S2
     - Nothing marked the first beat of a frame, so a truncated frame went on to swallow the
       grants that followed it.
     - serious
     - ``tx_first`` and start blocks (type 0x78) mark every header and grant beat, and a start
       inside an open frame discards it as truncated.
     - errors_frame run, a truncated frame followed by grants of a new operation; passes.
   * - S3
     - Deskew could pair markers of different marker periods.
     - serious
     - Markers pair only within 48 core cycles, and a column with markers on only some lanes
       flushes all lanes.
     - errors_link run, a partial marker column in and between frames and a marker too late to
       pair; passes.
   * - S4
     - Synchronizer outputs asserted asynchronously fed synchronous logic.
     - serious
     - Two plain flops follow every reset synchronizer, so both edges are synchronous.
     - sign-off crossings check passes (run 7); four-state simulation after reset, no control
       output unknown (run 8); the six reset runs pass (run 7).
   * - S5
     - A grant from two operations ahead had no rule.
     - minor
     - Grants of every later id are held with their id.
     - ``exchange_back_to_back`` passes and ``exchange_later_grant_dropped`` deadlocks (make
       model). Bench: errors_frame, grants one and two operations ahead; passes.
   * - S6
     - The sizing rule could choose four merge lanes, which give about 145 Gb/s at K = 4
       against the 200 Gb/s goal.
     - serious
     - ``MERGE_LANES`` is fixed at 8.
     - workload run, ``tx_gbps`` 206.1 at eight lanes (goal 200).
   * - G1
     - The plan made each gate's clock pin a tree sink. An ``ICGx1`` into the 25 fF macro
       clock pin takes 119 to 133 ps at SS (SLVT) and 59 to 66 ps at FF, so every gated macro
       pin would land that much after the flops: core skew of 60 ps or more and insertion above
       380 ps, and each lane tree from 5.2 ps to over 60 ps of skew.
     - serious
     - The tree builder drives each gated pin through a buffer of its own behind the gate and
       taps the gate early by both delays, so the macro pin is balanced with the flops. Our
       tree script counts all 40 gated pins, the four write clocks in the lane trees included.
     - Tree script on run 13: core skew 44.3 ps and insertion 345.8 ps with the 36 core macro
       pins at 305.5 to 327.9 ps inside the flops' 301.6 to 345.8 ps; lane trees at most 6.2
       and 144.9 ps.
   * - G2
     - With the macro pin a gate delay late, each of the 2,936 macro inputs misses its 50 ps
       hold (plus 8 ps uncertainty) at FF by 70 to 78 ps more than in run 10, about 6,000
       delay cells. A write of word A followed by a read of word B in the next cycle would then
       write into B.
     - serious
     - As G1: with the macro pin back at flop depth, hold at the macro inputs is as in run 10.
     - Sign-off hold in both modes at SS, TT and FF on run 13, and the count of delay cells at
       the macro inputs against run 10's 410 (``runs/13_sram_clock_gates.rst``).
   * - G3
     - An ``ICGx1`` driving the macro pin directly gives a rise slew of 251 to 281 ps at SS in
       SLVT (291 to 325 ps in LVT), beyond the kit's 320 ps default and the clock pin slew limit
       of 60 ps at TT.
     - serious
     - As G1: a buffer behind each gate drives the pin.
     - Run 13 after the tree: 16 to 20 ps at TT on all 40 pins; sign-off clocks and electrical
       checks pass.
   * - G4
     - The gated macro power was given as about 140 mW, which is the figure with only the
       banks gated; with all 40 pins it is 224.2 - 94.6 = 129.6 mW. The 25.8% bank enable is
       the workload's average, while the steady link rate gives 30.3%, or about 81 mW saved on
       the banks.
     - minor
     - The specification states about 130 mW and both enable figures.
     - Sign-off power on run 13 (``runs/13_sram_clock_gates.rst``).

The same review found no fault in the registered bank enable at SS (667 ps budget at the
gate), the combinational read enable (the gate's setup moves it by less than 25 ps), the lane
write enable, the first access after a core or lane reset, back-to-back accesses on one bank,
scan shift and capture with ``scan_en`` as the test enable, glitches on the gated clock, or the
gates' own power (about 3 uW each). The unit benches of the gates (``make unit_gating``) test
the reset, back-to-back and shift cases, and run 13 gives the enable slacks.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - Only synthesis keeps the revision's tie pairs. A repair that removes the 16 open tie
       cells, or a merge of the 15 zero bits onto one ``TIELOx1``, passes equivalence, and a
       bit can then no longer be moved by metal alone.
     - serious
     - The ECO stage fixes all 32 tie cells and marks them ``dont_touch``. A check reads the
       final layout for both cells of every bit, fixed, the selected one wired and the other
       open.
     - ``scripts/revision_ties.py`` in ``make eco_spares``, which fails on release 1.1's layout
       and on an ECO layout with the ties not fixed (run 16).
   * - E2
     - The plan has no repair of the carried cones, which come from synthesis without port
       buffers, hold buffers or sizing. Hold at FF on ``ahb_hrdata`` with one gate from the
       register is left with 5 to 10 ps, and added loads on the RANK, OP_CFG, CHUNKS and
       TIMEOUT registers slow their core crossings unchecked.
     - serious
     - Each port keeps its output buffer and hold buffers of release 1.1, which take the new
       cone. The cones are repaired against the extracted wires with every cell of release 1.1
       held (hclk setup went from -164.1 to +114.0 ps).
     - Sign-off setup and hold in both modes at every corner and the crossings check on the
       ECO layout (run 16).
   * - E3
     - The generated names of the two netlists overlap, so a carried cell could take the name
       of a cell of release 1.1, and the form of names in the frozen list is not given.
     - serious
     - Carried cells and nets take the prefix ``eco_``; the tie cells keep their RTL names. The
       frozen list holds the names as sign-off prints them.
     - Sign-off frozen, equiv and rtl checks (run 16).
   * - E4
     - Fill and decap cells are removed and placed again, which a comparison of every cell by
       name and place would flag.
     - serious
     - Sign-off's placement comparison leaves fill and decap out, which the frozen check showed
       on a trial layout (no change beyond the listed cells). The specification says so.
     - Sign-off frozen check (run 16).
   * - E5
     - A 90-site group fits a row of a channel 8 um wide only where that row is mostly empty, so
       groups split across rows and the 5 um margin may not hold. Points near the core edge in
       a channel of the top or bottom SRAM row are 42 um from the horizontal channel.
     - serious
     - The coverage is measured on the final layout, not on the group sites.
     - ``scripts/spare_coverage.py`` in ``make eco_spares``: worst 22.5 um (tie-high and
       tie-low at the east edge) against 25 um; it fails on release 1.1's layout and on a copy
       without the one group near the north-east corner (run 16).
   * - E6
     - A spare flop with its clock tied low is an unclocked register to the timer, 2 per group,
       which the plan does not record. For a later ECO that uses one, the clock hook-up is not
       given, and the core tree has little skew in hand.
     - minor
     - The specification records the count (124) and says that the flop connects to the
       nearest leaf buffer of its domain, with the tree check run again.
     - Sign-off clocks and constrained checks (run 16).
   * - E7
     - The ID section says a read in the first cycle after an hclk reset returns ID, but the
       port accepts transfers only four to five cycles after ``hrst_n`` rises.
     - minor
     - The interface gives the first accepted read after the reset, and says that a transfer
       offered earlier is ignored with an OKAY response.
     - The bench reads ID right after each reset in every run (``reset_hclk`` among them).
   * - E8
     - The revision's tie cells have no stated Vt (the 40.5 pW holds for RVT only), and "every
       output is left open" is not true of each group's own tie cells.
     - minor
     - Both stated.
     - None needed (documents).

The same review found no fault in an ID read in the same cycle as a write to another
register, in the spares under the four-state check, gate-level simulation or scan, in the
Gray pointer buses, the macro keep-outs and the taps, or in the area, leakage and utilization
figures, which it recomputed.

Release 1.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Rank A stops on an error while it holds the partner's round-0 grants of operation 0x11.
       The partner restarts first, as 0x12, and grants (0,0) and (1,0) before A restarts. Each
       grant meets an entry that holds an 0x11 grant, so it is a grant conflict (ERR_CAUSE 0x60
       before the restart) and is dropped. After A restarts as 0x12 its chunks wait before their
       first frame, with the partner frames already in, for grants that never come, and the
       timeout does not count that state: STATUS reads busy with no error 20 us later at
       TIMEOUT 3000. Releases 1.1 and 1.2 behave the same.
     - serious
     - Not fixed in release 1.3, whose logic changes are limited to its three faults. The
       interface states the restart rule (every rank stops before any rank starts the next
       operation, or a core reset before the restart) and the defect stands as an open item for
       a later release: while stopped, a later-id grant should replace an entry of the stopped
       operation, and the timeout should count a chunk that waits for any grant.
     - A case of the reviewer's bench copy, not in the project's bench: it fails on releases 1.2
       and 1.3.
   * - M2
     - A partner frame of 0x11 is open at the parser when 0x11 stops, and the engine restarts as
       0x12 before the partner's next start beat. The parser's frame state survives the start's
       clear and the stop gate falls with it, so the next start beat truncates the old frame
       in 0x12: ERR_CAUSE 0x04, CNT_UNEXP and CNT_STALE up by one. A lane loss in that frame
       gives cause 3 the same way. Releases 1.1 and 1.2 behave the same.
     - moderate
     - Not fixed in release 1.3, for the same reason. The interface states it, and software
       retries the start. A later base-layer release should put the parser's frame state into
       hunt on the clear.
     - A case of the reviewer's bench copy, not in the project's bench.
   * - M3
     - A size-0 transfer taken one edge before the synchronized hclk reset asserts: its first
       ERROR cycle is the last cycle before the reset, and the first plan masked
       ``ahb_hresp`` with the reset, giving 0/1 then 1/0, a one-cycle ERROR response. Release
       1.2 gives the full response. New in release 1.3.
     - moderate
     - ``ahb_hresp`` = ((error_first OR error_second) AND NOT reset) OR error_second, with
       ``spare_10_inv2`` for error_second; the response begun before the reset keeps its second
       cycle, and a response that would begin in the reset is still OKAY.
     - The bench's ``reset_hclk_early_error`` case, which fails on the first plan; a targeted
       mutant that drops the error_second term (``make eco13_mutants_new``).
   * - M4
     - The interface said that a lane loss after a stop leaves the counters as they were, but
       CNT_LANE counts every flush cause, and the bench expects it to. It also gave no cycle for
       "detected", so a reference model could not place a header that reaches the parser as the
       timeout fires.
     - minor
     - The interface says that CNT_LANE goes on counting and gives the boundary in terms of the
       cycle in which the receive path registers the error.
     - ``stop_status`` (CNT_LANE +16 after the stop); ``timeout_boundary``.
   * - M5
     - The timer also counts while a chunk, with its next round's grant and frame both in, waits
       for the transmit port: with ``tx_ready`` held, TIMEOUT 1000 fired 1,049 cycles after the
       last partner frame, where release 1.2 did not fire in 3,000.
     - moderate
     - Stated in the interface: TIMEOUT must exceed the longest ``tx_ready`` stall. Counting only
       while the slot is expected or filling needs nine more gates than the spares near the
       scoreboard hold.
     - A scratch run of the bench helper, not in the project's bench.
   * - M6
     - The "not stopped" OR2's inverse, which the unexpected-error gate taps, lost 193 ps of
       setup on its framer path (+261.8 to +68.6 ps at SS) and its pin slew reads 301.6 ps
       against a 320 ps limit at SS; the plan's timing table showed only the OR2 itself.
     - minor
     - The table gives both.
     - ``make eco13_paths``; sign-off's electrical check.
   * - M7
     - The first bench case of the err_unexpected gate killed its mutant only in one timeout
       attempt whose timing rests on the lane clocks' alignment.
     - minor
     - ``stop_status`` now sends an unknown-type frame and a later-id data frame after a stop.
     - ``make eco13_mutants_new``: all mutants killed, that one by ``stop_status``.

The same review found no fault in the three failing cases on the fixed logic (the timeout fires
with cause 4 alone, 3,001 cycles after the last good frame), the first cycle after the core,
hclk and lane resets, a stop in the same cycle as a good-CRC frame (the frame wins, and an
expiry already registered wins over the frame), a start after a stop as far as the new gates go
(every input they take is cleared by the start), hold at FF on the changed paths (+47.8 ps
worst when reviewed, no buffer needed; +28.4 ps after fix M3, on ``error_second``'s output), the frozen base layers, fill and clock trees (no clock net among the
changed nets), or the spares used with joined or tied inputs, whose functions it recomputed. In
scan shift the synchronized resets are held high, so the new masks pass every signal.

Review of release 1.4
---------------------

The reviewer had the requirements, the changed specification and interface, the release 1.4 RTL
patch and its bench patch. The cases of the release were worked through the patched RTL, and the
bench ran on it (all twelve runs pass, 206.1 Gb/s, 22.7 cycles). Doubtful cases became scratch
bench cases, run on releases 1.3 and 1.4. No layout figure of release 1.4 existed then, so N7
and N8 were reasoned from the netlist and release 1.3's figures; the ECO's own path report
answers them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - N1
     - A finished rank keeps its partner's round-0 grants of an attempt (0x12) that then fails
       before this rank starts it. The retry (0x13) starts with the partner first. Each 0x13
       grant meets an entry of 0x12, which is not older than this rank's id, and is dropped as
       a conflict: CNT_UNEXP +2, then a timeout 2,290 cycles into the retry. The fix as first
       written masked conflicts only while the operation was stopped.
     - moderate
     - The grant table's ``stopped`` input is driven from ``stop`` OR NOT ``busy``, so a grant
       of another id takes over an entry after a stop, after DONE and from a core reset. The
       review's NOT ``running`` also covers the one or two cycles between a START at a
       finished rank and its clear; it grew the ECO from 159 to 1,153 cells and missed setup,
       so that window stays open (specification, Release 1.4 ECO).
     - ``restart_finished_rank`` (fails on the first 1.4 RTL: counters moved by unexpected 2,
       then an error interrupt)
   * - N2
     - A core reset alone, while a status snapshot is in flight, cleared ``done_toggle`` or
       ``error_toggle`` before the hclk end took that snapshot, which then read as a rise: 9 of
       32 reset offsets set IRQ_STATUS.done, 8 of 32 the error bit (release 1.3: none).
     - moderate
     - The toggles load only at a launch with the core end out of reset, and clear only while
       the hclk end is not active (``hclk_side_active_core`` low). No flop is added.
     - ``irq_core_reset_done``, ``irq_core_reset_error`` (fail on the first 1.4 RTL at 7 and 8
       of 8 offsets)
   * - N3
     - While a grant of this rank waits to leave, ``waiting`` is held at 0. With ``tx_ready``
       low for good and a grant of this rank waiting behind the stall, a stopped partner is not
       timed out and the operation stays busy with no interrupt, where release 1.2 timed it out.
       Once no grant waits, the chunk that waits on the stopped partner is timed out as usual
       (TIMEOUT 2,116 fired after 2,203 cycles).
     - moderate
     - The interface (progress timeout) and the integration notes say that the link or
       software must supervise ``tx_ready``. A bound on such a stall is left to a later
       release.
     - Documents.
   * - N4
     - The plan kept the new flops (ten then, fifteen in the release) out of the chains so as to keep the tester's patterns,
       but every changed register captures differently, so the patterns are generated again in
       any case, and the layout check did not list plain flops outside the chains.
     - minor
     - The flops stay outside the chains, for the reason that stitching them would reopen the
       routed chains, their balance and the scan report in an ECO. They are listed as
       unscanned (``eco/unscanned_1_4.txt``), the layout check fails on an unlisted one, and
       the patterns must treat them as unknown sources. The coverage lost is that of the new
       cones.
     - ``make eco14_check`` (unscanned_flops); scan shift through all 32 chains.
   * - N5
     - A stop a few cycles after a start sets IRQ_STATUS about 11 hclk cycles after the START
       write, so a handler that clears IRQ_STATUS after START loses it.
     - minor
     - The interface says that IRQ_STATUS is cleared before START is written.
     - Documents; the bench clears first.
   * - N6
     - With TIMEOUT 0 a rank whose partner stopped inside a frame never stops, and a core reset
       after a partner has restarted erases that partner's grants of the next operation.
     - minor
     - The interface's restart procedure places core resets before the first restart.
     - Documents.
   * - N7
     - Paths at risk by their structure: the conflict term into all 3,456 entry write
       enables, ``scoreboard.waiting`` (+73.3 ps in release 1.3), ``grant_held`` and
       ``needs_grant``, and at FF the new flops fed straight from another flop.
     - note
     - The ECO stage repairs the new cones and the ends behind the nets that gain loads, and
       the old nets that keep old loads read the new ones through an isolation buffer.
     - The ECO's timing of the changed paths at SS and FF (``make eco14_paths``); sign-off's
       slack and electrical checks.
   * - N8
     - The new flops (fifteen in the release) join leaf nets of the core and hclk trees; each
       leaf gains one sink.
     - note
     - None beyond the checks; the new sinks are exceptions of the frozen clock tree.
     - The tree script on the ECO layout; sign-off's clocks, electrical and frozen checks.
   * - N9
     - The silent-partner timeout now counts from the last grant of this rank to leave.
     - note
     - None: the partner cannot send before it holds the grant.
     - ``restart_timeout``

The same review found no fault in Faults A to E on the fixed logic (apart from N1 and N2), the
three restart orders with the stopped operation's frames and grants in flight, a stop in the
same cycle as a grant of the next operation (a conflict, possible only in the order that the
interface calls unsafe), back-to-back stops with the error interrupt enabled, the first cycle
after each reset for the other new registers and terms, or the new crossing in normal
operation. It did not run synthesis, the ECO, equivalence or sign-off, and its scratch cases
drive one engine against the bench's partner model, not two engines.

Early grants and the sync header
--------------------------------

Two receive-side faults were found in release 1.4's RTL after that review, and fixed in the same
ECO (specification, Release 1.4 ECO). These weaknesses of the fixes were found by reasoning and
by the bench cases written for them. None is a fault against the interface as it now reads.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - A grant that reaches a rank running no operation is judged against RANK and OP_CFG as
       the registers hold them when it arrives. Grants that arrive before software writes the
       next configuration are judged against the old one: with another RANK they are dropped
       (CNT_UNEXP +6 and a hang in a scratch case), and a grant that the old values accept is
       used even if the next operation takes another RANK.
     - minor
     - The interface makes software write the configuration on every rank before the first
       rank starts. Checking the ranks at use would need the destination in each of the 384
       grant table entries.
     - Documents; ``early_grants_*`` write the configuration 100 ``hclk`` cycles before the
       first grant.
   * - P2
     - A START now waits for the next configuration copy: it reaches the core two to seven
       ``hclk`` cycles after its write, against two before, and a START written less than seven
       cycles before ``hrst_n`` falls starts the operation once or not at all (less than two
       before).
     - minor
     - Documented in the interface (Registers, Resets). A START could take its own request
       channel, at the cost of a second handshake.
     - ``make unit_config``: 300 STARTs, 300 register writes and 2,800 hclk resets at random
       phases against ``cxe_cfg_cdc`` alone; a copy that starts on every transfer fails it.
   * - P3
     - At a stopped or finished rank a data frame is judged against the ended operation's id,
       not the next one's, so a stale data frame between the two ids is unexpected there rather
       than stale. No data frame of the next operation is legal before its START.
     - note
     - None. Grants are the only traffic that the next operation sends before this rank
       starts.
     - ``early_grants_judged`` (a data frame of the finished id is ignored).
   * - P4
     - A configuration written while an operation runs is tested for RANK and OP_CFG only.
       CHUNKS and TIMEOUT are written with the running operation's values.
     - note
     - None: the running operation uses the copy that its START took, and the RTL takes CHUNKS
       and TIMEOUT only from that copy.
     - ``config_written_while_running``
   * - P5
     - Fifteen flops of the ECO are outside the scan chains (N4 above); four of them hold the
       parser's new checks.
     - minor
     - As N4.
     - ``make eco14_check`` (unscanned_flops)

Review of release 1.5
---------------------

Release 1.5 (specification, Release 1.5 ECO) judges the next operation's early grants on their
own fields and checks their destination against the START that uses them. The review traced the
parser's grant pipeline, the grant table's pipeline and the start sequence cycle by cycle, and
found the main grant path sound: the choice and START wipes drop exactly the grants judged
against the old destination, a grant of the clear cycle is judged as an early one, and an hclk
reset no longer reaches the verdicts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - Q1
     - A rank idle since a reset holds an abandoned attempt's grants (id 0x40). The retry's
       grants (0x41) reach the grant table while its START waits for the engine to drain. The
       table's id is still 0, so 0x40 is not older, the grant is a conflict and is dropped
       (CNT_UNEXP 1), and the retry ends on cause 4 with one chunk unretired. Shown in
       simulation by the review; a regression against release 1.4, whose id followed OP_CFG.
     - minor
     - At a rank that has run no operation since its reset, ``op_id`` takes the id of the
       first early grant that the parser keeps, and the START's id at the START
       (``cxe_operation_control``). Making the table's ``stopped`` follow NOT
       ``running`` would fix finished ranks too (release 1.4's N1 window), but synthesis then
       reshapes the table's decision stage, which the ECO carries as new cones. Two such trials
       began their setup repair 496 and 626 ps short, and the first ended 153 ps short.
     - ``idle_rank_retry``
   * - Q2
     - An early grant that fails its own checks and arrives just before the START's arrival in
       the core has its verdict after the operation has started, and stops it with cause 1.
     - note
     - Documented in the interface (Errors after a stop). A grant with a wrong source or
       round is a fault of the sender in any case.
     - reasoning only
   * - Q3
     - A first early grant with a bad CRC whose destination and source bits are hit alike
       passes the source check, chooses another destination and empties the grant table before
       its CRC is known. Later-id grants that the rank entered while it ran are lost, and the
       next operation waits for them.
     - note
     - Documented (specification, Release 1.5 ECO, What is left). Waiting for the CRC would put
       the wipe a cycle after the grant's entry.
     - reasoning only
   * - Q4
     - A running rank judges a later-id grant against its running RANK, so a partner that
       starts a next operation in which this rank has another RANK stops it with cause 1. The
       interface did not say so.
     - note
     - Stated in the interface (Operation ids). Older than release 1.5.
     - reasoning only
   * - Q5
     - The interface called a duplicate grant at a rank running no operation "cause 1, as at
       any time", but only a stopped rank sets the cause bit; a done rank counts it alone.
     - note
     - Interface text corrected. Older than release 1.5.
     - reasoning only

