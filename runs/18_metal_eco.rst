Run 18: release 1.3, a metal-only ECO on the layout of release 1.2
==================================================================

Release 1.3 fixes three faults that releases 1.1 and 1.2 share (the timeout did not run while a
chunk waited for its next-round partner's grant, the error status changed after a stop, and the
AHB outputs kept their values for the first cycle of an hclk reset) with spare cells of release
1.2 and new wires alone (*Sucrose-CXE specification*, section Release 1.3 ECO). ``make
signoff_eco13 SIGNOFF_FLAGS=--record`` in a fresh clone at commit 0c5bf43 with an empty build
folder rebuilt release 1.1's layout, applied both ECOs, ran our own checks and the whole sign-off
of ``signoff/sucrose_cxe_eco13.toml``.

The second attempt ended SIGNOFF FAIL in 76 minutes of wall time from 01:19: 28 checks passed and ``rtl`` did not
finish, its reader of the RTL timing out after 15 minutes while the CI rehearsal shared the
machine. The first attempt, at commit 171077d with the same RTL and layout (byte for byte the
same DEF), had passed ``rtl`` (7 of 7) and failed ``size``, ``equiv``, ``gatesim`` and
``goals``: the patched RTL was not yet synthesized in a clean checkout, and sign-off counts the
revision's tie swap as one cell added and one removed (commit 0c5bf43 fixes both). Every check
has therefore passed on this layout in one attempt or the other, but no single whole run has
passed in those two. The third attempt, ``make signoff_eco13 SIGNOFF_FLAGS=--record`` again in
the same clone at 0c5bf43 on an idle machine from 02:37, ended SIGNOFF PASS, 29 passed (not
applicable: antenna, rebuilt, levels, faults, and record, whose 15 figures it wrote under
``sucrose_cxe-eco13``), in 40 minutes. ``runs/18_signoff_report.txt`` holds its check lines;
its figures equal the second attempt's.

The patch
---------

``eco/rtl_1_3.patch`` changes the scoreboard's ``waiting`` term, the parser's four error
registers, the AHB response and ``irq`` outputs and the revision. ``eco/tb_1_3.patch`` adds five
bench cases to three of the twelve runs: ``timeout_next_round``, ``stop_status``,
``timeout_boundary``, ``reset_hclk_first_cycle`` and ``reset_hclk_early_error``. The first four
fail on release 1.2's RTL with, among others::

    round-1 partner without its grant: no error interrupt within 6000 ns
    truncation after a stop: ... register 1c reads 00000044, expected 00000040
    bad trailer after a stop: ... reads 00000041, expected 00000040
    lost lock after a stop: ERR_CAUSE: register 1c reads 00000048, expected 00000040
    unexpected frames after a stop: ... register 1c reads 00000042, expected 00000040
    header as the timer expires, TIMEOUT 314: ERR_CAUSE: register 1c reads 00000012, expected 00000010
    ERROR response without its second cycle: hreadyout 0, hresp 1 and irq 1 in cycle 0 of the hclk reset, then hreadyout 1 and hresp 0

The fifth covers review finding M3 and fails on the first release 1.3 plan (``ERROR response
without its second cycle ... in cycle -1``); on release 1.2 it fails only on ``irq``. All twelve
runs pass on release 1.3 with 206.1 Gb/s and 22.7 cycles. Nine targeted mutants, each removing
one new term, are all killed (``make eco13_mutants_new``). Release 1.2's routed netlist against
release 1.3's RTL fails equivalence at ``irq`` (``make eco13_difference``, exit 1); the tool
reports the first difference only, so that the change acts nowhere else rests on the ECO
netlist's proof below and on the connection record.

The metal-only stage
--------------------

The plan (``eco/metal_1_3.tcl``) wires 24 spares of groups 10, 14, 16, 20, 22, 23 and 28 and
moves 13 loads and the revision bit; 55 nets change their connections (31 of release 1.2, 24
new). The routing session held the other 105,206 nets as special wiring and routed the 55 with
no router violation in one call; ``scripts/def_splice.py`` found every other net as in release
1.2. First attempts and their fixes:

- Tie inputs moved to the group's tie-high net, and cells of group 22 used for the timer, left 9
  to 13 violations on M2 that four router calls did not clear. The inputs are now joined instead,
  and group 22 gives only its NOR2.
- The timer's new term, taken from the NOR5 that computes the old one, missed setup by 311 ps.
  The new term is now ORed in behind the existing NOR2, at the flop.
- The stop first gated the events at the counters and at the ERR_CAUSE enable: 123 ps short at
  the CRC counter, 60 ps at the error flop. The parser's error registers are now gated at their
  D pins, which had 130 to 394 ps.
- The review found the response cut by a reset (M3); one more spare gives ``error_second``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 16)
     - release 1.3 (run 18)
   * - cells added, removed, moved, resized
     - 914 (with spares), 114, 0, 0
     - 1, 1, 0, 0 by sign-off's count (the revision's tie swap; the DEF's cells are the same)
   * - nets routed again
     - 1,078
     - 55 (goal 55)
   * - layers changed (GDS, exact XOR)
     - all
     - M2 to M7, V1 to V6; base layers, V0, M1 (drawn), V7, M8, V8, M9 unchanged
   * - worst setup on the changed paths, SS
     -
     - +34.1 ps (a ready-select path through a tapped record term, +75.3 before)
   * - worst hold on the changed paths, FF
     -
     - +28.4 ps (``error_second``'s output, +22.2 before)
   * - hold cells
     - 1,211
     - 1,211 (none added)
   * - setup, hold (sign-off)
     - +15.5 ps, +9.4 ps
     - +15.0 ps, +9.4 ps
   * - power
     - 190.0 mW
     - 190.0 mW
   * - spare cells free
     - 744
     - 720; every kind within 36.7 um of every point (22.5 um with the wired ones)

Checks
------

Our own checks on the layout: utilization 69.18%, SLVT 16.51%, core tree 44.3 ps skew and
345.8 ps insertion, lane trees at most 6.1 and 144.9 ps, Gray buses 22.6 ps spread and 146.3 ps
delay, scan 32 chains and 25,439 flops with 0 bad bits, no control output unknown after reset,
lint without warning, round latency 22.7 cycles, revision ties all 16 with bit 0 on its tie-high
cell (the check fails on release 1.2's layout against revision 0x0003), spare coverage as above,
the GDS comparison with base layers frozen (it fails on a copy with one cell moved by 0.054 um,
naming the front-end layers and the cell), the layout check, and equivalence of the routed
netlist to the patched RTL (exit 0 in 19 s).

Sign-off's DRC samples 103 of the die's windows, the same ones in both attempts of this run.
``scripts/drc_windows.py`` (``make eco13_drc_windows``) finds wiring of 35 of the 55 changed nets
in them, 1,223 of their 3,206 route points. The configuration has no key for the choice of
windows, so they could not be moved onto the rest, and no DRC deck covered the other points. The
router reported no violation on them.

Not checked: DRC of the changed wiring outside the sampled windows (above), and a metal-only ECO
on a spare flop.
