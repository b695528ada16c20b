Run 29: the release 1.6 hand-off views read back
================================================

``make eco16_handoff`` wrote the views of the release 1.6 layout in the working checkout, whose
final DEF is byte for byte run 28's, and ``scripts/readback/readback.py`` read them back as runs
15 to 26 did, against run 28's sign-off reports of the same layout (setup +15.4 ps, hold +9.4
ps). Each corner's timing model was written in a session of its own, and the views hold
``sucrose_cxe.unscanned``, the 56 flops of the ECOs of releases 1.4 to 1.6 that are outside the
chains, beside the scan report. The script exits 1, as in runs 11 to 26, on the flat reading's
functional setup at TT and FF.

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
    | func | SS | setup | 17.5 | 15.4 | 2.1 | u_engine.host_write.dma_wr_data[105]$_DFFE_PP_/D |
    | func | SS | hold | 36.4 | 36.8 | -0.4 | u_rx_path.g_lane[1].u_lane.u_write.g_read_gray[1].u_sync.u_second/D |
    | func | TT | setup | 109.0 | 102.3 | 6.7 | u_engine.host_write.dma_wr_data[108]$_DFFE_PP_/D |
    | func | TT | hold | 21.4 | 21.0 | 0.4 | u_rx_path.g_lane[1].u_lane.u_write.g_read_gray[1].u_sync.u_second/D |
    | func | FF | setup | 154.5 | 147.4 | 7.2 | u_engine.host_write.dma_wr_data[41]$_DFFE_PP_/D |
    | func | FF | hold | 10.1 | 9.4 | 0.7 | u_rx_path.g_lane[2].u_lane.u_write.g_read_gray[3].u_sync.u_second/D |
    | shift | SS | setup | 409.6 | 407.8 | 1.9 | g_lane_reset[1].u_lane_reset_core_sync.u_second/SETN |
    | shift | SS | hold | 36.4 | 36.8 | -0.4 | u_rx_path.g_lane[1].u_lane.u_write.g_read_gray[1].u_sync.u_second/D |
    | shift | FF | setup | 507.6 | 505.5 | 2.1 | g_lane_reset[1].u_lane_reset_sync.u_second/SETN |
    | shift | FF | hold | 10.1 | 9.4 | 0.7 | u_rx_path.g_lane[2].u_lane.u_write.g_read_gray[3].u_sync.u_second/D |

The flat reading agrees with sign-off within 2.1 ps at SS and in hold, and reads the functional
setup at TT and FF 6.7 and 7.2 ps above sign-off's, on the host write registers (run 26: 6.7 and
7.8 ps). The difference lies on the reading's side of the same path, as in the earlier runs, and
sign-off's figure is the lower one.

Timing models
-------------

Each corner's Liberty model in an empty top against the flat layout with the same budgets: 48
port groups and checks, the model within -0.3 to +2.4 ps of the flat reading, as in run 26.
