Run 31: release 1.7, a grant conflict while a START waits stops the operation
=============================================================================

Up to release 1.6 a grant conflict that the grant table flagged while a START waited for the
engine to drain was counted in CNT_UNEXP and lost: ``cxe_operation_control`` took error events
only while ``busy & !start_pending``, and the clear set ERROR and ERR_CAUSE to zero. The grant
was dropped, so its chunk waited for it until the progress timeout (cause 4), or for good with
TIMEOUT 0 (*Sucrose-CXE specification*, section Release 1.7 ECO).

Release 1.7 holds such a conflict in a new register (``start_conflict``), starts the operation
stopped on it at the clear (ERROR, ERR_CAUSE 0x20), also for a conflict in the clear's own
cycle, and from the conflict on takes the rest of the window in the grant table and the parser
as at a stopped rank, so that CNT_UNEXP counts the stop once. A conflict in the two cycles in
which a START with another RANK empties the table is not held, because the wipe drops that grant.
It is a functional ECO on release 1.6's layout by the stage of runs 20 to 28.

Two forms
---------

The first form (commit 1301b6e) held every conflict of the window and took the window as stopped
in the grant table alone. A review of it by simulation found two faults. A START with another
RANK could be stopped on cause 5 by a grant for the old destination that met an abandoned
entry in the cycles of its wipe, where release 1.6 finished the operation::

    PROBEREG wipe offset -13.8: 3 us after the START with another RANK: STATUS 000000fd ERR_CAUSE 00000020 ... unexp 1

And after a conflict in the window, a grant that failed its own checks was still counted
(``unexp 2``). The second form (commit cf6935f), which is release 1.7, masks the conflict during
the wipe and gives ``start_conflict`` to the parser's ``stopped`` input too. The bench gained a
case for each, which the first form fails (``stopped with ERR_CAUSE 20, where only a late
destination check (cause 1) may stop it`` at two of its sixteen offsets, and ``counters moved by
CRC 0, unexpected 2`` in both held windows).

``start_window_conflict``, in the twelfth run, fails on release 1.6's RTL (``grant conflict while
a held START waits: no error interrupt within 3000 ns``, ``ERR_CAUSE: register 1c reads
00000000, expected 00000020``). All twelve runs pass on the patched RTL, and the twelve targeted
mutants of ``tests/cases/eco17_mutants.txt`` are all killed.

The cut
-------

The change reaches every register of the grant table's entries through the decision stage, and
each entry's input differs only for its own row and round, so the first set of 65,536 patterns
showed 566 changed ends and the three further sets 1,082 more. One new gate in place of one net
of release 1.4's cone there (``eco14_net__049198_``) sets all of them right. The cut still gave
the 1,082 ends that only the further sets had shown cones of their own, because it took that
list as it stood before the replacements. On the first form that was 1,685 cells, 1,136 removed
and 4,782 nets changed, with the core clock at -638.6 ps after the first routing, and the stage
was stopped there. The cut now judges those ends on the further sets again after the
replacements (``--recheck-extra``, release 1.7's cut only, so that the earlier releases' cuts
and layouts stay as they are). The second form also replaces release 1.3's net that gates the
parser's error pulses (``eco13_unexpected_clear``)::

    eco_cone: 1082 more endpoints differ on 3 further pattern sets
    eco_cone: _033861_ replaces the layout's eco14_net__049198_ (5222 of 65536 values differ, 566 endpoints behind it)
    eco_cone: _066637_ replaces the layout's eco13_unexpected_clear (8371 of 65536 values differ, 6 endpoints behind it)
    eco_cone: 572 endpoints differ from the layout, 5 after 2 replaced nets
    eco: plan 34 cells added in cones, 0 spares added, 13 removed, 6 spares returned, 1 revision bits moved, 1 new flops, 131 nets changed

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added, new cones
     - 34, with the one flop
   * - added, isolation buffers
     - 41
   * - added, repair
     - one slew buffer; 10 of the new cells resized by the setup repair
   * - removed
     - 13 cells of the old cones, among them ``spare_20_mux2``, which release 1.3 had wired
   * - spares returned to their ties in place
     - 6 of groups 14 and 23, which release 1.3 had wired
   * - revision
     - bit 0 to its tie-high cell (ID 0x5C3E0007)
   * - moved, resized
     - none of release 1.6's cells
   * - nets (stage record)
     - 131 with changed connections; 132 routed again in the first round and 37 in the second
   * - router violations
     - 0

The stage's own timing of the core clock reads -345.2 ps after the first routing and +6.4 ps
after the setup repair, which resized ten new cells, on release 1.1's ``scoreboard.late_seen``
(run 28: +6.5 ps). The spares of every kind still lie within 25 um of every point of the rows
(24.0 um worst). Our gate, a session per corner on the extracted layout, reads +18.2 ps setup
and +10.06 ps hold.

Timing of the changed ends
--------------------------

``make eco17_paths``, our timer on the extracted layouts, each corner in its own session. Worst
slack in ps, before on release 1.6's layout and after on release 1.7's.

.. list-table::
   :header-rows: 1

   * - ends
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - ``u_engine.operation_control.error``
     - +50.2
     - +52.0
     - +77.0
     - +77.9
   * - ``u_engine.operation_control.error_cause[5]``
     - +71.7
     - +38.2
     - +40.3
     - +65.2
   * - ``u_engine.parser.err_crc``, ``err_lane``, ``err_truncated``
     - +82.7
     - +41.4
     - +103.4
     - +53.0
   * - ``eco14_net__049198_``'s loads (the grant table's decision stage)
     - +23.5
     - +20.6
     - +30.7
     - +30.7
   * - ``eco13_unexpected_clear``'s loads
     - +93.0
     - +41.4
     - +35.7
     - +35.9
   * - the new flop
     - -
     - +149.2
     - -
     - +47.2

Sign-off
--------

``.ci/run`` in a fresh clone at commit cf6935f, with an empty build folder and HOME, passed in 83
minutes (4,995 s), and CI found releases 1.1 to 1.6 equal to their recorded digests. Its first
17 minutes ran beside the working checkout's hand-off views, path timing and picture of the same
layout. ``make signoff_eco17 SIGNOFF_FLAGS=--record`` then ran in the same clone;
``31_signoff_report.txt`` holds its check lines::

    ERROR equiv        5 of 6 items passed, 688 s
    equiv: error registers: 3 of 25762 registers' next states are undecided:
        u_engine.parser.frame_crc.slice_reg[105], u_engine.parser.frame_crc.slice_reg[118],
        u_engine.parser.frame_crc.slice_reg[123]
    PASS  frozen       6 of 6 items passed, 862 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL sucrose_cxe-eco17 (not signed off): 28 passed; failed: equiv; not applicable:
        antenna, rebuilt, levels, faults, record

The three registers are slices of the parser's CRC accumulator, whose logic release 1.7 does
not change, as were release 1.6's two and release 1.5's one. Sign-off's equivalence alone, run
again on the same layout in the working checkout, left the same three undecided; on the first
form's layout it had decided every register (6 of 6 in 154 s). ``make eco17_equiv`` proves the whole routed netlist equal
to the patched RTL (exit 0 in 45 s in the clone's CI), so the item stands in ``tb/pending`` as a
fault of the command. The whole sign-off was not run again with that row before the hand-over.
Every other check passed. The run took 5,242 s with our own checks before it, where run 30 took
1,811 s for the sign-off alone: the exceptions check, two single-threaded timing sessions, ran
4,383 s. Sign-off counted 64.2 s of bench simulation, over its 40 s note, on a machine that ran
every check slower than in run 30.

.. list-table::
   :header-rows: 1

   * - figure
     - run 31
   * - setup, hold (worst of both modes and every corner)
     - +14.9 ps, +9.4 ps
   * - power, IR drop
     - 190.5 mW, 0.92% (6.4 mV)
   * - cells added, removed, moved, resized; nets rerouted
     - 77, 14, 0, 0; 278 (goals 77, 14, 0, 0, 433)
   * - coverage, mutants (all, control)
     - 99.66% and 99.17%; 96.7% and 100%
   * - bench simulation (sign-off's count)
     - 64.2 s
   * - DRC windows over the changed nets (``make eco17_drc_windows``)
     - 80 of the 132 changed nets with wiring, 3,850 of 8,710 wiring points

What was not checked
--------------------

- The review of the first form was made by simulation on the RTL alone. It did not simulate a
  conflict in the first cycle of a wipe, a conflict at a rank idle since a reset in the clear's
  cycle, an hclk reset in the window, or a bad-CRC grant in the window, and the second form was
  not reviewed again.
- The bench reaches the START's own two-cycle wait only by timing (see the README's open items).
- A duplicate grant in the window after a conflict is still counted, and an operation with
  CHUNKS 0 whose START meets a conflict stops rather than finishing; neither has a case.
