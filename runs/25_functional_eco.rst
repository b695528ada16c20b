Run 25: release 1.5, early grants judged on their own fields
============================================================

Two faults of release 1.4's early-grant fix were found after run 23 had signed it off
(*Sucrose-CXE specification*, section Release 1.5 ECO):

- A grant whose first beat reached the parser in the cycle of a start's clear was judged against
  the engine's configuration copy from before the start and stopped the operation with cause 1.
- A grant that reached a rank running no operation was judged against the register file, so the
  next operation's early grants were lost after an hclk reset at a done rank, after a START lost
  to an hclk reset, and whenever a partner started before this rank's software wrote the next
  configuration.

Release 1.5 mends both as a functional ECO on release 1.4's layout, by the stage of runs 20 and
22. The bench gains nine cases and rewrites ``early_grants_judged`` to the new rule. Each new
case fails on release 1.4's RTL or on the targeted mutant named for it (for example
``hclk reset at a done rank: grants before the start: counters moved by CRC 0, unexpected 10,
stale 0, lane 0; expected 0, 0, 0, 0`` on release 1.4, and ``operation 41 raised an error
interrupt that nothing injected`` for ``idle_rank_retry`` when ``op_id`` does not take the
START's id). All twelve bench runs pass on the patched RTL, in 28.9 s of simulation by
sign-off's count (``eco15_bench``), and the 15 targeted mutants of
``tests/cases/eco15_mutants.txt`` are all killed.

The ECO stage's trials
----------------------

The stage was run on the working checkout for each form below. Slack is the stage's own timing
at SS; the gate's is our timer on the extracted layout at SS, a session per corner.

.. list-table::
   :header-rows: 1

   * - form
     - cone cells
     - core setup
     - what limited it or what was wrong
   * - the grant table's conflict and scrub held by NOT ``running`` at its decision stage, the
       destination compares unregistered
     - 342
     - repair from -496 ps to -151.5 ps
     - synthesis reshaped the table's decision stage, and 3,141 entry writes missed
   * - conflict as in release 1.4, scrub held at the decision stage
     - 613
     - -35.8 ps after repair
     - the scrub term and the destination compare, on small cells with 130 to 290 ps slews
   * - scrub held at the table's request stage, the START's compare and the destination match
       registered
     - 239
     - +9.9 ps, gate +18.0 ps
     - a grant in the first cycle of a waiting START was judged against the old destination
       (found by reasoning), and review finding Q1
   * - the START's compare combinational in that cycle; ``op_id`` takes the START's id at an
       idle rank
     - 273
     - -300 ps at ``table_rst_n``, which the repair set apart
     - the compare of ``pending_rank`` with ``table_rank`` into the table's reset register
   * - that compare registered from the register copy of RANK in the cycle in which the START
       is taken
     - 278
     - +3.3 ps, gate +18.6 ps
     - wrong: see below
   * - the destination match folded into ``grant_second_match``, a bad first grant given back
       by ``grant_valid``, every changed endpoint cut whole on four pattern sets
     - 296 to 280
     - -32.5 to -57 ps; the repair's weight at 40 and 100 gave -43 and -33 ps
     - cones cut whole from synthesis, on small cells, with no layout gate reused
   * - every destination compare registered with the grant's column, the scrub left as it was
       and ``op_id`` taking the chosen grant's id at an idle rank, replacements allowed again
       (the release)
     - 269
     - +9.9 ps, gate +17.7 ps; hold +10.06 ps
     -

Two faults of the cut
---------------------

The fifth form's layout passed the gate, but our equivalence proof of it against the patched RTL
ended without an answer (exit 2, the budget used up, with registers paired by name differing in
random runs), while the patched synthesis against the same RTL proved equal in under a minute.
A gate-level run of the bench on the routed netlist then failed ``early_grants_judged``: a grant
for a second destination was entered, where the RTL drops it. A probe beside the RTL run showed
``grant_valid`` rising in the routed netlist in the cycle where the RTL keeps it low.

- The cut compares each endpoint's one-cycle cone on 65,536 random patterns. ``grant_valid`` and
  the unexpected-grant pulse sit behind the 32-bit CRC compare, which those patterns never make
  equal, so their change looked like none, their cones were not cut, and release 1.4's logic
  stayed. The release form leaves both as release 1.4 has them and carries the destination match
  in ``grant_second_match``, whose cone reads no CRC.
- The same comparison on other seeds (``scripts/eco_endpoints.py --salt``) found the scrub
  pointer's higher bits changed on every seed but the cut's own: their change shows only with
  the carry out of the round count. The cut now compares on three more pattern sets and cuts
  every endpoint that differs on any of them (``--extra-salt``), and ``make eco15_patterns``
  compares the routed netlist with the patched synthesis on four further sets, where only the
  scan outputs may differ. Release 1.4's layout against the same synthesis must show the changed
  ends (36 of them), which holds it to one bad input.

On the release form the comparison finds no difference on any of the four sets, and the proof
ends with exit 0 in 19 s.

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added, new cones
     - 269, with 25 flops
   * - added, isolation buffers
     - 124 BUFx2
   * - added, repair
     - 6 slew buffers and 1 hold buffer; 53 of the new cells resized
   * - removed
     - 233 cells of the old cones, release 1.4's four ``next_first`` flops among them
   * - revision
     - bit 0 to its tie-high cell (ID 0x5C3E0005)
   * - moved, resized
     - none of release 1.4's cells
   * - nets (stage record)
     - 208 with changed connections, 393 new, 225 removed; 594 routed again in the first round
       and 162 in the second
   * - router violations
     - 0

Timing of the changed ends
--------------------------

``make eco15_paths``, our timer on the extracted layouts, each corner in its own session. Worst
slack in ps, before on release 1.4's layout and after on release 1.5's. The replaced nets are
nets of release 1.4's cones whose loads the new cones now drive.

.. list-table::
   :header-rows: 1

   * - ends
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - ``u_engine.table_rst_n``
     - +366.2
     - +98.6
     - +102.0
     - +82.4
   * - ``u_engine.parser.grant_second_older``
     - +303.6
     - +368.7
     - +63.7
     - +61.8
   * - behind the nine replaced nets (worst of each, lowest shown)
     - +73.9
     - +29.7
     - +63.0
     - +61.4
   * - the 25 new flops
     -
     - +39.8
     -
     - +42.5

Sign-off
--------

``.ci/run`` in a fresh clone at commit 6cc634f with an empty build folder and HOME, alone on the
machine, passed in 37 minutes (06:49 to 07:26). ``make signoff_eco15 SIGNOFF_FLAGS=--record`` then
ran in the same clone, on the layouts that CI had built there, from 07:27 to 08:03: **SIGNOFF
FAIL**, 27 passed, with two items failed (``runs/25_signoff_report.txt``)::

    ERROR equiv   error registers: 1 of 25741 registers' next states are undecided:
                  u_engine.parser.frame_crc.slice_reg[115]
    FAIL  goals   fail nets_rerouted: 1950 (at most 1224)

- The undecided register's cone in the routed netlist is release 1.4's, cell for cell (run 23
  proved it against release 1.4's synthesis), and release 1.5 does not change its logic. Release
  1.5's synthesis gives that cone another form (123 cells where release 1.4's had 145), and
  sign-off's solver stops at its conflict limit on it. Our own proof of the routed netlist
  against the RTL ends with exit 0 in 19 s, in the working checkout and in the clone's CI run,
  and ``make eco15_patterns`` finds no differing register input on four pattern sets. The item
  stands in ``tb/pending`` as a fault of the command.
- The goal on rerouted nets was set before the stage ran, at 2.07 for each of the 591 nets whose
  connections changed, release 1.2's ratio. The router rerouted 3.3 for each, the wires beside
  the 124 isolation buffers and the new cones among them. The item stands in ``tb/pending`` with
  its figure; the goal was not raised.

Run 27 is the same sign-off in the same clone at commit 1aacde5, which adds the two rows to
``tb/pending`` and changes no file that the layout or the checks read: **SIGNOFF OPEN**, 28
passed, open: equiv, goals (``runs/27_signoff_report.txt``), from 08:18 to 08:51, without
``--record``.
Figures of run 25 (``signoff.csv`` under ``sucrose_cxe-eco15``): setup +15.2 ps (the host write
port, release 1.1's logic), hold +9.4 ps, power 190.4 mW, IR drop 0.92% (VDD) and 0.89% (VSS),
cell area 16,048 um2, 82,830 synthesized cells, coverage 99.66% and 99.16%, mutants 29 of 30 and
20 of 20 (the control one on ``col_mixed`` now proved equivalent by sign-off), 22.7 s of bench
simulation. Frozen: 0 cells moved, 0 resized, 401 added (goal 401), 234 removed (goal 234).

The clean clone's final DEF is byte for byte the working checkout's, and ``make release_digests``
in the clone's CI found releases 1.1 to 1.4 equal to ``release_digests.tsv``. Sign-off's DRC
windows hold 353 of the 600 changed nets with wiring (14,144 of 45,817 wiring points, ``make
eco15_drc_windows``); the rest had the router's check alone.

Own checks on the same layout: utilization 69.81%, SLVT 16.39%, core tree 43.9 ps skew and
345.7 ps insertion, lane trees at most 6.1 ps and 145.0 ps, Gray buses 22.8 ps spread and
146.3 ps delay, scan shift through 32 chains with 0 bad bits, no control output unknown after
reset, round latency 22.6 cycles, spares within 24.0 um. The hand-off views were read back as run
26.
