Run 6: host ports, RTL freeze and the frozen outline
====================================================

A series of layout runs between run 4 and the first passing sign-off. Each was judged on the
flow's own extracted timing or on a sign-off run limited to slack and electrical checks. No
whole sign-off ran on any of them.

RTL freeze
----------

The RTL is frozen at commit f6d9900. The changes that the runs called for were:

- ebcac6d: the host read port registers valid-and-ready, data and last before any decision,
  and its skid buffer grows to four entries. The write port's skid register takes every popped
  beat, so ``dma_wr_ready`` reaches only flop enables. Reason: the slack run after run 4 missed
  setup by 242 ps at SS from ``dma_rd_valid`` and ``dma_wr_ready`` into clock gate enables.
- f6d9900: a grant that arrives after its own frame has started is reported as cause 1, as the
  interface specifies, and every array index is held in range. Reasons: the scoreboard did not
  detect such a grant (a weakness listed after run 4), and synthesis warned of four reads past
  an array's end.

Every later RTL change needs a reason from a report, a review or a failing test, named in its
commit. None has been made since.

Measured area and outline
-------------------------

On the first outline (core 302.4 x 151.2 um) the routed layout of the frozen RTL held
16,160 um2 of standard cells in 106,897 cells. With the macros' keep-outs then taken as 1 um on
every side (25,865 um2 of macros and keep-outs), 66% needed a core of 50,350 um2, or
317.3 x 158.7 um at 2:1. The largest 2:1 outline on the 2.16 um grid that kept 66% was a core
of 315.36 x 157.68 um in a die of 319.68 x 162.00 um (commit 54784e9).

The utilization script was then corrected (commit dd8c0f4). The rows leave up to 1 um beside a
macro's pin edge and about 0.5 um above and below, not 1 um all round. Measured that way, the
routed layout on the 315.36 x 157.68 um core held 15,779 um2 of standard cells and reached
64.82%, under the target. The outline was therefore set one 2.16 um step smaller (commit
6103d17):

.. list-table::
   :header-rows: 1

   * - outline
     - core
     - die
     - utilization, routed
   * - first (plan)
     - 302.4 x 151.2 um
     - 306.72 x 155.52 um
     - 78.6% (run 4)
   * - sized at freeze
     - 315.36 x 157.68 um
     - 319.68 x 162.00 um
     - 64.82%
   * - frozen
     - 311.04 x 155.52 um (48,373 um2)
     - 315.36 x 159.84 um (50,407 um2)
     - 69.25% (run 7)

66% itself falls between the two grid steps. The frozen outline is the larger of the two
that reaches it, and ``die_area_um2`` is now a goal of the sign-off configuration
(at most 50,407.2 um2).

Timing on the way
-----------------

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS
     - where
     - source
   * - run 4's flow, slack run after run 4
     - -242 ps
     - host ports into clock gate enables, 120 endpoints
     - sign-off, slack only
   * - host port registers held beside their pins, transmit registers held too
     - -71 ps
     - the framer's output multiplexer
     - flow
   * - host port registers held, transmit registers free, outline 315.36 x 157.68 um
     - -45.5 ps
     - three endpoints in the framer's beat select
     - flow, extracted
   * - SLVT core tree, hold repaired in both modes (commit c31b450)
     - -46.9 ps
     - the same three endpoints
     - sign-off, slack and electrical
   * - with the ECO stage (commit 40ff3ad)
     - +4.9 ps
     -
     - flow, extracted

The slack run after run 4 also missed hold in shift by 15 ps at FF. Repairing hold with the
functional and shift modes loaded together, with 18 ps of extra hold uncertainty on the SRAM
clock pins during repair, took the worst hold at any corner to +1.0 ps (an SRAM ``ce_in`` at
FF, flow view).

The ECO stage extracts the routed layout, resizes only the cells of failing paths against the
extracted parasitics with a 5 ps margin, and reroutes only the nets whose pins changed or
moved. Here it resized 10 cells and rerouted 33 nets, with no router violations.

Not run
-------

No whole sign-off, and none of our own checks, ran on these layouts. The figures of the
intermediate rows come from the commit messages of 54784e9, c31b450 and 40ff3ad; their logs
were not kept.
