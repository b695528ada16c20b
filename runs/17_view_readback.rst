Run 17: the release 1.2 hand-off views read back
================================================

``make eco_handoff``'s view rules wrote the views of the ECO layout at commit 0f6c6c3 (the layout
that run 16 rebuilt byte for byte in a clean clone), and ``scripts/readback/readback.py`` read
them back as run 15 read release 1.1's. Its sign-off reference is ``signoff run
signoff/sucrose_cxe_eco.toml --only slack`` on the same layout (SIGNOFF PARTIAL, slack 42 of 42,
setup +15.5 ps, hold +9.4 ps). It took four minutes, and the script exits 1 on the same two
differences over 3 ps that runs 11 and 15 found.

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
     - +18.0, +36.3
     - +15.5, +36.7
   * - func, TT, setup and hold
     - +108.1, +21.3
     - +102.6, +21.0
   * - func, FF, setup and hold
     - +153.8, +10.1
     - +147.4, +9.4
   * - shift, SS, setup and hold
     - +409.6, +36.3
     - +407.7, +36.7
   * - shift, FF, setup and hold
     - +507.6, +10.1
     - +505.5, +9.4

Every figure is within 2.5 ps of sign-off's except the functional setup at TT and FF, 5.5 and
6.4 ps optimistic on the ``dma_wr_data`` registers, the difference that runs 11 and 15 found
(5.7 and 6.5 ps in run 15). The ECO did not touch that logic. The changed read-data ports read
+158.0 ps of setup at SS flat (+158.1 in the SS model) and +404.2 ps of hold.

Timing models
-------------

On the worst bit of the eight port groups, setup and hold, at SS, TT and FF, each model's slack
is within -0.4 to +2.6 ps of the flat slack on all 48 rows, as in run 15. The largest is again
``tx_valid`` setup at SS (+2.6 ps), and the ``tx_ready`` hold arc reads 2.0, 1.3 and 0.9 ps
optimistic at SS, TT and FF. The models' minimum periods agree with the flat
register-to-register slack within 0.7 ps except ``core_clk`` at SS, 3.3 ps pessimistic (31.8
against 35.1 ps), as in run 15.

Not checked
-----------

As in run 15: DRC, LVS and the GDS below the top cell, the LEF's obstructions, routing at a top,
ports outside the eight groups, the models' limits, ``shift`` at TT, the written SDC line by line,
and readers other than OpenSTA. The Gray-bus report in the views comes from the own checks on
the ECO layout before its tie cells' names were escaped (commit 0e6660a's stage, the same
geometry). The reading is not part of CI.
