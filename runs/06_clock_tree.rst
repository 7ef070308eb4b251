==================================
Clock tree at LAGS 48 (clock-tree)
==================================

We built the planned clock structure on a copy of the ``place-lags48`` database with the flow's clock
tree step and flow/tower_rwc/clock.tcl. As in ``cts-trial``, timing repair runs in the hook after the
tree, against constraints read again with the port budgets counted from the built tree. The step took
12 min 8 s on six threads.

The tree is built in this order:

- The SRAM clock pins and the west and east port registers are taken off the clock before the tree.
- The six clock gates (four lanes, dump and register file) are swapped from ``ICGx1_ASAP7_75t_R`` to
  its SLVT twin. A gate costs 54 ps at SS on its branch, and the tree builder delays the free branch to
  match, so the swap took about 30 ps off every register.
- ``clock_tree_synthesis`` builds both trees with ``BUFx12_ASAP7_75t_SL``, sink clusters of at most 30
  registers within 60 µm and balanced levels, with clock wires estimated on M5.
- Each SRAM clock pin is hung on the nearest register leaf.
- A north port register clocked later than 10 ps before the clk mean moves one level up its branch.
- The west and east port registers hang on their own branch. A trunk of BUFx12 stages next to the clk pin
  carries the delay, and the last trunk buffer splits at the centre of the port row into a west and an
  east arm, each placed at the centroid of its registers. ``u_ports.w_frame`` sits 65 µm from the other
  west registers and hangs on the split net instead.
- aclk gets BUFx12 stages at its root until its register mean reaches the clk mean.

The stage counts are found by query. The hook measures one stage and adds the rest together, because
each timing update of the block takes about 15 s.

::

   clk mean register arrival 331.4 ps
   Clock of u_ports.w_frame$_DFF_P_ hung on clknet_port_split
   add_trunk_stage: 11 stages of 19.6 ps, pins at 330.4 ps for 331.4
   West port registers lead their east partners by at least 1.0 ps
   add_aclk_stage: 9 stages of 19.5 ps, pins at 334.1 ps for 331.4
   [INFO RSZ-0046] Found 2887 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5966 hold buffers.

Results
=======

Clock figures are nominal arrivals at SS from tools/clock_report.tcl (placement parasitics, clock wires on
M5, derates removed). Slack comes from our own OpenSTA session on the result (propagated clocks,
placement parasitics, functional mode, 5% OCV). In the trial column the clock figures come from the same
report on the ``cts-trial`` database, so they differ from the derated latencies in that record, and the
slack and hold buffers are those of the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-trial``
     - ``clock-tree``
     - Target
   * - ``clk`` insertion (ps)
     - 437.5
     - 361.2
     - <= 350
   * - ``clk`` skew (ps)
     - 57.4
     - 65.0
     - <= 80
   * - ``clk`` register mean (ps)
     - 412.0
     - 330.5
     -
   * - ``aclk`` register mean (ps)
     - 220.2
     - 331.4
     - balanced to ``clk``
   * - ``clk`` and ``aclk`` skew together (ps)
     - 222.3
     - 65.0
     - <= 80
   * - west and east port register spread (ps)
     - 25.2
     - 35.2
     - <= 30
   * - west registers later than their east partner
     - 7 of 25
     - 0 of 25
     - 0
   * - north port registers after the ``clk`` mean
     - 16 of 43, latest +3.7 ps
     - 17 of 43, latest +10.9 ps
     - 0
   * - hold buffers inserted
     - 10,378
     - 5,966
     -
   * - setup WNS at SS / FF (ps)
     - +11.3 / +203.8
     - +16.8 / +211.9
     - >= 0
   * - hold WNS at SS / FF (ps)
     - +13.0 / +7.6
     - +13.9 / +2.3
     - >= 0

The latest ``clk`` sinks are the ``queue1`` clock pin (360.7 ps) and a few leaves of the register tree.
Most of the insertion comes from the number of stages: a BUFx12 stage takes 20 to 35 ps at SS however
light its load, and a register sees about eleven of them. The two buffers that the builder puts on the
long net from the clk pin to the root already take 57 ps. Balancing ``aclk`` halved the hold buffers,
and what is left is mostly scan paths between leaves and the 50 ps that the SRAM data pins need.

tools/clock_report.tcl fails on the trial database, as tests/cases/clock_report/run.sh expects, and it
fails on this run's database for the three open items below.

Open
====

The run meets the skew target, balances ``aclk`` to ``clk`` and keeps every west port register ahead of
its east partner. These remain open:

- Insertion is 361.2 ps against 350. Lifting every leaf whose latest register came within 5 ps of the
  target by one level (45 leaves, most of them in the dump tree) was tried. Its grandparent nets then
  carried the extra leaves and the ``clk`` mean rose by 7 ps. Hold repair on scan paths between lifted
  and unlifted leaves was still at -81 ps and -30 ns of TNS after 6,675 buffers, so that run was
  stopped and the step dropped. The remaining levers are a tree with fewer and stronger levels or the
  root buffer placed at the pin.
- The port spread is 35.2 ps against 30. ``u_ports.w_frame`` sits in the middle of the block and the east
  port registers (``u_lags.sample_*`` and ``u_ports.east_*``) 25 to 50 µm from the east edge, so the arms
  are not mirrored. On the split net ``w_frame`` arrives 35 ps ahead of the latest east register. The fix
  belongs in placement, which must keep the port registers next to their pins.
- 17 north port registers still arrive after the ``clk`` mean. The hook moved 26 of them one level up,
  but 14 and 12 registers on two level nets slowed those nets and the leaves under them. A leaf of their
  own, driven from the level above, is the next step.
- Every figure here uses placement parasitics. Nothing was measured on a routed database, where the
  specification sets the clock targets.
