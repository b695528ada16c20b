Run 1: trial synthesis
======================

The first synthesis of the whole RTL at eight merge lanes (``make synth``, slow corner, LVT,
SLVT and RVT, the core clock at 740 ps). The RTL was the first complete set of units, before
any timing change.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 80,317
   * - registers
     - 23,959
   * - area, macros included
     - 34,773 um2 (11,365 um2 of standard cells)
   * - worst slack, ideal clocks, no wires
     - -704 ps (synthesis estimate), -218 ps (static timing of the netlist)

Sizing
------

The plan asked for ``MERGE_LANES`` of 4 or 8, whichever lands nearer 82,000 cells. Eight lanes
give 80,317, and the merge array alone is 12,656 cells at eight lanes against 7,721 at four,
so four lanes would give about 75,400. Eight is nearer, and eight is also the only count that
can reach the 200 Gb/s throughput goal (the specification's throughput table gives about
145 Gb/s at four lanes and K = 4). ``MERGE_LANES`` is 8.

A merge lane is about 1,600 cells, not the 3,000 that the plan assumed. The register count is
higher than planned (23,959 against about 16,400): the grant table holds 3,456 flops, and the
framer and host buffers 8,192. The planned 24 scan chains could not hold the core's flops at
1,000 a chain, so the chain count became 32.

Paths
-----

Static timing of the netlist (SS, ideal clocks) showed four groups below zero, all in the
engine:

::

    u_engine.framer.crc_acc.slice_reg[57]              -218.12 (VIOLATED)
    u_engine.event_counters.unexpected_count[14]       -179.11 (VIOLATED)
    u_engine.grant_table.entry_id[9][11][0]            -171.31 (VIOLATED)
    u_engine.scoreboard.grant_held[4]                  -164.31 (VIOLATED)

- The framer fed the merge output straight through its beat selection into the CRC slice
  XOR trees in one cycle.
- A grant's checks (round against K, id order, conflict) ran from the operation registers
  through about 25 gate levels into the grant table's write enables, the counters and the
  scoreboard.

The lane and hclk domains met with over 230 ps to spare. Because one path missed by far, the
synthesis tool relaxed the whole core clock, so the netlist was built slower than it could
be. The fixes are in run 4.
