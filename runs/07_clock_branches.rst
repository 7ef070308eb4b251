=====================================
Own clock branches (clock-branches)
=====================================

We built the tree three times on the placement of commit ca5a367, which puts the port registers next to
their pins. Each run is the flow's clock step on a copy of ``3_place.odb`` on four to eight threads, and
the figures come from tools/clock_report.tcl with placement parasitics, nominal arrivals at SS.

- ``cts-flow``: the clock step of commit 56d4013 unchanged.
- ``cts-lift``: late gates and SRAM clock pins reconnected to the net one stage up, and the port split
  buffer moved west until every west register leads its east partner.
- ``cts-branches``: the split as in ``cts-lift``, and late sinks on branches of their own (below).

Cause
=====

In ``cts-flow`` the placement fix made the port arms nearly mirrored, but the west arm carries more
registers and arrived 2.6 ps after the east one. The step then moved the first late west register,
``u_ports.w_chip[0]``, to the split net, where it arrived 33 ps ahead of the rest. Separately, the
builder balanced the dump gate's tree on its own, and its 240 registers came out 30 to 58 ps after
the clk mean::

   LATE 390.506149 {u_dump.dump_i\[15\]\[0\]$_DFF_P_} clknet_leaf_22_u_dump.dump_clk
   clk all        10229     298.1     390.5               390.5      92.4
   west and east port registers: 25 pairs, 300.0 to 333.1 ps, spread 33.1 ps, 24 west later than east

Reconnecting the dump gate and four SRAM clock pins one stage up (``cts-lift``) brought them to the mean,
but the larger load on those shared nets slowed every register below them. The north registers then
arrived up to 28 ps after the mean and the latest register at 403 ps.

Fix
===

flow/tower_rwc/clock.tcl now gives a late sink a branch of its own. A new BUFx12 sits next to the tree
buffer two stages above the sink's leaf and takes that buffer's input, so the shared net gets only a
short stub, and the branch is raised a stage at a time until the sink's registers arrive within 10 ps of
the clk mean. The 43 north port registers get such a branch with a second buffer at their centroid,
raised until the latest arrives 5 ps ahead of the mean. The split buffer moves west in 4 µm steps until
each west register leads its east partner::

   u_dump.u_dump_gate.u_icg on its own branch, its registers at 322.1 ps
   North port registers on their own branch, 326.9 ps at the latest
   West port registers lead their east partners by at least 2.8 ps

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-flow``
     - ``cts-lift``
     - ``cts-branches``
     - Target
   * - ``clk`` insertion (ps)
     - 390.5
     - 403.0
     - 363.3
     - <= 350
   * - ``clk`` and ``aclk`` skew (ps)
     - 92.4
     - 107.0
     - 68.6
     - <= 80
   * - ``clk`` register mean, ``aclk`` register mean (ps)
     - 331.8, 332.3
     - 330.1, 332.3
     - 328.4, 332.3
     - balanced
   * - SRAM clock pins (ps)
     - 325.0 to 387.3
     - 324.4 to 366.7
     - 318.0 to 342.8
     -
   * - west and east port register spread (ps)
     - 33.1
     - 3.7
     - 3.7
     - <= 30
   * - west registers later than their east partner
     - 24 of 25
     - 0 of 25
     - 0 of 25
     - 0
   * - north port registers after the ``clk`` mean
     - 18 of 43
     - 40 of 43
     - 0 of 43
     - 0
   * - hold buffers after the tree
     - 3,142
     - 3,168
     - 5,427
     -

``cts-branches`` meets every clock target but insertion, which is 13 ps over. The latest registers are
leaves of the main tree, at eleven BUFx12 stages from the pin. It costs 2,285 more hold buffers than
``cts-flow``, mostly on scan paths between the earlier north and SRAM branches and their neighbours.
The route of ``cts-flow`` (``route-flow``) was kept running to find sign-off faults early, and the
block's database is routed from ``cts-branches``.
