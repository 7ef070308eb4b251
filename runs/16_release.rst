=====================================================
Release 1.0: ``make signoff`` from clean checkouts
=====================================================

Two fresh clones, each with ``build/`` a link to an empty folder, ran ``make signoff
SIGNOFF_RECORD=--record`` on eight threads (``NUM_CORES = 8``, the make file's default). Neither run
came through the closure ECO at the commit it was cloned from. Each stopped there on a fault of the
ECO script, which the commit after it mends, and ``make signoff`` was then run again on the same build
at that commit. The flow's stages were up to date by the content of their inputs, so the second pass
of each ran the ECO, the views, both levels' sign-off and every own check.

The flow is not repeatable from one clone to the next: synthesis and placement gave the same
databases byte for byte, but the clock tree step and everything after it differed (``4_cts.odb``
and ``5_1_grt.odb`` of the two clones differ, and the flow's hold repair inserted 4,854 and 337
buffers in one, 4,840 and 341 in the other). Each clone therefore met the ECO with a different routed
block.

.. list-table::
   :header-rows: 1

   * - Run
     - Cloned at
     - First pass
     - Second pass
   * - ``release-clone``
     - e997bd2
     - flow to GDS in 81 min; the ECO's detailed routing stopped on DRT-1231
     - 47361f3 on the same build: every step passed in 87 min (5,230 s)
   * - ``release-1.0``
     - 47361f3
     - flow to GDS in 66 min; the ECO moved a clock gate onto a leaf net and asked for
       14,731 hold buffers, and was stopped
     - 45ad23c on the same build: every step passed in 91 min (5,449 s)

Run ``release-clone``
=====================

First pass, commit e997bd2
--------------------------

The flow took 81 minutes from synthesis to GDS, 41 of them in detailed routing (24.8 GB at its
peak). The ECO listed two leaf nets with a clock pin over 55 ps at TT, mended them as in run
``clean-signoff``, and inserted 942 hold buffers. Its detailed routing then stopped in the second
repair iteration::

   [ERROR DRT-1231] Pin u_dump.dump_i\[330\]$_DFF_P_/SI does not have access point

``make signoff`` went on after the failed ECO, and two steps of its first wave (the block's sign-off
and the final checks) each started the ECO again in the same folder, side by side. The run was stopped
there. Commit 47361f3 mends both faults:

- ``flow/tower_rwc/eco.tcl`` writes the placed and globally routed database, and
  ``flow/tower_rwc/eco_route.tcl`` routes, fills and writes it in a session of its own. Where the router
  stops on DRT-1231, the recipe lists the pin and runs the script again, up to four rounds, with the
  signal nets of that pin's instance unrouted first (its clock net keeps its wires).
- ``make signoff`` stops at once when the ECO or the views fail.

Second pass, commit 47361f3
---------------------------

The ECO repeated the first pass's edits (the same two leaf nets, 942 hold buffers) and its first
routing round stopped on the same pin after 17 minutes. The second round unrouted the flop's three
signal nets and routed to 0 violations in 18 minutes (15 in detailed routing, 24.2 GB). The whole
ECO with its report and GDS took 41 minutes, and every later step passed; ``make signoff`` ended
after 87 minutes with ``signoff: every step passed``.

``signoff run signoff/tower_rwc.toml --record``::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tower_rwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst path of each group (sign-off's reports, slack in ps; the shift mode's register groups have a
10 ns period)::

   func  SS setup clk          +52.7  u_lags...first_q[0] -> u_lags...g_lag[3].sum_q[17]
   func  SS setup clk          +58.4  north_ready -> u_queue.north_index[8] (the north port's worst)
   func  SS setup aclk        +471.7  u_clk_reset.second_n -> u_regs.axi_wready
   func  SS hold  clk          +27.6  u_xbar.lane_data[32] -> g_lane[2].u_lane.k1_saved[27] (scan in)
   func  FF hold  clk           +7.8  u_twiddle.twiddle_cd[9] -> g_lane[2].u_lane.pre_i[9] (scan in)
   func  FF hold  aclk         +10.1  u_regs.w_lower[8] -> u_regs.w_lower[5] (scan in)
   func  FF setup clk         +195.7  u_lags.sample_q[2] -> east_q[2]
   shift SS setup path delay  +269.2  rst_n -> u_code.history_negative[402]

The clock pin slew at TT is 48.8 ps (``u_xbar.lane_data[50]``) against 60; run ``clean-signoff`` had
59.5 ps on the same pin. The port registers lie within 28.0 ps of the ``clk`` mean at SS (limit 50).

Own checks on the same database, all passing: the scan flush through all eight chains (1,454 or 1,455
flops on ``clk`` in chains 0 to 6, 480 on ``aclk`` in chain 7), the four-state reset check, the clock
report (insertion 330.2 ps, skew of ``clk`` 69.2 ps and of both clocks 73.6 ps, west and east port
registers within 6.4 ps, none of the 43 north port registers after the ``clk`` mean of 290.7 ps), the
floorplan check, an SLVT share of 12.1% of 76,249 routed cells (17.3% of 74,595 synthesized), a
pass-through of two registers on all 25 signals, and ``make check-views`` (worst 0.0 ps on setup and
hold, 1.9, 1.5 and 1.4 ps on late and early clock-to-output at SS, TT and FF). The bad-input cases
that run in the same steps (scan, reset, clock report, SLVT share, pass-through, views) failed as they
should.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-signoff``
     - ``release-clone``
     - Target
   * - setup slack at SS, functional (ps)
     - +52.9
     - +52.7
     - >= 0
   * - hold slack at FF (ps)
     - +8.0
     - +7.8
     - >= 0
   * - clock pin slew at TT (ps)
     - 59.5
     - 48.8
     - <= 60
   * - skew of ``clk`` and ``aclk`` together (ps)
     - 73.4
     - 73.6
     - <= 80
   * - insertion (ps)
     - 330.2
     - 330.2
     - <= 350
   * - hold buffers of the ECO
     - 915
     - 942
     - none
   * - placed cells
     - 76,222
     - 76,249
     - none
   * - IR drop (%)
     - 1.17
     - 1.17
     - <= 1.5
   * - power (mW)
     - 71.8
     - 71.8
     - none
   * - DRC, stock markers not judged
     - 20,813
     - 20,907
     - none

Pair
----

``signoff run signoff/tower_rwc_pair.toml --record`` on the views of this block::

   OPEN  slack        15 of 24 items passed
   OPEN  ir           0 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN tower_rwc_pair (not signed off): 26 passed; open: ir, slack

Both 'tool:' rows were tried again and still hold. The port slack counts from the pair's clock ports
while the views carry the block's insertion: output setup -321.1 ps (``east_q[2]``) and input hold
-263.5 ps (``scan_in[15]``) at SS, -49.9 and -199.2 ps at FF. The IR check draws each instance's
71.8 mW on the row through its centre and reads 4.26% (VDD) and 4.27% (VSS, 29.9 mV). The pair's DRC
had 57,869 stock markers and no judged one; its mutants scored 26 of 30 and 19 of 20 (control).

Flat timing of the pair (``make pair-timing``) and the seam on the views (``make pair-views``), in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Inside, flat
     - Seam, flat
     - Seam, views
     - Difference
   * - SS
     - setup
     - +18.8
     - +549.1
     - +541.5
     - -7.6
   * - SS
     - hold
     - +27.6
     - +158.8
     - +164.0
     - +5.2
   * - FF
     - setup
     - +178.2
     - +766.6
     - +758.2
     - -8.4
   * - FF
     - hold
     - +7.8
     - +67.5
     - +72.2
     - +4.7

``make pair-grid-ir`` read 0.127% (VSS) against the 0.5% share.

Hand-off and release bars
-------------------------

``make -j4 handoff HANDOFF_RUN=release-clone`` wrote the 14 files and the manifest into
``build/handoff`` in 165 s. ``runs/signoff.csv``, which ``--record`` had rewritten, was set aside
for it, so the manifest names the clean commit ``47361f32aeeb``. The Liberty views it wrote are equal,
byte for byte, to those that the sign-off runs read (``tower_rwc_ss.lib`` and ``tower_rwc_ff_early.lib``
compared).

``signoff run signoff/NAME.toml --release`` on the same databases, each with its own ``--out`` and
four jobs, side by side:

- ``tower_rwc``: SIGNOFF PASS, 29 checks, ``record`` among them (16 of 16 figures within their bounds
  of ``runs/signoff.csv``), in 28 minutes.
- ``tower_rwc_pair``: SIGNOFF FAIL, 27 checks pass; ``ir`` and ``slack`` fail, since the release bars
  take no pending row. They are the two 'tool:' rows above, with the same figures.

Run ``release-1.0``
===================

First pass, commit 47361f3
--------------------------

The clone was made at 22:18 beside the second pass of run ``release-clone``. The flow took 66
minutes from synthesis to GDS, 32 of them in detailed routing (24.4 GB at its peak). This tree left a
pin of 57.3 ps at TT on the net that feeds the dump clock gate, ``u_dump.u_dump_gate.u_icg``, and the
ECO listed that net with the two leaf nets. It took the gate for a lone far sink of a leaf and moved
it onto ``clknet_leaf_35_clk_regs``::

   ECO CLOCK: u_dump.u_dump_gate.u_icg moves from clknet_u_dump_u_dump_gate_u_icg to clknet_leaf_35_clk_regs
   [INFO RSZ-0032] Inserted 14731 hold buffers.

The whole gated branch then arrived a leaf stage late, and hold repair inserted 14,731 buffers. The run
was stopped in its first routing round. Commit 45ad23c lets the ECO split and move sinks only on nets
that a ``clkbuf_leaf`` buffer drives, and never move a clock gate. On the build of run
``release-clone`` the two listed nets are leaf nets and no sink is a gate, so the change leaves that
run's edits as they were.

Second pass, commit 45ad23c
---------------------------

The ECO kept the gate's net as it was, mended the two leaf nets as before and inserted 497 hold
buffers::

   ECO CLOCK: clknet_u_dump_u_dump_gate_u_icg is not a leaf net of the tree and keeps its sinks
   ECO CLOCK: u_queue.word\[1\]\[61\]$_DFFE_PP_ moves from clknet_leaf_53_clk_regs to clknet_leaf_54_clk_regs
   ECO CLOCK: clknet_leaf_67_clk_regs keeps 17 sinks, eco_clock_leaf_0 takes 13 at 66.54 233.529
   [INFO RSZ-0032] Inserted 497 hold buffers.

Its first routing round stopped on DRT-1231 (``u_dump.dump_i[226]`` SE) after 21 minutes; the second
unrouted that flop's four signal nets and routed to 0 violations in 18 minutes (14 in detailed
routing, 24.3 GB). The ECO with its report and GDS took 45 minutes, and every later step passed; ``make signoff``
ended after 91 minutes with ``signoff: every step passed``.

``signoff run signoff/tower_rwc.toml --record``::

   SIGNOFF PASS tower_rwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst path of each group (sign-off's reports, slack in ps)::

   func  SS setup clk          +49.2  u_lags...first_q[0] -> u_lags...g_lag[3].sum_q[17]
   func  SS setup clk          +54.5  north_ready -> u_queue.north_index[0] (the north port's worst)
   func  SS setup aclk        +468.2  u_clk_reset.second_n -> u_regs.axi_wready
   func  SS hold  clk          +22.5  u_dump.dump_q[13] -> u_lags...g_lag[4].sum_q[13] (scan in)
   func  FF hold  clk           +7.1  u_banks.bank_wdata[0][124] -> u_banks.bank0.u_macro wd_in[124]
   func  FF hold  clk           +7.6  u_dump.dump_wdata[258] -> u_dump.dump_wdata[256] (between registers)
   func  FF hold  aclk          +9.9  u_regs.reg_step[51] -> u_regs.reg_step[162]
   func  FF setup clk         +200.3  u_lags.sample_q[2] -> east_q[2]
   shift SS setup path delay  +286.5  rst_n -> u_code.history_negative[530]

The worst hold at FF ends on an SRAM's data pin, whose check comes from the typical SRAM view, so that
figure is an estimate; the worst between registers is +7.6 ps. The clock pin slew at TT is 57.6 ps
(``u_xbar.lane_data[50]``) against 60, and the port registers lie within 24.0 ps of the ``clk`` mean at
SS (limit 50).

Own checks on the same database, all passing: the scan flush through all eight chains, the four-state
reset check, the clock report (insertion 331.4 ps, skew of ``clk`` and of both clocks 66.4 ps, west and
east port registers within 6.3 ps, none of the 43 north port registers after the ``clk`` mean of
294.6 ps), the floorplan check (56.13% at floorplan), an SLVT share of 12.2% of 75,794 routed cells, a
pass-through of two registers on all 25 signals, and ``make check-views`` (worst 0.0 ps on setup and
hold, 2.0, 1.6 and 1.4 ps on late and early clock-to-output at SS, TT and FF, no arc through an SRAM).
The bad-input cases that run in the same steps failed as they should.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-clone``
     - ``release-1.0``
     - Target
   * - setup slack at SS, functional (ps)
     - +52.7
     - +49.2
     - >= 0
   * - hold slack at FF (ps)
     - +7.8
     - +7.1 (SRAM pin, estimate); +7.6 between registers
     - >= 0
   * - clock pin slew at TT (ps)
     - 48.8
     - 57.6
     - <= 60
   * - skew of ``clk`` and ``aclk`` together (ps)
     - 73.6
     - 66.4
     - <= 80
   * - insertion (ps)
     - 330.2
     - 331.4
     - <= 350
   * - hold buffers of the ECO
     - 942
     - 497
     - none
   * - placed cells
     - 76,249
     - 75,794
     - none
   * - IR drop (%)
     - 1.17
     - 1.17
     - <= 1.5
   * - power (mW)
     - 71.8
     - 71.8
     - none
   * - DRC, stock markers not judged
     - 20,907
     - 20,793
     - none

Pair
----

``signoff run signoff/tower_rwc_pair.toml --record`` on the views of this block::

   SIGNOFF OPEN tower_rwc_pair (not signed off): 26 passed; open: ir, slack

Both 'tool:' rows were tried again and still hold: output setup -319.2 ps (``east_q[2]``) and input
hold -263.0 ps (``scan_in[15]``) at SS, -49.0 and -198.8 ps at FF, counted from the pair's clock
ports; IR drop 4.26% (VDD) and 4.28% (VSS, 29.9 mV) with each instance's current on one row. The
pair's DRC had 57,891 stock markers and no judged one; its mutants scored 26 of 30 and 19 of 20
(control).

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Inside, flat
     - Seam, flat
     - Seam, views
     - Difference
   * - SS
     - setup
     - +22.5
     - +551.1
     - +543.4
     - -7.7
   * - SS
     - hold
     - +22.5
     - +158.7
     - +163.9
     - +5.2
   * - FF
     - setup
     - +182.3
     - +767.5
     - +759.1
     - -8.4
   * - FF
     - hold
     - +7.1
     - +67.4
     - +72.1
     - +4.7

``make pair-grid-ir`` read 0.127% (VSS) against the 0.5% share.

Hand-off and release bars
-------------------------

``make -j4 handoff HANDOFF_RUN=release-1.0`` ran in a clean work tree of commit 45ad23c on the same
build, so that ``runs/signoff.csv`` as rewritten by ``--record`` stayed out of the checkout, and wrote
the 14 files and the manifest into ``build/handoff`` in 184 s. The manifest names commit
``45ad23c25363`` and run ``release-1.0``. All six Liberty views and the functional SDC are equal, byte
for byte, to those that the sign-off runs read.

``signoff run signoff/NAME.toml --release`` on the same databases, each with its own ``--out``:

- ``tower_rwc``: SIGNOFF PASS, 29 checks, ``record`` among them, in 20 minutes on six jobs.
- ``tower_rwc_pair``: SIGNOFF FAIL, 27 checks pass, ``record`` among them; ``ir`` and ``slack``
  fail, since the release bars take no pending row. They are the two 'tool:' rows above, with the same
  figures (31 minutes on four jobs).

README commands from a clean checkout
=====================================

A third clone, of commit e997bd2 with an empty ``build/`` and an empty HOME, ran the README's
commands at low priority beside the first pass of run ``release-clone``. Every one passed:

.. list-table::
   :header-rows: 1

   * - Command
     - Seconds
     - Result
   * - ``python3 model/gen_cases.py``
     - 18
     - ``tests/cases/`` written again with no change (``git status`` clean)
   * - ``make test``
     - 200
     - SIGNOFF PARTIAL, lock, design, bench, coverage and mutants pass
   * - ``make synth``, ``make floorplan``, ``make place``
     - 195, 155, 669
     - the flow's stages
   * - ``make feed-points``
     - 1
     - ``signoff/tower_rwc_feed.toml`` written again with no change
   * - ``make early``, ``make check-floorplan``, ``make own-checks``
     - 445, 48, 13
     - each passes, and each bad-input case fails as it should
   * - ``make pair-test``, ``make pair-early``
     - 19, 14
     - both pass

``make signoff`` in the release clones ran the rest of the table: ``make eco``, ``make views``, ``make
check-views``, ``make final-checks``, ``make pair-final``, ``make pair-timing``, ``make pair-views``
and ``make pair-grid-ir``, with ``make route`` and ``make final`` as their prerequisites, and ``make
handoff`` ran on each. ``make route`` and ``make final`` were not typed on their own.

Not checked
===========

The SRAM Liberty is a typical view only, so SRAM paths at SS and FF are estimates. No clone has run
``make signoff`` through in one pass at the release commit: each second pass reran the ECO and all
after it on the first pass's flow, whose inputs the later commits do not change.
