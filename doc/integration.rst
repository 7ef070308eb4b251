=============================
TOWER-RWC integration notes
=============================

TOWER-RWC is hardened as one macro, ``tower_rwc``, and the SoC abuts 32 copies in four rows of eight with
no channel between them. These notes give what the SoC needs to place, clock, feed and time the copies.
``tower_rwc_pair`` is the two-instance level on which we check the abutment.

``tower_rwc`` has 32 range bins (``LAGS`` = 48). A second grade, ``tower_rwc_l64``, is the same design at
``LAGS`` = 64, with 48 bins, and its abutment level is ``tower_rwc_l64_pair``. It has the same clocks,
resets, modes, ports, pin edges and layers, so the SoC wires and clocks either grade the same way, but it
has an outline of its own, sends more results and tolerates a shorter stall on ``north_ready`` (section
Result stream). Its die is 131.328 x 259.200 µm against 126.144 x 250.560 µm, and the pair pitch is one
die width of the grade. The grade's block passes sign-off in run ``rc-f60196f`` but is not released (one
west port register 0.2 ps after its east partner, and its pair's seam on the views up to 13.9 ps off
flat timing), so every other figure in these notes is that of ``tower_rwc``.


Outline and abutment
====================

The macro is a rectangle about twice as tall as wide, 126.144 x 250.560 µm (31,606.6 µm²) in run
``freeze-eco``, with its rows and power grid inside a core inset by 1.08 µm on every side. The width is
73 x 1.728 µm and the height 29 x 8.64 µm. 1.728 µm is the least common multiple of the 0.054 µm site and
the 0.036, 0.048 and 0.064 µm vertical pitches of M1 to M7, so every copy of a row sees the same tracks
and sites. Every signal pin sits on the die edge. The pitches and arrangement below are those of run
``freeze-eco``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Arrangement
   * - west
     - M4 and M6, alternating
     - 25 stream inputs
     - a column at 0.384 µm pitch, halfway up the band below the banks
   * - east
     - M4 and M6, alternating
     - 25 stream outputs
     - the same heights and layers as west, field for field
   * - north
     - M5
     - 44 result pins
     - a row at 0.384 µm pitch, centred on the edge
   * - south
     - M5
     - clocks, resets, AXI4-Lite and scan, 120 pins
     - clocks and resets at the centre at 0.768 µm pitch, the write channels and scan inputs west of
       them, the read channels and scan outputs east

Copies in a row abut in R0 at a pitch of one die width (126.144 µm). ``east_*`` of
one copy then meets ``west_*`` of the next pin to pin, and the two pins of each field overlap on the seam,
so no route is needed between them. The first copy of a row takes its stream from the SoC at its west
pins, and the last copy's east pins are left open. ``tower_rwc_pins.csv`` of the views lists every pin
(below).

The block uses M1 to M7 for signals and nothing above M7. M8 and M9 belong to the SoC's grid, which may
run over the whole macro.


Clocks and resets
=================

``clk`` (1.0 GHz) and ``aclk`` (500 MHz) enter at the south edge. ``aclk`` must be divided from ``clk`` in
the SoC with rising edges aligned, and both must reach every copy with the same latency, because the
stream crosses from copy to copy on ``clk`` with 350 ps of external budget on each side. The macro's own
insertion delay is inside its timing views, so the SoC balances to the clock pins.

The closure ECO repairs hold on the ``clk`` to ``aclk`` crossings with 30 ps of uncertainty, 20 ps more
than sign-off counts, because the two clocks reach each copy through different SoC branches. In run
``pair-clock-eco``, before that margin, the pair's own clock buffers clocked the ``aclk`` registers
17.9 ps and the ``clk`` registers 7.8 ps later than the block's port model, which left a crossing +0.2 ps
of hold at FF. In run ``rc-ad6137a`` (release 1.2) the worst hold inside the pair at FF is +11.0 ps,
the same as in the block alone. The SoC must
still bring ``aclk`` to each copy's pin no later than ``clk``, with the same slew as ``clk``.

The flow since release 1.0 builds hold margin at FF into the macro: at least 5 ps between registers and
at least 20 ps into every SRAM input pin, which ``make hold-margin`` (``tools/hold_margin.tcl``) holds on
sign-off's netlist and FF parasitics in both modes. The block of release 1.0 predates it. The 20 ps into the SRAMs is a guard band: the SRAM Liberty is a typical view
only, so its hold values at FF are an estimate. The closure ECO repairs registers with 15 ps of margin
and the SRAM inputs to 30 ps (15 ps more hold uncertainty at their clock pins), so that routing the ECO
may cost up to 10 ps without either floor being missed; the flow's own hold repair uses the same
margin and guard band, so that the ECO mends only what routing costs. On the block of release 1.2
(run ``rc-ad6137a``) routing and sign-off's extraction left +11.0 ps between registers and +26.5 ps
into the SRAM inputs at FF. The same guard band is stated in the comments of ``constraints/tower_rwc.sdc``.

Inside the macro, the west and east port registers hang on one branch that splits at the centre of the
stream row, and every west register is clocked ahead of its east partner. The north port registers have
a branch of their own that arrives ahead of the register mean. ``aclk`` is balanced to ``clk`` inside the
macro.

``rst_n`` and ``aresetn`` are asserted asynchronously and released through a two-flop synchroniser in
each domain, so the SoC may release them at any time. The AXI4-Lite valid and ready outputs fall with
``aresetn`` without a clock, and the ready outputs are 0 from the first aclk edge after the fall of
``rst_n`` (interface, section Resets at the ports). The block's constraints declare the path from
``aresetn`` to those five outputs false, so the timing views carry no arc for it. A top timed flat on
the block's netlist should declare it false as well.


Insertion and port budgets
==========================

Sign-off measures the mean clock arrival of each domain's registers on the routed macro (run
``rc-ad6137a``, in ps, to 1 ps). The SoC balances its tree so that its own registers arrive with these means.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``aclk`` mean
   * - SS
     - 295
     - 332
   * - TT
     - 230
     - 257
   * - FF
     - 195
     - 216

Every port budget counts from the mean arrival of its domain (``-reference_pin`` in the hand-off SDC) and
leaves the rest of the period outside the macro:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the macro, max
     - Outside, min
   * - ``west_*`` inputs, ``east_*`` outputs
     - ``clk``
     - 650 ps
     - 0
   * - ``north_ready``, ``north_*`` outputs
     - ``clk``
     - 550 ps
     - 0
   * - AXI4-Lite inputs and outputs
     - ``aclk``
     - 900 ps
     - 0
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 6), ``aclk`` (chain 7)
     - 500 ps
     - 0

The stream budget assumes that the neighbour is another copy, which keeps its own side of the seam
under 350 ps. The west and east port registers arrive within 3.5 ps of each other at SS (run ``rc-ad6137a``), and no west register
arrives after its east partner, so the seam does not depend on the row position.


Test mode
=========

``scan_en`` and ``scan_mode`` are both 1 in shift and both 0 in functional mode, with both clocks at
100 MHz and rising edges aligned in shift. ``scan_en`` also opens every clock gate, and ``scan_mode``
bypasses the reset synchronisers. Leaving shift needs a reset of both domains. The eight chains are
stitched by location:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - 0, 2, 4
     - ``clk``
     - 1,454
   * - 1, 3, 5, 6
     - ``clk``
     - 1,455
   * - 7
     - ``aclk``
     - 480

SDFHx1 has only an inverted output, so every chain inverts its data at each flop. The scan flush of
``make final-checks`` shifts a pattern through all eight chains of the routed database.


Pass-through latency
====================

A sample entering ``west_*`` at clk edge W leaves ``east_*`` at edge W + 2 in every copy, so a row of
eight adds 16 cycles from its first copy's west pins to its last copy's east pins. The two registers lie
on the stream path itself with no configuration or enable term in between, and only ``west_valid``
passes a reset gate. ``tools/pass_through.py`` counts them on the routed netlist for all 25 signals. The latency therefore does not depend on the copy's position, its registers or its traffic.


Result stream
=============

Every copy sends the results of each stored frame north, one frame of results for every 8,192-cycle frame
of samples, and at most one result per cycle. While a pass runs, a group of four results is ready every
32 cycles, so the results of a frame leave in bursts of four during the pass, which takes about half of the
next frame in ``tower_rwc`` and three quarters of it in ``tower_rwc_l64``. The copy holds up to 1,024
results in its queue, so ``north_ready`` may stay low for a while, and the pass stops once the queue is
full. A frame whose half is still being read when it starts is discarded by overrun (OVERRUN in STATUS and
the overrun count in DROPS). Results of stored frames are never lost, reordered or repeated.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tower_rwc``
     - ``tower_rwc_l64``
   * - bins, ``LAGS``
     - 32, 48
     - 48, 64
   * - results a frame
     - 512
     - 768
   * - mean result rate
     - one in 16 cycles (62.5 million a second at 1.0 GHz)
     - three in 32 cycles (93.75 million a second)
   * - results a frame for a row of eight
     - 4,096
     - 6,144
   * - pass length, about
     - 4,150 of the 8,192 cycles
     - 6,250 of the 8,192 cycles
   * - queue
     - 1,024 results, two frames
     - 1,024 results, one and a third frames
   * - longest ``north_ready`` stall that loses no frame
     - 20,400 cycles
     - 12,200 cycles

The stall limits hold wherever the stall starts, with frames back to back and the queue drained before
the stall. From the start of a pass the limits are 20,482 and 12,270 cycles, and a stall that starts
later can tolerate up to about 50 cycles less. The derivation is in the TOWER-RWC specification, section
North stall. A longer stall discards at least one frame by overrun, and the SoC must then allow for the
missing results. The 48-bin grade tolerates about 40% less than ``tower_rwc``, so a row collector
that was sized for the stalls of ``tower_rwc`` must be checked again before it serves the grade.


Power
=====

The macro's supply pins are its M7 straps, 0.288 µm wide, running the full height of the core. In run
``freeze-eco`` they run from y = 1.071 to 249.489 µm at:

- VDD at x = 4.452 + 10.8 × i µm, for i = 0 to 11
- VSS at x = 3.780 + 10.8 × i µm, for i = 0 to 11

The SoC's grid lands on them with M8 straps 1.6 µm wide at a pitch of 10.8 µm, which in the macro's
coordinates lie at y = 7.8 + 10.8 × k µm (VDD) and y = 4.2 + 10.8 × k µm (VSS), for k = 0 to 22, and M9
straps above them. Each crossing of a block strap with an SoC strap of its net takes a via array. These
crossings (276 a net in run ``freeze-eco``) are the feed points of the macro's sign-off
(``signoff/tower_rwc_feed.toml``, written by ``make feed-points``). The static IR drop is shared as 1.5%
inside the macro and 0.5% for the SoC's grid down to M7.

The pair's share is judged by ``make pair-grid-ir`` (``tools/pair_grid_ir.py``), because sign-off's IR
check draws each instance's whole current on the row through its centre. The script solves the pair's
VDD and VSS straps on M7, M8 and M9 and the V7 and V8 cuts with the kit's resistances, holds the M9 pins
at the supply, and draws each instance's power at the 276 crossings a net that the block is signed off
with.

The macro draws 73.2 mW on the bench's workload at TT (sign-off's power check, run ``rc-ad6137a``), which
counts 5 mW for each of its four 256x128 SRAMs and 3 mW for each of its two 256x64 SRAMs, as the
specification states. Its own static drop is 0.77% (5.4 mV) of the 1.5% share, and the pair's grid
down to M7 reads 0.129% of the 0.5% share (run ``rc-ad6137a``).


Views
=====

``make views`` writes the hand-off views from the routed database (``VIEW_ODB`` and ``VIEW_GDS``) into
``build/tower_rwc/views/`` (``VIEWS``). The same set goes to the SoC through ``make handoff`` (below).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tower_rwc.gds``
     - the layout, SRAMs and cells merged
   * - ``tower_rwc.lef``
     - the abstract: pins, M7 supply straps, obstructions over M1 to M7
   * - ``tower_rwc_ss.lib``, ``tower_rwc_tt.lib``, ``tower_rwc_ff.lib``
     - late timing models at SS (0.63 V, 100 C), TT and FF
   * - ``tower_rwc_ss_early.lib``, ``tower_rwc_tt_early.lib``, ``tower_rwc_ff_early.lib``
     - early timing models at the same corners
   * - ``tower_rwc.v``
     - the netlist, without taps, fillers and decaps
   * - ``tower_rwc.spef``
     - the parasitics extracted from the routed database
   * - ``tower_rwc_func.sdc``, ``tower_rwc_shift.sdc``
     - the constraints of the functional and the scan shift mode, with the port budgets resolved
   * - ``tower_rwc_pins.csv``
     - the pin order

One OpenROAD session writes the abstract, the netlist, the SPEF and the pin order. Each mode's
constraints are written in a session of their own at SS. Each corner's two timing models are written in
a session with only that corner's Liberty loaded, because with several loaded every model takes the slow
clock-to-output.


Timing models
=============

We write the models with ``write_timing_model`` from ``constraints/views.sdc``, which reads the
functional constraints without any driving cell. A driving cell would go into every arc of the model, and
the SoC would then count its own driver again. Every input except the clocks gets a 20 ps transition
instead.

The clock-to-output arcs hold nominal timing, and the SoC derates them as it derates any cell. A timer
derates only the delay arcs of a model, never its setup and hold values, so those carry the macro's own
5% OCV: late data against the early clock tree for setup, early data against the late tree for hold.
``write_timing_model`` leaves the derates out, so ``tools/write_views.tcl`` times each input's worst
setup and hold both ways and moves each constraint table by the derated minus the nominal value. The SoC
must set no ``-cell_check`` derate on the models. With nominal checks, the pair timed on its views read
13.2 ps more setup and 25.3 ps more hold across the seam at SS than flat timing did (the views of run
``freeze-eco``), because the clock tree inside the capturing instance went underated.

``write_timing_model`` gives each input a setup value from the late data path and a hold value from the
early one, but gives each output only one clock-to-output table, taken from the late arrival. The early
arrival at an output runs lower, mostly because the kit's pin capacitances are smaller for min analysis.
In run ``eco-signoff`` it was up to 31.0 ps lower at SS (``north_valid``), 21.8 ps at TT and 16.8 ps at FF
(``axi_wready``). So each corner has two models:

- ``tower_rwc_CORNER.lib``, the late model, as ``write_timing_model`` writes it,
- ``tower_rwc_CORNER_early.lib``, the same model with every clock-to-output table moved, arc by arc and
  for rise and fall apart, by the early minus the late arrival at the port's own load.

Both carry the same setup, hold and clock tree values and the same pins. A timer reads the late model
for max analysis and the early one for min analysis. In OpenSTA::

   read_liberty -max tower_rwc_ss.lib
   read_liberty -min tower_rwc_ss_early.lib

A top that reads only the late model times hold against the late clock-to-output, which is optimistic by
the difference above.

``axi_bresp[0]`` and ``axi_rresp[0]`` are tied low inside the macro, because OKAY and SLVERR differ only
in bit 1. Both models give these pins the function ``"0"`` and no timing arc. OpenSTA then holds them at
0, carries the value into the logic they drive and does not list them as unconstrained endpoints, so no
exception is needed for them at the top.


Model accuracy
==============

``make check-views`` times the hand-off netlist with its SPEF in OpenSTA at SS, TT and FF, with the loads
and input transitions of the models. It compares every arc of both models with the routed macro:

- setup and hold of each input arc, in both models, with the macro's derates,
- late clock-to-output of each output arc with the late model, and early clock-to-output with the early
  model, read from each table at its first load at or above the port's load in
  ``constraints/tower_rwc.sdc`` (5.76 fF for the stream, 11.52 fF for the rest).

Every output must also be either timed in both models or a constant of the routed netlist that both
models hold at its value. The check prints the worst difference of each kind at each corner and fails on
any difference over 10 ps. An arc whose routed path passes an SRAM is marked as an estimate at SS and FF,
because the fakeram Liberty is a typical view only. ``tests/cases/views/run.sh`` then damages the SS views
(a setup value and an early clock-to-output 20 ps off, and a constant taken off ``axi_bresp[0]``) and
requires the check to fail on exactly those three items, and to fail without a SPEF.

On the database of run ``rc-ad6137a`` (release 1.2) the check gave, in ps, view minus routed macro:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Late clock-to-output
     - Early clock-to-output
   * - SS
     - 0.0
     - 0.0
     - -1.7
     - -1.7
   * - TT
     - 0.0
     - 0.0
     - -1.4
     - -1.4
   * - FF
     - 0.0
     - 0.0
     - -1.2
     - -1.2

Each corner compares 1,104 arcs, 162 setup, 160 hold and 230 clock-to-output arcs in each of its two
models. The worst clock-to-output is ``north_i[5]`` rising at every corner, where both models read
a few ps below the routed arrival (``north_index[0]`` in run ``rc-16dcf6f-3``, up to 2.1 ps, and
``axi_rdata[29]`` in run ``eco-signoff``, up to 3.4 ps). Setup and
hold agree within 0.1 ps, because the model and the check time the same paths with the same derates. No
port path of the macro passes an SRAM, so none of these figures rests on the typical SRAM view. The only part of that view that the models see is the capacitance of the SRAMs' clock pins,
which loads the clock tree at every corner.


Hand-off set
============

``make handoff HANDOFF_RUN=RUN`` writes the views above into ``build/handoff/`` (``HANDOFF``) from the
signed-off database, with ``manifest.txt``. RUN is the run of ``runs/`` that made the database. The target
writes every file again, and it fails when any file of the set is missing or empty. It does not run
``make check-views``. The sessions' logs go to ``logs/`` in the same folder and are not part of the set.
Nothing of the set is committed.

``manifest.txt`` names the run, the commit (``git describe``, with ``-dirty`` when the checkout had changes),
the database with its SHA-256 and the Liberty files of each corner. For every file it gives the size, the
SHA-256, the run, the commit, the source and the command that wrote it.

The constraints are written by ``write_sdc`` after the tree is built and the SPEF read. Each port budget
then names the register that it counts from, the one nearest the mean clock arrival, by
``-reference_pin``, so the SDC reads with the hand-off netlist and needs none of our scripts. The two
modes may name different registers, because each mode's mean arrival is measured under its own case
analysis.

``tower_rwc_pins.csv`` has one row for every signal pin: name, edge, layer, offset and direction. The
offset runs along the pin's edge from the die's south-west corner to the pin's centre, in µm. Every
``west_*`` pin has the offset and layer of its ``east_*`` partner, which the floorplan check of
``make final-checks`` holds on the routed database.


Abutted pair
============

``tower_rwc_pair`` places ``u_rwc0`` and ``u_rwc1`` side by side in R0 with no channel. Its per-instance
ports are vectors indexed by instance (``north_valid[1:0]``, ``axi_awaddr[15:0]`` and so on), and
``clk``, ``aclk``, both resets, ``scan_en`` and ``scan_mode`` are shared. The pair adds only its port
buffers and the M8 and M9 straps that stand for the SoC's grid. Result, AXI4-Lite, clock, reset and scan
buffers sit in bands 8.64 µm high along its south and north edges. The 50 stream ports stand on the die
edge across a strip 1.728 µm (32 sites) wide from the instance pins, at the same height, layer and order.
Each strip has its own rows, one pair of M5 and one pair of M7 straps, and one buffer per port level with
its pin, so every stream port has a buffer and a wire of its own. Nothing lies between the instances.

``make pair-timing`` times the pair flat at SS and FF, with both instances' routed netlists and
parasitics. It is the check of the boundary: the east register of ``u_rwc0`` feeds the west register of
``u_rwc1`` within one period, and hold across the seam relies on each block repairing its west inputs
for a neighbour that launches at the same clock edge with no external delay. In run ``rc-ad6137a``
the seam has +592.1 ps of setup slack at SS and +64.4 ps of hold slack at FF. Inside the instances the
worst setup slack is +4.8 ps at SS and the worst hold slack +11.0 ps at FF.

``make pair-views`` times the pair once more with each instance as its late and early models and
compares the seam's worst slack with the flat figures. In run ``rc-ad6137a`` the views read 7.0 ps less setup and 5.0 ps more hold at SS, and 8.1 ps less setup and 4.6 ps more hold at FF, within the
10 ps that the views are held to. A top that times its copies on the views therefore sees the seam within
10 ps of flat timing.

Sign-off of the pair reads the block through its views, one model a corner, which is the late one. Its
port budgets then count from the pair's clock ports rather than from the mean of the instances'
registers, which the views do not show. Output setup there reads -275.1 ps and input hold -260.4 ps at
SS (run ``rc-ad6137a``), and the flat timing is the check that counts.


Open items
==========

- Sign-off of the pair ends OPEN on two 'tool:' rows of ``signoff/pending``, port slack (output setup
  -275.1 ps, input hold -260.4 ps at SS) and IR drop (4.36%), in run ``rc-ad6137a``. ``make
  pair-timing``, ``make pair-views`` and ``make pair-grid-ir`` stand in and pass.
- The SRAM Liberty is a typical view only, so paths through an SRAM at SS and FF are estimates; hold
  into the SRAM inputs carries the 20 ps guard band above for it.
- ``tower_rwc_l64`` is not released. In run ``rc-ad6137a`` its block sign-off passes, but ``aclk``
  insertion (353.7 ps against 350), the skew of both clocks together (82.7 ps against 80) and the seam
  on the views against flat timing (up to 14.2 ps against 10) are missed (runs/20_release_1_2.rst), and
  the pair's two sign-off items stand in ``signoff/pending`` until the grade is released.
- Release 1.2 (commit ad6137a, run ``rc-ad6137a``) replaces release 1.1 in how the block enters a reset
  of one domain (interface, section Resets at the ports). Its outline, pins, floorplan, port budgets and
  views are of the same kind; its figures above are its own. The AXI4-Lite valid and ready outputs now
  fall with ``aresetn`` without a clock.
- Release 1.1 (commit 16dcf6f, run ``rc-16dcf6f-3``) replaced release 1.0 (commit 45ad23c, run
  ``release-1.0``), whose block had +7.1 ps of hold at FF into an SRAM data pin, under the guard band,
  and a clock pin slew of 57.6 ps at TT; release 1.1 has +22.0 ps and 39.1 ps. The outline, pins,
  floorplan and port budgets are those of release 1.0.
