Sucrose-CXE integration notes
=============================

``sucrose_cxe`` is one flat hard block in ASAP7, one for each fabric port, with 36 SRAMs
inside. Its outline, fixed at RTL freeze from the measured area, is a 2:1 die of 315.36 x
159.84 um around a 311.04 x 155.52 um core. It runs from six clocks that are asynchronous to each
other, and every port is timed against its own clock at the block's pin. These notes give
what the chip needs. The port behaviour, registers and reset effects are specified in
*Sucrose-CXE interface*.

Ports and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 38 14 28

   * - interface
     - ports
     - clock
     - budget in ``func``
   * - lanes
     - ``rx_data0[65:0]`` to ``rx_data3[65:0]``
     - own ``rx_clkN``
     - input 500 ps after the clock at the pin
   * - transmit
     - ``tx_valid``, ``tx_ready``, ``tx_data[255:0]``, ``tx_first``, ``tx_last``
     - ``core_clk``
     - 335 ps in and out
   * - host DMA read
     - ``dma_rd_valid``, ``dma_rd_ready``, ``dma_rd_data[255:0]``, ``dma_rd_last``
     - ``core_clk``
     - 405 ps in and out
   * - host DMA write
     - ``dma_wr_valid``, ``dma_wr_ready``, ``dma_wr_data[255:0]``, ``dma_wr_last``,
       ``dma_wr_chunk[15:0]``
     - ``core_clk``
     - 405 ps in and out
   * - register bus
     - ``ahb_*`` (AHB-Lite subordinate, 32 bits)
     - ``hclk``
     - 1.25 ns in and out
   * - interrupt
     - ``irq``
     - ``hclk``
     - 1.25 ns
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``test_clk``
     - scan ports 3 ns in ``shift``
   * - resets
     - ``core_rst_n``, ``rx_rst0_n`` to ``rx_rst3_n``, ``hrst_n``
     - asynchronous
     -

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period in the SDC
   * - ``core_clk``
     - 1.35 GHz, NIC core PLL
     - 740.7 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - 804.9 MHz ±100 ppm, SerDes recovery
     - 1242.2 ps
   * - ``hclk``
     - 400 MHz, fabric
     - 2500 ps
   * - ``test_clk``
     - 100 MHz, tester, ``shift`` only
     - 10000 ps

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output. The
lane budget is taken against ``rx_clkN`` at our pin, so each lane's data and clock must be
routed from the SerDes as one matched group, with the SerDes beside the west edge. No port
is on a divided or generated clock. The engine never makes ``dma_rd_ready`` or ``tx_valid``
depend combinationally on the other side.

Resets
------

- Each reset is asserted asynchronously and released through a synchronizer in its own
  domain, so the chip may drive the reset pins with no timing relation to any clock.
- The synchronizer is followed by two plain flops, and the functional registers reset
  synchronously. A port can therefore still complete a transfer in the first two cycles of
  its clock after the reset pin falls, and it accepts the next transfer four to five cycles
  after the pin rises.
- Every clock must run while its reset is asserted, for at least four of its cycles, because
  the registers behind it reset on clock edges.
- Each reset may be asserted alone, at any time, and its effect on the other domains is
  specified in the interface. While ``core_rst_n`` is asserted, core-side registers answer
  with an ERROR response.
- The AHB-Lite manager should be reset with ``hrst_n``.

Test mode
---------

- ``test_mode`` is static. It must be low in functional operation and may change only while
  every reset is asserted.
- With ``test_mode`` high, all six clock roots take ``test_clk`` and every reset is held
  inactive, so the reset pins have no effect.
- ``scan_en`` shifts all 32 chains together, one bit per ``test_clk`` edge. Chains stay inside
  one domain and hold at most 1,000 flops. The scan report of each build lists the flops of
  every chain and whether the chain inverts its data.
- The hand-off Liberty covers ``func`` only. Shift timing is given by the SDC's ``shift`` mode.

Pins and supply
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - ``rx_data0`` to ``rx_data3`` with each ``rx_clkN`` in the middle of its lane's group,
       lane 0 northmost, and the transmit port
     - 528
   * - east
     - host DMA read and write
     - 534
   * - north
     - ``core_clk`` at mid-width, ``hclk``, ``test_clk``, the six resets, ``ahb_*``, ``irq``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 173
   * - south
     - none
     - 0

The LEF gives each pin's layer and position. Signals use M1 to M7 inside the block, and M8
and M9 carry its grid, so the chip routes no signals across it. The supply pins ``VDD`` and
``VSS`` are the block's M9 straps, which run north to south across the whole block, and the
chip grid connects to them from above.

The static IR limit is 3% per rail, measured from the M9 pins. The chip's own drop down to
those pins adds to the block's, so the chip's budget for this supply must leave the block
its full 3%. The grid is sized for 18.9 mV (3% of the SS corner's 0.63 V) and about 224 mW
in the macros. Sign-off measured 284.3 mW for the whole block at TT on the sustained workload,
and a static drop of 8.94 mV (1.28%) on VDD and 1.23% on VSS, fed at the M9 pins (run 8). The
macros' share rests on their typical-only views, so both figures are estimates.

Hand-off
--------

``make handoff`` builds every view from the routed database into ``build/handoff/``. Each
timing model is written in a session of its own, from constraints without
``set_driving_cell``, so that the clock port's driver is not counted into every arc.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - view
     - contents
     - file
   * - GDS
     - layout with the kit's cells and macros merged
     - ``sucrose_cxe.gds``
   * - LEF
     - abstract: outline, pins, M9 supply pins, obstructions
     - ``sucrose_cxe.lef``
   * - Liberty
     - timing model of the ``func`` mode at SS, TT and FF
     - ``sucrose_cxe_ss.lib`` and so on
   * - netlist
     - routed Verilog netlist with the SRAMs as cells, without fill, decap and tap cells
     - ``sucrose_cxe.v``
   * - SPEF
     - parasitics of the routed block, extracted with the kit's rules
     - ``sucrose_cxe.spef``
   * - SDC
     - ``func`` and ``shift`` modes as the timer holds them on this layout, and the source
       constraints, whose comments give the reason for every exception
     - ``sucrose_cxe_func.sdc``, ``sucrose_cxe_shift.sdc``, ``constraints/``
   * - Gray-bus report
     - for each of the eight buses, the bit-to-bit spread and the delay from launch flop to
       first synchronizer, at SS
     - ``gray_bus_report.txt``
   * - round latency
     - ``round_latency_cycles`` from the simulated uncontended run
     - ``round_latency.txt``
   * - scan report
     - the 32 chains, each with its clock, length and inversion, then its flops from
       ``scan_in``
     - ``sucrose_cxe.scan``

Figures
-------

Measured on the routed layout of runs 7 and 8 (the frozen RTL of commit f6d9900). The README
keeps the full table of targets and results.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - transmit throughput at K = 4
     - at least 200 Gb/s
     - 206.1 Gb/s (bench)
   * - round latency
     - at most 32 core cycles
     - 22.7 cycles (bench)
   * - Gray bus, bit-to-bit spread
     - under 120 ps
     - 57.6 ps at SS
   * - Gray bus, launch flop to first synchronizer
     - under 600 ps
     - 180.7 ps at SS
   * - static IR drop
     - 3% per rail
     - 1.28% (VDD), 1.23% (VSS)
   * - outline
     - 2:1, 66% utilization
     - die 315.36 x 159.84 um, core 311.04 x 155.52 um, fixed at RTL freeze; 69.25%
       utilization by the plan's definition (run 7)
   * - macro timing and power
     - kit models
     - estimates, because the kit's memory models are typical only
