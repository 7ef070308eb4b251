=================================================================
The grade's aclk tree within its targets, and the six pair runs
=================================================================

The 48-bin grade missed two clock targets in run rc-ad6137a: ``aclk`` insertion 353.7 ps (350) and the
skew of both clocks 82.7 ps (80). The clock step grows ``aclk`` by stages at its root to the ``clk`` mean
that it estimates on placement parasitics. That estimate read 359.2 ps at 64 lags against 320.2 ps on
the routed block (329.9 against 295.0 at 48 lags), while the stage chain, which is mostly cell delay,
kept its delay, so ``aclk`` ended 30 ps after the ``clk`` mean. Commit d4315a0 grows ``aclk`` to the
``clk`` mean but to at most 330 ps on the step's estimate.

Run ``cts-d4315a0``: ``tower_rwc`` unchanged
============================================

A clone of d4315a0, with ``tower_rwc``'s synthesis, floorplan and placement copied from run rc-ad6137a
(equal inputs, so make starts at the clock step), ran ``make cts NUM_CORES=7``. Its estimated ``clk``
mean is 329.9 ps, under the ceiling, so ``aclk`` got the same nine stages and the tree database
``4_cts.odb`` is equal to run rc-ad6137a's (SHA-256 ``bcf9a45b7a9451813a573ec94d6701008219d284a6120491dc62f6fd9e9e4df1``).

Run ``eco-f60196f``: ``tower_rwc``'s closure ECO unchanged
==========================================================

Commit f60196f frees the clock gates for the ECO's ``repair_design`` (below). In a clone of f60196f with
``tower_rwc``'s flow database of run rc-ad6137a, ``clock_slew.tcl`` and ``eco.tcl`` at ``NUM_CORES=7``
inserted the same one repair buffer and 907 hold buffers, and wrote an ``eco_placed.odb`` equal to run
rc-ad6137a's (SHA-256 ``c548c89ba2968222a206441138d507b55ec112d552feedd92b19b5fe8e62f62a``). The ECO's
routing reads only that database, so release 1.2's block rebuilds at f60196f as it was signed off.

Run ``rc-f60196f``: the grade again
===================================

A clone of d4315a0 with an empty ``build/``, into which ``tower_rwc_l64``'s synthesis, floorplan and
placement of run rc-ad6137a were copied, ran ``make signoff-grade DESIGN=tower_rwc_l64
SIGNOFF_RECORD=--record NUM_CORES=7 ROUTE_CORES=12 SIGNOFF_CORES=6`` from 22:15. The clock step grew
``aclk`` by eight stages to 322.9 ps for the 330 ps ceiling (ten stages to 361.9 ps in rc-ad6137a).
Global routing ended at 22:43 and the flow's detailed routing (35 min) at 23:18.

The closure ECO then stopped in ``repair_design`` with RSZ-3006: the four lane gates share one enable
net, which spans about 53 by 26 µm of bounding box from its inverter, ``repair_design`` (5 ps slew
margin) chose to buffer it, and every load of it was a gate that the ECO holds with the clock tree. Commit f60196f frees the gates for ``repair_design`` alone (every ICG master is
dont_use, and each gate's clock output stays held). The clone was fast-forwarded to f60196f (the
commits between change only the ECO script, the pair's vectors, the vector model and documents) and
the same command ran again from 23:42; make redid the ECO and what follows it. The ECO inserted 5
repair buffers in 3 nets and 485 hold buffers; 473 nets whose pins changed were unrouted, and its pin access check unrouted
23,062 more, which one routing round (28 min) finished with 0 violations.

``signoff run signoff/tower_rwc_l64.toml --record``: SIGNOFF PASS, 27 checks. ::

   setup/func/SS   +26.9 ps  u_lags.g_column[2].first_i[0] to the same column
   setup/shift/SS +223.8 ps  rst_n to u_ports.w_valid/D
   setup/func/TT  +168.4 ps, FF +205.1 ps
   hold/func/FF    +11.3 ps  u_config.snap_step[289] to u_ports.east_q[8]/SI
   hold/func/SS    +30.1 ps, TT +20.8 ps
   slew/func/TT    33.1 ps   (limit 60)
   ir drop         0.85% VDD, 0.81% VSS
   power           80.2 mW

Mutants 28 of 30 and 17 of 20 control (survivors 13, 28, 90, 96, 105, as in rc-ad6137a); lines 100%,
branches 99.2%; bench 16 of 16 items.

Own checks on the same database (``make final-checks`` stops at its first failing check, so the checks
after the clock report were run on their own with the same commands):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, eight chains (1,633 or 1,634 flops on ``clk`` in chains 0 to 6, 480 on ``aclk``)
   * - clock report
     - ``clk`` 347.4 ps insertion, 75.6 ps skew, mean 320.9 ps; ``aclk`` 314.2 ps and 5.8 ps, mean
       311.6 ps; both clocks 75.6 ps; west and east port registers 341.4 to 342.7 ps, spread 1.3 ps;
       north port registers 311.9 to 317.7 ps against the mean, 0 later. **Fails on one pair:
       ``west_i[9]``'s register arrives 0.2 ps after ``east_i[9]``'s.**
   * - floorplan
     - pass, 56.86% at the floorplan
   * - SLVT share
     - pass, 13.8% of 92,472 routed cells
   * - pass-through
     - pass, 25 signals, two registers each
   * - hold margin at FF
     - pass, registers +11.3 ps (floor 5), SRAM inputs +28.9 ps (floor 20), both modes
   * - four-state reset, own checks of the netlist
     - pass (``make own-checks``)
   * - views against the routed block
     - pass, worst 2.4 ps of 1,104 arcs a corner (``make check-views``)

The two clock targets are met now: ``aclk`` 314.2 ps against 350, both clocks 75.6 ps against 80. The
west register of ``west_i[9]`` is 0.2 ps later than its east partner, against the specification's
"west never later than east" (Clocking). The clock step moves the port branch's split west until each
west register leads by 1.0 ps on placement parasitics; it read 1.2 ps here, and routing took 1.4 ps.
A larger lead at the step is the remedy, and it would move ``tower_rwc``'s tree too (its lead read
1.1 ps), so it waits for both grades' next layout. The requirement itself, within 30 ps, holds with
1.3 ps.

Setup at SS fell from +50.7 to +26.9 ps, on a path inside the lag array that the ``aclk`` tree does
not reach; the tree step's repair and the routing differ from rc-ad6137a's, and that path was not
traced further.

The grade's pair in the same run (``signoff-pair``, ``pair-timing``, ``pair-views``, ``pair-grid-ir``
at f60196f, with the six pair runs): SIGNOFF OPEN, 25 checks pass, open on its two 'tool:' rows only
(output setup -338.5 ps and input hold -243.2 ps at SS; IR drop 4.47% and 6.10%). Flat timing passes:
inside setup +26.0 ps at SS, hold +11.0 ps at FF; seam setup +559.5 ps at SS, hold +65.7 ps at FF. The
seam on the views misses by 13.9 ps (setup at SS and FF) and 10.8 ps (hold at SS), as in rc-ad6137a.
Grid drop with the block's feed points 0.173%. Mutants 29 of 30 and 19 of 20 control, gate-level runs
pass. Stage digests: ECO GDS without dates
``d1ebb052c95312bb74befe0aa3fcdd459458883c0439da3d6bd53b59de38bc76``, ECO database
``5cc15cd75e173a5c772d28989c845a046c5caa2f1e26f35c565be8498acd10db``.

Pair runs
=========

Commits 5b7c5a9 and 074b1e1 add ``pair_reset`` and lengthen three pair runs, so that each survivor of
the pairs' draws in rc-ad6137a that a run could show fails one (verification notes, Abutted pair); 074b1e1
lets the vector model perform a write at C, the first edge of a clk reset, as the block does.
Regenerating every case with the changed model gave files equal to the committed ones but for
``pair_reset``.

- Run ``pair-signoff-074b1e1``: ``signoff run signoff/tower_rwc_pair.toml`` at 074b1e1 on the pair
  layout of rc-ad6137a: SIGNOFF OPEN, 25 checks pass, open on its two 'tool:' rows (output setup -275.1
  ps, input hold -260.4 ps at SS; IR 4.34% and 4.36%); bench 6 runs, gate-level 12 of 12, lines 98.6%,
  branches 94.3%, mutants 28 of 30 and 20 of 20 control (survivors 15 and 17).
- Run ``pair-test-074b1e1``: ``signoff run signoff/tower_rwc_l64_pair.toml --only
  lock,design,bench,coverage,mutants``: 29 of 30 and 19 of 20 (survivors 17 and 90).

CI
==

Run ``ci-5f18433``: ``.ci/run`` on a clean clone of 5f18433 with an empty HOME passed in 995 s, beside
the grade's sign-off.

Run ``ci-132e5cb``: the same on a clean clone of 132e5cb, alone on the machine, passed in 922 s.
