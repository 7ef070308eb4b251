======================================================
``make signoff`` from a clean checkout (clean-signoff)
======================================================

Run ``clean-signoff`` is ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit f9fb121,
with ``build/`` a link to an empty folder, on eight threads (``NUM_CORES = 8``, the make file's default).
Only a CI run at low priority ran beside its first 13 minutes. It builds the block from the RTL to GDS, runs the closure ECO, writes the
views, builds the pair, runs ``signoff run`` on both levels and every own check. The machine was new
to the project, so nothing came from an earlier build.

The first pass showed faults in the order of ``make signoff``'s steps, which had not run end to end
before (commit 8251258 wrote the waves), and a pending row taken out too early. Commits dd7b2a7, cb1fdde,
a847a4b and 0ff9430 mend them one by one. The same clone was updated to each commit and ``make signoff``
run again on its build. The flow, the ECO and the views were up to date by the content of their inputs,
so the later passes reran only the sign-off runs and the own checks, on the same database.

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - Time
     - ``tower_rwc``
     - ``tower_rwc_pair``
   * - 1
     - f9fb121 (clean clone)
     - 2 h 34 min 43 s (9,283 s)
     - SIGNOFF PASS, 27 checks (``lock`` not applicable: the clone's folder had no lock beside it)
     - SIGNOFF FAIL on ``levels``
   * - 2
     - dd7b2a7
     - stopped in the pair's run
     - SIGNOFF PASS, 28 checks
     - ``ir`` failed with no pending row
   * - 3
     - cb1fdde
     - stopped in the second wave
     - SIGNOFF PASS, 28 checks
     - not run: the pair's sign-off stopped on a lost stamp file
   * - 4
     - a847a4b
     - stopped after the first wave
     - SIGNOFF PASS, 28 checks
     - not run; ``make pair-grid-ir`` failed with no block report
   * - 5
     - 0ff9430
     - 56 min 50 s (3,411 s); every step passed
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 26 checks pass; open only on its two 'tool:' rows (``ir``, ``slack``)

From pass 2 on, the lock was placed beside the clone's folder, so ``lock`` compared it and passed.

Time of the first pass
======================

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Note
   * - block flow, synthesis to GDS
     - 82
     - detailed routing 45 minutes, 25.1 GB at its peak
   * - closure ECO with its GDS
     - 33
     - 915 hold buffers, one detailed routing pass of 20 minutes (27.0 GB), five iterations to 0
   * - views
     - 4
     - four sessions side by side
   * - wave 1: block sign-off, own checks, view check, pair flow and pair sign-off
     - 30
     - the block's ``signoff run`` took 22 minutes on eight jobs
   * - wave 2: flat pair timing, pair views, pair grid drop
     - 6
     -

What the passes showed
======================

- **Pass 1: the pair's ``levels`` check failed**: ``tower_rwc: no run of its own has judged this GDS``.
  The pair's sign-off ran side by side with the block's, and a ``signoff run`` empties its folder when
  it starts, so the block's report was missing when the pair's run read it. Commit dd7b2a7 runs the
  pair's flow beside the block's sign-off and the pair's sign-off after it.
- **Pass 1: the pair's ``ir`` check passed under its 'tool:' row**, at 0.24%. Commit dd7b2a7 took the
  row out. That was wrong: with no block run to read, the check drew no instance current. Pass 2, with
  the block's run in place, drew 71.8 mW in each instance and read 4.26% (VDD) and 4.27% (VSS), the cause
  that the row gives. Pass 2 was stopped there, and commit cb1fdde puts the row and its stand-in back.
- **Pass 3: ``signoff-pair`` and ``pair-grid-ir`` ran side by side**, both rewrote the pair's stage
  hashes through ``pair-final``, and the pair's sign-off stopped on the lost ``final.sha``. Commit
  a847a4b moves ``pair-grid-ir`` after ``pair-final`` in the first wave.
- **Pass 4: ``pair-grid-ir`` then ran beside the block's sign-off** and found no block report to read
  the block's power from. Commit 0ff9430 puts it last in the second wave.
- The pair's ``slack`` row still holds: output setup -321.5 ps and input hold -263.0 ps at SS, counted
  from the pair's clock ports.

Block
=====

The ECO read two leaf nets with a clock pin over 55 ps at TT before it, as in run ``clock-eco``,
mended them the same way and inserted 915 hold buffers, with the ``clk`` to ``aclk`` crossings held to
30 ps of uncertainty (commit f9fb121)::

   CLOCK SLEW: u_queue.word[1][61]$_DFFE_PP_/CLK 61.1 ps on clknet_leaf_53_clk_regs
   CLOCK SLEW: 2 leaf nets over 55 ps
   ECO CLOCK: u_queue.word\[1\]\[61\]$_DFFE_PP_ moves from clknet_leaf_53_clk_regs to clknet_leaf_54_clk_regs
   ECO CLOCK: clknet_leaf_67_clk_regs keeps 17 sinks, eco_clock_leaf_0 takes 13 at 66.54 233.529
   ECO: 0 outputs without a buffer next to the pin
   [INFO RSZ-0032] Inserted 915 hold buffers.

``signoff run signoff/tower_rwc.toml --record`` in pass 5::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tower_rwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst path of each group (sign-off's reports, slack in ps; the shift mode's register groups have a
10 ns period)::

   func  SS setup clk          +52.9  north_ready -> u_queue.north_index[8]
   func  SS setup aclk        +477.7  u_clk_reset.second_n -> u_regs.axi_wready
   func  SS setup path delay  +969.7  rst_n -> _098378_/B
   func  FF hold  clk           +8.0  u_queue.north_q[9] -> u_queue.skid_q[15] (scan in)
   func  FF hold  aclk         +10.1  u_regs.w_lower[8] -> u_regs.w_lower[5] (scan in)
   func  SS hold  clk          +27.7  u_dump.dump_i[243] -> u_lags...g_lag[3].sum_i[5] (scan in)
   func  FF setup clk         +195.8  u_lags.sample_q[2] -> east_q[2]
   shift SS setup path delay  +285.8  rst_n -> u_code.history_negative[402]
   shift FF hold  clk           +8.0  u_queue.north_q[9] -> u_queue.skid_q[15] (scan in)

The worst setup path at SS now starts at ``north_ready``, with +52.9 ps against the 40 ps that the
north port keeps on the routed block.

Own checks on the same database, all passing: the scan flush through all eight chains (1,454 or 1,455
flops on ``clk`` in chains 0 to 6, 480 on ``aclk`` in chain 7), the four-state reset check, the clock
report (insertion 330.2 ps, skew of ``clk`` 68.9 ps and of both clocks 73.4 ps, west and east port
registers within 6.2 ps, no north register after the ``clk`` mean of 291.0 ps), the floorplan check, an
SLVT share of 12.1% of 76,222 routed cells (17.3% of 74,595 synthesized), a pass-through of two
registers on all 25 signals, and ``make check-views`` (worst 0.0 ps on setup and hold, 1.9, 1.5 and
1.3 ps on late and early clock-to-output at SS, TT and FF). The bad-input cases that run in the same
steps (scan, reset, clock report, SLVT share, pass-through, views) failed as they should; the floorplan
check's case runs in CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clock-eco``
     - ``clean-signoff``
     - Target
   * - setup slack at SS, functional (ps)
     - +53.6
     - +52.9
     - >= 0
   * - hold slack at FF (ps)
     - +7.8
     - +8.0
     - >= 0
   * - clock pin slew at TT (ps)
     - 56.0
     - 59.5
     - <= 60
   * - skew of ``clk`` and ``aclk`` together (ps)
     - 73.2
     - 73.4
     - <= 80
   * - insertion (ps)
     - 329.6
     - 330.2
     - <= 350
   * - hold buffers of the ECO
     - 913
     - 915
     - none
   * - placed cells
     - 76,223
     - 76,222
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
     - 20,818
     - 20,813
     - none

The clock pin slew at TT passes by 0.5 ps, on ``u_xbar.lane_data[50]``, which the ECO's split of
``clknet_leaf_67_clk_regs`` left on the old leaf buffer. It read 59.3 ps before the ECO and 59.5 ps after.

``signoff run signoff/tower_rwc.toml --release`` on the same database (its own ``--out``, four jobs,
40 minutes beside pass 2) gave SIGNOFF PASS with 29 checks, ``record`` among them (16 of 16
figures within their bounds of ``runs/signoff.csv``).

Pair
====

``signoff run signoff/tower_rwc_pair.toml --record`` in pass 5, on the views of this block::

   OPEN  slack        15 of 24 items passed
   OPEN  ir           0 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN tower_rwc_pair (not signed off): 26 passed; open: ir, slack

Only the two 'tool:' rows of ``signoff/pending`` stay open. The port slack counts from the pair's clock
ports while the views carry the block's insertion: output setup -321.5 ps (``east_q[2]``) and input hold
-263.0 ps (``scan_in[15]``) at SS. The IR check draws each instance's 71.8 mW on the row through its
centre and reads 4.26% (VDD) and 4.27% (VSS, 29.9 mV). ``make pair-timing`` and ``make pair-grid-ir``
stand in and pass. The pair's DRC had 57,905 stock markers in 141 of 702 windows and no judged one; its
mutants scored 26 of 30 and 19 of 20 (control).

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
     - +18.5
     - +548.6
     - +541.0
     - -7.6
   * - SS
     - hold
     - +27.7
     - +158.6
     - +163.8
     - +5.2
   * - FF
     - setup
     - +178.3
     - +766.4
     - +758.0
     - -8.4
   * - FF
     - hold
     - +8.0
     - +67.3
     - +72.0
     - +4.7

Inside the pair, the worst hold at FF is now the block's own worst path (``u_queue.skid_q[15]`` scan in,
+8.0 ps), and the worst ``aclk`` hold is +10.1 ps, as in the block alone. In run ``pair-clock-eco`` a
``clk`` to ``aclk`` crossing had held +0.2 ps there; the ECO's 30 ps of uncertainty on the crossings
(commit f9fb121) moved it off the top of both lists. ``make pair-grid-ir`` read 0.127% (VSS) against the
0.5% share.

Hand-off
========

``make -j4 handoff HANDOFF_RUN=clean-signoff`` on the same build (at commit a847a4b, during pass 4)
wrote the 14 files and the manifest into ``build/handoff`` in 4 min 23 s. The views it writes again are
equal, byte for byte, to those that the sign-off runs read (``tower_rwc_ss.lib`` compared). The manifest
names commit ``a847a4b69315-dirty``, because ``--record`` had rewritten ``runs/signoff.csv`` in the clone;
the release set is written after that file is committed.

Not checked
===========

The SRAM Liberty is a typical view only, so SRAM paths at SS and FF are estimates. This run is not the
release run: release 1.0 takes one more ``make signoff`` from a clean checkout of the commit that carries
this record, with nothing changed in between.
