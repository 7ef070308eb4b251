=============================
TOWER-RWC integration notes
=============================

TOWER-RWC is hardened as one macro, ``tower_rwc``, and the SoC abuts 32 copies in four rows of eight with
no channel between them. These notes give what the SoC needs to place, clock, feed and time the copies.
``tower_rwc_pair`` is the two-instance level on which we check the abutment.


Outline and abutment
====================

The macro is a rectangle of 126.252 x 250.560 µm (31,633.7 µm²), fixed at RTL freeze. Its rows and power
grid lie inside a core inset by 1.08 µm on every side. Every signal pin sits on the die edge.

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

Copies in a row abut in R0 at a pitch of 126.252 µm. ``east_*`` of one copy then meets ``west_*`` of the
next pin to pin, and the two pins of each field overlap on the seam, so no route is needed between
them. The first copy of a row takes its stream from the SoC at its west pins, and the last copy's east
pins are left open. ``pins.csv`` of the views lists every pin with its edge, layer and centre.

The block uses M1 to M7 for signals and nothing above M7. M8 and M9 belong to the SoC's grid, which may
run over the whole macro.


Clocks and resets
=================

``clk`` (1.0 GHz) and ``aclk`` (500 MHz) enter at the south edge. ``aclk`` must be divided from ``clk`` in
the SoC with rising edges aligned, and both must reach every copy with the same latency, because the
stream crosses from copy to copy on ``clk`` with 350 ps of external budget on each side. The macro's own
insertion delay is inside its timing views, so the SoC balances to the clock pins.

Inside the macro, the west and east port registers hang on one branch that splits at the centre of the
stream row, and every west register is clocked ahead of its east partner. The north port registers have
a branch of their own that arrives ahead of the register mean. ``aclk`` is balanced to ``clk`` inside the
macro.

``rst_n`` and ``aresetn`` are asserted asynchronously and released through a two-flop synchroniser in
each domain, so the SoC may release them at any time. A copy accepts nothing on a port while the logic
behind it is in reset.


Power
=====

The macro's supply pins are its M7 straps, 0.288 µm wide, running the full height of the core from
y = 1.071 to 249.489 µm:

- VDD at x = 4.452 + 10.8 × i µm, for i = 0 to 11
- VSS at x = 3.780 + 10.8 × i µm, for i = 0 to 11

The SoC's grid lands on them with M8 straps 1.6 µm wide at a pitch of 10.8 µm, which in the macro's
coordinates lie at y = 7.8 + 10.8 × k µm (VDD) and y = 4.2 + 10.8 × k µm (VSS), for k = 0 to 22, and M9
straps above them. Each crossing of a block strap with an SoC strap of its net takes a via array. These
276 crossings a net are the feed points of the macro's sign-off (``signoff/tower_rwc_feed.toml``, written
by ``make feed-points``). The static IR drop is shared as 1.5% inside the macro and 0.5% for the SoC's
grid down to M7.

The power of the macro counts 5 mW for each of its four 256x128 SRAMs and 3 mW for each of its two
256x64 SRAMs, as the specification states.


Views
=====

``make views`` writes the hand-off views from the routed database into ``build/tower_rwc/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tower_rwc.gds``
     - the layout, SRAMs and cells merged
   * - ``tower_rwc.lef``
     - the abstract: pins, M7 supply straps, obstructions over M1 to M7
   * - ``tower_rwc_ss.lib``, ``tower_rwc_tt.lib``, ``tower_rwc_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF, each written in a session with only its corner
       loaded
   * - ``tower_rwc.v``
     - the netlist, without taps and fillers
   * - ``tower_rwc.spef``
     - the routed parasitics
   * - ``tower_rwc.sdc``
     - the functional constraints with the port budgets resolved against the built tree
   * - ``tower_rwc_pins.csv``
     - the pin order

The timing models are written from constraints without a driving cell on any port, because the model
would otherwise count the driver in every arc and the SoC would count its own driver again. Every input
gets a 20 ps transition instead. ``make check-views`` compares each port path of each model with the
routed macro's extracted timing and fails on a difference of more than 10 ps. On the database of run
``eco-signoff`` the worst of the 1,656 arcs of the three views differs by 3.4 ps (``axi_rdata[29]``
clock-to-output at SS). A view holds one clock-to-output value for each arc, the late one, so the early
clock-to-output of the routed macro is up to 30 ps below the view's (``north_valid`` at SS). A top that
times hold with the views is optimistic by that much, and hold across the boundary is therefore checked
flat.


Abutted pair
============

``tower_rwc_pair`` places ``u_rwc0`` and ``u_rwc1`` side by side in R0 with no channel. Its per-instance
ports are vectors indexed by instance (``north_valid[1:0]``, ``axi_awaddr[15:0]`` and so on), and
``clk``, ``aclk``, both resets, ``scan_en`` and ``scan_mode`` are shared. The pair adds only its port
buffers, in bands 8.64 µm high along its south and north edges, never between the instances, and the M8
and M9 straps that stand for the SoC's grid.

``make pair-timing`` times the pair flat at SS and FF, with both instances' routed netlists and
parasitics. It is the check of the boundary: the east register of ``u_rwc0`` feeds the west register of
``u_rwc1`` within one period, and hold across the seam relies on each block repairing its west inputs
for a neighbour that launches at the same clock edge with no external delay. In run ``pair-eco`` the
seam has +574.7 ps of setup slack at SS and +71.5 ps of hold slack at FF. Inside the instances,
``north_ready`` misses setup by 16.8 ps at SS once it passes the pair's port buffer, so the SoC should
drive ``north_ready`` of each copy from a register close to its pin.

Sign-off of the pair reads the block through its views, and its port budgets then count from the pair's
clock ports rather than from the mean of the instances' registers, which the views do not show. Port
slack there reads about 300 ps worse than flat, and the flat timing is the check that counts.
