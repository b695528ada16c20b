Run 24: the release 1.4 hand-off views read back
================================================

``make eco14_handoff`` wrote the views of the release 1.4 layout in the clean clone of run 23
(commit acacc7d), and ``scripts/readback/readback.py`` read them back as runs 15, 17 and 19 did.
Its sign-off reference is run 23's whole sign-off of the same layout (SIGNOFF PASS, setup
+15.2 ps, hold +9.4 ps). The script exits 1 on the same kind of difference over 3 ps that runs
11, 15, 17 and 19 found. Each corner's timing model was written in a session of its own, and the
views hold ``sucrose_cxe.unscanned``, the fifteen flops of the ECO that are outside the chains,
beside the scan report.

Abstract and GDS
----------------

::

    instance FIRM R0 at (21.6, 21.6) to (336.96, 181.44); LEF SIZE 315.36 by 159.84: ok
    pins: 1253 in the LEF, 1253 placed, 0 with shapes away from the LEF
    bbox_um  0 0 315.36 159.84  0 0 315.36 159.84  ok
    pin_layers  M4 M5 M6 M9  M4 M5 M6 M9  ok
    pin_shapes  1253 of 1253    ok
    pin_labels  1253 of 1253    ok

Netlist, SPEF and written SDC
-----------------------------

Each mode and corner in a fresh timing session, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - read back
     - sign-off
   * - func, SS, setup and hold
     - +17.9, +36.4
     - +15.2, +36.8
   * - func, TT, setup and hold
     - +107.2, +21.4
     - +102.5, +21.0
   * - func, FF, setup and hold
     - +152.0, +10.1
     - +147.2, +9.4
   * - shift, SS, setup and hold
     - +409.6, +36.4
     - +407.8, +36.8
   * - shift, FF, setup and hold
     - +507.6, +10.1
     - +505.5, +9.4

Every figure is within 2.7 ps of sign-off's except the functional setup at TT and FF, 4.7 and
4.8 ps optimistic on the ``dma_wr_data`` registers, the difference that runs 11, 15, 17 and 19
found on that logic, which no ECO touched. The register-to-register worst of ``core_clk`` at SS
reads +21.4 ps flat, on ``scoreboard.grant_held[1]``, behind the grant table's replaced conflict
net (``make eco14_paths`` reads +21.2 ps there).

Timing models
-------------

On the worst bit of the eight port groups, setup and hold, at SS, TT and FF, each model's slack
is within -0.3 to +2.4 ps of the flat slack, as in runs 15, 17 and 19. The largest is again
``tx_valid`` setup at SS. The models' minimum periods agree with the flat register-to-register
slack within 0.5 ps at every clock and corner (``core_clk`` at SS: 21.2 against 21.4 ps).

Not checked
-----------

As in run 19: DRC, LVS and the GDS below the top cell, the LEF's obstructions, routing at a top,
ports outside the eight groups (their flat slack is in run 23's sign-off), the models' limits,
``shift`` at TT, the written SDC line by line, and readers other than OpenSTA. The reading is not
part of CI.
