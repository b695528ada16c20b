Run 12: release 1.0 from a clean checkout
=========================================

``make signoff`` in a fresh clone at commit a4a109c, with an empty build folder, built the
block from synthesis to GDS, ran our own checks and then the whole sign-off. It ended SIGNOFF
PASS, 29 passed, in 91 minutes of wall time from 02:56, and the record check found every
figure that run 10 recorded. The final DEF is byte for byte run 10's. The commits after a4a109c
up to the release change documents, records and report scripts only, so the release commit's
design, constraints and flow are the ones that ran. ``runs/12_release_report.txt`` holds the
check lines.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sucrose_cxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 12
   * - setup, hold
     - +13.9 ps, +7.9 ps
     - +13.9 ps, +7.9 ps
   * - power, IR drop (VDD)
     - 284.0 mW, 1.28%
     - 284.0 mW, 1.28%
   * - coverage, mutants
     - 99.64% and 99.11%, 96.7% and 100%
     - the same
   * - utilization, SLVT share
     - 68.20%, 17.42%
     - 68.20%, 17.42%
   * - core tree skew and insertion
     - 49.3 ps, 342.7 ps
     - 49.3 ps, 342.7 ps
   * - Gray buses, spread and delay
     - 52.3 ps, 174.1 ps
     - 52.3 ps, 174.1 ps
   * - scan shift, four-state reset
     - 25,439 flops and 0 bad bits, none unknown
     - the same

Sign-off noted that the twelve bench runs took 48 s in all, against its 40 s budget: here they
ran beside sign-off's other checks and a random-start simulation of our own. Run 10, on a
quieter machine, passed without the note. The bench time stays an open item.

The hand-off views, the layout gate and the equivalence proof were not run in the release
checkout. They ran on run 10's build, whose final layout is the same file (the reading of the
views back is run 11).
