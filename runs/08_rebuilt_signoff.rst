Run 8: the same layout rebuilt, our own checks, and a second passing sign-off
============================================================================

The flow of commit 508ff63 (the same as run 7's) rebuilt from an empty build folder in a new
checkout, in 14 minutes at 8 threads from synthesis to GDS. The final stage gave run 7's flow
figures again: core slack +5.0 ps extracted (+2.9 ps after the ECO stage), worst hold
+11.38 ps, 0 router violations, 104,727 cells. On that layout we ran our own checks, the equivalence
proof, the layout check, the early sign-off and the hand-off views, and then the whole sign-off
without ``--record`` at commit 8bb336b. It ended SIGNOFF PASS, 29 passed, in 56 minutes (other
runs shared the machine). Its record check found every recorded figure of run 7 again, and
``runs/08_signoff_report.txt`` holds the check lines.

::

    PASS  ir           2 of 2 items passed, 1600 s
    PASS  mutants      2 of 2 items passed, 1754 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sucrose_cxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - run 4
     - run 8
     - limit
   * - core tree skew and insertion
     - 61.1 ps, 421.7 ps
     - 52.1 ps, 360.0 ps
     - 60 ps, 380 ps
   * - lane trees skew and insertion
     - at most 6.9 ps, 182.8 ps
     - at most 5.8 ps, 152.7 ps
     - 60 ps, 380 ps
   * - Gray buses, bit-to-bit spread
     - 28.0 ps
     - 57.6 ps (lane 2 write pointer)
     - under 120 ps
   * - Gray buses, launch to first synchronizer
     - 139.8 ps
     - 180.7 ps (lane 2 write pointer, bit 5)
     - under 600 ps
   * - SLVT share
     - 12.7%
     - 16.68% (17,464 of 104,727 cells)
     - at most 32%
   * - utilization by the plan's definition
     - 78.6%
     - 69.25% (sign-off's own figure 81.79%)
     - at least 66%
   * - scan shift, all 32 chains
     - not recorded
     - 25,439 flops, longest chain 860, 0 bad bits
     - 0
   * - four-state reset, control outputs
     - not recorded
     - none unknown after reset
     - none
   * - equivalence of the routed netlist to the RTL
     - not run
     - proved, exit 0 in 30 s
     -

The core tree now meets both limits, so its two rows leave ``signoff/pending``. Its buffers
and clock gates have been SLVT cells since run 6, which also raised the SLVT share. The worst
Gray-bus spread doubled, but stays under half its limit.

Sign-off figures
----------------

- Static IR drop 1.28% on VDD (8.94 mV, at lane 3's register file) and 1.23% on VSS, fed at
  the block's 29 M9 pin shapes a rail.
- Power 284.3 mW at TT on the workload run.
- Coverage 99.63% of lines (1,614 of 1,620) and 99.09% of branches (651 of 657). Mutants
  93.3% of all (28 of 30) and 100% of control (20 of 20). The two survivors are the known ones
  (``ready_select`` order, a synchronizer's second stage).
- 3,925 hold cells in the layout, 619 of them on nets that drive SRAM pins (counted from the
  DEF).

What sign-off's notes leave out
-------------------------------

- DRC ran the kit's deck on 103 of the die's 512 windows, as sign-off samples it. The SRAMs
  are black boxes in DRC and LVS, and ASAP7 has no LVS deck, so LVS traced the metal to the
  cells' pins and extracted no device.
- Paths through the SRAMs, their power and so the IR drop are estimates, because the SRAMs'
  views are typical only.
- Sign-off's RTL-to-netlist comparison rested 273 of 80,540 compare points (the framer's CRC
  slice registers) on 20,000 random cycles. Our own equivalence proof of the routed netlist
  covers them fully.
- The shift-mode hold exceptions between domains are proved by the layout check's
  ``shift_exceptions`` item: all 258 captures are D pins that ``scan_en`` deselects or flops
  outside the chains.
