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
