Run 19: the release 1.3 hand-off views read back
================================================

``make eco13_handoff`` wrote the views of the release 1.3 layout at commit 171077d, and
``scripts/readback/readback.py`` read them back as runs 15 and 17 did. Its sign-off reference is
``signoff run signoff/sucrose_cxe_eco13.toml --only slack`` on the same layout (SIGNOFF
PARTIAL, slack passed, setup +15.0 ps, hold +9.4 ps). It took two and a half minutes, and the
script exits 1 on the same kind of difference over 3 ps that runs 11, 15 and 17 found.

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
     - +18.4, +36.3
     - +15.0, +36.7
   * - func, TT, setup and hold
     - +107.0, +21.3
     - +102.5, +21.0
   * - func, FF, setup and hold
     - +151.4, +10.1
     - +147.1, +9.4
   * - shift, SS, setup and hold
     - +410.6, +36.3
     - +408.7, +36.7
   * - shift, FF, setup and hold
     - +508.0, +10.1
     - +505.9, +9.4

Every figure is within 2.1 ps of sign-off's except the functional setup at SS, TT and FF, 3.3,
4.5 and 4.3 ps optimistic on the ``dma_wr_data`` registers, the difference that runs 11, 15 and
17 found (5.5 and 6.4 ps at TT and FF in run 17; within 3 ps at SS there). Neither ECO touched
that logic. The register-to-register worst of ``core_clk`` at SS reads +34.1 ps flat, on
``stream_issue.framer_a_bank[0]``, a ready-select path through a record term that the timer fix
taps (+75.3 ps before the ECO on the same extraction).

Timing models
-------------

On the worst bit of the eight port groups, setup and hold, at SS, TT and FF, each model's slack
is within -0.4 to +2.6 ps of the flat slack, as in runs 15 and 17. The largest is again
``tx_valid`` setup at SS (+2.6 ps). The models' minimum periods agree with the flat
register-to-register slack within 0.4 ps except ``core_clk`` at SS, 2.3 ps pessimistic (31.8
against 34.1 ps).

Not checked
-----------

As in run 17: DRC, LVS and the GDS below the top cell, the LEF's obstructions, routing at a top,
ports outside the eight groups (``ahb_hreadyout``, ``ahb_hresp`` and ``irq``, which the ECO
changed, among them; their flat slack is in the release run's sign-off), the models' limits,
``shift`` at TT, the written SDC line by line, and readers other than OpenSTA. The reading is not
part of CI.
