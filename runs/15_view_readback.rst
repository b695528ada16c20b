Run 15: the release 1.1 hand-off views read back
================================================

Run 11 read back the views of release 1.0 (run 10's layout). Release 1.1 handed off views of
run 13's layout, which run 14 rebuilt byte for byte, and this run reads them back the same way:
``scripts/readback/readback.py`` of commit b92d9d4 on the views that ``make handoff`` wrote from
run 13's layout, against run 13's sign-off report. It built no layout and took seven minutes
(four one-thread timing sessions at a time). The script exits 1 because two differences over 3
ps remain, both of the kind that run 11 found and explained (below).

Abstract and GDS
----------------

::

    instance FIRM R0 at (21.6, 21.6) to (336.96, 181.44); LEF SIZE 315.36 by 159.84: ok
    pins: 1253 in the LEF, 1253 placed, 0 with shapes away from the LEF
    top_cell  sucrose_cxe  sucrose_cxe  ok
    bbox_um  0 0 315.36 159.84  0 0 315.36 159.84  ok
    pin_layers  M4 M5 M6 M9  M4 M5 M6 M9  ok
    pin_shapes  1253 of 1253    ok
    pin_labels  1253 of 1253    ok

Netlist, SPEF and written SDC
-----------------------------

Each mode and corner in a fresh timing session, against sign-off run 13, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - read back
     - sign-off
   * - func, SS, setup
     - +18.1
     - +15.2
   * - func, SS, hold
     - +36.3
     - +36.7
   * - func, TT, setup
     - +108.2
     - +102.5
   * - func, TT, hold
     - +21.3
     - +21.0
   * - func, FF, setup
     - +153.9
     - +147.4
   * - func, FF, hold
     - +10.1
     - +9.4
   * - shift, SS, setup and hold
     - +406.7, +36.3
     - +404.9, +36.5
   * - shift, FF, setup and hold
     - +506.4, +10.1
     - +504.2, +9.4

Every figure is within 2.9 ps of sign-off's except the functional setup at TT and FF, 5.7 and
6.5 ps optimistic, on the host write port's ``dma_wr_data`` registers fed by ``dma_wr_ready``.
This is the difference that run 11 found at 7.0 and 5.8 ps and put down, likely but not
proven, to the written SDC's one set of reference registers, resolved at SS, where sign-off
resolves them at each corner. The
integration notes already tell a chip that times the block flat at TT or FF to allow for it.

Timing models
-------------

Each corner's Liberty model in an empty top, one corner a session, with the instance derated by
cell delay, against the flat layout at the same corner, on the worst bit of eight port groups
(``tx_data``, ``tx_valid``, ``tx_ready``, ``dma_rd_data``, ``dma_wr_data``, ``ahb_hrdata``,
``ahb_hwdata``, ``rx_data0``), setup and hold: the model's slack is within -0.4 to +2.6 ps of
the flat slack on all 48 rows, where a positive figure means the model reads more slack than
the flat layout. The largest is ``tx_valid`` setup at SS (+2.6 ps). The ``tx_ready`` hold arc,
3.0 to 3.8 ps pessimistic in run 11, now reads 2.0 ps optimistic at SS, 1.3 at TT and 0.9 at FF;
its cause was not looked for again. A chip that times the block by its models should leave 3 ps
of margin on its ports.

The models' minimum periods agree with the flat register-to-register slack within 0.7 ps for
every clock at every corner except ``core_clk`` at SS, where the model gives 31.8 ps of slack
and the flat reading 35.1 ps (3.3 ps pessimistic). The script reports minimum periods for
information and does not count them among its differences.

Not checked
-----------

As in run 11: DRC, LVS and the GDS below the top cell; the LEF's obstructions and antenna data;
routing at a top; ports outside the eight sampled groups; the models' transition, capacitance
and pulse-width limits; ``shift`` at TT; the written SDC's exceptions line by line; and any
reader of Liberty other than OpenSTA. The reading is not part of CI.

CI rehearsal after the reading
------------------------------

``.ci/run`` in a fresh clone at commit e7824ff, which adds the datapath unit benches to ``make
ci``, with an empty HOME and an empty build folder, passed every step in 28 minutes: lock,
design, bench and coverage (the runs took 50 s), mutants, the three unit benches (3, 7 and 7
cases as they must be), the flow to GDS with no router violation, the layout gate, the
pictures, the early sign-off, the layout check and equivalence (exit 0 in 25 s). Its final DEF
is byte for byte run 13's.
