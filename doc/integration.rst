Sucrose-CXE integration notes
=============================

``sucrose_cxe`` is one flat hard block in ASAP7, one for each fabric port, with 36 SRAMs
inside. Its outline, fixed at RTL freeze from the measured area, is a 2:1 die of 315.36 x
159.84 um around a 311.04 x 155.52 um core. It runs from six clocks that are asynchronous to each
other. The port behaviour, registers and reset effects are specified in *Sucrose-CXE
interface*, and these notes give what the chip needs around them.

Every measured figure below names the run that made it (the runs are listed in
``runs/README.rst``). Release 1.7 is run 31, a functional ECO on release 1.6's layout that
changes no port or timing budget: ID reads 0x5C3E0007, setup is +14.9 and hold +9.4, and
the Figures table at the end gives its values. Its sign-off ended SIGNOFF FAIL on one item that ``tb/pending`` lists (three registers that sign-off's equivalence left undecided, which our own proof covers), so it is not signed off. Its views were read back in run 32.
Release 1.6 is run 28, a functional ECO on release 1.5's layout. Its sign-off ended SIGNOFF FAIL
on one item that ``tb/pending`` lists (two registers that sign-off's equivalence left undecided,
which our own proof covers), so it is not signed off. Its views were read back in run 29. Release 1.5 is run
25, a functional ECO on release 1.4's layout, not signed off either (two items in
``tb/pending``); its views were read back in run 26. Release 1.4 is run 23, a functional ECO on release 1.3's layout: a START reaches
the core up to five ``hclk`` cycles later than before, and the lanes take Clause 49's sync
header (see Resets and Clocks); its views were read back in run 24. Release 1.3 is run 18, a metal-only ECO on release 1.2's layout that
changes no port timing budget and leaves every figure of the table at the end as run 16 gives
it, except setup (+15.0 ps) and ID (0x5C3E0003); its views were read back in run 19. Release 1.2 is run 16, a functional ECO on the routed layout of release 1.1
(run 13): ID reads 0x5C3E0002, and spare cells lie in the rows for later changes in metal alone.
A figure below that names run 13 is release 1.1's and was not always measured again on the ECO
layout; the Figures table at the end gives run 16's. The hand-off views of release 1.2 are written from run 16's layout
and were read back in run 17. The bench figures (throughput and round latency) change only with
the RTL, and the ECO left them as they were.

Spare cells and metal-only changes
----------------------------------

Release 1.2 holds 62 groups of spare cells (``spare_<group>_<kind>``: two inverters, a buffer,
NAND2, NOR2, AOI21, OAI21, an AO22 as mux, a plain flop, a flop with set and reset, and the
group's tie-low and tie-high cells). Every point of the rows lies within 25 um of a spare of
every kind (22.5 um worst, run 16). Their inputs are tied, their outputs open, and they are fixed
in place and in no scan chain. Release 1.3 (run 18) wires 24 of them; the 720 left free reach
every point within 36.7 um (``make eco13_spares``). The revision field of ID comes from a pair of tie cells for each
bit (``u_ahb_regs.u_revision.g_bit[N].u_high`` and ``.u_low``), so a later release can change
it by moving one net. A metal-only ECO must connect a spare flop's clock to the nearest leaf
buffer of its domain and check the tree again, since the core tree has 15.7 ps of skew in hand.
Release 1.3 is the first metal-only ECO on this block (run 18).

Ports
-----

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
     - 3 ns in ``shift``
   * - resets
     - ``core_rst_n``, ``rx_rst0_n`` to ``rx_rst3_n``, ``hrst_n``
     - asynchronous
     -

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output. No port
is on a divided or generated clock. The engine never makes ``dma_rd_ready``, ``tx_valid`` or
``dma_wr_valid`` depend combinationally on the other side.

The register file does not read ``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``,
``ahb_haddr[1:0]`` or ``ahb_haddr[31:8]``. These pins have no timing arcs in the Liberty views,
but the chip should still drive them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 22 24

   * - clock
     - source
     - period in the SDC
     - tree in the block (run 13)
     - mean arrival at the registers, SS / TT / FF (run 13)
   * - ``core_clk``
     - NIC core PLL, 1.35 GHz
     - 740.7 ps
     - skew 44.3 ps, insertion 345.8 ps
     - 301.8 / 230.0 / 191.7 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - SerDes recovery, 804.9 MHz ±100 ppm
     - 1242.2 ps
     - skew at most 6.2 ps, insertion at most 144.9 ps
     - 120.9 to 133.3 / 91.2 to 99.8 / 75.0 to 81.8 ps
   * - ``hclk``
     - fabric, 400 MHz
     - 2500 ps
     - no target
     - 103.2 / 77.6 / 63.7 ps
   * - ``test_clk``
     - tester, 100 MHz, ``shift`` only
     - 10000 ps
     - shares the six trees
     - 333.9 / 256.0 / 213.6 ps

Each clock is defined at its pin with no source latency, a 50% duty cycle, 22 ps of setup
uncertainty and 8 ps of hold uncertainty. Jitter and skew outside the block must be covered by
the chip's own timing. The rx periods are taken at +100 ppm. The four lane clocks are recovered
from one transmitter and share its frequency, so only their phases differ and the lane skew
stays within the deskew's 24 blocks.

Each SRAM clock pin has a clock gate of its own inside the block, 40 ``ICGx1_ASAP7_75t_SL``
cells in all. Thirty-six are on ``core_clk`` (the 32 bank SRAMs and the read clocks of the four
register files) and four are on ``rx_clkN`` (the register files' write clocks). Each gate is
enabled by its SRAM's own access enable, and ``scan_en`` opens every gate in ``shift``. The gates
add no port and no timing exception. Their enables have at least +104.8 ps of setup slack at SS
and +77.0 ps of hold slack at FF (run 13). The tree figures above count the 40 gated SRAM clock
pins among the sinks.

The lanes carry IEEE 802.3 Clause 49 blocks, bit 0 of each 66-bit word first on the wire, with
the sync header of Clause 49.2.4.3 (a data block's first bit 0, its second 1). Releases before
1.4 take the two header values the other way round, so they lock to a Clause 49 transmitter but
never align, and a link for them must send the headers inverted.

The lanes are timed against ``rx_clkN`` at the block's pin. Each ``rx_dataN`` bit is taken to
arrive 500 ps after the rising edge of its clock, as both the earliest and the latest arrival,
so each lane's data and clock must be routed from the SerDes as one matched group, with the
SerDes beside the west edge.

Every other clocked port is timed against the mean arrival of its clock at the block's
registers. The hand-off SDC fixes that reference as a ``-reference_pin`` on one register whose
arrival lies nearest the mean. Seen from the clock pin, a budget therefore moves by the mean
arrival in the table above. A host input, for example, is taken to arrive 405 ps after
``core_clk`` reaches the registers, which is 301.8 ps after the edge at the ``core_clk`` pin at
SS (run 13). The registers of each port lie close to their clock's mean arrival, within the
bound that sign-off's clocks check applies on ASAP7 (passed in run 13).

The chip times the block with the Liberty views, which contain the block's clock insertion, or
flat with the netlist and SPEF. The block's worst setup slack, +15.5 ps at SS (run 16), is on
the host input ``dma_wr_ready`` into the host write port's registers. That port is therefore
the tightest, and the 405 ps host input budget has little margin left.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset pin
     - synchronized into
   * - ``core_rst_n``
     - ``core_clk``, ``hclk``, ``rx_clk0`` to ``rx_clk3``
   * - ``hrst_n``
     - ``hclk``, ``core_clk``
   * - ``rx_rstN_n``
     - ``rx_clkN``, ``core_clk``

- Each reset is asserted asynchronously and released through a reset synchronizer in every
  domain that it reaches. The synchronizer has two asynchronous-reset flops followed by two plain
  flops, so the chip may drive the reset pins with no timing relation to any clock.
- A reset takes effect at the ports two to three cycles of the domain's clock after the pin
  falls, and the ports accept transfers again four to five cycles after it rises.
- Every clock that a reset reaches must run for at least four of its cycles while the reset is
  asserted, because the registers behind it reset on clock edges.
- Each reset may be asserted alone, at any time, and its effect on the other domains is
  specified in *Sucrose-CXE interface*, section Resets. While ``core_rst_n`` is asserted,
  core-side registers answer with an ERROR response.
- The AHB-Lite manager should be reset with ``hrst_n``. From release 1.3, ``ahb_hreadyout``,
  ``ahb_hresp`` and ``irq`` are masked from the first cycle of the hclk reset; a response begun
  before the reset keeps its second cycle.
- A START reaches the core two to seven ``hclk`` cycles after its write, and a START written
  less than seven cycles before ``hrst_n`` falls starts the operation once or not at all.
  Software that resets ``hclk`` writes the configuration and START again; grants that partners
  send meanwhile are kept (*Sucrose-CXE interface*, section Errors after a stop).
- After an error, software waits until every rank has stopped or finished, writes the next
  configuration and resets each host read channel, and then starts the ranks in any order
  (*Sucrose-CXE interface*, section Restart after an error). The link or software must watch
  ``tx_ready``: a rank whose grant waits behind a stall that never ends is not timed out.
- The Liberty views show each reset pin as a setup check against every clock that it reaches.
  These checks stand for the block's internal 600 ps bound (exceptions F3 and S2 below). The
  chip should time its reset nets as asynchronous, with a bound of its own, and not as
  clocked paths.

Test mode and scan
------------------

- ``test_mode`` is static. It must be low in functional operation and may change only while
  every reset is asserted.
- With ``test_mode`` high, all six clock roots take ``test_clk`` and every reset synchronizer
  is held released, so the reset pins have no effect.
- ``scan_en`` shifts all 32 chains together, one bit per ``test_clk`` edge. Chains stay inside
  one domain and hold at most 1,000 flops. In run 13 they held 25,439 flops, at most 860 in one
  chain. The scan report lists every chain's clock, length and inversion, then its flops from
  ``scan_in``.
- The flops of every synchronizer and reset synchronizer are outside the chains, and pattern
  generation must treat them as non-scan flops of unknown state. So must the 56 flops that the
  ECOs of releases 1.4 to 1.6 add, which ``eco/unscanned_1_6.txt`` lists.
- The SRAMs have no test bypass and the block has no memory test. Their read data is unknown
  to pattern generation.
- The 40 SRAM clock gates take ``scan_en`` as their test enable, so in shift they pass every
  ``test_clk`` edge to the SRAMs. They are not scan cells, and in a capture cycle they follow
  their enables.
- The hand-off Liberty covers ``func`` only. Shift timing is given by the SDC's ``shift`` mode.

In ``shift`` every clocked port is timed against the mean arrival of ``test_clk`` at the
registers with 3 ns in and out. The lanes keep a 500 ps minimum input delay, and so does
``scan_en``. Setup between domains is timed at the 10 ns period, and hold between domains is not
(exception S4).

Scan enable and the tester
~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints assume that the tester holds ``scan_en`` for 500 ps after the test clock
edge. The figure is ours and not the specification's. It is counted from the mean arrival of
``test_clk`` at the registers, so at the block's ``test_clk`` pin it asks that ``scan_en`` stays
stable for at least 0.83 ns after the edge (500 ps plus the 333.9 ps mean arrival at SS, run 13),
and settles no later than 3 ns after the mean arrival. The chip's own skew between the two
pins adds to this.

The layout itself needs far less. With the assumed 500 ps, the worst hold slack at a pin that
``scan_en`` drives is +467.5 ps at FF and +467.0 ps at SS (run 13), so about 0.37 ns after the
edge at the ``test_clk`` pin would do on this layout. The assumption stays open until the
tester's own figure replaces it. That figure then becomes the minimum input delay of
``scan_en`` in the shift constraints and the lower bound of the ``scan_en`` shift budget in the
sign-off configuration, and slack is run again.

Captures between domains
~~~~~~~~~~~~~~~~~~~~~~~~

On ``test_clk`` the six trees keep the balance that each was built with for its own clock, and
their skew against each other is not controlled. On the layout of run 3, where the shift
constraints left these captures unbounded, hold from ``hclk`` into the core missed by up to 531
ps at SS. S4 removes hold on the 258 capture pins between domains. In a shift cycle that is
safe, because each of them is a scan D pin that ``scan_en`` deselects or a flop outside the
chains (layout check, run 13). In a capture cycle ``scan_en`` is low, the D pins are live, and
the captured value can come from either side of the launching edge.

Pattern generation must therefore mask every capture between domains, taking the capturing
flop as unknown after each capture pulse. In run 13 these are 177 scan flops:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - domain
     - launched from
   * - ``u_cfg_cdc.cfg_*`` (configuration copies)
     - 74
     - ``core_clk``
     - ``hclk``
   * - ``u_cfg_cdc.status_*`` (status copies)
     - 95
     - ``hclk``
     - ``core_clk``
   * - ``u_rx_path.g_lane[*].u_read.pending_kind[*]``
     - 8
     - ``core_clk``
     - ``rx_clkN``

The exact list is the ``-to`` pins of the ten ``set_false_path -hold`` commands between
domains in ``sucrose_cxe_shift.sdc`` that belong to flops in the scan report. The other 81 pins
are synchronizer first stages, which are outside the chains. The list must be taken again from
each new hand-off.

Capturing one domain at a time is not possible from the block's pins. All six roots take the
same ``test_clk``, and in a capture cycle the clock gates follow their functional enables, so
there is no per-domain clock control. Coverage of the paths between domains would need a test
clock for each root, which is a change to the block.

Pins and supply
---------------

The pins are placed by ``flow/pins.tcl``, and the table gives their centres as the run 13 LEF
holds them (x from the west edge, y from the south edge).

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 12 8

   * - edge
     - layer
     - pins and place
     - pitch
     - count
   * - west
     - M6
     - lane N group: ``rx_dataN[32:0]``, ``rx_clkN``, ``rx_dataN[65:33]``, from y = 113.17
       (lane 0), 81.17, 49.17 and 17.17 um, with ``rx_clkN`` at y = 119.50, 87.50, 55.50 and
       23.50 um
     - 0.192 um
     - 268
   * - west
     - M6
     - ``tx_data`` slice of lane N (bits 64N to 64N + 63) below its lane group, from y = 99.15,
       67.15, 35.15 and 3.15 um
     - 0.192 um
     - 256
   * - west
     - M6
     - ``tx_valid``, ``tx_ready``, ``tx_first``, ``tx_last`` between lanes 1 and 2, y = 63.18 to
       63.76 um
     - 0.192 um
     - 4
   * - east
     - M4
     - ``dma_rd_valid``, ``dma_rd_ready``, ``dma_rd_last``, ``dma_rd_data[255:0]`` from y = 14.17
       um, then ``dma_wr_valid``, ``dma_wr_ready``, ``dma_wr_last``, ``dma_wr_chunk[15:0]``,
       ``dma_wr_data[255:0]`` up to y = 142.09 um
     - 0.24 um
     - 534
   * - north
     - M5
     - the ``ahb_*`` address and control inputs, ``hclk`` (x = 26.70 um), ``hrst_n``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hwdata``, ``ahb_hrdata`` and ``irq``, from x = 4.14
       to 59.34 um
     - 0.48 um
     - 116
   * - north
     - M5
     - ``rx_rst0_n`` to ``rx_rst3_n``, ``test_clk`` (x = 65.00 um), ``test_mode``, ``scan_en``,
       x = 61.16 to 66.92 um
     - 0.96 um
     - 7
   * - north
     - M5
     - ``core_rst_n`` and ``core_clk`` at mid-width, x = 156.73 and 157.69 um
     - 0.96 um
     - 2
   * - north
     - M5
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs, x = 172.14 to 293.10 um
     - 1.92 um
     - 64
   * - south
     - none
     -
     -
     - 0

The LEF obstructs M1 to M9 over the whole outline, so the chip routes no signal across the
block. Signals use M1 to M7 inside it, and M8 and M9 carry its grid.

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 29 for each net, 1.6 um wide,
running north to south from y = 2.15 to 157.69 um. They alternate at 10.8 um for each net, with
the first ``VSS`` strap's left edge at x = 4.06 um and the first ``VDD`` strap's at x = 7.26 um.
They stop short of the die edge, and ASAP7 has only V9 and the Pad layer above M9, so the chip
grid must connect to them from above through V9. Note that the LEF obstruction on M9 also covers
the strap shapes. No chip-level connection to them has been tried.

IR drop
~~~~~~~

The static IR limit is 3% per rail, measured from the M9 pins, which is 18.9 mV at the SS
corner's 0.63 V and 21.0 mV at the typical 0.70 V. The block's grid is sized to meet it alone.
The chip's own drop down to those pins adds to the block's.

.. list-table::
   :header-rows: 1

   * - rail
     - block's static drop (run 13)
     - worst point
     - left of 3% for the chip
   * - ``VDD``
     - 0.92% (6.41 mV)
     - lane 3's register file
     - 2.08%
   * - ``VSS``
     - 0.89% (6.20 mV)
     - lane 2's register file
     - 2.11%

Sign-off analysed the drop at the typical supply with the workload's 190.0 mW, fed at the 29
pin shapes of each rail as ideal sources. The SRAM power rests on typical-only views and on
the specification's estimates (2.5 mW for each 256x64 and 1.2 mW for each 64x64), so both drops
are estimates. A chip that holds the whole hierarchy to 3% per rail has the last column for
its own grid on this layout. With every bank busy the SRAM clock gates pass every edge, so the
SRAMs then draw what they drew without gates in release 1.0, where the drop was 1.28% (VDD)
and 1.23% (VSS) at 284.0 mW (run 10). A chip that gives the block its full 3% needs no update
when the block's figure changes.

Power
~~~~~

Sign-off measured 190.0 mW at TT in ``func`` on the bench's workload run (K = 4, every lane
full), over 6,253 ns (run 13), against 284.0 mW before the SRAM clock gates (run 10). The
figure is an estimate on the kit's SRAM view, which charges a deselected clock edge as much as
an access, so a compiled SRAM with a cheaper idle clock saves less. The Liberty views carry no
power, so the chip takes the figure from here.

.. list-table::
   :header-rows: 1

   * - group
     - mW (run 13)
   * - SRAMs
     - 135.2
   * - sequential cells
     - 26.7
   * - combinational cells
     - 16.1
   * - clock trees
     - 12.0
   * - total
     - 190.0

The SRAM figure is an estimate, for the reason given under IR drop. The activity comes from a
simulation without cell delays, so glitch power is left out. Leakage is 4.8 mW of the total.

Timing exceptions
-----------------

The constraints hold ten exceptions, six in ``func`` and four in ``shift``, and sign-off's
exceptions check counted the same ten in run 13. The SRAM clock gates added none. Each has its
reason as a comment above it in the source constraints, which the table cites by file and line.
The written hand-off SDC files keep none of these comments, because the timer's writer drops
them. The hand-off therefore also
carries the commented source constraints in ``build/handoff/constraints/``.

.. list-table::
   :header-rows: 1
   :widths: 5 17 17 20 29 12

   * - id
     - constraint
     - scope
     - reason
     - shown safe by
     - reason kept in
   * - F1
     - ``set_case_analysis 0`` on ``test_mode``
     - ``func``, port ``test_mode``
     - Functional mode, every clock root passes its own clock.
     - ``shift`` times the other value, and sign-off's slack check times both modes at every
       corner (run 13).
     - ``constraints/func.sdc:32``
   * - F2
     - ``set_case_analysis 0`` on ``scan_en``
     - ``func``, port ``scan_en``
     - Functional mode, the scan flops take D and the clock gates follow their enables.
     - ``shift`` times ``scan_en``, and sign-off's constrained check finds no inserted enable
       held at one value in every mode (run 13). Sign-off's equivalence checks compare the
       netlist with ``scan_en`` at 0 (the ``[[inserted]]`` entry), and our scan shift
       simulation passes all 32 chains (run 13).
     - ``constraints/func.sdc:34``
   * - F3
     - ``set_max_delay 600 -ignore_clock_latency -from`` the reset pins
     - ``func``, the six reset ports to the asynchronous pins of the first two flops of the 16
       reset synchronizers (32 pins)
     - Asynchronous resets take a bound in place of a clocked budget.
     - ``[[crossing]]`` entry of scheme reset (``core_rst_n``, ``rx_rst*_n``, ``hrst_n``):
       32 crossings with the synchronizer structure (crossings check, run 13). Bench runs
       ``reset_core``, ``reset_hclk`` and ``reset_lanes``.
     - ``constraints/func.sdc:106``
   * - F4
     - ``set_false_path -hold -from`` the reset pins
     - as F3
     - No removal check. A release close to the clock edge is absorbed by the synchronizer.
     - as F3
     - ``constraints/func.sdc:109``
   * - F5
     - ``set_max_delay 600 -ignore_clock_latency -from`` launching registers ``-to`` capturing
       pins, once for each pair of domains
     - ``func``, ten pairs: ``rx_clkN`` to ``core_clk`` (13 pins each), ``core_clk`` to
       ``rx_clkN`` (8 each), ``hclk`` to ``core_clk`` (77), ``core_clk`` to ``hclk`` (97),
       258 capture pins from 762 registers (run 13)
     - Asynchronous clocks. The capture is a synchronizer's first stage, or data that a
       synchronized handshake or Gray pointer qualifies. 600 ps is the Gray-bus limit from
       launch flop to first synchronizer.
     - Crossings check, 0 unlisted crossings in ``func`` (run 13), with the ``[[crossing]]``
       entries synchroniser ``write_gray``/``read_gray`` (56), synchroniser flush and
       handshake (25), qualified ``cfg_held`` (74), qualified ``status_held`` (95) and
       qualified ``kinds`` (512). The bound is met on every pair (slack check, run 13). The
       Gray-bus report (run 13). Bench case ``errors_link`` with full buffers, which catches a
       stopped synchronizer stage (run 13).
     - ``constraints/func.sdc:115``
   * - F6
     - ``set_false_path -hold`` on the same pairs
     - as F5
     - Hold has no meaning between asynchronous clocks.
     - as F5, and the bound of F5 stays on every path
     - ``constraints/func.sdc:119``
   * - S1
     - ``set_case_analysis 1`` on ``test_mode``
     - ``shift``, port ``test_mode``
     - Scan shift, every root passes ``test_clk`` and every reset synchronizer is held
       released.
     - ``func`` times the other value. Crossings check, no register without a clock in
       ``shift`` (run 13). Our scan shift simulation (run 13).
     - ``constraints/shift.sdc:28``
   * - S2
     - ``set_max_delay 600 -ignore_clock_latency -from`` the reset pins
     - ``shift``, as F3
     - as F3
     - ``[[crossing]]`` entry of scheme other for ``shift``, which sign-off takes on its reason
       and does not verify. With ``test_mode`` high the synchronizer outputs are forced
       inactive.
     - ``constraints/shift.sdc:55``
   * - S3
     - ``set_false_path -hold -from`` the reset pins
     - ``shift``, as F3
     - as F4
     - as S2
     - ``constraints/shift.sdc:58``
   * - S4
     - ``set_false_path -hold -from`` launching registers ``-to`` capturing pins, once for each
       pair of domains
     - ``shift``, the same ten pairs and 258 capture pins as F5, all on ``test_clk``
     - The functional trees are balanced each on its own, so on ``test_clk`` their skew
       against each other is unbounded. Each capture is a D pin that ``scan_en`` deselects or a
       flop outside the chains.
     - Layout check item ``shift_exceptions``, 258 of 258 captures (run 13). Sign-off's
       exceptions check leaves this one to the project. Capture cycles are not covered and are
       masked by pattern generation (see Captures between domains).
     - ``constraints/shift.sdc:93``

The constraints hold no ``set_multicycle_path``, ``set_disable_timing``,
``set_clock_groups`` or ``set_min_delay``. ``-ignore_clock_latency`` appears only in F3, F5
and S2. It makes each bound a pure data-path limit from the launching clock pin or port to the
capturing pin, without the trees on either side.

The written SDC expands the loop over pairs of domains into one command for each pair, with
the registers and pins named one by one. We counted the commands with ``grep -c`` in the
run 13 hand-off files, and they match the table.

.. list-table::
   :header-rows: 1

   * - command
     - ``func`` from the table
     - ``sucrose_cxe_func.sdc``
     - ``shift`` from the table
     - ``sucrose_cxe_shift.sdc``
   * - ``set_case_analysis``
     - 2 (F1, F2)
     - 2
     - 1 (S1)
     - 1
   * - ``set_max_delay``
     - 11 (F3, and F5 for 10 pairs)
     - 11
     - 1 (S2)
     - 1
   * - ``set_false_path``
     - 11 (F4, and F6 for 10 pairs)
     - 11
     - 11 (S3, and S4 for 10 pairs)
     - 11
   * - other exception commands
     - 0
     - 0
     - 0
     - 0
   * - with ``-ignore_clock_latency``
     - 11
     - 11
     - 1
     - 1

Sign-off also records that the exceptions cover 902 endpoints (run 13). That figure is held by
its record check, so an exception that widens on a new layout shows there.

The exceptions of F3 to F6 and S2 to S4 name the block's own registers and pins. The Liberty
views already contain their effect. A chip that times the block flat must apply them with the
block's instance path in front of each name, from the hand-off SDC of the same layout.

Other constraints that carry an assumption, although they are not exceptions:

- The lane inputs take 500 ps as both minimum and maximum input delay, against the clock at
  the pin.
- ``scan_en`` takes a 500 ps minimum input delay in ``shift``, the tester assumption above.
- In ``func`` each stitched scan port is timed against its chain's domain clock with a nominal
  100 ps outside the block.
- The SRAM cells carry 10% derates in place of 5%, because their models are typical only.
- Every port budget in ``shift``, and every one but the lanes' in ``func``, counts from a
  ``-reference_pin`` at the mean clock arrival, which the hand-off SDC resolves for this
  layout.

Hand-off views
--------------

``make eco17_handoff`` builds every view of release 1.7 from its ECO's routed database into
``build/eco17/handoff/``, each corner's timing model in a session of its own, with the list of
unscanned flops beside the scan report. ``make eco16_handoff``, ``make eco15_handoff``, ``make
eco14_handoff``, ``make eco13_handoff``, ``make eco_handoff`` and ``make handoff`` do the same
for releases 1.6 to 1.1. The release 1.7 views were written from the layout of run 31 (the
working checkout's, byte for byte) and read back in run 32; the flat reading's functional setup lies 3.2, 6.1 and 6.7 ps above sign-off's at SS, TT and FF there (2.1, 6.7 and 7.2 ps for release 1.6).
Each view is written in a session of its own, with the extracted parasitics read before the
constraints. The timing models take constraints without ``set_driving_cell``, so that the clock
port's driver is not counted into every arc. The release 1.2 views were made from the layout of
commit 0f6c6c3, which run 16 rebuilt byte for byte and signed off. The scan chains are release
1.1's, which the ECO left as they were.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - use
   * - GDS
     - ``sucrose_cxe.gds``
     - the layout, with the kit's cells and SRAM macros merged, for the chip's stream-out
   * - LEF
     - ``sucrose_cxe.lef``
     - the abstract for chip floorplan and routing: outline, pins, M9 supply pins,
       obstructions on M1 to M9
   * - Liberty
     - ``sucrose_cxe_ss.lib``, ``sucrose_cxe_tt.lib``, ``sucrose_cxe_ff.lib``
     - timing model of the ``func`` mode at SS, TT and FF for chip timing, with the block's
       clock insertion and its exceptions inside. The instance needs a derate (see Reading the
       views back).
   * - netlist
     - ``sucrose_cxe.v``
     - routed Verilog with the scan chains and the SRAMs as cells, without fill, decap, tap
       cells or supply pins, for flat timing and gate-level simulation
   * - SPEF
     - ``sucrose_cxe.spef``
     - parasitics of the routed block for flat timing, extracted by the open extractor
       (OpenRCX) with the kit's rules, as sign-off extracts it. ASAP7 gives one set of rules
       for every corner.
   * - SDC
     - ``sucrose_cxe_func.sdc``, ``sucrose_cxe_shift.sdc``
     - both modes as the timer holds them on this layout, with every name resolved and no
       comments. The reference registers of the port budgets are resolved on the extracted
       layout at SS, so the files are for SS.
   * - source constraints
     - ``constraints/``
     - ``func.sdc``, ``shift.sdc`` and ``crossings.tcl`` as committed, with the reason for
       every exception
   * - Gray-bus report
     - ``gray_bus_report.txt``
     - for each of the eight buses, the bit-to-bit spread and the delay from launch flop to
       first synchronizer at SS, then every bit
   * - round latency
     - ``round_latency.txt``
     - ``round_latency_cycles`` from the simulated uncontended run
   * - scan report
     - ``sucrose_cxe.scan``
     - the 32 chains, each with its clock, length and inversion, then its flops from
       ``scan_in``, for pattern generation

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

We read the release 1.7 views back with the open tools that an integrator would use. The abstract
was placed in an empty top, the GDS was compared with the LEF, the netlist, SPEF and written SDC
were timed flat against sign-off, and each Liberty model was timed in an empty top against the
flat layout at its own corner. In the empty top each port keeps its hand-off budget, counted
from the reference register's clock arrival in the flat reading, with a ``BUFx2_ASAP7_75t_R``
driver and 10 fF of load. The scripts are in ``scripts/readback/``, the reading of the release
1.7 views is recorded as run 32 (runs 11, 15, 17, 19, 24, 26 and 29 read those of releases 1.0
to 1.6), and it is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - read by
     - result, run 32
   * - LEF
     - OpenROAD, the block placed as a fixed macro in an empty top
     - outline 315.36 x 159.84 um, and all 1,253 pins placed at their LEF shapes
   * - GDS
     - KLayout
     - top cell, outline and pin layers agree with the LEF, and so do all 1,253 pin shapes and
       labels
   * - netlist, SPEF and SDC
     - OpenSTA, one mode and corner in each session
     - worst setup +18.1 ps and worst hold +10.1 ps, against sign-off's +14.9 ps and +9.4 ps.
       Every worst slack of both modes is within 2.1 ps of sign-off's, except ``func`` setup
       at SS, TT and FF (see below).
   * - Liberty at SS, TT and FF
     - OpenSTA, the model in an empty top against the flat netlist at the same corner
     - on the worst bit of eight port groups, setup and hold, the model's slack is within -0.3
       to +2.4 ps of the flat slack (positive: the model reads more slack)

The chip must derate the model's instance by cell delay, as the empty top does:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 0.95 [get_cells u_block]
   set_timing_derate -cell_delay -late 1.05 [get_cells u_block]

Here ``u_block`` stands for the block's instance. The model's clock-to-output arcs carry no
OCV derate, while its setup and hold arcs already contain it. A cell-delay derate leaves the
check arcs as they are, so ``-cell_check`` must not be used. The models read up to 2.4 ps more
slack than the flat layout (``tx_valid`` setup at SS; the ``tx_ready`` hold arc 2.0 ps at SS,
1.2 at TT and 0.8 at FF), so a chip that times the block by its models should keep 3 ps of
margin at the block's ports.

At TT and FF the flat reading's worst setup, on the host write port's ``dma_wr_data``
registers fed by ``dma_wr_ready``, is 6.1 ps and 6.7 ps above sign-off's (+108.6 against
+102.5 ps at TT, +154.0 against +147.3 ps at FF; runs 11, 15, 17, 24, 26 and 29 found 7.0 and
5.8, 5.7 and 6.5, 5.5 and 6.4, 4.7 and 4.8, 6.7 and 7.8, and 6.7 and 7.2 ps), and at SS 3.2 ps
above (+18.1 against +14.9 ps; 2.1 ps in run 29). The likely cause, not proven, is that
the written SDC holds one set of reference registers, resolved at SS, where sign-off resolves
them at each corner. A chip that times the block flat at any corner with the written SDC should
allow 8 ps for it on the ``core_clk`` ports.

The model's minimum period agrees with the flat register-to-register slack within 0.5 ps for
every clock at every corner (run 32; run 17 found ``core_clk`` at SS 3.3 ps pessimistic).

The reading did not cover DRC, LVS, the GDS below the top cell, the LEF obstructions or a route
at the top. The models were compared on eight port groups only (``tx_data``, ``tx_valid``,
``tx_ready``, ``dma_rd_data``, ``dma_wr_data``, ``ahb_hrdata``, ``ahb_hwdata`` and
``rx_data0``), so the scan, reset, ``irq`` and AHB control ports and ``dma_wr_ready`` were not
compared. The ``shift`` mode was read at SS and FF only.

Gray buses
~~~~~~~~~~

Our own script reports each bus at SS with the extracted parasitics of the routed layout
(run 16; the ECO changed no wire of a bus). The limits are 120 ps of spread and 600 ps of delay.

.. list-table::
   :header-rows: 1

   * - bus
     - launch clock
     - spread
     - worst delay
   * - lane 0 write pointer
     - ``rx_clk0``
     - 17.5 ps
     - 126.7 ps
   * - lane 1 write pointer
     - ``rx_clk1``
     - 6.9 ps
     - 132.3 ps
   * - lane 2 write pointer
     - ``rx_clk2``
     - 8.8 ps
     - 132.7 ps
   * - lane 3 write pointer
     - ``rx_clk3``
     - 12.4 ps
     - 137.9 ps
   * - lane 0 read pointer
     - ``core_clk``
     - 22.6 ps
     - 138.9 ps
   * - lane 1 read pointer
     - ``core_clk``
     - 19.8 ps
     - 146.2 ps
   * - lane 2 read pointer
     - ``core_clk``
     - 20.0 ps
     - 146.3 ps
   * - lane 3 read pointer
     - ``core_clk``
     - 1.9 ps
     - 128.4 ps

Figures
-------

The README keeps the full table of targets and results.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - run
   * - transmit throughput at K = 4
     - at least 200 Gb/s
     - 206.1 Gb/s (bench)
     - 31, as in runs 7 to 28
   * - round latency, uncontended
     - at most 32 core cycles
     - 22.6 cycles (bench). ``round_latency.txt`` holds the same figure from the simulator's
       own run of that case.
     - 31 (the file from the patched RTL)
   * - Gray bus, bit-to-bit spread
     - under 120 ps
     - 22.8 ps at SS
     - own script on run 31's layout
   * - Gray bus, launch flop to first synchronizer
     - under 600 ps
     - 146.4 ps at SS
     - own script on run 31's layout
   * - setup and hold, worst of both modes and every corner
     - 0
     - +14.9 ps, +9.4 ps
     - 31
   * - static IR drop
     - 3% per rail
     - 0.92% on the worse rail, an estimate
     - 31
   * - power on the workload
     -
     - 190.5 mW at TT, estimate
     - 31
   * - outline
     - 2:1, 66% utilization
     - die 315.36 x 159.84 um and core 311.04 x 155.52 um, fixed at RTL freeze, with 69.91%
       utilization by the plan's definition (68.81% before the ECOs' spares and logic)
     - 31
   * - crossings found by sign-off
     -
     - 797, none unlisted
     - 31
   * - scan chains
     - at most 1,000 flops each
     - 32 chains, 25,439 flops, longest 860; 57 flops of releases 1.4 to 1.7 outside them
     - own simulation on run 31's layout

What the views do not cover
---------------------------

- The ``shift`` mode has no Liberty view. Test timing at the chip needs the netlist, the SPEF
  and ``sucrose_cxe_shift.sdc``.
- The Liberty views hold no power and no noise data. Their SRAM arcs come from typical-only
  models with doubled derates, so every path through an SRAM is an estimate.
- The SRAM timing, the block's power and the IR drop are estimates, for the same reason.
- IR drop is static only. Dynamic drop and electromigration were not analysed, and the kit
  has no antenna rules.
- Sign-off's DRC runs the kit's deck on a sample of the die's windows (103 of 512 in run 16).
  ASAP7 has no LVS deck, so LVS traces metal to the cells' pins and extracts no device. The
  SRAMs are black boxes in both.
- The GDS has filler and decap cells in every row but no metal fill.
- The hand-off SDC names the instances of this netlist only, and it keeps no reasons.
- No test patterns are delivered, and the block has no at-speed test or memory test.
- The scan enable hold of 500 ps is our assumption until the tester's figure replaces it.
