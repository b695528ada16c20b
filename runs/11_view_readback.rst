Run 11: the hand-off views read back by the tools that would use them
=====================================================================

We read each hand-off view with the open tool that a chip team would use on it, and compared
the result with sign-off. ``scripts/readback/readback.py VIEWS SIGNOFF OUT`` does the whole
reading in about five minutes (four one-thread sessions at a time) and writes ``readback.md``.
It exits 1 while any difference over 3 ps remains. It is a reading of the views, not a test in
CI. We read twice: the views of the run 8 layout, which found four faults, and the views of
the run 10 layout after the flow was fixed (commits 48d83eb and fb21d4e).

How each view was read
----------------------

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - check
   * - LEF with the kit's LEFs
     - OpenROAD, in an empty top
     - the block placed as a firm macro, its box and every pin shape against the LEF text
   * - GDS
     - KLayout's Python module
     - top cell, bounding box, layers, every pin shape and label against the LEF
   * - Liberty at SS, TT and FF
     - OpenSTA, one corner a session, in an empty top
     - the worst bit of eight port groups, setup and hold, against the flat block at the same
       corner, and the model's minimum period against the flat register-to-register slack
   * - netlist, SPEF and written SDC of each mode
     - OpenSTA, one mode and corner a session
     - units, derates, and the worst setup and hold against sign-off's figures

The empty top joins each of its ports straight to the block pin of the same name. For the
model sessions the written SDC's port budgets are moved onto the top's clock port, with the
reference register's arrival from the flat session at that corner, and the 5% derates are put
on the block instance by cell delay.

First reading, views of run 8
-----------------------------

The LEF and GDS agreed with each other (1,253 pins, M4, M5, M6 and M9, bounding box 315.36 x
159.84 um). The flat reading gave -11.4 ps of setup at SS where sign-off had +5.4 ps, and four
faults explained it to the picosecond:

- The written SDC took its reference registers before the parasitics were read, so every
  ``core_clk`` budget was measured from a register 14.3 ps later than sign-off's. Fixed in
  commit 48d83eb (parasitics first).
- The hand-off SPEF was the router's extraction, with 9% more capacitance than the open
  extractor gives with the same kit rules, which sign-off uses. It cost 9.2 ps of setup and
  was 0.5 to 1.4 ps optimistic for hold at TT and FF. Fixed in commit fb21d4e (the open
  extractor's SPEF is handed off).
- The netlist held 97,155 fill, decap and tap cells, which the writer was told to drop by
  Liberty cell name, and they have none. Fixed in commit 48d83eb.
- The timing model's clock-to-output arcs carry no OCV derate, while its check arcs do.
  Outputs read 13 to 57 ps optimistic until the instance was derated by cell delay
  (``set_timing_derate -cell_delay -early 0.95 -late 1.05``). This is how the model writer
  works; the integration notes now ask the chip to derate the instance.

Second reading, views of run 10
-------------------------------

::

    instance FIRM R0 at (21.6, 21.6) to (336.96, 181.44); LEF SIZE 315.36 by 159.84: ok
    pins: 1253 in the LEF, 1253 placed, 0 with shapes away from the LEF
    top_cell  sucrose_cxe  sucrose_cxe  ok
    bbox_um  0 0 315.36 159.84  0 0 315.36 159.84  ok
    pin_shapes  1253 of 1253    ok

.. list-table:: Netlist, SPEF and written SDC against sign-off run 10, ps
   :header-rows: 1

   * - mode, corner, check
     - read back
     - sign-off
   * - func, SS, setup
     - +15.3
     - +13.9
   * - func, SS, hold
     - +32.0
     - +33.1
   * - func, TT, setup
     - +102.5
     - +95.5
   * - func, FF, hold
     - +9.5
     - +8.6
   * - shift, FF, hold
     - +9.5
     - +7.9

At SS the reading is within 1.4 ps of sign-off. At TT and FF the functional setup, on the
host write port's ``dma_wr_ready``, reads 7.0 and 5.8 ps better. The written SDC holds one set
of reference registers, resolved at SS, where sign-off resolves them at each corner, and at TT
and FF sign-off's register arrives 7.7 and 6.5 ps later than the written one, which fits. At SS
a gap of 7.6 ps between the two registers appears too, yet the slacks agree there, so the
cause is likely but not proven. The worst hold, in ``shift`` at FF, reads
1.6 ps better. Sign-off's worst is on the host read port's inputs, whose budget is measured
from the test clock's mean arrival, which its own session picks per corner.

The timing model agrees with the flat block within 1.8 ps on every sampled port at every
corner, with the instance derated as above, except the hold arc of ``tx_ready``, which is 3.8
ps pessimistic at SS, 3.5 at TT and 3.0 at FF. We did not find which of its endpoints (the
framer's header register or its clock gate enable) the model's table was built from.

Not checked
-----------

DRC, LVS and the GDS below the top cell; the LEF's obstructions and antenna data; routing at a
top; ports outside the eight sampled groups; the model's transition, capacitance and
pulse-width limits; ``shift`` at TT; the written SDC's exceptions line by line; and any reader
of Liberty other than OpenSTA.
