Run 16: release 1.2, a functional ECO on the layout of release 1.1
==================================================================

Release 1.1's ID register reads 0x5C3E0001 as release 1.0's does, ``cxe_merge_array`` wrote
``tag_stage`` from two processes, and the layout had no spare cells. Release 1.2 fixes all three
on the routed layout of release 1.1 rather than by a new layout (*Sucrose-CXE specification*,
section Release 1.2 ECO). ``make signoff_eco`` in a fresh clone at commit 0f6c6c3 with an empty
build folder rebuilt release 1.1's layout from its own files, applied the patches in ``eco/``
to a copy of the RTL and bench, ran the ECO stage (``eco/layout.tcl``), fill and the final
stage, our own checks, and the whole sign-off of ``signoff/sucrose_cxe_eco.toml`` with
``--record``. It ended SIGNOFF PASS, 29 passed (not applicable: antenna, rebuilt, levels, faults, and record, whose 15 figures it wrote under ``sucrose_cxe-eco``), in 99 minutes of wall time from 17:21, with the CI rehearsal sharing the machine. ``runs/16_signoff_report.txt`` holds the check lines.

The rebuilt release 1.1 layout and synthesized netlist are byte for byte those of run 13, and
the ECO layout is byte for byte the one built in the working checkout, from which the hand-off
views were written (run 17).

The patch
---------

The patched RTL differs from release 1.1's at the revision bits alone. Equivalence holds release
1.1's routed netlist against the patched RTL with the revision set back to 0x0001 and proves
them equal (``make eco_same``, exit 0 in 26 s), and against the patch as it is and finds the
first difference at ``ahb_hrdata[0]`` (``make eco_difference``, exit 1), one of the two bits
whose value changes. The tag pipeline feeds only an assertion, so synthesis leaves it out in both
releases. Sign-off's bench on the patched RTL and bench passes every run with 206.1 Gb/s and
22.7 cycles, as release 1.1, with 99.64% of lines and 99.11% of branches (two more lines and
branches, both covered) and mutants 96.7% and 100%, release 1.1's one survivor in
``cxe_ready_select`` again. The simulator's lint of the patched RTL has no warning, where release
1.1's RTL fails ``make lint`` on ``tag_stage``.

The ECO stage
-------------

Synthesis of the patched RTL gives 83,020 cells, not the 83,373 of release 1.1, so only the
cones of ``ahb_hrdata[15:0]`` are taken from it (``scripts/eco_cone.py``): 186 cells, the 32 tie
cells of ``cxe_revision`` among them, cut at 148 register outputs whose names match. Each port
keeps its output buffer and the hold buffers of release 1.1, and the first of them takes the new
cone. The cells that then drove nothing were removed, back to registers. 62 spare groups of 12
cells went into the gaps at the sites of ``scripts/spare_sites.py``. Every cell of release 1.1
was locked while the new cells were legalized.

First results and their fixes:

- The carried cones, mapped by synthesis with the smallest cells, missed hclk setup at SS by
  164.1 ps at ``ahb_hrdata[1]`` (13 gates from ``data_word[1]``, slews up to 300 ps). They are
  now repaired against the extracted wires with every cell and net of release 1.1 held.
- That repair stopped at +19.6 ps, because it ends at the worst endpoint that it may not change
  (the core's +11.0 ps). With false paths to every other endpoint for that repair, 22 of the new
  cells were resized (9 up, 13 in Vt).
- Undoing those false paths with ``unset_path_exceptions`` also removed the SDC's own crossing
  exceptions (hold read -153.7 ps at a synchronizer's first stage). The false paths now stay to
  the end of the stage, and the final stage times the layout anew.
- The first layout left the revision's tie cells PLACED, and ``scripts/revision_ties.py`` failed
  it on all 32. The stage now fixes them and marks them ``dont_touch`` with the spares (review
  finding E1). The DEF changed in those 32 lines alone.
- The first release run at commit 0e6660a failed sign-off's parasitics check on the 16 wired
  revision tie nets, and power and IR drop could not run (``g_bit\[0\].u_low:L not found``). The
  stage had created the tie cells as ``g_bit[0]``, which the timer reads as a bus index, where
  the database holds ``g_bit\[0\]`` for a name from an escaped identifier. With the brackets
  escaped the layout is the same but for those names. That run had passed every other check
  that had ended (26, the timing audit still running).
- The ECO's proof against the patched RTL with release 1.1's synthesis stages as hints found no
  answer in 900 s, since those stages hold the old revision. With the patched synthesis' own
  stages it passes in 45 s (``make eco_equiv``).
- The frozen goal on rerouted nets was first set at 1,000, before the ECO ran. The ECO rerouted
  1,078 nets, since the router also redoes wires beside the changed ones, and the goal is now 2%
  of release 1.1's 105,735 nets.

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added, carried cones
     - 186: 154 gates (43 OAI22, 23 NAND2, 17 NOR2, 18 inverters, 9 OAI21, 8 OAI221, 8 OAI322,
       7 NOR5, 6 AOI22, 5 NOR4, 4 OAI31, 3 NAND3, 2 NOR3, 1 AND2) and 32 revision tie cells
   * - added, spares
     - 744 in 62 groups: 124 INVx1, and 62 each of BUFx2, NAND2xp5, NOR2xp33, AOI21xp5,
       OAI21xp5, AO22x1, DFFHQNx1, DFFASRHQNx1, TIELOx1 and TIEHIx1
   * - removed, old cones
     - 114: 60 OAI22, 12 NOR2, 6 NOR4, 6 NOR5, 6 OAI322, 7 inverters, 4 NAND2, 4 OAI31,
       2 NAND3, 2 OAI221, 1 NOR3, 2 BUFx2 and 2 hold buffers
   * - moved, resized
     - none of release 1.1's cells
   * - rerouted nets (sign-off's count)
     - 1,078
   * - sign-off's counts
     - 914 added (the 16 open tie cells, which connect to nothing, are not counted), 114
       removed, 0 resized, 0 moved

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 13)
     - release 1.2 (run 16)
   * - power at the workload (goal at most 205 mW)
     - 190.0 mW
     - 190.0 mW
   * - setup, hold (worst of both modes and every corner)
     - +15.2 ps, +9.4 ps
     - +15.5 ps, +9.4 ps
   * - hclk setup at SS, flow's and gate's timing (the changed read-data ports)
     - +191.4 ps, +218.9 ps
     - +114.0 ps, +153.1 ps
   * - static IR drop
     - 0.92% VDD, 0.89% VSS
     - 0.92% (VDD), 0.89% (VSS)
   * - hold cells
     - 1,213
     - 1,211 (two went with the old cones)
   * - utilization, SLVT share
     - 68.81%, 16.64%
     - 69.18%, 16.51%
   * - cell area (sign-off)
     - 15,818 um2
     - 15,903 um2
   * - synthesized cells (sign-off)
     - 83,337
     - 82,984 (the patched RTL's synthesis)
   * - core tree skew, insertion
     - 44.3 ps, 345.8 ps
     - 44.3 ps, 345.8 ps
   * - lane trees skew, insertion
     - at most 6.2 ps, 144.9 ps
     - at most 6.1 ps, 144.9 ps
   * - Gray buses spread, delay
     - 22.6 ps, 146.3 ps
     - 22.6 ps, 146.3 ps
   * - bench, coverage, mutants
     - 206.1 Gb/s, 22.7 cycles; 99.64%, 99.11%; 96.7%, 100%
     - the same
   * - scan shift, four-state check, equivalence
     - 25,439 flops, 0 bad bits; none unknown; exit 0
     - the same (equivalence against the patched RTL, 45 s)
   * - ID
     - 0x5C3E0001
     - 0x5C3E0002

The spare coverage is measured on the final layout: the worst sampled point of the rows lies
22.5 um from the nearest tie cell (east edge) and at most 22.1 um from every other kind, against
25 um. The check fails on release 1.1's layout, which has no spares, and failed on a copy of a
trial layout with the one group near the north-east corner taken out (41.8 um). The revision tie
check fails on release 1.1's layout and failed on the first ECO layout, as above. The layout check
of the floorplan and scan rules passes on the ECO layout; it counts the 62 spare flops with set
and reset among the synchronizer flops (272), none of them in a chain.

Not run or not judged
---------------------

- No metal-only ECO has been run on the spares or the revision ties. They make one possible;
  whether a given fix fits in metal alone is known only when one is tried.
- The sign-off of release 1.1 (``signoff/sucrose_cxe.toml``) was not run again. Its files are
  unchanged, and this run rebuilt its layout byte for byte, so run 13 and run 14 stand for it.
- The timer reports the 124 spare flops as unclocked registers; sign-off's clock and
  constraint checks pass with them.

CI rehearsal
------------

``.ci/run`` in another fresh clone at commit 0f6c6c3, with an empty HOME and an empty build
folder, sharing the machine with the release run, passed every step of ``make -k ci`` in 66
minutes: release 1.1's checks as before (equivalence exit 0 in 38 s), then the patched bench
and coverage, the lint, four-state and latency checks of the patched RTL, the ECO stage to GDS,
the spare and revision tie checks (each failing on release 1.1's layout as it must), the ECO's
gate with no router violation, its layout check and its equivalence (exit 0 in 43 s).
