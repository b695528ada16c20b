Run 10: hold repair at its cause, the worst paths, and a gate that times like sign-off
======================================================================================

Runs 7 to 9 closed with 3,925 hold cells and 5.4 ps of setup margin. This run takes both to
their cause. The RTL (only its simulation checks changed, commit 3ec8604, and synthesis gives
the same netlist byte for byte) and the outline stay frozen. The flow of commit fb21d4e rebuilt
stages 12 to 16 from the unchanged clock tree, and the whole sign-off ran on it with
``--record`` at that commit. Figures here come from that sign-off, from ``make hold_cells``
and ``make worst_paths`` on its reports, and from our own checks on the same layout.

Where the hold cells came from
------------------------------

``make hold_cells`` traces every chain of hold cells from its driver to its sinks. On the run 9
layout the largest classes were the SRAM inputs (829 cells), the host read port's input paths
(813 cells, three or four on each of the 256 bits) and the merge lanes (658). Sign-off's hold
slack at their sinks had a median of 35 to 55 ps, where the repair aimed at 10 ps (18 ps at the
SRAM clock pins). The cells were not needed, and on the host read port they cost setup: the
worst setup of runs 7 to 9 (+5.4 ps, ``dma_rd_data[202]`` into ``port_data[202]``) ran through
an HB4 of 101 ps and three HB1s.

The stage that added most of them was the hold repair at global route: 2,861 cells for 318
endpoints, in both modes. At that point the clock arrivals come from the global-route estimate,
which puts them 15 to 25 ps later than the extracted tree at FF. The placement estimate gets
them within 6 ps.

.. list-table:: Clock arrival at FF, ps, on the run 9 layout
   :header-rows: 1

   * - clock pin
     - placement estimate
     - global-route estimate
     - extracted
   * - reference register of the port budgets (``host_write`` entry 6)
     - 208.4
     - 230.4
     - 207.7
   * - ``host_read.port_data[219]``
     - 206.1
     - 222.3
     - 205.8
   * - SRAM of bank 4, slice 0
     - 198.9
     - 209.8
     - 193.4
   * - ``round_buffer.host_word[3]``
     - 215.3
     - 230.5
     - 216.2
   * - ``u_ahb_regs.data_word[1]``
     - 67.1
     - 67.1
     - 66.0

In ``shift`` the same estimate put the test clock's mean arrival, to which every port budget of
that mode refers, 25 to 55 ps later than extraction, so the AHB outputs, whose registers the
test clock reaches 170 ps ahead of the mean, got five or six cells each.

The fix (commit 05ee352) repairs hold in both modes on the placement estimate, with the same
10 ps margin and no extra uncertainty at the SRAM clock pins, and repairs nothing at global
route. The ECO stage then repairs, against the extracted wires, only endpoints under 8 ps. It
gives the 8 ps as extra hold uncertainty with the repair's own margin just under zero, because
with a margin of its own the repair also pads every endpoint that meets hold narrowly: a trial
with ``-hold_margin 3`` found no endpoint under it and still added 395 cells and resized 148,
which took the host write port to -6.3 ps of setup in the flow's own timing. Here it resized
four cells.

.. list-table:: Hold cells by class (``make hold_cells``)
   :header-rows: 1

   * - class
     - run 9
     - run 10
   * - host read port inputs
     - 813
     - 516
   * - SRAM inputs
     - 829
     - 410
   * - inside paths, ahead of logic
     - 746
     - 206
   * - output ports (AHB, ``irq``, ``scan_out``)
     - 166
     - 108
   * - flop data pins (merge lanes, framer, lanes, round buffer, host write)
     - 1,336
     - 110
   * - scan inputs
     - 35
     - 9
   * - all, with area and power
     - 3,925, 250.4 um2, 0.60 mW
     - 1,359, 101.7 um2, 0.27 mW

The largest class is now the host read port: two cells a bit, with a median of 14.9 ps of hold
slack left. Its budget lets the data change at the mean clock arrival (``-min 0``), and the
capture registers' clocks arrive up to 30 ps after that reference at FF, so this class is set by
the port budget and the tree, not by the repair. The SRAM inputs come next: their data comes
from registers on the same leaves, and the SRAM's own hold time and the doubled derate of its
typical-only view need about 20 ps.

Worst paths
-----------

``make worst_paths`` lists sign-off's ten worst endpoints by mode and corner; these are the
classes.

.. list-table::
   :header-rows: 1

   * - class
     - mode, corner
     - worst slack
     - what limits it
     - what we would try next
   * - host read admission compare (``port_chunk`` to ``next_admissible``)
     - func, SS setup
     - +13.9 ps
     - logic depth: a chunk-number compare through five full adders and a majority gate
     - an RTL change that precomputes the compare a cycle early; RTL is frozen
   * - merge lane adder, leading-zero count (``s2_subtract`` to ``s3_leading_zeros``)
     - func, SS setup
     - +15.3 ps
     - logic depth of the normalizer's count in one stage
     - SLVT on the count, or a rebalanced stage boundary in the RTL
   * - round buffer clock gate enable (``parser_queue.read_pointer`` to ``host_gate``)
     - func, SS setup
     - +16.5 ps
     - the gate's enable must settle before the falling edge ahead of the gated clock
     - place the gate nearer its pointer logic
   * - host write port (``dma_wr_ready`` to ``dma_wr_data`` enables)
     - func, SS setup
     - +17.4 ps
     - one input fans out to 256 register enables within the 335 ps that its 405 ps
       budget leaves
     - a buffer tree placed along the port registers
   * - lane synchronizers, merge lane stage to stage, AHB write data
     - func, SS hold
     - +33.1 ps
     - short paths, met with room
     - none needed
   * - merge lanes stage to stage, scan path into the host write queue, SRAM write data
     - func, FF hold
     - +8.6 ps
     - register to register on one leaf with no logic between
     - nothing: these meet the 8 ps uncertainty with margin, and repair would add cells
   * - ``scan_en`` into the scan flops and clock gates
     - shift, SS setup
     - +3,763.8 ps
     - the 10 ns test clock
     - none needed
   * - host read port inputs
     - shift, FF hold
     - +7.9 ps
     - the ``-min 0`` budget against the test clock's mean arrival
     - none needed; the ECO stage holds it above its 8 ps margin in its own view

The framer's beat select (``read_select`` into ``tx_data``) is at +38.7 ps here and was at
+29.6 ps in run 9. The -46 ps on it and the three framer paths that the ECO stage resized are
from the layout of commit 40ff3ad on the earlier 315.36 x 157.68 um outline. On the frozen
outline (runs 7 to 9) the ECO stage resized five cells on the host read port and in a merge
lane adder, and the beat select met timing before it. The README said otherwise, and now does
not. The beat select sits between the bank read data and the transmit port registers at the
west pins, with the port registers left free during global placement so that the multiplexer
stays next to them, and its margin now needs no fix.

The ready-select (two selects of nine records, which own the 32 slots) is met in one cycle:
its pointer registers end paths at +121.2 ps and the picked record's fields (the host write
queue's chunk number) at +29.5 ps, at SS.

A gate that times like sign-off
-------------------------------

On this layout the flow's last report put the host read port's ready output at -7.3 ps, while
sign-off's worst setup was +13.9 ps. The flow times both corners in one session on the
router's own extraction. That extraction carries 9% more capacitance than the open extractor
gives with the same kit rules (sign-off's), and with both corners loaded the port budgets'
reference register differs from sign-off's. Commit fb21d4e extracts the final layout with the
open extractor and times each mode and corner in a session of its own for the layout gate, the
hand-off views and our own reports. The gate now reads func SS setup +12.4 ps and FF hold
+9.5 ps, within 1.6 ps of sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - setup, worst of both modes and every corner
     - +5.4 ps
     - +13.9 ps
   * - hold, worst of both modes and every corner
     - +11.0 ps
     - +7.9 ps (shift, FF, host read port)
   * - hold cells
     - 3,925
     - 1,359
   * - cells in the layout (fill and taps aside)
     - 104,727
     - 100,436
   * - utilization by the plan's definition
     - 69.25%
     - 68.20%
   * - SLVT share
     - 16.68%
     - 17.42%
   * - core tree skew and insertion
     - 52.1 ps, 360.0 ps
     - 49.3 ps, 342.7 ps
   * - lane trees skew and insertion, at most
     - 5.8 ps, 152.7 ps
     - 5.2 ps, 149.6 ps
   * - Gray buses, spread and delay
     - 57.6 ps, 180.7 ps
     - 52.3 ps, 174.1 ps

Hold margin fell by 3.1 ps and setup margin rose by 8.5 ps. Our own checks (scan shift through
32 chains with 0 bad bits, no unknown control output after reset, the layout check) pass, and
the routed netlist is proved equal to the RTL (exit 0 in 27 s). The tree and Gray-bus figures
now come from the open extractor's parasitics.

Not checked
-----------

- The trial runs (placement-estimate repair with an ECO margin of 3 ps, and with no ECO repair)
  were judged by sign-off's slack check alone, and their layouts were not kept.
- The classes of worst paths are drawn from the ten worst endpoints per list. Sign-off's
  reports give one path per endpoint, so a class may hide other paths to the same endpoint.
- The AHB outputs still carry 108 cells with 73 to 85 ps of hold slack left in ``shift``. Timing
  each functional port in ``shift`` against its own domain's registers, as ``func`` does, would
  remove most of them; that constraint change was not tried.
