Run 28: release 1.6, the grant table keeps the latest operation's early grants
===============================================================================

Release 1.5 kept the next operation's early grants for one destination, which the first kept
grant chose whatever its id (*Sucrose-CXE specification*, section Release 1.6 ECO). A grant of an
operation that the rank would never run could make that choice: one of an attempt that the group
abandoned, at a done or a stopped rank, or one still in flight after a core reset. When the next
operation then gave the rank another RANK, all its early grants were dropped (counted in CNT_UNEXP
where ERROR was clear) and it hung after its START.

Release 1.6 makes the choice again for every early grant of a later id, and drops early grants of
older ids with no count. It is a functional ECO on release 1.5's layout by the stage of runs 20,
22 and 25. The bench gains eight cases; the three forms of the fault report fail on release 1.5
(``grants of an abandoned attempt: grants before the start: counters moved by CRC 0, unexpected
5, stale 0, lane 0; expected 0, 0, 0, 0``, ``operation 86 did not finish: 0 of 16 chunks
retired`` at the stopped rank, and ``grants in flight over a core reset: grants before the start:
counters moved by CRC 0, unexpected 27``). All twelve runs pass on the patched RTL, and the 11
targeted mutants of ``tests/cases/eco16_mutants.txt`` are all killed.

The ECO stage's trials
----------------------

The stage ran on the working checkout for each form. Slack is the stage's own at SS; the gate's
is our timer on the extracted layout, a session per corner.

.. list-table::
   :header-rows: 1

   * - form
     - cone cells
     - core setup
     - what limited it or what was wrong
   * - an older-id grant entered when it carries the chosen destination, id compares from the
       column registers
     - 86
     - +8.3 ps, gate +17.4 ps, after 87 repair buffers
     - an older grant with the chosen destination could take over the chosen operation's entry
       (found by a bench probe; the chunk then waits for good)
   * - older-id grants dropped whatever their destination
     - 88
     - -130 ps at ``first_id_later_previous``, which the repair set apart
     - the compare with the previous column's id started at the loaded column register, behind
       an old inverter, a weak old buffer and an isolation buffer, with 43 ps of clock skew
       against it
   * - the previous column's id in a register of its own (``previous_id``)
     - 95
     - +7.3 ps
     - wrong: ``make eco16_patterns`` found 30 ends different from the patched synthesis, and
       our proof ended without an answer after 877 s
   * - the same, every changed end cut whole
     - 147
     - -41.6 ps at ``op_id[4]``, set apart
     - the choice logic copied into each end's own cone
   * - the same, every reused net and replacement held on the further pattern sets (the release)
     - 95
     - +6.5 ps, gate +17.6 ps; hold +10.06 ps
     -

A fault of the cut
------------------

The cut replaces a net of the layout by a new one where the layout, so changed, gives every
endpoint behind it the patched value, and it reuses a net of the layout wherever a new net has
the same values. Both were judged on the first set of 65,536 patterns alone; the further sets
only found more endpoints to cut before any replacement. In the third form one replacement of
the choice logic (4,968 of 65,536 values different, 20 ends behind it) held on the first set and
set those ends wrong on every other. ``--check-salts`` (release 1.6's cut only, so that the
earlier releases' cuts and layouts stay as they are) now takes a replacement or a reused net only
where it also holds on the three further sets, and gives a cone of its own to every end that
still differs on any of them after the replacements. The cut then kept two replacements, and
``make eco16_patterns`` and our proof (exit 0 in 27 s) found the routed netlist equal to the
patched RTL.

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added, new cones
     - 95, with 20 flops
   * - added, isolation buffers
     - 39
   * - added, repair
     - 52 setup buffers; 14 of the new cells resized (12 by the setup repair, 2 by the slew repair)
   * - removed
     - 18 cells of the old cones
   * - revision
     - bit 0 to its tie-low cell and bit 1 to its tie-high cell (ID 0x5C3E0006)
   * - moved, resized
     - none of release 1.5's cells
   * - nets (stage record)
     - 196 with changed connections; 202 routed again in the first round and 171 in the second
   * - router violations
     - 0


Timing of the changed ends
--------------------------

``make eco16_paths``, our timer on the extracted layouts, each corner in its own session. Worst
slack in ps, before on release 1.5's layout and after on release 1.6's. The replaced nets are
nets of release 1.5's cones whose loads the new cones now drive.

.. list-table::
   :header-rows: 1

   * - ends
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - ``u_engine.parser.grant_second_ignored``
     - +549.3
     - +247.3
     - +41.1
     - +62.8
   * - ``u_engine.operation_control.op_id[4]``
     - +35.7
     - +75.2
     - +102.4
     - +88.6
   * - ``u_engine.operation_control.op_id[2]``
     - +29.7
     - +114.3
     - +85.0
     - +85.9
   * - ``u_engine.operation_control.op_id[3]``
     - +65.3
     - +137.6
     - +79.4
     - +77.9
   * - ``eco15_net__067531_``'s loads (32 ends)
     - +29.7
     - +40.0
     - +44.3
     - +36.6
   * - ``eco15_net__075746_``'s loads (1 end)
     - +98.6
     - +123.3
     - +82.4
     - +81.9
   * - the 20 new flops
     - -
     - +126.7
     - -
     - +36.6


Sign-off
--------

``.ci/run`` in a fresh clone at commit a7b29ab, with an empty build folder and HOME, passed in 49
minutes (2,958 s), and CI found releases 1.1 to 1.5 equal to their recorded digests. ``make
signoff_eco16 SIGNOFF_FLAGS=--record`` then ran in the same clone; ``28_signoff_report.txt``
holds its check lines::

    ERROR equiv        5 of 6 items passed, 390 s
    equiv: error registers: 2 of 25761 registers' next states are undecided:
        u_engine.parser.frame_crc.slice_reg[101], u_engine.parser.frame_crc.slice_reg[123]
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL sucrose_cxe-eco16 (not signed off): 28 passed; failed: equiv; not applicable:
        antenna, rebuilt, levels, faults, record

The two registers are slices of the parser's CRC accumulator, whose logic release 1.6 does not
change. Their routed cones are release 1.5's and release 1.4's, cell for cell (compared on the
three routed netlists), and run 23's sign-off proved release 1.4's. Sign-off's equivalence alone,
run again on the working checkout, left the same two undecided, as release 1.5's
``slice_reg[115]`` stays undecided when tried again. ``make eco16_equiv`` proves the whole routed
netlist equal to the patched RTL (exit 0 in 28 s in the clone's CI), so the item stands in
``tb/pending`` as a fault of the command. Run 30, the same whole sign-off in the working checkout at commit 18391cf with that row,
ends SIGNOFF OPEN, 29 passed (``30_signoff_report.txt``), its recorded figures within bounds of
run 28's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
   * - setup, hold (worst of both modes and every corner)
     - +15.4 ps (``dma_wr_ready`` to ``host_write.dma_wr_data[105]``, SS), +9.4 ps (lane 2
       Gray synchronizer, FF)
   * - power, IR drop
     - 190.5 mW, 0.92% (6.4 mV)
   * - cells added, removed, moved, resized; nets rerouted
     - 188, 20, 0, 0; 565 (goals 188, 20, 0, 0, 647)
   * - coverage, mutants (all, control)
     - 99.66% and 99.16%; 96.7% and 95%
   * - bench simulation (sign-off's count)
     - 31.9 s
   * - DRC windows over the changed nets (``make eco16_drc_windows``)
     - 78 of the 253 changed nets with wiring, 3,030 of 13,196 wiring points

Sign-off counts the control mutant that holds the parser's ``col_mixed`` input at 0 as surviving,
where run 25 proved it equivalent; ``make formal_col_mixed``, in CI, proves it equivalent.

What was not checked
--------------------

- No independent review of the change was made, as release 1.5 had (design review Q1 to Q5).
- The bench reaches the START window in two cases only by timing (see the README's open items).
- The grant conflict in the START window is counted and dropped without an error, which the
  interface does not allow; release 1.6 leaves it, and no case checks it.

