=====================================================
Layout of the frozen RTL and its sign-off (freeze-eco)
=====================================================

Run ``freeze-eco`` lays out the frozen RTL with every change that followed the first full pass, in one
pass from synthesis to GDS, then runs the closure ECO and ``signoff run signoff/tower_rwc.toml
--record``. The flow ran on eight threads: synthesis and floorplan 10 minutes, placement 25, clock tree
20, global routing 8, detailed routing 88 (24.6 GB at its peak), finishing 10, and the ECO 57.

Changes since eco-signoff
=========================

Each change is named with the report or test that called for it.

- RTL, north port (commit 22a108b). Flat pair timing in ``pair-eco`` missed setup at SS by 16.8 ps on
  ``north_ready`` to ``u_queue.index_next``. ``north_ready`` now loads only the north output register and
  clears a one-entry skid register, and each result takes its index when it leaves its word register.
  The change was reviewed before it was written (F-1 and F-2 in the design review).
- RTL, declaration order (commit 509fedb). Icarus stopped the four-state reset check on ``skid_valid``
  used before its declaration. No logic changed. The first start of this layout, on commit 22a108b, was
  stopped in placement for it.
- Die width 126.144 µm (73 x 1.728 µm) instead of 126.252 µm, so every copy of a row sees the same
  tracks. Die area 31,606.6 µm², against the goal of 31,634.
- Output buffers after scan stitching. Placement now buffers the eight ``scan_out`` pins, which the
  chains drive, and moves every output buffer next to its pin::

     PORTS: 8 outputs buffered after scan stitching
     PORTS: 305 port cells moved next to their pins.
     ECO: 0 outputs without a buffer next to the pin

- A missing scan script stops the floorplan or placement stage instead of leaving flops without scan.

Flow
====

Synthesis gave 74,601 cells, and the floorplan check on the placed database read 56.13% utilization at
the floorplan with a core of 123.984 x 248.400 µm. Global routing had no overflow (469,678 µm), and
setup after its repair was +6.5 ps in the flow's report. Detailed routing ended with no violation.
Before the ECO, ``north_ready`` had +58.2 ps of setup slack at SS on the flow's parasitics (the worst path
ends on ``u_queue.north_index[8]``), against +5 ps in the layout of the earlier RTL.

The ECO found nothing to buffer at the outputs, one slew miss and 796 hold endpoints, and inserted 1,115
hold buffers, more than the 323 of ``eco-signoff``. Its detailed routing again ended clean.

First sign-off run
==================

The whole run on the ECO database failed one check::

   PASS  rtl          7 of 7 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.368 ps (at most 60), u_queue.word[1][61]$_DFFE_PP_/CLK; 1 of 10666 pins over
   SIGNOFF FAIL tower_rwc (not signed off): 27 passed; failed: clocks

The ``rtl`` check, which paired 1,502 registers by the wrong names in ``eco-signoff``, now passes. The
clock pin slew is judged at TT, which the flow's two corners do not load. The leaf net
``clknet_leaf_53_clk_regs`` drives 30 sinks spread over 70 µm from one BUFx12. A second ECO round
(``clock_slew.tcl`` lists every leaf net with a pin over 59 ps at TT, and ``eco_clock.tcl`` gives the far
half of its sinks a second buffer of the same kind fed from the same net) split that net 15 and 15, and
rerouted the changed nets. The round is part of ``make eco``. In this run it was applied to the saved
database of the first round, which is what the recipe does after that round.

Second sign-off run
===================

The whole run after the clock round failed the same check on the same pin, now worse::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 64.84 ps (at most 60), u_queue.word[1][61]$_DFFE_PP_/CLK; 1 of 10666 pins over
   SIGNOFF FAIL tower_rwc (not signed off): 27 passed; failed: clocks

The split took the 15 sinks farthest from ``clkbuf_leaf_53_clk_regs``, but they lie both above and below
it, so their centre, and the new buffer after legalization, stayed at (21.87, 157.95) µm beside the old
buffer. ``u_queue.word[1][61]`` at (28.19, 226.80) µm still hangs 75 µm from its driver, and the second
buffer's load on the upstream net slowed the edge further. The round must group the far sinks by place,
put the buffer among them, and read the slew again before it routes. No run was left to do that in.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-signoff``
     - ``freeze-eco``, first round
     - ``freeze-eco``, second round
     - Target
   * - setup slack at SS, functional (ps)
     - +21.9
     - +46.4
     - +45.0
     - >= 0
   * - hold slack at FF (ps)
     - +5.6
     - +8.9
     - +5.8
     - >= 0
   * - setup slack in shift at SS (ps)
     - +225.0
     - +267.2
     - +267.2
     - >= 0
   * - clock pin slew at TT (ps)
     - within the limit
     - 61.4
     - 64.8
     - <= 60
   * - registers paired by the wrong names (``rtl``)
     - 1,502
     - 0
     - 0
     - 0
   * - IR drop (%)
     - 0.86
     - 1.17
     - 1.17
     - <= 1.5
   * - power (mW)
     - 72.0
     - 71.8
     - 71.8
     - none
   * - placed cells without fill
     - 76,596
     - 76,424
     - 76,425
     - 100,000
   * - die area (µm²)
     - 31,633.7
     - 31,606.6
     - 31,606.6
     - <= 31,634

The drop rose from 0.86% to 1.17% at the same 276 feed points a net. Both are inside the 1.5% share.

Worst paths by group, second round (slack in ns)::

   func SS setup  [clk]         u_twiddle.twiddle_cd[5] -> g_lane[0].u_lane.k3_saved[22]      0.0450
   func SS setup  [aclk]        u_clk_reset.second_n -> u_regs.axi_wready                     0.4598
   func SS setup  [path delay]  rst_n -> _098378_/B                                            0.9697
   func FF hold   [clk]         u_banks.bank_wdata[0][124] -> u_dump.dump_wdata[124]          0.0058
   func FF hold   [aclk]        u_regs.reg_rate[81] -> u_regs.reg_rate[65]                    0.0101
   shift SS setup [path delay]  rst_n -> u_code.history_negative[402]                         0.2672

Own checks on the second round
==============================

- Scan flush (``tests/cases/scan/run.sh``): SCAN SHIFT PASS through all eight chains, and the broken
  chain fails in cycle 1,455.
- Clock report on extracted parasitics (``tools/clock_report.tcl``): insertion 329.6 ps, clk skew
  78.6 ps, aclk 14.3 ps, but **81.0 ps** for both clocks together against 80 ps; west/east port register
  spread 6.6 ps with no west register later; 43 north registers from 287.1 to 290.0 ps against the clk
  mean of 290.7 ps. The report's bad case was not reached, because ``make final-checks`` stops at the
  first failure; the floorplan, SLVT and pass-through checks below were run by hand.
- Floorplan check on the routed database: passes, die 126.144 x 250.560 µm, 56.13% at the floorplan.
- SLVT share: 12.1% of 76,425 cells. Pass-through: 25 signals, two registers each.
- ``make check-views``: worst -1.9 ps at SS, -1.5 at TT, -1.3 at FF (late and early clock-to-output),
  setup and hold 0.0, over 1,104 arcs a corner; constant outputs ``axi_bresp[0]`` and ``axi_rresp[0]``.

Pair on these views (pair-freeze)
=================================

``make pair-final`` on the views of the second round (four threads, 12 minutes) built the pair with its
stream strips, 255.744 x 267.840 µm, without a second M5 track set. Flat timing
(``make pair-timing``) with both netlists and parasitics::

   PASS setup SS pair: worst slack 18.1 ps
   PASS setup SS boundary: worst slack 548.6 ps over 25 endpoints
   PASS hold FF pair: worst slack 1.9 ps
   PASS hold FF boundary: worst slack 67.9 ps over 25 endpoints

Inside the instances setup at SS went from -16.8 ps (``pair-eco``) to +18.1 ps, so the north port change
did what it was made for. ``make pair-grid-ir`` reads 0.108% on VDD and 0.127% on VSS. On an earlier
build of the pair on the views of the routed block before its ECO (``pair-base``), sign-off's placement,
macros, grid, routing, parasitics, electrical, constrained, crossings, exceptions and sdc checks passed;
parasitics, electrical and constrained failed only on their stale pending rows, which are now removed.
The pair's whole ``--record`` run was not made, because the block has no passing run yet.
