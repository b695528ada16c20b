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
