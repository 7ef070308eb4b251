==============================================
Clock closure ECO and sign-off (clock-eco)
==============================================

Run ``clock-eco`` reruns the closure ECO on the routed database of ``freeze-eco`` (the same synthesis,
placement, tree and routing, commit 5c8d2eb) with the ECO of commit c3f4957, then writes the views of
commit 52b6169 and runs sign-off on both levels. The ECO took 60 minutes on eight threads, most of it in
one detailed routing pass (26.3 GB at its peak).

Causes
======

Two clock targets missed on ``freeze-eco``. Both were read on the routed database.

- Clock pin slew at TT, 64.8 ps against 60 on ``u_queue.word[1][61]``. The register sits at (28.19,
  226.80) µm, 70 µm from its leaf buffer, while the other 29 sinks of ``clknet_leaf_53_clk_regs`` lie
  within 23 µm of it. The earlier clock round split the net by distance, and the 15 sinks it moved lay
  on both sides of the buffer, so the new buffer was placed beside the old one.
- Skew of both clocks together, 81.0 ps against 80 in ``tools/clock_report.tcl``. The latest sinks are
  ``aclk`` registers in ``u_regs`` (329.6 ps) and the earliest the registers behind the dump clock gate
  (248.5 ps). The clock step gave that gate its own branch and raised it a whole stage past the ``clk``
  mean, with its ICG in SLVT.

Fix
===

``clock_slew.tcl`` now reads the routed block before the ECO and lists every leaf net with a clock pin
over 55 ps at TT. ``eco.tcl`` groups each listed net's sinks about the leaf buffer and about a second
centre that starts at the farthest sink. A lone far sink moves to the nearest leaf of the same tree, and
a far group gets a buffer of its own at its centre, fed from the leaf buffer's input. The dump gate goes
back to the LVT flavour of the same footprint, which delays its registers by 8.5 ps at SS. All of this
comes before hold repair, so one routing pass serves both::

   CLOCK SLEW: u_queue.word[1][61]$_DFFE_PP_/CLK 61.4 ps on clknet_leaf_53_clk_regs
   CLOCK SLEW: u_xbar.lane_data[50]$_DFF_P_/CLK 59.0 ps on clknet_leaf_67_clk_regs
   CLOCK SLEW: 2 leaf nets over 55 ps
   ECO CLOCK: u_queue.word\[1\]\[61\]$_DFFE_PP_ moves from clknet_leaf_53_clk_regs to clknet_leaf_54_clk_regs
   ECO CLOCK: clknet_leaf_67_clk_regs keeps 17 sinks, eco_clock_leaf_0 takes 13 at 66.54 233.529
   [INFO RSZ-0032] Inserted 913 hold buffers.

Detailed routing ended with no violation after five passes.

Block sign-off
==============

``signoff run signoff/tower_rwc.toml --record`` passed every check::

   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tower_rwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst path of each group (sign-off's reports, slack in ps)::

   func  SS setup aclk         +461.1  u_clk_reset.second_n -> u_regs.axi_wready
   func  SS setup clk           +53.6  u_twiddle.twiddle_cd[5] -> g_lane[0].u_lane.k3_saved[22]
   func  SS setup path delay   +969.7  rst_n -> _098378_/B
   func  FF hold  aclk          +10.0  u_regs.reg_rate[81] -> u_regs.reg_rate[65]
   func  FF hold  clk            +7.8  u_queue.word[1][25] -> u_queue.word[0][58]
   shift SS setup path delay   +267.2  rst_n -> u_code.history_negative[402]
   shift FF hold  clk            +7.8  u_queue.word[1][25] -> u_queue.word[0][58]

The own checks on the same database all pass: the scan flush through the eight chains, the clock report
(insertion 329.6 ps, skew of ``clk`` 69.3 ps and of both clocks 73.2 ps, west and east port registers
within 6.6 ps, no north register after the ``clk`` mean), the floorplan check (56.13% at the floorplan),
an SLVT share of 12.1% of 76,223 cells and a pass-through of two registers on all 25 signals.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``freeze-eco``, second round
     - ``clock-eco``
     - Target
   * - clock pin slew at TT (ps)
     - 64.8
     - 56.0
     - <= 60
   * - skew of ``clk`` and ``aclk`` together (ps)
     - 81.0
     - 73.2
     - <= 80
   * - skew of ``clk`` alone (ps)
     - 78.6
     - 69.3
     - <= 80
   * - insertion (ps)
     - 329.6
     - 329.6
     - <= 350
   * - setup slack at SS, functional (ps)
     - +45.0
     - +53.6
     - >= 0
   * - hold slack at FF (ps)
     - +5.8
     - +7.8
     - >= 0
   * - hold buffers of the ECO
     - 1,115
     - 913
     - none
   * - routing passes in the ECO
     - 2
     - 1
     - none
   * - IR drop (%)
     - 1.17
     - 1.17
     - <= 1.5
   * - power (mW)
     - 71.8
     - 71.8
     - none

Views
=====

The views now give setup and hold with the block's derates (commit 52b6169). With nominal checks, the
pair timed on the views of ``freeze-eco`` read 13.2 ps more setup and 25.3 ps more hold across the seam
at SS than flat timing, because a top derates only a model's delay arcs. ``make check-views`` on the
views of ``clock-eco`` gave 0.0 ps on every setup and hold arc and at most 1.9, 1.5 and 1.3 ps on the
clock-to-output arcs at SS, TT and FF, and failed on the damaged SS views.

Pair
====

Run ``pair-clock-eco`` builds the pair on these views (17 minutes on four threads) and times it three
ways. Flat (``make pair-timing``) and on the views (``make pair-views``), the worst slack across the
seam, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Flat
     - Views
     - Difference
   * - SS
     - setup
     - +549.2
     - +541.6
     - -7.6
   * - SS
     - hold
     - +159.1
     - +164.4
     - +5.3
   * - FF
     - setup
     - +766.4
     - +758.0
     - -8.4
   * - FF
     - hold
     - +67.9
     - +72.6
     - +4.7

Inside the instances, flat timing gives +19.5 ps of setup at SS and +0.2 ps of hold at FF. The hold
path is a ``clk`` to ``aclk`` crossing (``u_config.drops_framing[3]`` to ``u_regs.axi_rdata[19]``), which
has +10.4 ps in the block alone at FF. In the pair the launching ``clk`` register is clocked 7.8 ps later
than in the block alone (188.7 against 180.9 ps) and the capturing ``aclk`` register 17.9 ps later (238.4
against 220.5 ps), because each clock reaches the instances through the pair's own buffer and arms
rather than the block's port model. It passes, with no margin left.

``make pair-grid-ir`` reads 0.127% (VSS) against the 0.5% share.

Sign-off of the pair (``--record``) ends OPEN, with only the two 'tool:' rows of ``signoff/pending``
failing: port slack (output setup -320.8 ps and input hold -263.1 ps at SS, counted from the pair's clock
ports), and IR drop (4.26% with each instance's current drawn on one row).

Not checked
===========

``make signoff`` has not yet run from a clean checkout on this commit. The SRAM Liberty is a typical
view only, so SRAM paths at SS and FF are estimates.
