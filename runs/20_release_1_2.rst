==========================================================
Release 1.2: the mended reset entry laid out (rc-ad6137a)
==========================================================

Run ``rc-ad6137a``
==================

A fresh clone of commit ad6137a (the RTL of e25c2e7, the constraints of 6fb2291 with ``aresetn`` to the
five gated AXI4-Lite outputs false, the documents of 11579a6), with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_RECORD=--record NUM_CORES=7 ROUTE_CORES=12 SIGNOFF_CORES=6`` from 15:35: both
grades side by side, one detailed routing at a time.

.. list-table::
   :header-rows: 1

   * - Step
     - ``tower_rwc``
     - ``tower_rwc_l64``
   * - synthesis to the clock tree
     - 28 min
     - 28 min
   * - global routing done
     - 16:12
     - 16:21
   * - flow's detailed routing
     - 16:21 to 16:49
     - 16:50 to 17:26 (held by the route lock until then)
   * - closure ECO, placement part
     - 907 hold buffers, 1 repair buffer, 856 nets unrouted
     - 607 hold buffers, 4 repair buffers, 582 nets unrouted
   * - closure ECO, routing round
     - 17:27 to 17:50, 0 violations, one round
     - 17:55 to 18:35, 0 violations, one round
   * - block sign-off done
     - 18:32, SIGNOFF PASS (27 checks)
     - 19:18, SIGNOFF PASS (27 checks)

The closure ECO needed no setup repair at either grade: the false path took ``aresetn`` to the gated
outputs out of its constraints, so the crash of ``repair_setup`` in run rc-e25c2e7 was not met again. Its
pin access check unrouted 856 and 582 nets against 19,838 in release 1.1's run, and each routing round
took under 40 minutes.

``tower_rwc``
=============

``signoff run signoff/tower_rwc.toml --record``: SIGNOFF PASS, 27 checks (lock, frozen, antenna, rebuilt,
levels and faults not applicable in a clone, record written). ``signoff run signoff/tower_rwc.toml
--release --out build/signoff/tower_rwc_release`` on the same database: SIGNOFF PASS, 28 checks, record
16 of 16 items. ::

   setup/func/SS   +38.2 ps  north_ready to u_queue.north_i[11]/D
   setup/shift/SS +252.4 ps  rst_n to u_config.snap_step[29]/D
   hold/func/FF    +11.0 ps  u_banks.bank_wdata[1][68] to u_banks.bank_q[1][37]/SI
   hold/func/SS    +23.4 ps  u_dump.dump_i[494] to u_lags...g_lag[7].sum_i[18]/SI
   slew/func/TT    50.9 ps   u_banks.slot_data[36]/CLK (limit 60)
   ir drop         0.77% (5.36 mV) at u_queue.queue1
   power           73.2 mW at TT on the workload

Own checks on the same database, all passing: scan shift through all eight chains (1,455 or 1,456 flops
on ``clk`` in chains 0 to 6, 480 on ``aclk`` in chain 7), the four-state reset check, the clock report
(``clk`` insertion 325.7 ps and skew 60.6 ps, ``aclk`` 337.1 ps and 10.8 ps, both clocks 72.0 ps, west
and east port registers 3.5 ps apart with no west register later, the 43 north port registers at 265.1
to 269.6 ps against the ``clk`` mean of 295.0 ps), the floorplan check (56.19% at the floorplan), an SLVT
share of 11.5% of 80,756 routed cells (17.3% of 74,613 synthesized), a pass-through of two registers on
all 25 signals, hold margin at FF of +11.0 ps into registers and +26.5 ps into the SRAM inputs in both
modes, and ``make check-views`` (0.0 ps on setup and hold; 1.7, 1.4 and 1.2 ps on clock-to-output at SS,
TT and FF). Each check's bad-input case failed as it should in the same run.

The worst setup path at SS starts at ``north_ready``, +38.2 ps against the 40 ps that the north port is
meant to keep on the routed block for the pair's port buffer and wire (release 1.1: +48.2 ps). Flat
timing of the pair, the check that the margin serves, passes inside the instances at +4.8 ps.

The mutant draw caught 30 of 30 and 19 of 20 control mutants; control mutant 110 (``rst_n`` stuck at 0 in
lane 1's gate enable, which holds the gate open) survives as in run test-e25c2e7. Lines 100%, branches 99.2%, bench 16 of 16.

Stage digests (``make stage-digests``): ECO GDS without dates
``feb9028591a590a9316d42f30582892478df8663d27e58ac0ff4a853c2f25918``, ECO database
``da628fd01b2717c3bf82e1cf98021e6fb36cd4ab135104b35d7ba45dfc0afb9b``.

The hand-off set: ``make handoff HANDOFF_RUN=rc-ad6137a`` in a clean work tree of 2598cf6 with
``build/`` the run's folder (the block's flow inputs are equal at ad6137a and 2598cf6, so nothing was
rebuilt) wrote 14 files, its manifest naming commit 2598cf6229e5 and the ECO database above; GDS
SHA-256 ``6147fa9f5561fbefae02c95b84b3401195a7ba6d84afd6bd9de8460c973acbee`` with its dates.

.. image:: rc_ad6137a.png
   :alt: routed tower_rwc of run rc-ad6137a after the ECO

The floorplan is release 1.1's.

``tower_rwc_l64``
=================

``signoff run signoff/tower_rwc_l64.toml --record``: SIGNOFF PASS, 27 checks. Setup +50.7 ps at SS
(FF +197.1), hold +12.5 ps at FF (SS +32.5), TT clock pin slew 32.9 ps, IR drop 0.86%, 80.2 mW, 86,100
synthesized and 92,479 routed cells, 59.1% utilization. Mutants 28 of 30 and 17 of 20 control
(survivors 13, 28, 90, 96 and 105).

The clock report misses two targets: ``aclk`` insertion 353.7 ps against 350, and the skew of both clocks
together 82.7 ps against 80 (``clk`` alone 271.1 to 346.0 ps, mean 320.2 ps, skew 74.9 ps; ``aclk`` 347.6 to
353.7 ps). The clock step grows ``aclk`` by root stages to the ``clk`` mean that it estimates with
placement parasitics, 359.2 ps at SS (10 stages of 19.5 ps, to 361.9 ps). On the routed block the ``clk``
mean is 320.2 ps, while the stage chain, being mostly cell delay, keeps its estimate, so ``aclk`` ends
30 ps after the ``clk`` mean. ``tower_rwc`` has the same offset, 36 ps (329.9 ps estimated, 295.0 ps
routed, ``aclk`` at 331.4 ps), but its tree is short enough to stay within 350. The stop of the
``make final-checks`` at the clock report left the floorplan, SLVT, pass-through and hold margin checks
of the routed grade unrun in that step. Run on their own afterwards on the same database, they pass: the
floorplan check (56.86% at the floorplan), an SLVT share of 13.8% of 92,479 routed cells (19.8% of 86,100
synthesized), a pass-through of two registers on all 25 signals, and hold margin at FF of +12.5 ps into
registers (+12.3 ps in shift) and +29.5 ps into the SRAM inputs. Scan shift, the four-state reset check
and ``make check-views`` (worst 2.3 ps) passed in the sign-off run.

Pairs (commit 2598cf6)
======================

Both pairs' sign-off at ad6137a failed on ``exceptions``::

   paths  1 of 7 exceptions match no path in any mode: set_false_path at constraints/tower_rwc_pair.sdc:40

The pair reads each instance through the block's views, and the block's constraints declare ``aresetn``
to the five gated AXI4-Lite outputs false, so its timing models carry no arc from ``aresetn`` to them and
the pair's copy of the exception matched nothing. Commit 2598cf6 drops it from the pair's constraints and
changes nothing else that the flow reads. The run of the grade's pair wave was stopped, and in the same
clone at 2598cf6 each grade ran ``make pair-final``, ``make signoff-pair`` (``--record``), ``make
pair-timing pair-views`` and ``make pair-grid-ir`` on the blocks of run rc-ad6137a, the two grades side by
side (19:43 to 20:23); the blocks were not rebuilt, since their inputs are equal.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tower_rwc_pair``
     - ``tower_rwc_l64_pair``
   * - sign-off
     - SIGNOFF OPEN, 25 checks pass, open on ``slack`` and ``ir`` ('tool:' rows)
     - SIGNOFF OPEN, 25 checks pass, open on ``slack`` and ``ir`` (the grade's rows)
   * - port slack on the views at SS
     - output setup -275.1 ps, input hold -260.4 ps
     - output setup -340.5 ps, input hold -279.0 ps
   * - IR drop drawn on one row
     - 4.34% VDD, 4.36% VSS
     - 4.47% VDD, 6.10% VSS
   * - mutants
     - 27 of 30, 18 of 20 control (survivors 15, 17, 21, 106, 108)
     - 26 of 30, 19 of 20 control
   * - flat, seam (``make pair-timing``)
     - setup +592.1 ps at SS, hold +64.4 ps at FF
     - setup +529.1 ps at SS, hold +77.2 ps at FF
   * - flat, inside the instances
     - setup +4.8 ps at SS, hold +11.0 ps at FF
     - setup +24.7 ps at SS, hold +12.8 ps at FF
   * - seam on the views against flat (``make pair-views``, 10 ps)
     - -7.0 / +5.0 ps at SS, -8.1 / +4.6 ps at FF: pass
     - -14.2 / +10.3 ps at SS, -14.1 / +9.3 ps at FF: three misses
   * - pair grid drop (``make pair-grid-ir``, 0.5%)
     - 0.129%
     - 0.173%

Control mutant 106 of ``tower_rwc_pair`` (``clk_reset_prev`` stuck at 0) drops a commit performed at C.
On a copy of the RTL with it, ``make reset-entry`` fails ``commit_at_clk_reset`` (COMMIT reads 0 after the
reset) and passes the other two tests; the pair's vector runs do not reach it.

CI (run ``ci-0df8ca9``)
=======================

``.ci/run`` on a clean clone of 0df8ca9 with an empty HOME, alone on the machine, passed in 829 s: for
both grades lock, design, bench, coverage, mutants, placement, the early constraints of both levels, the
floorplan targets and the own checks, then the reset entry tests and the pair views case.

What is open
============

- ``tower_rwc``: the worst setup path at SS, from ``north_ready``, keeps +38.2 ps against the 40 ps meant
  for the pair's north port; control mutant 110 survives.
- ``tower_rwc_pair``: the two 'tool:' rows (port slack, IR drop); survivors 21 and 108 have no reason
  traced; the reset entry tests are not part of sign-off's bench.
- ``tower_rwc_l64``: ``aclk`` insertion 353.7 ps and the skew of both clocks 82.7 ps; the pair's seam on the
  views off flat timing by up to 14.2 ps; the pair's port slack and IR drop rows; no die area goal.
