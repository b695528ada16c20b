Run 32: the release 1.7 hand-off views read back
================================================

``make eco17_handoff`` wrote the views of the release 1.7 layout in the working checkout, whose
final DEF is byte for byte run 31's, and ``scripts/readback/readback.py`` read them back as runs
15 to 29 did, against run 31's sign-off reports of the same layout (setup +14.9 ps, hold +9.4
ps). Each corner's timing model was written in a session of its own, and the views hold
``sucrose_cxe.unscanned``, the 57 flops of the ECOs of releases 1.4 to 1.7 that are outside the
chains, beside the scan report. The sessions ran while run 31's sign-off was still running, and
the comparison with its reports was made once they were written. The script exits 1, as in runs
11 to 29, on the flat reading's functional setup, now at SS as well as at TT and FF.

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

Each mode and corner in a fresh timing session, in ps::

    | mode | corner | check | read back | sign-off | difference | read-back endpoint |
    |---|---|---|---|---|---|---|
    | func | SS | setup | 18.1 | 14.9 | 3.2 | u_engine.host_write.dma_wr_data[105]$_DFFE_PP_/D |
    | func | SS | hold | 36.4 | 36.8 | -0.4 | u_rx_path.g_lane[1].u_lane.u_write.g_read_gray[1].u_sync.u_second/D |
    | func | TT | setup | 108.6 | 102.5 | 6.1 | u_engine.host_write.dma_wr_data[108]$_DFFE_PP_/D |
    | func | TT | hold | 21.4 | 21.0 | 0.4 | u_rx_path.g_lane[1].u_lane.u_write.g_read_gray[1].u_sync.u_second/D |
    | func | FF | setup | 154.0 | 147.3 | 6.7 | u_engine.host_write.dma_wr_data[41]$_DFFE_PP_/D |
    | func | FF | hold | 10.1 | 9.4 | 0.7 | u_rx_path.g_lane[2].u_lane.u_write.g_read_gray[3].u_sync.u_second/D |
    | shift | SS | setup | 409.6 | 407.8 | 1.9 | g_lane_reset[1].u_lane_reset_core_sync.u_second/SETN |
    | shift | SS | hold | 36.4 | 36.8 | -0.4 | u_rx_path.g_lane[1].u_lane.u_write.g_read_gray[1].u_sync.u_second/D |
    | shift | FF | setup | 507.6 | 505.5 | 2.1 | g_lane_reset[1].u_lane_reset_sync.u_second/SETN |
    | shift | FF | hold | 10.1 | 9.4 | 0.7 | u_rx_path.g_lane[2].u_lane.u_write.g_read_gray[3].u_sync.u_second/D |

The flat reading agrees with sign-off within 2.1 ps in ``shift`` and in hold, and reads the
functional setup 3.2 ps above sign-off's at SS and 6.1 and 6.7 ps above at TT and FF, on the host
write registers (run 29: 2.1, 6.7 and 7.2 ps). Sign-off's SS figure is 0.5 ps lower than run
28's on the same path and cells, and the flat reading's 0.6 ps higher than run 29's. The
difference lies on the reading's side of the same path, as in the earlier runs, and sign-off's
figure is the lower one.

Timing models
-------------

Each corner's Liberty model in an empty top against the flat layout with the same budgets: 48
port groups and checks, the model within -0.3 to +2.4 ps of the flat reading, as in run 29. The
model's minimum period agrees with the flat register-to-register slack within 0.5 ps for every
clock at every corner that the reading compares (``core_clk`` at SS: 20.6 against 20.8 ps).
