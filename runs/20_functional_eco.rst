Run 20: release 1.4, a functional ECO on the layout of release 1.3
==================================================================

Release 1.4 fixes the faults that release 1.3's spares could not take (review findings M1, M2
and M5), two more found in reading its RTL, and two that release 1.4's own review found (N1, N2),
on the routed layout of release 1.3 (*Sucrose-CXE specification*, section Release 1.4 ECO).
``make signoff_eco14 SIGNOFF_FLAGS=--record`` in a fresh clone at commit 4e27cb9 with an empty
build folder rebuilt releases 1.1 to 1.3, applied the patches in ``eco/``, ran the ECO stage
(``eco/functional.tcl``), fill and the final stage, our own checks and the whole sign-off of
``signoff/sucrose_cxe_eco14.toml``. It ran alone on the machine, from 07:48 to 09:16.

It ended **SIGNOFF FAIL**: 26 checks passed, and grid, ir and electrical failed
(``runs/20_signoff_report.txt``). Both causes are in the ECO stage and are fixed at the commit
that records this run; release 1.4 is not signed off.

- ``grid``: 178,828 supply pins on no net, the fill's and the ECO's new cells'. Release 1.3's
  database is read from its DEF, which carries no global connection rules, so the stage's
  ``global_connect`` and the fill stage's tied nothing. ``ir`` could not run on that grid. The
  stage now gives the rules again before it starts.
- ``electrical``: ``ahb_hwdata[0]`` and ``[1]`` reached logic with no buffer. The new
  ``irq_status`` cones read them, and the stage took an input port's net itself unless its one
  load was a BUF; these ports' input buffers are hold cells (HB2xp67). The stage now takes a
  BUF or HB input buffer's output.

Our own checks on the same layout passed: layout check (with the ten unscanned flops listed),
spare coverage of every kind, revision ties (and their failure on release 1.3's layout), scan
shift through all 32 chains, four-state and round latency, the trees and Gray buses, the router
(0 violations) and the flow's timing at SS and FF. The release digests of releases 1.1 to 1.3
were not compared in this clone; the CI rehearsal's rebuild at bdcd741 equals the working
checkout's (``runs/release_digests.tsv``).

The patch
---------

``scripts/eco_endpoints.py`` and ``scripts/eco_cone.py`` compare the patched RTL's synthesis with
release 1.3's routed netlist by the values of every net on 65,536 random patterns, with
registers paired by name. Of the 2,184 register inputs and ports whose values differ, one net
explains 2,178: the grant table's conflict term, ``_079717_`` in the layout, which the patched
netlist computes as one new gate over nets that the layout already has. The stage drives that
net from the new cone and removes its old driver. The six ends left (``irq_status[1:0]``, the
parser's ``state[1:0]``, ``scoreboard.waiting``, ``deskew.lane_event``) and the ten new flops
get cones that reuse every layout net of equal value or complement, 159 cells in all. A net of
release 1.3 that keeps old loads and gains new ones feeds them through a buffer beside its
driver (131). The random patterns can miss a rare difference, so the equivalence proof judges
the result.

The first form of review finding N1's fix (conflicts masked while no operation runs, NOT
``running``) spread the change over the grant table's row logic: 58 replaced nets, 614 ends with
cones of their own, 1,153 new cells, and setup missed by 31.8 ps at the stage's own timing. The
release drives the mask from ``stop`` OR NOT ``busy``, which leaves the one or two cycles between
a START at a finished rank and its clear open, as the specification and interface say.

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added, new cones
     - 159: 10 flops (DFFHQNx1), 35 INVx2 for complements of layout nets, and 114 gates
   * - added, isolation buffers
     - 131 BUFx2
   * - added, spares
     - 584 in 73 groups: TIELOx1, INVx3, BUFx4f, NAND2x1p5, NOR2x1p5, AOI22x1, OAI22x1,
       DFFHQNx2, one group beside each group of release 1.2 and 11 among the registers of the
       scoreboard (4), grant table (4) and parser (3)
   * - removed
     - 27 cells of the old cones; 12 spares that release 1.3 wired went back to their ties
   * - revision
     - bits 0 and 1 to their tie-low cells, bit 2 to its tie-high (ID 0x5C3E0004)
   * - moved, resized
     - none of release 1.3's cells
   * - nets (stage record)
     - 186 with changed connections, 367 new, 41 removed; 553 routed again in the first round
       and 24 in the second
   * - sign-off's counts (goals from the plan line)
     - 877 added (max 877), 30 removed (max 30), 0 moved, 0 resized, 814 nets rerouted
       (max 1,135)

The new flops are clocked from the leaf net of the nearest flop of their own tree and stay out of
the scan chains (``eco/unscanned_1_4.txt``); the frozen clock tree lists them as exceptions.

Timing of the changed ends
--------------------------

``make eco14_paths``, our timer on the extracted layouts, each corner in its own session:

.. list-table::
   :header-rows: 1

   * - ends
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - behind the replaced conflict net (grant table entries, last_commit, CNT_UNEXP, cause 5)
     - +73.9 ps
     - +32.9 ps
     - +30.7 ps
     - +30.7 ps
   * - ``scoreboard.waiting``
     - +73.3
     - +52.6
     - +89.8
     - +91.2
   * - ``parser.state[1]``, ``[0]``
     - +133.7, +142.8
     - +33.8, +63.8
     - +51.3, +36.9
     - +63.7, +62.8
   * - ``deskew.lane_event``
     - +245.0
     - +131.2
     - +70.2
     - +89.5
   * - ``irq_status[1]``, ``[0]`` (hclk)
     - +983.8, +974.0
     - +1,059.3, +1,062.5
     - +31.6, +37.7
     - +13.2, +13.0
   * - the ten new flops
     - absent
     - +337.2
     - absent
     - +34.9

Before and after
----------------

Sign-off figures of run 20 against release 1.3's run 18:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 18)
     - release 1.4 (run 20)
   * - setup, hold (worst of both modes and every corner)
     - +15.0 ps, +9.4 ps
     - +15.2 ps, +9.4 ps
   * - power at the workload (goal at most 205 mW)
     - 190.0 mW
     - 190.0 mW
   * - static IR drop
     - 0.92%, 0.89%
     - not measured (grid failed)
   * - utilization, SLVT share (our scripts)
     - 69.18%, 16.51%
     - 69.61%, 16.39%
   * - cell area (sign-off)
     - 15,903 um2
     - 16,002 um2
   * - synthesized cells
     - 82,984
     - 83,587
   * - core tree skew, insertion
     - 44.3 ps, 345.8 ps
     - 44.0 ps, 345.8 ps
   * - lane trees skew, insertion
     - at most 6.1 ps, 144.9 ps
     - at most 6.1 ps, 144.9 ps
   * - Gray buses spread, delay
     - 22.6 ps, 146.3 ps
     - 22.7 ps, 146.3 ps
   * - hold cells
     - 1,213 ``hold*`` cells
     - the same, and one HB1xp67 of the new cones
   * - bench, coverage
     - 206.1 Gb/s, 22.7 cycles; 99.64%, 99.11%
     - 206.1 Gb/s, 22.7 cycles; 99.65%, 99.13%
   * - mutants (all, control)
     - 96.7%, 95%
     - 96.7%, 100%
   * - equivalence of the ECO netlist to its RTL
     - exit 0
     - exit 0 in 22 s (``make eco14_equiv``)
   * - ID
     - 0x5C3E0003
     - 0x5C3E0004

Release 1.3's routed netlist against release 1.4's RTL fails (``make eco14_difference``, exit
1) at ``ahb_hrdata[0]``, a revision bit; the tool reports the first difference alone, and the
stage's net record (``build/eco14/flow/1_patch.nets.tsv``) lists every connection that changed.
The 16 targeted mutants of release 1.4's new terms are all killed (``make eco14_mutants_new``),
and release 1.3's surviving sign-off mutant (``!col_mixed`` held at 1) is equivalent by an
induction proof (``make formal_col_mixed``, which fails on a deskew stage that marks full start
columns mixed).

Not run or not met
------------------

- Run 21, the whole sign-off of the fixed stage's layout in the working checkout at commit
  aae571a, ended SIGNOFF PASS, 29 passed (``runs/21_signoff_report.txt``): setup +14.9 ps,
  hold +9.4 ps, power 190.0 mW, IR drop 0.92%, 879 cells added, 30 removed, 827 nets rerouted.
  It was not run from a clean checkout, so release 1.4 is not released.
- The hand-off views of release 1.4 were not written or read back.
- How much of the changed wiring lies in sign-off's DRC windows was not measured.
- Four separate terms of ``grant_waiting`` survive their mutants, because the timeout's window
  hides a grant that waits a few cycles; they have no bench case.
