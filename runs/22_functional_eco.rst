Run 22: release 1.4 with the early-grant and sync-header fixes
==============================================================

Two receive-side faults were found in release 1.4's RTL after run 21 had signed it off in the
working checkout, and release 1.4 was not yet released (*Sucrose-CXE specification*, section
Release 1.4 ECO):

- A grant of the next operation that reached a rank running no operation was judged against the
  last START's configuration, or against rank 0 and id 0 after a reset, and dropped whenever the
  next operation took another RANK, or, after a reset, an OP_ID of 0 or of 128 and above. The
  chunks whose grants came early never finished.
- The lane front end took a Clause 49 data header (first bit on the wire 0) as a control header,
  so lanes from a Clause 49 transmitter locked but never aligned.

Both fixes go into release 1.4's functional ECO on release 1.3's layout, and the block is laid
out once, by the same stage as run 21. The bench gains seven cases. Each of the six for the
early grants fails on the release 1.4 RTL of run 21 (for example ``early grants at power-up:
grants before the start: counters moved by CRC 0, unexpected 6, stale 0, lane 0; expected 0, 0,
0, 0`` and ``operation 26 did not finish: 0 of 6 chunks retired``), and ``clause49_lanes`` fails
there with ``STATUS reads 000000f0, expected 000000f8``. All twelve bench runs pass on the fixed RTL.

The ECO stage's trials
----------------------

The stage was run four times on the working checkout before the form below was kept. Each
figure is the stage's own timing of its final layout at SS, not sign-off's.

.. list-table::
   :header-rows: 1

   * - form of the fix
     - cone cells
     - core setup, worst and total
     - what limited it
   * - the parser's compare fed the next configuration through a select at its inputs; the grant
       table aged its entries against the next id
     - 557 (37 replaced nets, 191 cells removed, 415 isolation buffers)
     - -108.8 ps, -172.6 ns
     - the select and a new subtractor in front of the entry write enables of all 384 entries,
       rebuilt cell by cell from the patched netlist
   * - the same parser form; the grant table's scrub requests held while no operation runs
     - 1,414 (623 ends left after 70 replaced nets, 773 cells removed)
     - -138.9 ps, -140.4 ns
     - synthesis spread the request change over the entry update logic
   * - a second compare beside the running one, selected at the verdicts; the engine's id
       follows OP_CFG until the first start, so the scrub stays as it was
     - 377
     - -47.4 ps, -217.5 ps; -24.0 ps, -142.0 ps with the repair's area weight raised
     - the new compare and its select ahead of ``grant_first_match``, the data verdicts and the
       parser's frame state
   * - the second compare registered in four new flops and selected a cycle later into
       ``grant_second_*``; data frames keep their checks (the release)
     - 366
     - +9.1 ps, 0; hold +9.6 ps
     -

The first cone search took one replacement only where it set every end behind it right. The
grant table changes in two places, the conflict and the entry's age, whose cones overlap, so no
single replacement was exact and 2,124 of 2,420 ends kept cones of their own (3,540 cells). The
search now takes, with ``--partial``, a replacement that sets ends right and none wrong that
were right, and equivalence judges the result.

At its default weight of area against slack the stage's setup repair stopped 49 ps short on the
third form (its message: further steps gained less than they cost). The repair now takes a
higher weight from a hook (``tools/eco14_repair.tcl``).

Sign-off
--------

``make signoff_eco14 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, alone
on the machine:

- Run 22, at commit 6e6b4f7, from 22:25 to 23:25: **SIGNOFF FAIL**, 28 passed, with one item of
  the design check failed, ``bench/runs: 15 runs (at most 12)``
  (``runs/22_signoff_report.txt``). The new cases had been given runs of their own.
- Run 23, at commit acacc7d, in the same clone, from 23:26 to 00:26: **SIGNOFF PASS**, 29
  passed (``runs/23_signoff_report.txt``). The cases join existing runs, and nothing else
  changed; the ECO stage was not run again, since its inputs' content was the same. Its figures
  are in ``signoff.csv`` under ``sucrose_cxe-eco14``.

The clean clone's final DEF is byte for byte the working checkout's. ``make release_digests`` in
the clone found the DEF and GDS of releases 1.1 to 1.3 equal to ``release_digests.tsv``.

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added, new cones
     - 366, with 15 flops (DFFHQNx1)
   * - added, isolation buffers
     - 264 BUFx2
   * - added, setup repair
     - 60 buffers; 68 of the new cells resized
   * - added, spares
     - 584 in 73 groups, as in run 20
   * - removed
     - 74 cells of the old cones; 12 spares that release 1.3 wired went back to their ties
   * - revision
     - bits 0 and 1 to their tie-low cells, bit 2 to its tie-high (ID 0x5C3E0004)
   * - moved, resized
     - none of release 1.3's cells
   * - nets (stage record)
     - 366 with changed connections, 765 new, 86 removed; 1,071 routed again in the first
       round and 334 in the second
   * - sign-off's counts
     - 1,277 added (goal 1,277), 77 removed (goal 77), 0 moved, 0 resized, 1,663 nets rerouted
       (goal 2,207)

The ECO left two new nets without pins (``eco14_net__027759_`` and ``eco14_net__027763_``, the
new flops' clock nets of the patched netlist, whose flops were moved to leaf nets of the trees).
They carry no wiring and sign-off passed with them; the stage does not yet delete them.

Timing of the changed ends
--------------------------

``make eco14_paths``, our timer on the extracted layouts, each corner in its own session. Worst
slack in ps, before on release 1.3's layout and after on release 1.4's:

.. list-table::
   :header-rows: 1

   * - ends
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - behind the replaced conflict net (grant table entries, last_commit, CNT_UNEXP, cause 5)
     - +73.9
     - +21.2
     - +30.7
     - +30.7
   * - ``parser.grant_second_match``, ``grant_second_older``
     - +563.5, +538.7
     - +287.0, +303.6
     -
     -
   * - ``operation_control.op_id`` (worst bit)
     - +190.1
     - +73.9
     - +48.8
     - +63.0
   * - ``scoreboard.waiting``
     - +73.3
     - +107.9
     -
     -
   * - ``parser.state[1]``, ``[0]``
     - +133.7, +142.8
     - +100.3, +122.9
     -
     -
   * - ``cfg_cdc.cfg_req`` (hclk), ``cfg_start``
     - +921.2, +372.2
     - +2,058.6, +391.5
     - +34.9, +37.6
     - +60.9, +77.7
   * - the lanes' ``store_kind``, ``store_valid``, ``error_toggle`` (worst of four)
     - +497.9
     - +296.2
     -
     -
   * - the fifteen new flops
     - absent
     - +332.3
     - absent
     - +55.8

The whole table is in ``build/eco14/checks/paths``. The block's worst setup, +15.2 ps, is on the
host write port (``dma_wr_ready`` to ``host_write.dma_wr_data[105]``), release 1.1's logic.

DRC windows
-----------

``make eco14_drc_windows``: of the 1,129 changed nets that carry wiring, 662 have wiring in one
of sign-off's 103 sampled DRC windows, 19,032 of their 56,746 wiring points. The rest had the
router's check alone.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 18)
     - release 1.4 (run 23)
   * - setup, hold (worst of both modes and every corner)
     - +15.0 ps, +9.4 ps
     - +15.2 ps, +9.4 ps
   * - power at the workload (goal at most 205 mW)
     - 190.0 mW
     - 190.3 mW
   * - static IR drop, worse rail
     - 0.92%
     - 0.92% (6.4 mV)
   * - utilization, SLVT share (our scripts, run 22 on the same layout)
     - 69.18%, 16.51%
     - 69.73%, 16.46%
   * - cell area (sign-off)
     - 15,903 um2
     - 16,031 um2
   * - synthesized cells
     - 82,984
     - 83,588
   * - core tree skew, insertion
     - 44.3 ps, 345.8 ps
     - 44.2 ps, 345.8 ps
   * - lane trees skew, insertion
     - at most 6.1 ps, 144.9 ps
     - at most 6.2 ps, 145.1 ps
   * - Gray buses spread, delay
     - 22.6 ps, 146.3 ps
     - 22.6 ps, 146.3 ps
   * - bench, coverage
     - 206.1 Gb/s, 22.7 cycles; 99.64%, 99.11%
     - 206.1 Gb/s, 22.6 cycles; 99.65%, 99.14%
   * - mutants (all, control)
     - 96.7%, 95%
     - 96.7%, 95%; the 30 targeted mutants of release 1.4 all killed
   * - hold cells (DEF, instances named ``hold*``; cells of an HB master)
     - 1,213; 4,797
     - 1,213; 4,831 (the new cones and the setup repair bring 34)
   * - equivalence of the ECO netlist to its RTL
     - exit 0
     - exit 0 in 27 s (``make eco14_equiv``)
   * - ID
     - 0x5C3E0003
     - 0x5C3E0004

Not run or not met
------------------

- ``.ci/run`` alone at commit b38dce4 in a fresh clone passed in 60 minutes, 14 of them for
  release 1.4's stages, against the requirements' 30-minute aim (README).
- The ECO stage's trials ran in the working checkout, and their figures are the stage's own.
