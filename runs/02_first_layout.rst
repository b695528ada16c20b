Run 2: first layout through detailed routing
============================================

The first pass of the flow at the plan's first outline, on the netlist of run 1. The RTL was a
copy of the first complete units with two local changes that later landed in other forms: 28
scan chains (the committed count is 32), and the engine's column hold tied low. The figures
below describe the floorplan and routing, not the timing of the later RTL.

Floorplan
---------

The core is 302.4 x 151.2 um, on a 2.16 um grid so that flush macros keep their pins on
track. The four register files stand on the west edge, lane 0 at the north, mirrored so that
their pins face east. The 32 bank RAMs form three rows of eleven columns in facing pairs
around vertical channels, flush with the south and the north edges, with horizontal channels
of 12.6 um instead of the plan's 11 so that the flush-or-14 um tap rule holds at both edges.

.. list-table::
   :header-rows: 1

   * - stage
     - core setup WNS
     - core setup TNS
     - hold
     - overflow
     - router violations
     - utilization (plan's definition)
   * - placement
     - -392.5 ps
     - -298.4 ns
     -
     -
     -
     - 72.5%
   * - global route
     - -455.2 ps
     - -399.5 ns
     -
     - 0 (54,817 tracks at the first pass, 3 at iteration 7)
     -
     -
   * - clock tree
     - -312.4 ps
     - -55.3 ns
     - +9.9 ps
     -
     -
     -
   * - detailed route, extracted
     - -231 ps
     - -82.7 ns
     - -4 ps
     -
     - 2 (M2 end-of-line keep-out at 274.7, 105.7)
     - 79.3%

The lane and hclk domains met with 390 ps or more to spare at every stage, and the crossings
with 97.7 ps.

Findings
--------

- Global routing converged, but 16.2% of the die stood above 100% of what detailed routing
  can fill, the worst gcell at 123%. The congestion map shows the two horizontal channels and
  the mouths of the vertical channels as the hot spots, as the plan expected.
- The clock trees met their targets: core insertion 336 to 365 ps with 28.9 ps skew, lane
  trees 109 to 180 ps with under 7 ps skew.
- 16,188 hold buffers went into the routed layout, 10,605 of them on scan-in paths between
  chain neighbours on different clock-tree leaves. They raised utilization from 72.5% to
  79.3%, far over the plan's 66%. Re-ordering the chains by clock-tree leaf after the tree and
  tapping the SRAM clocks early are the fixes taken in the next layout.
- The core setup miss came from the RTL paths of run 1 (the framer's CRC input and the
  grant checks), and from the merge lanes' normalization.
- A net with 6,619 loads (the scan enable) needed its own buffer tree.

Not run: GDS, sign-off, equivalence.
