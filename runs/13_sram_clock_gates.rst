Run 13: a clock gate on every SRAM clock pin
============================================

Release 1.0 spent 284.0 mW at the workload, and sign-off's power report put 116.2 mW of it on
the clock pins of the 32 bank SRAMs. The kit's SRAM view charges 1.345 pJ for every clock
transition, and ``cxe_bank_ram`` passed ``core_clk`` straight to the macro, while each bank's
chip enable was high in only 25.8% of the workload's cycles. This run gates every macro clock
pin by its own enable (commit ca08d94), places each gate beside its pin (commit 14d5f7e), and
takes the layout through the whole sign-off. The flow rebuilt every stage from synthesis with
the RTL and stage scripts of commit 1bbf570, and the whole sign-off ran on it with ``--record``
and the power goal that is committed with this record. It ended SIGNOFF PASS, 28 passed
(``runs/13_signoff_report.txt``).

Before the change
-----------------

``make power_report`` on the release 1.0 sign-off (run 12, the same layout as run 10) gives the
clock pins' share from their Liberty energy and the workload's transitions, and each enable's
share of time high:

.. list-table::
   :header-rows: 1

   * - clock pins
     - count
     - enable high
     - pin power, run 12
     - pin power, run 13
   * - bank SRAM ``clk``
     - 32
     - 25.8%
     - 116.21 mW (40.9%)
     - 29.95 mW
   * - register file ``rclk``
     - 4
     - 50.8%
     - 14.53 mW
     - 7.38 mW
   * - register file ``wclk``
     - 4
     - 85.2%
     - 8.66 mW
     - 7.38 mW

Every bank's enable is high 25.77% of the time in the workload, since the slot interleave
spreads the traffic evenly. The register files' read and write clocks come to
the same edge rate once gated, because every word written is read once.

What changed
------------

- RTL. ``cxe_bank_ram`` clocks its SRAM through ``cxe_clock_gate``, enabled by the registered
  chip enable. ``cxe_elastic_ram`` gates the write clock by ``we`` and the read clock by
  ``re``. ``scan_en`` holds every gate open. The locked bench passes all twelve runs with the
  same figures (206.1 Gb/s, 22.7 cycles), and ``make unit_gating`` tests the first access after
  reset, back-to-back accesses, every gated edge against its enable, and shift.
- Placement. Each gate is held in its pin's row just clear of the keep-out during global
  placement. The layout check now requires every macro clock pin to be reached from a gate
  within 10 um.
- Clock tree. No setting changed. The tree builder put a ``BUFx12f`` behind each gate to drive
  the macro pin (16 to 20 ps of slew at TT after the tree) and tapped the gate early, so the
  macro pins land among the flops. Our tree script now counts the macro pins as sinks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (release 1.0)
     - run 13
   * - power at the workload
     - 284.0 mW
     - 190.0 mW (goal at most 205)
   * - internal, switching, leakage
     - 171.8, 22.6, 4.8 mW
     - 77.7, 22.6, 4.8 mW
   * - macro, clock, sequential, combinational
     - 230.0, 11.7, 26.8, 15.6 mW
     - 135.2, 12.0, 26.7, 16.1 mW
   * - setup, worst of both modes and all corners
     - +13.9 ps
     - +15.2 ps
   * - hold, worst of both modes and all corners
     - +7.9 ps
     - +9.4 ps
   * - hold cells, of them at SRAM inputs
     - 1,359, 410
     - 1,213, 382
   * - core tree skew and insertion (flops only in run 10)
     - 49.3 ps, 342.7 ps
     - 44.3 ps, 345.8 ps, macro pins counted
   * - the same on run 10 with its 36 macro pins counted
     - 51.7 ps, 342.7 ps
     -
   * - lane trees skew and insertion
     - at most 5.2 ps, 149.6 ps
     - at most 6.2 ps, 144.9 ps, write clocks counted
   * - Gray buses, spread and delay
     - 52.3 ps, 174.1 ps
     - 22.6 ps, 146.3 ps
   * - static IR drop, VDD and VSS
     - 1.28%, 1.23%
     - 0.92%, 0.89%
   * - utilization, SLVT share
     - 68.20%, 17.42%
     - 68.81%, 16.64%
   * - synthesized cells, standard-cell area
     - 83,233, 15,677.6 um2
     - 83,337, 15,818.4 um2
   * - coverage, mutants
     - 99.64% and 99.11%, 96.7% and 100%
     - the same

The power fell by 94.0 mW, against 94.6 mW expected from the clock pins alone. The difference
is the gates and the 40 buffers behind them: sign-off's clock power rose from 11.7 to 12.0 mW.
About 85 mW of the rest is the requirement's per-macro estimate, which does not depend on the
clock. Every figure rests on the kit's typical-only SRAM view, which charges a deselected edge
as much as an access, so a compiled SRAM whose idle clock costs less would save less.

Enable timing
-------------

``make gate`` times the final layout with its extracted parasitics, one corner a session, and
reports the worst path into each kind of gate enable:

.. list-table::
   :header-rows: 1

   * - gate enable
     - setup at SS
     - hold at FF
     - worst setup path
   * - bank SRAM (32)
     - +104.8 ps
     - +77.0 ps
     - ``bank_enable[5]`` to the gate of bank 5, slice 3
   * - register file read (4)
     - +110.4 ps
     - +111.8 ps
     - lane 2's read state to lane 3's read gate
   * - register file write (4)
     - +633.7 ps
     - +115.0 ps
     - lane 0's write pointer to its write gate

None of them is among sign-off's worst paths. The worst setup path of the block is now the host
write port's input, ``dma_wr_ready`` into ``host_write.dma_wr_data[105]`` at +15.2 ps, and the
worst hold is a synchronizer's second stage in lane 2 at FF, +9.4 ps. In ``shift`` the gates'
test enables have 3.96 ns of setup slack at SS.

The ready-select stays within one cycle. Timed at SS on the extracted layout, in a session of
its own, paths that end at the two selects' pointer registers have +129.5 ps (from the
scoreboard's partner state) and paths that start there and end at the picked record's fields
have +76.6 ps (into the host write queue's chunk number), against +121.2 and +29.5 ps in run 10.

Other checks on the same layout: equivalence of the routed netlist to the RTL, exit 0 in 47 s;
the layout check, all 20 rules passed on the placed and the routed layout; the four-state check, no
control output unknown; the scan shift simulation, 32 chains of 25,439 flops with no bad bit;
the unit benches, 7 of 7 and 3 of 3 cases as they must be; and the twelve bench runs from three
random two-state starts on the RTL, 36 of 36 passed.

What was not checked
--------------------

- The SRAM views are typical only, so the gated clock's delay into the macros, their hold and
  their power are estimates.
- The bench's run time was 49 s under load in this sign-off, against the 40 s budget; the note
  is as before.
- The hand-off views were not read back for this layout; run 11 read back those of run 10.
