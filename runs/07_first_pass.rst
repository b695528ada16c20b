Run 7: first passing whole sign-off
===================================

The whole sign-off, with ``--record``, on the layout of commit 6103d17: the frozen RTL of
commit f6d9900 on the frozen outline (core 311.04 x 155.52 um), with the SLVT core tree, hold
repaired in both modes, and the ECO stage (run 6). It ended SIGNOFF PASS after about
31 minutes. ``runs/07_signoff_report.txt`` holds every check line, and ``runs/signoff.csv``
the recorded figures.

::

    PASS  slack        42 of 42 items passed, 348 s
    PASS  clocks       25 of 25 items passed, 1850 s
    PASS  electrical   13 of 13 items passed, 332 s
    PASS  ir           2 of 2 items passed, 955 s
    N/A   antenna      the kit has no antenna rules
    SIGNOFF PASS sucrose_cxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
          faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 7
   * - setup slack, worst of every mode and corner
     - -219.1 ps
     - +5.4 ps
   * - hold slack, worst of every mode and corner
     - -138.9 ps (shift)
     - +11.0 ps
   * - synthesized cells
     - 81,161
     - 83,233
   * - standard-cell area
     - 15,606 um2
     - 15,921 um2
   * - die
     - 306.72 x 155.52 um
     - 315.36 x 159.84 um (50,407 um2)
   * - power, sign-off's activity
     - 283.1 mW
     - 284.3 mW
   * - wire length
     - not recorded
     - 1.153 m
   * - bench ``tx_gbps``, ``round_latency_cycles``
     - 206.1, 22.6
     - 206.1, 22.7

The flow's own figures on the same layout were a core slack of +5.0 ps (extracted), a worst
hold of +11.38 ps, 0 router violations after routing and after the ECO stage, and 69.25%
utilization by the plan's definition (15,920.5 um2 of standard cells in 104,727 cells).
The tree builder's own estimate for the core tree was 25.6 ps of skew and 297 to 323 ps of
insertion.

Not run
-------

Our own checks (tree skew and insertion, Gray buses, SLVT share, scan shift, four-state
reset) and the equivalence proof did not run on this layout in this run. They ran on the same
layout rebuilt in a new checkout (run 8).
