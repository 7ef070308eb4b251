=====================================================
First layout of the 48-bin grade (l64-first-pass)
=====================================================

``tower_rwc_l64`` is ``tower_rwc`` at ``LAGS`` = 64. Its top module wraps ``tower_rwc`` with ``LAGS`` = 64
and adds no logic, so every cell name carries the prefix ``u_core``. The grade runs on the same flow
library as ``tower_rwc`` (``flow/common`` for the block, ``flow/pair`` for the pair), with settings of its
own in ``flow/tower_rwc_l64/config.mk``. Every stage ran on seven threads and detailed routing on twelve,
as for ``tower_rwc``.

Synthesis and outline
=====================

Run ``synth-l64`` synthesized the grade with the settings of release 1.1: 83,679 standard cells and six
macros, 11,915 flops, 10,723 µm² of standard cells before scan (``synth_stat.txt``)::

   Chip area for module '\tower_rwc_l64': 17602.173340
     of which used for sequential elements: 3474.763920 (19.74%)

Against ``tower_rwc`` (74,595 cells) that is 12% more cells. A first floorplan on the plan's estimate
(129.6 x 259.2 µm) measured the outline's inputs, with scan flops in and tap cells out::

   core 127.44 x 257.04 cells 11591.39 macros 7022.4 util 56.82

(11,591 + 7,022) / 0.56 = 33,239 µm² gives a 2:1 core of 128.92 x 257.83 µm. Rounded to the track grid
the die is 131.328 x 259.200 µm (76 x 1.728 by 30 x 8.64 µm, 34,040 µm²), the core 129.168 x 257.040 µm,
and the starting utilization 56.1%. The derivation is in the specification, section Outline of the
48-bin grade. The die area is not yet a goal of the grade's limits.

A second synthesis of the committed sources after the top module took its ``LAGS`` localparam gave the
same netlist and ``1_synth.odb`` byte for byte.

Floorplan and placement
=======================

The three bands of ``tower_rwc`` are kept. ``tools/band_area.py`` gives each gate to the unit of the first
register whose input cone holds it, with every flop counted as its scan twin::

   band south        7654.6
   band channels      528.7
   band north        3373.5
   south share 0.650 (south band 112.56 um of 173.04)

At a share of 0.65 (112.59 µm in whole rows) the south and north bands are both at 53% cell density. The
same rule gives 0.59 for ``tower_rwc``, which keeps its released 0.56. ``make check-floorplan`` passes on
the placed database and every damaged copy fails.

The placement density map (``l64_place_density.png``) shows both bands evenly filled, the channels
lighter, and the south-west and south-east corners below the stream pins nearly empty.

.. image:: l64_place_density.png

Placement at SS, with the scan flops stitched, clock gates, 5% OCV and 30 ps of uncertainty, and ideal
clocks, ends with positive slack, so no long path needed mending::

   detailed place report_worst_slack
   worst slack max 88.32
   Startpoint: north_ready (input port clocked by clk)
   Endpoint: u_core.u_queue.north_index[9]$_SDFFE_PN0P_

The stitching gave seven chains of 1,633 flops on ``clk`` and one of 480 on ``aclk``.
``signoff run signoff/tower_rwc_l64.toml --early`` on the globally placed database passed (sdc 21 of 21).

Clock tree
==========

The first tree, with the ``clk`` settings of ``tower_rwc``, hung each SRAM clock pin on the register leaf
nearest to it, as ``tower_rwc`` does. The closure ECO's guard then stopped on the routed block::

   CLOCK SLEW: u_core.u_xbar.lane_data[125]$_DFF_P_/CLK 55.4 ps on clknet_leaf_109_clk_regs
   CLOCK SLEW: u_core.u_xbar.lane_data[127]$_DFF_P_/CLK 54.9 ps on clknet_leaf_109_clk_regs
   CLOCK SLEW: u_core.u_xbar.lane_data[91]$_DFF_P_/CLK 54.2 ps on clknet_leaf_109_clk_regs

``clknet_leaf_109_clk_regs`` drove 20 registers over 43 µm of the channel east of ``bank2`` and the
north band above it, and the clock pin of ``bank2``, which loads 25 fF, as much as all the registers
together. Each SRAM clock pin now gets a leaf buffer of its own beside the leaf buffer it was hung
under (``SRAM_OWN_LEAF`` in the grade's settings, ``flow/common/clock.tcl``). ``tower_rwc`` keeps the
setting off, and its tree came out byte for byte as in release 1.1.

On placement parasitics the tree reads as follows (``tools/clock_report.tcl`` on ``4_cts.odb``; the
insertion target is judged on the routed block)::

   clock          sinks       min       max      mean insertion      skew
   clk all        11445     316.6     368.5               368.5      51.9
   aclk all         482     333.6     343.5               343.5       9.9
   west and east port registers: 25 pairs, 342.5 to 345.9 ps, spread 3.4 ps, 0 west later than east
   north port registers: 43, 327.9 to 329.9 ps against the clk mean of 339.1 ps, 0 later

Global routing had no overflow (17.2% of the resources, 571,443 µm), and the worst setup slack after
its repair was +27.1 ps. The congestion map (``l64_grt_congestion.png``) shows no hot spot beyond the
usual density along the macro pin edges.

.. image:: l64_grt_congestion.png

Routing and closure ECO
=======================

Detailed routing took 33 minutes on twelve threads (29.5 GB at its peak): 24,116, 3,197, 2,311, 92, 8, 6,
4, 4 and 0 violations. The flow's own report on the routed block gave +32.9 ps of setup slack at SS. The
ECO's guard read the tree alone at TT::

   CLOCK SLEW: worst 33.6 ps at u_core.u_queue.word[1][127]$_DFFE_PP_/CLK on clknet_leaf_97_clk_regs

The ECO found 454 hold endpoints under its margin and inserted 579 hold buffers and one slew buffer,
moved no sink, split no leaf net and changed no clock cell. Its pin access check unrouted 22,502 nets
besides its own 537, and it routed in one round of 33 minutes (29,063, 2,446, 1,352, 43, 6, 4, 4 and 0
violations), with no DRT-1231. The routed block has 91,393 cells besides 4,295 tap cells, 58.6% of the
core with the macros.

.. image:: l64_first_pass.png

Sign-off and own checks
=======================

``signoff run signoff/tower_rwc_l64.toml`` on the ECO's database passed every check but one::

   PASS  slack        42 of 42 items passed, 233 s
   PASS  clocks       16 of 16 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 1214 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tower_rwc_l64: run once with --record, and commit it
   SIGNOFF FAIL tower_rwc_l64 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` had no row of the grade, so the run was repeated with ``--record``, which wrote the
grade's 14 rows, and that run passed::

   SIGNOFF PASS tower_rwc_l64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +44.5 ps at SS (+157.0 TT, +209.2 FF, shift mode +195.2 at SS), hold +2.2 ps at FF
(+16.4 TT, +24.0 SS), clock pin slew 34.8 ps at TT, sign-off's clock skew 49.3 ps and port register
skew 17.1 ps, IR drop 0.81% (5.7 mV), power 79.9 mW, 0 DRC markers against the rules (22,795 stock
markers), LVS clean.

.. list-table::
   :header-rows: 1

   * - Own check
     - Target
     - Result
   * - scan shift through all eight chains (``tests/cases/scan``)
     - every chain flushes
     - pass, 7 x 1,633 flops on ``clk`` and 480 on ``aclk``; a chain that skips a flop fails
   * - four-state reset (``DESIGN=tower_rwc_l64 tools/reset_xcheck.sh``)
     - no unknown output after reset
     - pass, INFO reads 0x3040
   * - ``clk`` insertion and skew (``tools/clock_report.tcl``, extracted parasitics)
     - 350 ps, 80 ps
     - 332.2 ps, **82.1 ps** (miss); ``aclk`` 335.1 ps and 9.6 ps; both clocks 85.0 ps
   * - west and east port registers
     - within 30 ps
     - 5.2 ps, no west register later than its east partner
   * - north port registers
     - no later than the ``clk`` mean
     - 0 of 43 later (291.8 to 296.2 ps against 305.3 ps)
   * - SLVT share
     - at most 35%
     - 13.9% of 91,393 cells
   * - pass-through
     - at most 3 cycles, equal in every instance
     - 2 registers on each of 25 signals
   * - hold margin at FF (``make hold-margin``)
     - 5 ps between registers, 20 ps into SRAM inputs
     - func: registers **+2.2 ps** (miss), SRAMs +28.7 ps; shift: +5.9 ps and +28.7 ps
   * - views against the routed block (``make check-views``)
     - 10 ps
     - worst 2.1 ps of 1,104 arcs at SS, TT and FF
   * - floorplan (``tools/check_floorplan.tcl`` on the routed database)
     - outline, macros, pins, grid
     - pass

The clock report lists the SRAM clock pins on the routed block::

   clk all        11445     250.1     332.2               332.2      82.1
   u_core.u_queue.queue1.u_macro clk        250.1

``queue1`` arrived 348.8 ps on placement parasitics, more than 10 ps after the mean, so the clock step
gave it a branch of its own two stages up. Routed, that branch arrives 55 ps ahead of the mean, and the
earliest registers with it, which sets the skew over 80 ps. The step judges SRAM lateness on placement
parasitics, which read the long wire to the north-east corner far slower than its routed M5 and M6.

The hold miss is a scan hop in the functional mode::

   FAIL func register hold at FF: 2.2 ps (floor 5 ps) over 35745 pins, u_core.u_banks.bank_wdata[0][39]$_DFF_P_/QN -> u_core.u_dump.dump_q[326]$_DFF_P_/SI

The ECO repairs hold with 15 ps to spare on the flow's parasitics, and sign-off's extraction reads this
hop 13 ps faster.

The pair
========

``tower_rwc_l64_pair`` was built on the grade's views as ``tower_rwc_pair`` is, and ``signoff run
signoff/tower_rwc_l64_pair.toml`` failed ``slack`` and ``ir``, the two items that ``tower_rwc_pair`` keeps
as 'tool:' rows, ``levels``, because the block's run had failed on its record, and ``record``::

   fail output_setup/func/SS: -0.30502 ns (at least 0), u_rwc1/east_i[3] to east_i[3]; 125 of 205 endpoints miss
   fail hold/func/SS: -0.25571 ns (at least 0), axi_wstrb[7] to u_rwc1/axi_wstrb[3]; 135 of 160 endpoints miss
   fail drop/VDD: 4.4517 % (at most 0.5), 31.2 mV at u_rwc0 (65.58, 138.24)
   fail drop/VSS: 6.0789 % (at most 0.5), 42.6 mV at u_rwc1 (196.236, 138.24)

Once the block had passed, the pair's run was repeated with ``--record``, with its two items listed in
``signoff/pending`` as the grade's rows::

   SIGNOFF OPEN tower_rwc_l64_pair (not signed off): 26 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

The flat pair (``make pair-timing``) passes: across the seam, setup +569.6 ps at SS and hold +67.9 ps at
FF; inside the instances, setup +12.4 ps at SS and hold +2.2 ps at FF. The pair's grid drop with the
block's current at its feed points (``make pair-grid-ir``) is 0.172%. The seam timed on the grade's views
misses the 10 ps of ``make pair-views`` on three of four figures::

   corner  check    flat ps  views ps  diff ps
   SS      setup      569.6     556.7    -12.9  MISS
   SS      hold       161.4     171.7    +10.3  MISS
   FF      setup      778.7     764.6    -14.1  MISS
   FF      hold        67.9      77.2     +9.3

The views match the routed block within 2.1 ps at their own ports with a 20 ps input transition, so the
difference lies in what the seam drives into the east instance's west pins; it is not found yet.

Flow library and tower_rwc
==========================

The block scripts moved from ``flow/tower_rwc`` to ``flow/common`` and the pair scripts to ``flow/pair``,
and every target and own check takes the grade from ``DESIGN``. The block's south band share and the SRAM
leaf buffers are block settings, and ``tower_rwc``'s settings keep its released values. ``duplicates``
over the change finds no procedure of ``flow/`` or ``tools/`` written twice. The two block settings files
and the two pair settings files are alike but for the names, the outline and the band share, and the
grade's top module and pair top repeat the port lists of ``tower_rwc`` and ``tower_rwc_pair``.

Run ``lib-9244832`` rebuilt ``tower_rwc`` on a clean clone with ``NUM_CORES=7 ROUTE_CORES=12``: synthesis to
placement at commit 9244832, the clock tree again and everything after at f58d0c7, after the SRAM leaf
option entered ``flow/common/clock.tcl``, and the ECO at 576b838, which changed no flow input. The ECO's
first routing was stopped by the kernel's out-of-memory killer at 24.5 GB, beside the grade's sign-off
and views, and ran again alone. ``make stage-digests`` gave the 25 lines of release 1.1, each equal:
``1_synth.odb`` ``f9acf671...`` to the flow's ``6_final.odb`` ``79b731df...``, the ECO's ``eco_placed.odb``
``05e6b564...`` and ``6_final.odb`` ``d6926c5c...``, the flow's GDS ``2b9cc984...`` and the ECO's GDS
``1fd5b0bd99a8298f0a81b0d88a85d0a4171eb2beaca95061bbf7ee6c27b4522c``. The run was not one invocation of
``make signoff`` on one commit, so it shows that the library change keeps ``tower_rwc``'s databases, and
not yet that a clean clone of the final commit does in one pass.

The locked pending list was tried both ways: ``signoff lock`` passes with a ``tower_rwc_l64:ir`` row and
fails with a non-tool ``tower_rwc:ir`` row (DR-14).

Run times
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - CI on a clean clone of f58d0c7, empty HOME, at low priority beside both grades' clock tree and global routing (run ``ci-f58d0c7``)
     - 898 s
   * - synthesis of the grade
     - 2 min
   * - floorplan and placement (seven threads)
     - 13 min
   * - clock tree, global routing
     - 9 min, 14 min
   * - detailed routing (twelve threads), finishing
     - 33 min, 8 min
   * - ``make signoff-grade DESIGN=tower_rwc_l64`` from the flow's GDS: ECO, views, both waves and the stage digests
     - 1 h 35 min (01:02 to 02:37), of which the ECO 37 min and the block's sign-off 20 min

The grade's second clock tree started at 23:38 and its routed flow ended at 01:02, with 25 minutes of
that waiting for the route lock, which ``tower_rwc``'s rebuild held. The grade was not built by one
``make signoff`` from a clean checkout, and no invocation of ``make signoff`` for both grades has run yet.

What is open
============

- ``clk`` skew 82.1 ps against 80, from the raised ``queue1`` branch (above).
- Hold at FF +2.2 ps between registers against the 5 ps floor, on one scan hop in the functional mode.
- The seam on the grade's views is 12.9 and 14.1 ps from flat setup at SS and FF and 10.3 ps from flat
  hold at SS, against 10 ps.
- The pair's ``slack`` and ``ir`` are listed in ``signoff/pending`` as the grade's rows, with the figures
  above; the pair's sign-off is OPEN on them alone.
- The die area is not a goal of the grade's limits yet.
- A clean clone of one commit has not yet built both grades with ``make signoff``, and the grade's
  sign-off rests on a second ``signoff run`` with ``--record`` after ``make signoff-grade``.
