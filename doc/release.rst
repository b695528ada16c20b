Release 1.0
===========

Release 1.0 of ``sucrose_cxe`` is commit 8c20bd6, tagged ``v1.0``. It holds the frozen RTL
(logic unchanged since commit f6d9900), the frozen outline of 315.36 x 159.84 um, and the flow
whose layout run 10 signed off. The release run built everything from a clean checkout with an
empty build folder by ``make signoff`` at commit a4a109c, whose design, constraints and flow
equal the release commit's; the commits after it change documents only.

Release run
-----------

``make signoff`` in a fresh clone at commit a4a109c, with an empty build folder, ended
SIGNOFF PASS, 29 passed (run 12, ``runs/12_release.rst``), and our own checks passed on the
same layout. Its figures equal run 10's, which the README's targets table gives: setup
+13.9 ps, hold +7.9 ps, 284.0 mW on the workload, IR drop 1.28% (VDD) and 1.23% (VSS),
coverage 99.64% of lines and 99.11% of branches, mutants 96.7% (control 100%), 1,359 hold
cells, utilization 68.20%. Against the README of the previous landing (runs 7 to 9) setup
rose from +5.4 ps, hold fell from +11.0 ps, power from 284.3 mW, utilization from 69.25%, the
Gray-bus figures from 57.6 and 180.7 ps to 52.3 and 174.1 ps, and the core tree from 52.1 and
360.0 ps to 49.3 and 342.7 ps. Sign-off noted 48 s of bench runs in the release run, which
shared the machine; the bench time stays open.

What the release contains
-------------------------

- The RTL of the engine (``rtl/``, one module per file) with its SRAM, clock gate, clock
  multiplexer and synchronizer wrappers, at eight merge lanes.
- The self-checking testbench (``tb/``, twelve runs), the reference model (``model/``), the
  ready-select's unit bench and the two protocol models (``formal/``).
- Constraints for the functional and the shift mode (``constraints/``), with a reason for every
  exception.
- Synthesis, scan, floorplan, supply grid, placement, clock tree, routing, ECO, fill and
  extraction scripts (``tools/``, ``flow/``), our own checks (``scripts/``) and the sign-off
  configuration (``signoff/``).
- The specification, interface, microarchitecture, review and integration documents
  (``doc/``), and the run records (``runs/``).

Hand-off views
--------------

``make handoff`` builds them into ``build/handoff/`` from the routed layout. The integration
notes say what each is for and what they leave out.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``sucrose_cxe.gds``
   * - abstract
     - ``sucrose_cxe.lef``
   * - timing models of the functional mode at SS, TT and FF
     - ``sucrose_cxe_ss.lib``, ``sucrose_cxe_tt.lib``, ``sucrose_cxe_ff.lib``
   * - routed netlist
     - ``sucrose_cxe.v``
   * - parasitics
     - ``sucrose_cxe.spef``
   * - constraints of both modes, as the timer holds them
     - ``sucrose_cxe_func.sdc``, ``sucrose_cxe_shift.sdc``
   * - source constraints with their reasons
     - ``constraints/``
   * - Gray-bus skew report
     - ``gray_bus_report.txt``
   * - simulated round latency
     - ``round_latency.txt``
   * - scan chains
     - ``sucrose_cxe.scan``

Known weaknesses
----------------

The README's open items list them in full. In short:

- Utilization is 68.20% against the plan's 66%, because the outline was frozen on the core's
  2.16 um step.
- Hold closes by 7.9 ps and setup by 13.9 ps. 1,359 hold cells remain, 108 of them on AHB
  outputs that only the shift budgets ask for.
- The SRAM timing, the power and the IR drop rest on typical-only SRAM views. DRC is sampled
  and LVS has no device extraction, as sign-off runs them on ASAP7.
- One mutant survives the top-level bench (host result order, which the interface leaves
  free); the unit bench rejects it.
- The bench needs about 43 s under load against sign-off's 40 s budget.
- The ``scan_en`` hold of 500 ps after the test clock edge is our assumption for the tester,
  and captures between domains must be masked in pattern generation.
- The Liberty models' clock-to-output arcs carry no OCV derate, so the chip derates the
  instance by cell delay.
