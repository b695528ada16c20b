Run 14: release 1.1 from a clean checkout
=========================================

``make signoff`` in a fresh clone at commit ba9cfb2, with an empty build folder, built the
block from synthesis to GDS, ran our own checks and then the whole sign-off. It ended SIGNOFF
PASS, 29 passed, in 95 minutes of wall time from 07:47, and the record check found all 17 of
run 13's recorded figures. The synthesized netlist and the final DEF are byte for byte run 13's.
The commits after ba9cfb2 up to the release change documents, records, pictures and the tools'
notes only, so the release commit's design, constraints and flow are the ones that ran.
``runs/14_release_report.txt`` holds the check lines.

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sucrose_cxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - power at the workload, goal at most 205 mW
     - 190.0 mW
     - 190.0 mW
   * - setup, hold
     - +15.2 ps, +9.4 ps
     - +15.2 ps, +9.4 ps
   * - IR drop (VDD)
     - 0.92%
     - 0.92%
   * - coverage, mutants
     - 99.64% and 99.11%, 96.7% and 100%
     - the same
   * - utilization, SLVT share
     - 68.81%, 16.64%
     - 68.81%, 16.64%
   * - core tree skew and insertion
     - 44.3 ps, 345.8 ps
     - 44.3 ps, 345.8 ps
   * - Gray buses, spread and delay
     - 22.6 ps, 146.3 ps
     - 22.6 ps, 146.3 ps
   * - scan shift, four-state check
     - 25,439 flops, 0 bad bits; none unknown
     - the same

The bench's twelve runs took 46 s, against sign-off's 40 s budget, which sign-off notes and
passes. The machine was shared with the CI rehearsal below.

CI rehearsal
------------

``.ci/run`` in another fresh clone, at commit e1494f5 (the design of ba9cfb2 with documents
and pictures after it), with an empty HOME and an empty build folder, ran ``make -k ci`` in 44
minutes and passed every step: lock, design, bench and coverage (the runs took 44 s), mutants,
both unit benches with every bad copy rejected, the flow to GDS with no router violation, the
layout gate, the pictures, the early sign-off, the layout check (the bad floorplan case
rejected, the new SRAM gate rules among its failures) and equivalence (exit 0 in 38 s).

What was not checked: the hand-off views were built from the run 13 layout (``make handoff``),
which is the same layout, and were not read back with the open tools.
