Run 3: first whole sign-off
===========================

The first ``signoff run signoff/sucrose_cxe.toml`` on a routed layout and its GDS, both modes,
every corner, 42 minutes on the machine. The RTL was that of commit 7870601 (the engine's timing
changes), before the column-hold fix, so the bench failed under a full link. The layout was
clean: 0 router violations, 0 DRC markers beyond the stock ones, LVS clean.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, design, structure, grid, macros, equiv, rtl, crossings,
       parasitics, corners, sdc, constrained, exceptions, routing, drc, lvs
     - pass
   * - bench, gatesim, coverage, mutants, power, ir
     - fail: nine of eleven bench runs stopped on an elastic overflow (cause 3) under a full
       link; everything that needs the workload run failed with it
   * - slack
     - setup -128.8 ps at SS in func (dma_rd_valid to a host read entry's clock gate enable,
       22 endpoints); hold -531 ps at SS in shift (hclk to core captures that the shift
       constraints left unbounded); output hold in shift on 38 ports
   * - clocks
     - port skew in shift 0.549 ns (at most 0.5): the test clock reached the core root through
       data buffers
   * - electrical
     - 22 pins over the slew limit (0.567 ns at the core clock multiplexer's select, with the
       scan enable tree); 306 ports with no buffer of their own
   * - goals
     - ``bench_round_latency_cycles`` 43 (at most 32); ``bench_tx_gbps`` not measured

::

    FAIL  slack   setup/func/SS: -0.12879 ns (at least 0), dma_rd_valid to
          u_engine.host_read.g_entry[1].entry_gate.u_icg/ENA; 22 of 52750 endpoints miss
    FAIL  slack   hold/shift/SS: -0.53138 ns (at least 0), u_cfg_cdc.cfg_held[25] to
          u_cfg_cdc.cfg_op_id[7]; 260 of 77698 endpoints miss
    FAIL  bench   run/test=workload: BENCH FAIL at 1099.549 ns: operation 11 raised an error
          interrupt that nothing injected

Figures: 80,911 synthesized cells, 25,125 registers, core 302.4 x 151.2 um, cell area
15,769 um2, sign-off utilisation_pct 86.2 (cells, taps and macros over the core), setup slack
at SS -128.8 ps, at TT -12.9 ps, at FF +55.3 ps; hold in func +25.6 ps at SS and +3.2 ps at FF.

Diagnosis and fixes
-------------------

- The overflow came from the engine holding the column stream whenever one parser beat was
  queued. Every beat spends one cycle in the queue, so the columns were held on about half of
  all cycles and the receive path took 0.5 columns a cycle against the link's 0.6. The hold
  now waits for two queued beats (commit 9587c88). All bench runs then passed, with
  ``tx_gbps`` 206.1 and ``round_latency_cycles`` 22.6; the 43-cycle latency had been the same
  backlog.
- The bench's four-state starts found irq judged before the register-bus reset had acted; the
  bench now judges control outputs only after reset (commit 6f16669).
- The shift-mode hold, port-skew, slew and port-buffer items went to the layout flow. Run 4
  shows clocks and electrical passing, and the shift hold reduced from -531 ps to -139 ps.
