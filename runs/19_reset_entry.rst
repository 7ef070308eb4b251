=====================================================
Reset entry of the AXI4-Lite port (rc-e25c2e7)
=====================================================

Three faults lay in how the block entered a reset of one domain. The AXI4-Lite slave learned of a clk
reset through a register loaded at aclk edges, so a write held in both holders was still performed at the
first aclk edge after ``rst_n`` fell and answered OKAY, while the clk side, already in reset, let
``ack_toggle`` follow the request and dropped the commit. ``axi_bvalid`` and ``axi_rvalid`` were registers
with a synchronous reset on the pins, so they stayed 1 for up to one aclk period after ``aresetn`` fell.
The clk side used ``~aclk_rst_n``, which falls at any time with ``aresetn``, as data in the commit and clear
logic, so a fall just before a strobe's edge W + 1 could leave the snapshot registers, ``select1`` of the
code line and the DROPS counters each on its own outcome.

Mend
====

Commit e25c2e7 changes ``rwc_config``, ``rwc_axi_regs`` and the top's wiring, and no other unit:

- ``rwc_config`` registers both synchronised resets at every clk edge (``clk_reset_seen``,
  ``aclk_reset_seen``). The commit and clear logic read only these registers.
- The AXI side performs no access while ``clk_reset_seen`` is set. At C + 1 the acknowledge takes the
  request as it was before C, so a commit armed before the reset is dropped and one performed at C stays
  armed and is taken by the first stored frame after the reset.
- Every aclk register resets on ``aclk_reset_seen``, the commit and clear toggles among them, so the clk
  side sees an aclk reset one edge before a toggle that the reset changes.
- The valids are ANDed with ``aclk_rst_n``. The readies are ANDed with ``aclk_rst_n`` and with a register
  of their own that loads the clk reset at aclk edges, and ``clk_rst_n`` no longer enters the ready
  registers' logic.

The bench of both grades passed unchanged (16 of 16 items at 48 lags and at 64). The edges that result
are stated in the interface, section Resets at the ports, and in the specification, sections Snapshots
and Status.

First layout (run rc-e25c2e7)
=============================

A clean clone of e25c2e7 with an empty ``build/`` ran ``make signoff SIGNOFF_RECORD=--record NUM_CORES=7
ROUTE_CORES=12 SIGNOFF_CORES=6``.

``tower_rwc`` reached the flow's GDS in 74 minutes. The closure ECO then stopped in ``repair_setup`` with
a segmentation fault (``Resizer::stitchTrees`` under ``UnbufferMove``) while it worked on five output
ports::

   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -19.510 |  -13745.6 |  -70.4 |  5 | axi_wready

The 48-bin grade ran through. Its block sign-off failed on one item, with every other check passing::

   output_setup/shift/SS  -0.019011 ns, aresetn to axi_wready; 5 of 115 endpoints miss

In ``shift`` the synchronisers are bypassed, so ``aresetn`` reaches the five gated outputs through the
test mux and one AND gate, and the reset's 1,000 ps maximum delay less the port's 500 ps leaves too little.
The ECO of ``tower_rwc`` worked on the same five outputs, since the flow's constraints leave ``scan_mode``
free. The path has no
timing requirement, since the master is in the same reset and does not sample the outputs until after the
release, so the block and pair constraints now declare it false. ``signoff run --only slack`` on the
grade's routed database with those constraints passed 42 of 42 items, and a whole ``signoff run
signoff/tower_rwc_l64.toml`` on it passed 27 checks and failed only ``record``, whose rows were written by
the first run (setup slack recorded as -19.0 ps, now +13.0 ps, and one exception more)::

   SIGNOFF FAIL tower_rwc_l64 (not signed off): 27 passed; failed: record; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The closure ECO of ``tower_rwc``, run again on the same flow database with the exception added to its
constraints, needed no setup repair and placed 204 hold buffers. Its routing round had not finished when
this record was written. Neither database was built from a commit that holds the exception, so neither
counts as a sign-off of the mended RTL.

.. list-table::
   :header-rows: 1

   * - Item, ``tower_rwc_l64``
     - l64-first-pass
     - rc-e25c2e7
   * - cells synthesized, placed
     - 83,679, 91,044
     - 86,100, 92,668
   * - utilization routed
     - 58.6%
     - 59.2%
   * - setup SS, FF (func)
     - +44.5, +209.2 ps
     - +13.0, +187.9 ps
   * - hold FF, SS (func)
     - +2.2, +24.0 ps
     - +10.1, +24.1 ps
   * - ``clk`` insertion, skew
     - 332.2, 82.1 ps
     - 349.5, 47.2 ps
   * - ``aclk`` insertion, skew
     - 335.1, 9.6 ps
     - 354.8 (over 350), 7.5 ps
   * - TT clock pin slew
     - 34.8 ps
     - 33.2 ps
   * - IR drop, power, SLVT
     - 0.81%, 79.9 mW, 13.9%
     - 0.83%, 80.3 mW, 19.8%
   * - mutants, control mutants
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20

.. image:: rc_e25c2e7_l64.png
   :alt: routed tower_rwc_l64 of run rc-e25c2e7 after the ECO

The grade's routed block after the ECO (``tools/layout_picture.tcl``) keeps the floorplan of
l64-first-pass.

Flat pair timing of the grade missed setup inside the instances by 2.9 ps at SS, and the pair's sign-off
failed on ``levels``, since the block's run had failed.

What is open
============

- Neither grade has been laid out from a commit that holds the false path, so no level is signed off
  on the mended RTL. ``tower_rwc``'s ECO has not run through, and the release bars have not been tried.
- ``aclk`` insertion 354.8 ps against 350 and the pair's inside setup (-2.9 ps at SS) on the grade.
- The pairs of both grades, their flat timing and views, and the hand-off set.
