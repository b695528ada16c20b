Releases
========

Each release is named by its commit. The repository keeps no tags.

Release 1.7
-----------

Release 1.7 of ``sucrose_cxe`` is commit cf6935f (RTL, bench, ECO stage and sign-off
configuration), with its documents and records in the commits after it, and it is not signed off (Release run below). It is a
functional ECO on the routed layout of release 1.6 (``runs/31_functional_eco.rst``). Its RTL and
bench are the patches ``eco/rtl_1_7.patch`` and ``eco/tb_1_7.patch`` applied after release 1.6's:

- A grant conflict that the grant table flags while a START waits for the engine to drain, in
  either cycle of that wait or longer behind a ``tx_ready`` stall, stops the operation that the
  START starts: BUSY and ERROR are set at the start, ERR_CAUSE reads 0x20, the error interrupt
  rises and CNT_UNEXP counts 1. From the conflict on, the rank takes the wait as a stopped rank,
  so further grants there are dropped with no count. Releases 1.1 to 1.6 counted the conflict,
  stopped nothing and dropped the grant, so the operation hung with TIMEOUT 0 or ended on cause 4.
- A START with another RANK than the grant table's destination drops the grants in the table's
  pipeline with its entries, and a conflict of one of them is counted and stops nothing.
- ID reads 0x5C3E0007: revision bit 0 moves to its tie-high cell.

The ECO adds 34 cells of new logic with one flop (outside the scan chains, listed in
``eco/unscanned_1_7.txt`` with the 56 of releases 1.4 to 1.6), 41 isolation buffers and one slew
repair buffer, removes 13 cells of the old logic, one of them a spare that release 1.3's metal
ECO had wired, and returns six more of those spares to their ties in place. No cell of release
1.6 moves or changes size. ``make signoff_eco17`` rebuilds releases 1.1 to 1.6, applies the ECO
and runs our own checks and the sign-off of ``signoff/sucrose_cxe_eco17.toml``, with the same
locked limits and power goal, a frozen table against release 1.6's final DEF and goals on what
the ECO may change. The bench patch adds ``start_window_conflict`` to the twelfth run; it fails on
release 1.6's RTL. Twelve targeted mutants of the change are all killed (``make
eco17_mutants_new``).

Known weaknesses (*Sucrose-CXE specification*, Release 1.7 ECO, What is left): the early-grant
rule rests on the group's ids; a choice of the early grants' destination is made before the
grant's CRC is known; ROUNDS and OPERATION are not checked for early grants; a failed early grant
whose verdict comes after the START stops the new operation; an operation with CHUNKS 0 whose
START meets a conflict stops rather than finishing; a START written less than seven ``hclk``
cycles before ``hrst_n`` falls starts the operation once or not at all; a ``tx_ready`` held low
for good is not timed out while a grant of this rank waits behind it; the bench reaches the
START's own two-cycle wait only by timing.

Release run
~~~~~~~~~~~

``.ci/run`` in a fresh clone at commit cf6935f with an empty build folder and HOME passed in 83
minutes (4,995 s), and ``make signoff_eco17 SIGNOFF_FLAGS=--record`` then ran in the same clone (run
31): SIGNOFF FAIL, 28 passed. Sign-off's equivalence left the next states of three registers of the
parser's CRC accumulator undecided, whose logic release 1.7 does not change; our own proof of the
routed netlist against the RTL ends with exit 0. That item stands in ``tb/pending`` as a fault of
the command, and release 1.7 is not signed off. Every other check passed, the ECO's goals among them
(278 nets rerouted against 433). The clone's final DEF is byte for byte the working checkout's, and
CI there found releases 1.1 to 1.6 equal to their recorded digests. The hand-off views were written
from the same layout and read back as run 32. The commits after cf6935f change documents, records,
pictures and the open list only.

Figures that differ from release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (run 28)
     - release 1.7 (run 31)
   * - power at the workload (goal at most 205 mW)
     - 190.5 mW
     - 190.5 mW
   * - setup, hold (worst of both modes and every corner)
     - +15.4 ps, +9.4 ps
     - +14.9 ps, +9.4 ps
   * - static IR drop
     - 0.92% VDD (6.4 mV)
     - 0.92% (6.4 mV)
   * - utilization, SLVT share
     - 69.89%, 16.43%
     - 69.91%, 16.42%
   * - cell area (sign-off)
     - 16,066 um2
     - 16,071 um2
   * - synthesized cells (sign-off)
     - 83,479 (the patched RTL's synthesis)
     - 83,716 (the patched RTL's synthesis)
   * - Gray buses spread, delay
     - 22.8 ps, 146.3 ps
     - 22.8 ps, 146.4 ps
   * - bench simulation time (sign-off's count, limit 40 s)
     - 31.9 s
     - 64.2 s
   * - coverage, lines and branches
     - 99.66%, 99.16%
     - 99.66%, 99.17%
   * - mutants, all and control
     - 96.7%, 95% (the equivalent ``col_mixed`` mutant counted as surviving)
     - 96.7%, 100%
   * - ECO: cells added, removed, nets rerouted (sign-off's count)
     - 188, 20, 565 (goals 188, 20, 647)
     - 77, 14, 278 (goals 77, 14, 433)

Release 1.6
-----------

Release 1.6 of ``sucrose_cxe`` is commit afc8e52, whose RTL, bench, ECO stage and sign-off
configuration are those of commit a7b29ab, and it is not signed off (Release run below). It is a
functional ECO on the routed layout of release 1.5 (``runs/28_functional_eco.rst``). Its RTL and
bench are the patches ``eco/rtl_1_6.patch`` and ``eco/tb_1_6.patch`` applied after release 1.5's:

- While no operation runs and no START waits, the grant table keeps the early grants of the
  latest operation whose grants have arrived. The first early grant that passes its own checks
  chooses the destination and the id, and so does each later one of a later id, which drops the
  entries when the destination changes. An early grant of an older id than the chosen one is
  dropped with no count. A grant of an abandoned attempt, or one still in flight after a core
  reset, therefore no longer makes the next operation's grants unexpected when that operation
  gives the rank another RANK, where release 1.5 hung.
- At a rank idle since a reset, the engine's id follows every choice, and a data frame there is
  judged against the id of the last choice.
- Software gives each attempt of a group a later OP_ID than the attempts before it, abandoned
  ones included (interface, Restart after an error).
- ID reads 0x5C3E0006: revision bit 0 moves to its tie-low cell and bit 1 to its tie-high cell.

The ECO adds 95 cells of new logic with 20 flops (outside the scan chains, listed in
``eco/unscanned_1_6.txt`` with the 36 of releases 1.4 and 1.5), 39 isolation buffers and 52
repair buffers, and removes 18 cells of the old logic. No cell of release 1.5 moves or changes
size. ``make signoff_eco16`` rebuilds releases 1.1 to 1.5, applies the ECO and runs our own
checks and the sign-off of ``signoff/sucrose_cxe_eco16.toml``, with the same locked limits and
power goal, a frozen table against release 1.5's final DEF and goals on what the ECO may change.
The bench patch adds eight cases to the existing twelve runs; the three of the fault report's
forms fail on release 1.5. Eleven targeted mutants of the change are all killed
(``make eco16_mutants_new``).

Known weaknesses (*Sucrose-CXE specification*, Release 1.6 ECO, What is left): the rule rests on
the group's ids, so an abandoned attempt with a later id than the next operation keeps its
grants and the next one hangs; a choice is made before the grant's CRC is known; a grant
conflict while a START waits is counted but does not stop the operation, and the grant is
dropped; ROUNDS and OPERATION are not checked for early grants; a failed early grant whose
verdict comes after the START stops the new operation; a START written less than seven ``hclk``
cycles before ``hrst_n`` falls starts the operation once or not at all; a ``tx_ready`` held low
for good is not timed out while a grant of this rank waits behind it.

Release run
~~~~~~~~~~~

``.ci/run`` in a fresh clone at commit a7b29ab with an empty build folder and HOME passed in 49
minutes, and ``make signoff_eco16 SIGNOFF_FLAGS=--record`` then ran in the same clone (run 28):
SIGNOFF FAIL, 28 passed. Sign-off's equivalence left the next states of two registers of the
parser's CRC accumulator undecided, whose routed cones are release 1.5's and release 1.4's, cell
for cell, and whose logic release 1.6 does not change; our own proof of the routed netlist
against the RTL ends with exit 0. That item stands in ``tb/pending`` as a fault of the command
(run 30, the same sign-off with that row in the working checkout, ends SIGNOFF OPEN, 29
passed), and release 1.6 is not signed off. Every other check passed, the ECO's goals among
them (565 nets rerouted against 647). The clone's final DEF is byte for byte the working
checkout's, and CI there found releases 1.1 to 1.5 equal to their recorded digests. The
hand-off views were written from the same layout and read back as run 29. The commits after
a7b29ab change documents, records, pictures, the open list and one make rule outside CI
(``eco16_paths``) only.

Figures that differ from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run 25)
     - release 1.6 (run 28)
   * - power at the workload (goal at most 205 mW)
     - 190.4 mW
     - 190.5 mW
   * - setup, hold (worst of both modes and every corner)
     - +15.2 ps, +9.4 ps
     - +15.4 ps, +9.4 ps
   * - static IR drop
     - 0.92% VDD (6.4 mV)
     - 0.92% VDD (6.4 mV)
   * - utilization, SLVT share
     - 69.81%, 16.39%
     - 69.89%, 16.43%
   * - cell area (sign-off)
     - 16,048 um2
     - 16,066 um2
   * - synthesized cells (sign-off)
     - 82,830 (the patched RTL's synthesis)
     - 83,479 (the patched RTL's synthesis)
   * - core tree skew, insertion
     - 43.9 ps, 345.7 ps
     - 43.9 ps, 345.8 ps
   * - lane trees skew, insertion
     - at most 6.1 ps, 145.0 ps
     - at most 6.1 ps, 145.0 ps
   * - Gray buses spread, delay
     - 22.8 ps, 146.3 ps
     - 22.8 ps, 146.3 ps
   * - round latency, throughput (bench)
     - 22.6 cycles, 206.1 Gb/s
     - 22.6 cycles, 206.1 Gb/s
   * - bench simulation time (sign-off's count, limit 40 s)
     - 22.7 s
     - 31.9 s
   * - coverage, lines and branches
     - 99.66%, 99.16%
     - 99.66%, 99.16%
   * - mutants, all and control
     - 96.7%, 100%
     - 96.7%, 95% (the equivalent ``col_mixed`` mutant, proved in run 25, counted as surviving)
   * - ECO: cells added, removed, nets rerouted (sign-off's count)
     - 401, 234, 1,950 (goals 401, 234, 1,224)
     - 188, 20, 565 (goals 188, 20, 647)

Release 1.5
-----------

Release 1.5 of ``sucrose_cxe`` is commit 6cc634f, whose RTL, bench, ECO stage and sign-off
configuration are those of commit 3e4d5b8, and it is not signed off (Release run below). It is
a functional ECO on the routed layout of release 1.4 (``runs/25_functional_eco.rst``). Its RTL
and bench are the patches ``eco/rtl_1_5.patch`` and ``eco/tb_1_5.patch`` applied after release
1.4's:

- A grant of the next operation that reaches a rank running no operation (stopped, done, idle
  since a reset, or a START waiting) is judged on its own fields, never against the register
  file, and kept whatever RANK and OP_CFG software writes and whenever it writes them; an hclk
  reset drops none. The grant table's entries are kept for one destination, which the first
  kept grant chooses and a START with another RANK drops. Software no longer has to write the
  next configuration before the group starts.
- A grant whose first beat reaches the parser in the cycle of a start's clear is entered, where
  release 1.4 stopped the operation with cause 1.
- At a rank that has run no operation since its reset, a retry's grant that meets an entry of an
  abandoned attempt while the START waits takes it over (review finding Q1).
- ID reads 0x5C3E0005: revision bit 0 moves to its tie-high cell.

The ECO adds 269 cells of new logic with 25 flops (outside the scan chains, listed in
``eco/unscanned_1_5.txt`` with release 1.4's eleven that remain), 124 isolation buffers and 7
repair buffers, and removes 233 cells of the old logic, release 1.4's four ``next_first`` flops
among them. No cell of release 1.4 moves or changes size. ``make signoff_eco15`` rebuilds releases
1.1 to 1.4, applies the ECO and runs our own checks and the sign-off of
``signoff/sucrose_cxe_eco15.toml``, with the same locked limits and power goal, a frozen table
against release 1.4's final DEF and goals on what the ECO may change.

Known weaknesses (*Sucrose-CXE specification*, Release 1.5 ECO, What is left): the first kept
grant's destination stands until the START, so a misrouted first grant makes the right ones
unexpected; ROUNDS and OPERATION are not checked for early grants; at a rank that had finished, a
retry's grant that meets an abandoned attempt's entry while its START waits is still a conflict;
a failed early grant whose verdict comes after the START stops the new operation; a START written
less than seven ``hclk`` cycles before ``hrst_n`` falls starts the operation once or not at all;
a ``tx_ready`` held low for good is not timed out while a grant of this rank waits behind it.

Release run
~~~~~~~~~~~

``.ci/run`` in a fresh clone at commit 6cc634f with an empty build folder and HOME passed in 37
minutes, and ``make signoff_eco15 SIGNOFF_FLAGS=--record`` then ran in the same clone (run 25):
SIGNOFF FAIL, 27 passed. Sign-off's equivalence left the next state of one register of the
parser's CRC accumulator undecided, whose routed cone is release 1.4's, cell for cell, and whose
logic release 1.5 does not change; our own proof of the routed netlist against the RTL ends with
exit 0. And the ECO rerouted 1,950 nets against its own goal of 1,224. Both stand in
``tb/pending``, the first as a fault of the command, and the same sign-off with them (run 27)
ends SIGNOFF OPEN, 28 passed; release 1.5 is not signed off. Every
other check passed. The clone's final DEF is byte for byte the working checkout's, and CI there
found releases 1.1 to 1.4 equal to their recorded digests. The hand-off views were written from
the same layout and read back as run 26. The commits after 6cc634f change documents, records,
pictures, the open list and a comment of the sign-off configuration only.

Figures that differ from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 23)
     - release 1.5 (run 25)
   * - power at the workload (goal at most 205 mW)
     - 190.3 mW
     - 190.4 mW
   * - setup, hold (worst of both modes and every corner)
     - +15.2 ps, +9.4 ps
     - +15.2 ps, +9.4 ps
   * - static IR drop
     - 0.92% VDD (6.4 mV)
     - 0.92% VDD (6.4 mV)
   * - utilization, SLVT share
     - 69.73%, 16.46%
     - 69.81%, 16.39%
   * - cell area (sign-off)
     - 16,031 um2
     - 16,048 um2
   * - synthesized cells (sign-off)
     - 83,588
     - 82,830 (the patched RTL's synthesis)
   * - core tree skew, insertion
     - 44.2 ps, 345.8 ps
     - 43.9 ps, 345.7 ps
   * - lane trees skew, insertion
     - at most 6.2 ps, 145.1 ps
     - at most 6.1 ps, 145.0 ps
   * - Gray buses spread, delay
     - 22.6 ps, 146.3 ps
     - 22.8 ps, 146.3 ps
   * - round latency, throughput (bench)
     - 22.6 cycles, 206.1 Gb/s
     - 22.6 cycles, 206.1 Gb/s
   * - coverage, lines and branches
     - 99.65%, 99.14%
     - 99.66%, 99.16%
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 100%
   * - ECO: cells added, removed, nets rerouted (sign-off's count)
     - 1,277, 77, 1,663 (goals 1,277, 77, 2,207)
     - 401, 234, 1,950 (goals 401, 234, 1,224)

Release 1.4
-----------

Release 1.4 of ``sucrose_cxe`` is commit acacc7d. It is a functional ECO on the routed layout
of release 1.3 (``runs/20_functional_eco.rst``, ``runs/22_functional_eco.rst``). Its RTL and bench are the
patches ``eco/rtl_1_4.patch`` and ``eco/tb_1_4.patch`` applied after release 1.3's:

- A partner that restarts first no longer loses its grants to the stopped operation's entries,
  and a retry at a rank that had finished keeps them too (review findings M1 and N1). A frame
  left open at a stop no longer reaches into the next operation (M2).
- The progress timeout counts only waits on a partner: not a chunk that waits for the merge or
  the transmit port, nor while a grant of this rank waits to leave (M5), and it counts a chunk
  that waits for a grant.
- Every rise of DONE or ERROR sets its IRQ_STATUS bit, also when it falls again before the
  status refresh, and a core reset alone sets none (N2).
- CNT_LANE counts a lock loss and an invalid header during a flush.
- A grant that reaches a rank running no operation (stopped, done, or idle since a reset) is
  judged against the next operation's RANK and OP_CFG as the registers hold them, and is kept
  and used after the START.
- The sync header is decoded as IEEE 802.3 Clause 49 gives it: a data block's first bit on the
  wire is 0. Earlier releases lock to a Clause 49 transmitter but never align.
- ID reads 0x5C3E0004: revision bits 0 and 1 move to their tie-low cells, bit 2 to its tie-high
  cell.

The configuration registers now cross to the core continuously, so a START reaches the core two
to seven ``hclk`` cycles after its write rather than two. The ECO adds 366 cells of new logic,
264 isolation buffers, 60 repair buffers, 15 flops (outside the scan chains, listed in
``eco/unscanned_1_4.txt``) and 584 stronger spares in 73 groups, and removes 74 cells of the old
logic. No cell of release 1.3 moves or changes size. ``make signoff_eco14`` rebuilds releases 1.1
to 1.3, applies the ECO and runs our own checks and the sign-off of
``signoff/sucrose_cxe_eco14.toml``, with the same locked limits and power goal, a frozen table
against release 1.3's final DEF and goals on what the ECO may change.

Known weaknesses (*Sucrose-CXE specification*, Release 1.4 ECO, What is left): a ``tx_ready``
held low for good is not timed out while a grant of this rank waits behind it; a grant that
arrives before the next configuration is written is judged against the old one; a grant of a
retry that reaches a finished rank in the one or two cycles between its START and the clear is
still a conflict; a START written less than seven ``hclk`` cycles before ``hrst_n`` falls starts
the operation once or not at all.

Release run
~~~~~~~~~~~

``make signoff_eco14 SIGNOFF_FLAGS=--record`` in a fresh clone at commit 6e6b4f7 with an empty
build folder (run 22) ended SIGNOFF FAIL with 28 checks passed: the design check allows twelve
bench runs and the bench had fifteen. Commit acacc7d moved the new cases into existing runs and
changed nothing else, and the same sign-off in the same clone (run 23) ended SIGNOFF PASS, 29
passed, with ``--record``. The clone's final DEF is byte for byte the working checkout's, and
``make release_digests`` there found releases 1.1 to 1.3 unchanged. The hand-off views were
written from run 23's layout and read back as run 24. The commits after acacc7d change
documents, records, pictures, a report script and a unit bench only.

Figures that differ from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 18)
     - release 1.4 (run 23)
   * - power at the workload (goal at most 205 mW)
     - 190.0 mW
     - 190.3 mW
   * - setup, hold (worst of both modes and every corner)
     - +15.0 ps, +9.4 ps
     - +15.2 ps, +9.4 ps
   * - static IR drop
     - 0.92% VDD
     - 0.92% VDD (6.4 mV)
   * - utilization, SLVT share
     - 69.18%, 16.51%
     - 69.73%, 16.46%
   * - cell area (sign-off)
     - 15,903 um2
     - 16,031 um2
   * - synthesized cells (sign-off)
     - 82,984
     - 83,588 (the patched RTL's synthesis)
   * - core tree skew, insertion
     - 44.3 ps, 345.8 ps
     - 44.2 ps, 345.8 ps
   * - lane trees skew, insertion
     - at most 6.1 ps, 144.9 ps
     - at most 6.2 ps, 145.1 ps
   * - Gray buses spread, delay
     - 22.6 ps, 146.3 ps
     - 22.6 ps, 146.3 ps
   * - round latency, throughput (bench)
     - 22.7 cycles, 206.1 Gb/s
     - 22.6 cycles, 206.1 Gb/s
   * - coverage, lines and branches
     - 99.64%, 99.11%
     - 99.65%, 99.14%
   * - ECO: cells added, removed, nets rerouted (sign-off's count)
     - 1, 1, 55 (metal only)
     - 1,277, 77, 1,663 (goals 1,277, 77, 2,207)

Release 1.3
-----------

Release 1.3 of ``sucrose_cxe`` is commit 0c5bf43. It is a metal-only ECO on the routed layout of
release 1.2 (``runs/18_metal_eco.rst``):

- The progress timeout also runs while a chunk waits for its next-round partner's grant and
  frame, so a rank whose next-round partner stops before it grants no longer hangs.
- An error that the receive path detects after a stop no longer sets a cause bit or counts in
  CNT_CRC or CNT_UNEXP.
- ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` are masked by the hclk reset from its first
  cycle, and an ERROR response begun before the reset keeps its second cycle.
- ID reads 0x5C3E0003: revision bit 0 moved from its tie-low to its tie-high cell.

24 spare cells are wired and 55 nets routed again with every other wire held. No cell is added,
removed, moved or resized, fill stays, and the base layers, V0, M1's drawn shapes, V7, M8, V8
and M9 are unchanged. ``make signoff_eco13`` rebuilds release 1.1's layout, applies both ECOs and
runs our own checks and the sign-off of ``signoff/sucrose_cxe_eco13.toml``, with the same locked
limits and power goal, a frozen table against release 1.2's final DEF and goals on what the ECO
may change. Releases 1.2 and 1.1 keep their own configurations.

Known faults left in release 1.3 (*Sucrose-CXE interface*, section Restart after an error):
a restart can hang when a partner starts the next operation first (review finding M1), and a
partner frame left open across a restart stops the new operation with cause 2 or 3 (M2). Both
are older than this release. The timer also counts while a chunk waits for the transmit port
with its next round's grant and frame in (M5).

Release run
~~~~~~~~~~~

``make signoff_eco13 SIGNOFF_FLAGS=--record`` in a fresh clone at commit 0c5bf43 with an empty
build folder (run 18) ended SIGNOFF FAIL in its second attempt with 28 checks passed: the ``rtl`` check's reader timed
out while the CI rehearsal shared the machine. The same check had passed on the same RTL and
layout in the first attempt at commit 171077d, which failed four other checks that commit
0c5bf43 fixed. The third attempt, in the same clone on an idle machine, ended SIGNOFF PASS, 29
passed, with ``--record``. The hand-off views were written from the same
layout in the working checkout (byte for byte the clean clone's DEF) and read back as run 19.

Release 1.2
-----------

Release 1.2 of ``sucrose_cxe`` is commit 2fec952. It is a functional ECO on the routed layout of
release 1.1, not a new layout (``runs/16_functional_eco.rst``):

- ID reads 0x5C3E0002. Its low half is a revision that names the release (0x0001 for releases
  1.0 and 1.1), and each revision bit is wired to one of its own pair of tie cells.
- ``cxe_merge_array`` writes its tag pipeline from one process, as IEEE 1800 clause 6.5 wants,
  with no change of logic.
- 62 groups of 12 spare cells lie in the rows, so that every point of the standard-cell area is
  within 25 um (22.5 um measured) of a spare of every kind.

The spares and the revision's tie cells make later fixes possible in metal alone. No metal-only
ECO has been run.

The RTL and bench of release 1.1 stay in ``rtl/`` and ``tb/``, and ``eco/`` holds the changes as
patches that ``make`` applies to a copy. ``make signoff_eco`` rebuilds release 1.1's layout,
applies the ECO and runs its own checks and the sign-off of ``signoff/sucrose_cxe_eco.toml``,
which includes the same locked limits and the power goal, keeps release 1.1's placement, clock
trees, pins and outline under its frozen table, and adds goals on what the ECO may change.
``make signoff`` still builds and signs off release 1.1 as before, and release 1.0 stays
buildable at commit 8c20bd6.

Release run
~~~~~~~~~~~

``make signoff_eco`` in a fresh clone at commit 0f6c6c3, with an empty build folder, rebuilt
release 1.1's layout (byte for byte run 13's), applied the ECO, ran our own checks and the whole
sign-off with ``--record`` (run 16, ``runs/16_functional_eco.rst``). It ended SIGNOFF PASS, 29 passed (not applicable: antenna, rebuilt, levels, faults, and record, whose 15 figures it wrote under ``sucrose_cxe-eco``), in 99 minutes of wall time from 17:21, with the CI rehearsal sharing the machine. Its ECO layout
is byte for byte the one from which the hand-off views were written. The commits after 0f6c6c3
change documents, records, pictures and the tools' notes only.

Figures that differ from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 13)
     - release 1.2 (run 16)
   * - power at the workload (goal at most 205 mW)
     - 190.0 mW
     - 190.0 mW
   * - setup, hold (worst of both modes and every corner)
     - +15.2 ps, +9.4 ps
     - +15.5 ps, +9.4 ps
   * - hclk setup at SS, flow's and gate's timing (the changed read-data ports)
     - +191.4 ps, +218.9 ps
     - +114.0 ps, +153.1 ps
   * - static IR drop
     - 0.92% VDD, 0.89% VSS
     - 0.92% (VDD), 0.89% (VSS)
   * - hold cells
     - 1,213
     - 1,211 (two went with the old cones)
   * - utilization, SLVT share
     - 68.81%, 16.64%
     - 69.18%, 16.51%
   * - cell area (sign-off)
     - 15,818 um2
     - 15,903 um2
   * - synthesized cells (sign-off)
     - 83,337
     - 82,984 (the patched RTL's synthesis)
   * - core tree skew, insertion
     - 44.3 ps, 345.8 ps
     - 44.3 ps, 345.8 ps
   * - lane trees skew, insertion
     - at most 6.2 ps, 144.9 ps
     - at most 6.1 ps, 144.9 ps
   * - Gray buses spread, delay
     - 22.6 ps, 146.3 ps
     - 22.6 ps, 146.3 ps

Throughput (206.1 Gb/s), round latency (22.7 cycles), coverage, mutants, the trees, the Gray
buses, the 32 scan chains of 25,439 flops, the ten timing exceptions and the outline are
unchanged.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

It added the 186 cells of the carried cones (the 32 revision tie cells among them) and the 744
spare cells, and removed the 114 cells of release 1.1 that fed only the changed read-data bits.
No cell of release 1.1 moved or changed size. 1,078 nets were routed again. The cones were
repaired against the extracted wires with every cell of release 1.1 held.

Hand-off views and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco_handoff`` writes the views of the ECO layout into ``build/eco/handoff/``, in the same
forms as release 1.1's. Run 17 read them back as run 15 read release 1.1's, with the same results: the abstract, GDS
and models within 3 ps of sign-off and the flat layout, but for the flat functional setup at TT
and FF (5.5 and 6.4 ps) and the SS model's ``core_clk`` minimum period (3.3 ps pessimistic). The known weaknesses of release 1.1 stand, but for the lint
finding on ``tag_stage``, which release 1.2 removes; the README lists them with run 16's figures.

Release 1.1
-----------

Release 1.1 of ``sucrose_cxe`` is commit 6d2c582. It gates the clock of every SRAM by its own enable, so that a macro is clocked only in
the cycles that use it. At the workload the power falls from 284.0 mW to 190.0 mW, under the
205 mW goal that release 1.1 adds to the sign-off configuration. That figure rests on the kit's
SRAM views, which charge a deselected clock edge as much as an access, so a compiled SRAM whose
idle clock costs less would save less. The RTL changes only in the two SRAM wrappers and their
instances, no port cycle moves, and the outline, the constraints and every target of release
1.0 are kept (``runs/13_sram_clock_gates.rst``).

Release run
~~~~~~~~~~~

``make signoff`` in a fresh clone at commit ba9cfb2, with an empty build folder, rebuilt the
block from synthesis to GDS, ran our own checks and then the whole sign-off (run 14,
``runs/14_release.rst``). It ended SIGNOFF PASS, 29 passed, with the record check finding all
17 of run 13's figures, and its final DEF is byte for byte run 13's. The commits after ba9cfb2
change documents, records, pictures and the tools' notes only.

Figures that differ from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 10)
     - release 1.1 (run 13)
   * - power at the workload
     - 284.0 mW
     - 190.0 mW
   * - macro power, as sign-off analyses it
     - 230.0 mW
     - 135.2 mW
   * - setup, hold
     - +13.9 ps, +7.9 ps
     - +15.2 ps, +9.4 ps
   * - static IR drop, VDD and VSS
     - 1.28%, 1.23%
     - 0.92%, 0.89%
   * - hold cells, of them at SRAM inputs
     - 1,359, 410
     - 1,213, 382
   * - core tree skew and insertion
     - 49.3 ps, 342.7 ps (flops only)
     - 44.3 ps, 345.8 ps (gated SRAM clock pins among the sinks)
   * - lane trees skew and insertion
     - at most 5.2 ps, 149.6 ps
     - at most 6.2 ps, 144.9 ps
   * - Gray buses, spread and delay
     - 52.3 ps, 174.1 ps
     - 22.6 ps, 146.3 ps
   * - utilization, SLVT share
     - 68.20%, 17.42%
     - 68.81%, 16.64%
   * - synthesized cells, standard-cell area
     - 83,233, 15,677.6 um2
     - 83,337, 15,818.4 um2
   * - ready-select paths (pointers, picked fields)
     - +121.2 ps, +29.5 ps
     - +129.5 ps, +76.6 ps

Throughput (206.1 Gb/s), round latency (22.7 cycles), coverage (99.64% of lines, 99.11% of
branches), mutants (96.7%, control 100%), the 32 scan chains of 25,439 flops, the ten timing
exceptions over 902 endpoints and the outline are unchanged.

What changed
~~~~~~~~~~~~

- ``cxe_bank_ram`` and ``cxe_elastic_ram`` clock each macro port through ``cxe_clock_gate``,
  enabled by the port's own enable, with ``scan_en`` as the test enable.
- Global placement holds each gate beside its macro's clock pin, and the layout check requires
  it. The tree builder buffers behind each gate and balances the macro pins with the flops.
- New tests: the unit benches of the gates (``make unit_gating``, in CI), the gates' enable
  slack in the layout gate, and the macro clock pins among our tree script's sinks.
- ``make power_report`` gives power by group, unit and macro clock pin.
- The open list moved to ``tb/pending`` with the locked testbench, and is empty.

Hand-off views and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds the same views as for release 1.0 (listed below) from the release 1.1
layout. They were not read back with the open tools before the release. Run 15 read them back
afterwards, as run 11 did for release 1.0, and found them within 3 ps of sign-off and the flat
layout except the flat reading's setup at TT and FF (5.7 and 6.5 ps above sign-off's, as in run
11) and the SS model's minimum period on ``core_clk`` (3.3 ps pessimistic); the integration notes give the margins. The known
weaknesses of release 1.0 stand, with the figures of run 13 in the README, and one more: the
power saving depends on the SRAM's idle clock cost, as said above.

Release 1.0
-----------

Release 1.0 of ``sucrose_cxe`` is commit 8c20bd6, and it stays buildable there: a checkout of
that commit rebuilds its layout with ``make signoff``. It holds the frozen RTL
(logic unchanged since commit f6d9900), the frozen outline of 315.36 x 159.84 um, and the flow
whose layout run 10 signed off. The release run built everything from a clean checkout with an
empty build folder by ``make signoff`` at commit a4a109c, whose design, constraints and flow
equal the release commit's; the commits after it change documents only.

Release run
~~~~~~~~~~~

``make signoff`` in a fresh clone at commit a4a109c, with an empty build folder, ended
SIGNOFF PASS, 29 passed (run 12, ``runs/12_release.rst``), and our own checks passed on the
same layout. Its figures equal run 10's, which the README's targets table gives: setup
+13.9 ps, hold +7.9 ps, 284.0 mW on the workload, IR drop 1.28% (VDD) and 1.23% (VSS),
coverage 99.64% of lines and 99.11% of branches, mutants 96.7% (control 100%), 1,359 hold
cells, utilization 68.20%. Against the README of the previous landing (runs 7 to 9) setup
rose from +5.4 ps, hold fell from +11.0 ps, power from 284.3 mW, utilization from 69.25%, the
Gray-bus figures from 57.6 and 180.7 ps to 52.3 and 174.1 ps, and the core tree from 52.1 and
360.0 ps to 49.3 and 342.7 ps. Sign-off noted 48 s of bench runs in the release run, which
shared the machine; the bench time stays open.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL of the engine (``rtl/``, one module per file) with its SRAM, clock gate, clock
  multiplexer and synchronizer wrappers, at eight merge lanes.
- The self-checking testbench (``tb/``, twelve runs), the reference model (``model/``), the
  ready-select's unit bench and the two protocol models (``formal/``).
- Constraints for the functional and the shift mode (``constraints/``), with a reason for every
  exception.
- Synthesis, scan, floorplan, supply grid, placement, clock tree, routing, ECO, fill and
  extraction scripts (``tools/``, ``flow/``), our own checks (``scripts/``) and the sign-off
  configuration (``signoff/``).
- The specification, interface, microarchitecture, review and integration documents
  (``doc/``), and the run records (``runs/``).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds them into ``build/handoff/`` from the routed layout. The integration
notes say what each is for and what they leave out.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``sucrose_cxe.gds``
   * - abstract
     - ``sucrose_cxe.lef``
   * - timing models of the functional mode at SS, TT and FF
     - ``sucrose_cxe_ss.lib``, ``sucrose_cxe_tt.lib``, ``sucrose_cxe_ff.lib``
   * - routed netlist
     - ``sucrose_cxe.v``
   * - parasitics
     - ``sucrose_cxe.spef``
   * - constraints of both modes, as the timer holds them
     - ``sucrose_cxe_func.sdc``, ``sucrose_cxe_shift.sdc``
   * - source constraints with their reasons
     - ``constraints/``
   * - Gray-bus skew report
     - ``gray_bus_report.txt``
   * - simulated round latency
     - ``round_latency.txt``
   * - scan chains
     - ``sucrose_cxe.scan``

Known weaknesses
~~~~~~~~~~~~~~~~

The README's open items list them in full. In short:

- Utilization is 68.20% against the plan's 66%, because the outline was frozen on the core's
  2.16 um step.
- Hold closes by 7.9 ps and setup by 13.9 ps. 1,359 hold cells remain, 108 of them on AHB
  outputs that only the shift budgets ask for.
- The SRAM timing, the power and the IR drop rest on typical-only SRAM views. DRC is sampled
  and LVS has no device extraction, as sign-off runs them on ASAP7.
- One mutant survives the top-level bench (host result order, which the interface leaves
  free); the unit bench rejects it.
- The bench needs about 43 s under load against sign-off's 40 s budget.
- The ``scan_en`` hold of 500 ps after the test clock edge is our assumption for the tester,
  and captures between domains must be masked in pattern generation.
- The Liberty models' clock-to-output arcs carry no OCV derate, so the chip derates the
  instance by cell delay.
