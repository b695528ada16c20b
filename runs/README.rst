Runs
====

One row a run that decided something. Slack is the worst at SS unless marked; hold is the worst
of any mode and corner. Area is the standard-cell area without fill and taps, as sign-off
counts it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 1 trial synthesis (:doc:`01_trial_synthesis`)
     - synthesis
     - -218 ps (ideal clocks)
     - 
     - 
     - 
     - 
     - 11,365 um2
   * - 2 first layout (:doc:`02_first_layout`)
     - detailed route
     - -231 ps
     - -82.7 ns
     - -4 ps
     - 0
     - 2 router
     - 16,141 um2 (movable)
   * - 3 first sign-off (:doc:`03_first_signoff`)
     - GDS, sign-off
     - -128.8 ps
     - -0.71 ns
     - -531 ps (shift); +3.2 ps in func
     - 0
     - 0
     - 15,769 um2
   * - 4 second sign-off (:doc:`04_second_signoff`)
     - GDS, sign-off
     - -219.1 ps
     - -3.10 ns
     - -139 ps (shift); +6.8 ps in func
     - 0
     - 0
     - 15,606 um2

   * - 5 CI rehearsal from a clean clone (commit 2ee11ab)
     - GDS, the flow's own timing
     - -239.8 ps
     - -8.42 ns
     - -3.7 ps (func, flow estimate)
     - 0
     - 0 router
     - 15,525 um2 (routed, 76.3% by the plan's definition)
   * - 6 host ports, RTL freeze, outline (:doc:`06_rtl_freeze`)
     - GDS, slack and electrical sign-off
     - -46.9 ps, then +4.9 ps (flow) after the ECO stage
     - not recorded
     - +1.0 ps (FF, flow)
     - 0
     - 0 router
     - 15,779 um2 (64.82% on the 315.36 x 157.68 um core)
   * - 7 first passing sign-off (:doc:`07_first_pass`)
     - GDS, whole sign-off, SIGNOFF PASS
     - +5.4 ps
     - 0
     - +11.0 ps
     - 0
     - 0
     - 15,921 um2 (69.25% on the frozen 311.04 x 155.52 um core)
   * - 8 run 7's flow rebuilt, own checks (:doc:`08_rebuilt_signoff`)
     - GDS, whole sign-off, SIGNOFF PASS
     - +5.4 ps
     - 0
     - +11.0 ps
     - 0
     - 0
     - 15,921 um2 (69.25%)
   * - 9 full-buffer case and unit bench (:doc:`09_final_signoff`)
     - GDS, whole sign-off, SIGNOFF PASS
     - +5.4 ps
     - 0
     - +11.0 ps
     - 0
     - 0
     - 15,921 um2 (69.25%)
   * - 10 hold repair at its cause, gate timed like sign-off (:doc:`10_hold_repair`)
     - GDS, whole sign-off, SIGNOFF PASS
     - +13.9 ps
     - 0
     - +7.9 ps (shift, FF)
     - 0
     - 0
     - 15,678 um2 (68.20%)
   * - 12 release 1.0, clean checkout (:doc:`12_release`)
     - GDS, whole sign-off, SIGNOFF PASS
     - +13.9 ps
     - 0
     - +7.9 ps (shift, FF)
     - 0
     - 0
     - 15,678 um2 (68.20%)
   * - 13 a clock gate on every SRAM clock pin, 190.0 mW (:doc:`13_sram_clock_gates`)
     - GDS, whole sign-off, SIGNOFF PASS
     - +15.2 ps
     - 0
     - +9.4 ps (func and shift, FF)
     - 0
     - 0
     - 15,818 um2 (68.81%)
   * - 14 release 1.1, clean checkout (:doc:`14_release`)
     - GDS, whole sign-off, SIGNOFF PASS
     - +15.2 ps
     - 0
     - +9.4 ps (func and shift, FF)
     - 0
     - 0
     - 15,818 um2 (68.81%)
   * - 16 release 1.2, a functional ECO on run 13's layout, clean checkout
       (:doc:`16_functional_eco`)
     - ECO to GDS, whole sign-off, SIGNOFF PASS
     - +15.5 ps
     - 0
     - +9.4 ps (func and shift, FF)
     - 0
     - 0
     - 15,903 um2 (69.18%)
   * - 18 release 1.3, a metal-only ECO on run 16's layout, clean checkout
       (:doc:`18_metal_eco`)
     - metal-only ECO to GDS, whole sign-off, SIGNOFF PASS (third attempt; the second failed
       on a time-out of ``rtl`` under load)
     - +15.0 ps
     - 0
     - +9.4 ps (func and shift, FF)
     - 0
     - 0
     - 15,903 um2 (69.18%)

   * - 20 release 1.4, a functional ECO on run 18's layout, clean checkout
       (:doc:`20_functional_eco`)
     - functional ECO to GDS, whole sign-off, SIGNOFF FAIL (grid, ir, electrical)
     - +15.2 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 16,002 um2 (69.61%)
   * - 21 release 1.4 with the ECO stage fixed, working checkout (:doc:`20_functional_eco`)
     - functional ECO to GDS, whole sign-off, SIGNOFF PASS
     - +14.9 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 16,002 um2
   * - 22 release 1.4 with the early-grant and sync-header fixes, clean checkout
       (:doc:`22_functional_eco`)
     - functional ECO to GDS, whole sign-off, SIGNOFF FAIL (design: fifteen bench runs)
     - +15.2 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 16,031 um2 (69.73%)
   * - 23 the same with the bench in twelve runs, clean checkout (:doc:`22_functional_eco`)
     - the same, SIGNOFF PASS
     - +15.2 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 16,031 um2 (69.73%)
   * - 25 release 1.5, early grants judged on their own fields, clean checkout
       (:doc:`25_functional_eco`)
     - functional ECO to GDS, whole sign-off, SIGNOFF FAIL (equiv: one register undecided, a
       fault of the command; goals: 1,950 nets rerouted, goal 1,224)
     - +15.2 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 16,048 um2 (69.81%)
   * - 27 the same sign-off with run 25's two items in ``tb/pending``, same clone
       (:doc:`25_functional_eco`)
     - whole sign-off, SIGNOFF OPEN (equiv, goals)
     - +15.2 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 16,048 um2 (69.81%)
   * - 28 release 1.6, the grant table keeps the latest operation's early grants, clean
       checkout (:doc:`28_functional_eco`)
     - functional ECO to GDS, whole sign-off, SIGNOFF FAIL (equiv: two registers undecided, a
       fault of the command)
     - +15.4 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 16,066 um2 (69.89%)
   * - 30 the same sign-off with run 28's item in ``tb/pending``, working checkout
       (:doc:`28_functional_eco`)
     - whole sign-off, SIGNOFF OPEN (equiv)
     - +15.4 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 16,066 um2 (69.89%)
   * - 31 release 1.7, a grant conflict while a START waits stops the operation, clean checkout
       (:doc:`31_functional_eco`)
     - functional ECO to GDS, whole sign-off, SIGNOFF FAIL (equiv: three registers undecided, a
       fault of the command)
     - +14.9 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 16,071 um2 (69.91%)

Run 11 (:doc:`11_view_readback`) built no layout: it read the hand-off views of runs 8 and 10
back with the tools that would use them. Run 15 (:doc:`15_view_readback`) read those of run 13, the
release 1.1 layout, the same way, and run 17 (:doc:`17_view_readback`) those of run 16's ECO
layout, release 1.2, run 19 (:doc:`19_view_readback`) those of run 18's layout, release 1.3,
run 24 (:doc:`24_view_readback`) those of run 23's layout, release 1.4, run 26
(:doc:`26_view_readback`) those of run 25's layout, release 1.5, run 29
(:doc:`29_view_readback`) those of run 28's layout, release 1.6, and run 32
(:doc:`32_view_readback`) those of run 31's layout, release 1.7.

Run 13's figures are in ``signoff.csv``, written by sign-off's ``--record`` (runs 10 and 7 before
it), and its routed picture is ``13_routed_layout.png``. Run 16's stand in the same file under
``sucrose_cxe-eco``, and its routed picture is ``16_routed_layout.png``; run 18's is ``18_routed_layout.png`` and run 23's ``23_routed_layout.png``. Runs 22 and 23 stand
under ``sucrose_cxe-eco14``, run 23's figures last, run 25 under ``sucrose_cxe-eco15``, whose
routed picture is ``25_routed_layout.png``, run 28 under ``sucrose_cxe-eco16``, whose routed
picture is ``28_routed_layout.png``, and run 31 under ``sucrose_cxe-eco17``, whose routed picture is
``31_routed_layout.png``. Run 7's pictures are
``07_placed_layout.png`` (after global route, supply grid hidden), ``07_routed_layout.png`` and
the global-route congestion map ``07_congestion.png``, reduced copies of what ``make picture``
draws (``make small_pictures``). Run 8 is the same flow rebuilt
in a new checkout, and its sign-off found every recorded figure again.

Run 5 is ``.ci/run`` in a fresh clone with an empty HOME: 15 minutes for the bench, mutants,
the flow to GDS, the layout gate, the picture, the early sign-off, the layout check and
equivalence (exit 0 in 21 s). Its slack comes from the flow's own extraction, not from
sign-off, and no whole sign-off has run on it.

Synthesis at the timing fixes (commit 7870601) gave +77.7 ps worst core slack with ideal clocks
and no wires, 80,947 cells and 25,125 registers; that run is described in commit 7870601's
message and in run 3.
