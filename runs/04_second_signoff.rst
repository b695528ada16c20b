Run 4: second whole sign-off
============================

The whole sign-off on the layout rebuilt from the RTL of commit 11a2e9b (column hold fixed,
duplicate grants reported), with the flow's second round of changes to constraints, pins,
placement, routing and the final stage, committed together with this record. The clock-tree stage script was changed again after
this run, so that one stage of the committed flow differs from run 4. 35 minutes for the sign-off, 5 minutes for the flow from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - check
     - run 3
     - run 4
   * - bench
     - 2 of 11 runs pass
     - 11 of 11 pass (the twelfth run, protocol, came later)
   * - gatesim, power, ir
     - fail (bench)
     - pass; 283.1 mW, IR drop 1.28% (8.97 mV)
   * - electrical
     - 22 slew misses, 306 unbuffered ports
     - pass
   * - clocks
     - port skew in shift 0.549 ns
     - pass
   * - setup, func, SS
     - -128.8 ps, 22 endpoints
     - -219.1 ps, 151 endpoints
   * - hold, shift, SS
     - -531.4 ps, 260 endpoints
     - -138.9 ps, 69 endpoints
   * - goals
     - latency 43, tx not measured
     - ``bench_tx_gbps`` 206.1, ``bench_round_latency_cycles`` 22.6
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

::

    FAIL  slack   setup/func/SS: -0.21912 ns (at least 0), dma_rd_valid to
          u_engine.host_read.g_entry[1].entry_gate.u_icg/ENA; 151 of 52742 endpoints miss
    FAIL  slack   output_setup/func/SS: -0.059147 ns, dma_wr_chunk[7]; 24 of 601 endpoints
    FAIL  slack   hold/shift/SS: -0.13889 ns, u_rx_path.g_lane[0].u_lane.u_block_lock.locked to
          u_rx_path.g_lane[0].u_lane.store_valid; 69 of 77605 endpoints miss
    SIGNOFF FAIL sucrose_cxe (not signed off): 20 passed; failed: bench, coverage, mutants,
          gatesim, power, ir, slack, goals; open: record

Every failure other than slack and record was a pending row left from run 3 whose item now
passes. Our own checks on the same routed layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - utilization by the plan's definition
     - 78.6% (sign-off's figure 85.8%)
     - 66%
   * - SLVT share
     - 12.7% (12,790 cells)
     - at most 32%
   * - Gray buses, worst bit-to-bit spread
     - 28.0 ps (lane 0 read pointer)
     - under 120 ps
   * - Gray buses, worst launch to first synchronizer
     - 139.8 ps
     - under 600 ps
   * - core tree skew and insertion
     - 61.1 ps, 421.7 ps
     - 60 ps, 380 ps
   * - lane trees skew and insertion
     - 4.7 to 6.9 ps, 143.8 to 182.8 ps
     - 60 ps, 380 ps

Diagnosis
---------

- The setup miss is the host read port: ``dma_rd_valid`` arrives 405 ps into the 740 ps cycle,
  and the accept logic then drives the enable of each entry's clock gate, whose setup is
  taken before the rising edge. The fix is in the RTL: register the port beat in a plain
  input register and gate the entries from it, with a fourth entry for the beat in flight.
  It is not made yet.
- The dma_wr output misses are the port buffers that run 4 added after the output registers;
  the output registers must move to the pins.
- The shift hold misses are inside the lane domains, which the flow repairs only in func.
- The core tree meets neither limit by a small margin, because the SRAM clock pins hang on
  the register tree. Tapping them early, as the plan asks, is the next change to the tree.

Hold padding and the SRAM clock taps
------------------------------------

Counted after routing on one netlist (RTL of commit 7870601):

.. list-table::
   :header-rows: 1

   * - flow
     - hold buffers
     - on scan-in pins
     - on SRAM pins
     - core WNS at route
   * - chains stitched before the tree
     - 17,146
     - 14,755
     - 526
     - -137.5 ps
   * - chains recut in clock-tree order (kept)
     - 4,271
     - 40
     - 615
     - -143.3 ps
   * - and SRAM leaf buffers moved up the tree
     - 4,336
     - 12
     - 351
     - -163.8 ps
   * - and SRAM taps through extra buffers
     - 5,585
     - 31
     - 338
     - -186.2 ps

The plan expected 7,000 to 12,000 hold cells at the SRAM inputs without early taps. We measured
526 to 615. The tree's delay is mostly distance from the root, so a higher tap saves about as
much as its new wire costs, and both tap variants made setup worse. The committed flow
therefore has no early SRAM taps. The plan's tap rule stays open together with the core tree's
insertion target, which it was meant to help.

The shift budget of ``scan_en`` assumes that the tester holds it for 500 ps after the test clock
edge. That figure is ours, not the specification's, and the tester's own figure must replace it.
