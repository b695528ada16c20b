Run 9: whole sign-off with the full-buffer case
===============================================

The whole sign-off at commit 0aa9ad4, on the same routed layout as runs 7 and 8, after the
bench gained the full-buffer case in ``errors_link`` and the ready-select gained its unit bench.
It ended SIGNOFF PASS, 29 passed, in 40 minutes, and its record check found every recorded
figure of run 7 again. ``runs/09_signoff_report.txt`` holds the check lines.

::

    PASS  mutants      2 of 2 items passed, 1534 s
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS sucrose_cxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - mutants, all
     - 93.3% (28 of 30)
     - 96.7% (29 of 30)
   * - mutants, control
     - 100% (20 of 20)
     - 100% (20 of 20)
   * - coverage, lines and branches
     - 99.63%, 99.09%
     - 99.63%, 99.09%
   * - setup, hold, IR drop, power
     - +5.4 ps, +11.0 ps, 1.28%, 284.3 mW
     - unchanged

The one survivor left changes only the order of result chunks on the host write channel,
which the interface leaves free. The ready-select's unit bench, outside sign-off, rejects it.
Sign-off noted that the twelve bench runs took 41 s in all, against a 40 s budget that slows
gatesim and mutants when exceeded; the runs shared the machine with sign-off's other checks.
