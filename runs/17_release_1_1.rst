=======================================================
Release 1.1: a flow that repeats, and one-pass sign-off
=======================================================

Run ``cts-twins`` (cause of the divergence)
===========================================

Two fresh clones of commit 1f33eb8, each with ``build/`` a link to an empty folder of its own
(``build_cA`` and ``build_cB``, so the clones' paths differ too), ran ``make cts NUM_CORES=7`` side by
side. Synthesis, floorplan and placement gave the same databases byte for byte (``1_synth.odb`` to
``3_place.odb``); ``4_1_cts.odb`` differed.

``tools/odb_objects.tcl`` lists a database object by object in name order (instances with master,
location, orientation and status; nets with their type, wire and pins in name order; then the order in
which the database holds both). Of the 471 tree buffers the lists differ in one, ``clkbuf_north``, and in
the two tree nets that it hangs from::

   build_cA: inst clkbuf_north BUFx12_ASAP7_75t_SL 49734 196560 R0 PLACED
             on net clknet_3_5_0_clk_regs
   build_cB: inst clkbuf_north BUFx12_ASAP7_75t_SL 78516 211410 MX PLACED
             on net clknet_3_7_0_clk_regs

Every other tree buffer, every tree net and every clock step figure printed before it agree (the ``clk``
mean of 335.8 ps, the SRAM clock pins' leaf nets, the seven gated and SRAM branches). The clock step's
log then parts at the north branch: its latest register at 327.3 ps in one clone and 326.6 ps in the
other. The timing repair after the tree follows from there: 4,855 hold buffers against 4,840, and 4,737
instances and 7,954 nets differ, nearly all of them hold buffers (4,706 ``BUFx2``) and their nets.

The cause is in ``flow/tower_rwc/clock.tcl``. The north port registers' clock pins were collected as
OpenDB object handles and passed through ``lsort -unique``, which sorts the handles' text, that is their
memory addresses. ``own_branch`` then takes the first sink's leaf net as the place to branch from, so the
branch point followed the addresses of one session, which change from run to run. The candidates ruled
out by the same comparison:

- ``all_registers`` in ``nearest_register_net``: the six SRAM clock pins were hung on the same leaf nets in
  both clones (``clknet_leaf_53``, ``61``, ``65``, ``76``, ``56`` and ``74``). Equal distances are now
  broken by net name, so the choice no longer rests on the order of the timer's register set either.
- Tcl dicts in ``clock.tcl`` (SRAM sources, port registers): filled in database order, which is the same
  in both (the ``inst_order`` and ``net_order`` lines of the two placed databases agree).
- File lists in directory order: the make file sorts ``VERILOG_FILES``; synthesis agreed byte for byte.
- The clone's path and timestamps: the placed databases of two clones in different folders agree byte
  for byte.
- Thread scheduling in ``clock_tree_synthesis``: every buffer that the builder made agrees in both clones.

The fix sorts the north sinks by instance and pin name (``compare_iterms``) and breaks ties in
``nearest_register_net`` by net name. Two runs of the clock step on one placed database at the fixed
``clock.tcl`` (four threads each) then gave ``4_1_cts.odb`` equal byte for byte.

Run ``clone-1f33eb8`` (the rebuild that the release was measured against)
=========================================================================

A clean clone of 1f33eb8 ran ``make signoff`` on eight threads in one pass in 163 minutes. The flow's
hold repair inserted 4,840 and 341 buffers. The ECO kept the dump gate on its net, moved
``u_queue.word[1][61]`` from ``clknet_leaf_53_clk_regs`` to ``clknet_leaf_54_clk_regs``, split
``clknet_leaf_67_clk_regs`` and inserted 495 hold buffers, repaired with 10 ps of margin. Its first
detailed routing round stopped on DRT-1231 at the SE pins of ``u_dump.dump_q[411]`` and
``u_dump.dump_i[226]``, and the second round routed. ``tower_rwc`` SIGNOFF PASS (28 checks): setup
+55.9 ps at SS (``north_ready`` to ``u_queue.north_index[8]``), hold +3.4 ps at FF
(``u_lags.counted_i[7]`` to the SI pin of ``u_lags.sample_i[7]``), clock pin slew 58.7 ps at TT
(``u_xbar.lane_data[50]``). ``tower_rwc_pair`` OPEN on ``ir`` and ``slack``; the flat pair's hold inside
the instances +4.0 ps at FF. Against run ``release-1.0`` of the same commit (setup +49.2, hold +7.1,
slew 57.6, pair inside hold +7.1) the block moved by up to 6.7 ps, and of the 10 ps of hold margin that
the ECO repaired to, 3.4 ps were left after routing.

Run ``cts-clusters`` (leaf clusters for the slew target)
========================================================

Sign-off's clock pin slew at TT had been 57.6 to 59.5 ps on routed blocks against the 60 ps limit, and
the ECO mended it by moving sinks and splitting leaf nets. The target is now 54 ps from the tree alone.
From the placed database of run ``cts-twins``, the clock step ran with five leaf cluster settings (four
threads each), and each tree was globally routed and timed at TT with the wires' parasitics estimated
from the global routes (placement estimates read the worst pin of the same trees 11 to 17 ps lower):

.. list-table::
   :header-rows: 1

   * - Sinks, diameter
     - Worst clock pin at TT (ps)
     - Its net
     - Latest register at TT (ps)
     - ``clk`` mean at SS (ps)
     - Hold buffers
   * - 30, 60 um (1f33eb8)
     - 75.5
     - a leaf with an SRAM neighbour (``u_queue.word[1][61]``)
     - 312.9
     - 335.8
     - 4,855
   * - 24, 50 um
     - 65.3
     - a leaf of ``u_lags``
     - 311.7
     - 335.9
     - 4,753
   * - 20, 40 um
     - 61.4
     - a leaf beside SRAM bank 3
     - 310.1
     - 336.3
     - 5,065
   * - 16, 35 um
     - 53.4
     - a leaf of ``u_lags``
     - 315.8
     - 333.0
     - 4,779
   * - 20, 30 um
     - 42.7 on a leaf; 48.6 on the net that feeds three lane clock gates
     - leaf of ``u_banks``
     - 308.9
     - 330.3
     - 4,521

The estimate from global routes reads high: the pin that routed at 57.6 to 58.7 ps in earlier runs
(``u_xbar.lane_data[50]``) reads 66.0 ps here. Clusters of 20 sinks within 30 um gave the lowest slew,
the earliest latest register, the lowest mean and the fewest hold buffers, and are the release's
setting (``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` in ``flow/tower_rwc/config.mk``).

Runs ``release-1.1`` and ``release-1.1-twin`` (two clean clones of 9902ca2)
==========================================================================

Two fresh clones of commit 9902ca2, each with ``build/`` a link to an empty folder of its own, ran
``make signoff SIGNOFF_RECORD=--record NUM_CORES=7`` with an empty HOME: ``release-1.1`` from 14:27,
``release-1.1-twin`` from 15:34. So that no two detailed routing sessions ran at once (each peaks at
24 GB of the machine's 47), the twin's routing session was held stopped (SIGSTOP) from its start at
16:23 until the first clone's ECO had stopped, at 17:43.

Flow of ``release-1.1``
-----------------------

Synthesis to GDS took 143 minutes on seven threads, 79 of them in detailed routing (25.0 GB at its
peak; 22,840 violations after the first pass, 0 after the seventh). Global routing took 16 minutes and
the clock step 14. The clock step hung the six SRAM clock pins on leaf nets, gave SRAM bank 3 and both
queue SRAMs branches of their own, and put the ``clk`` mean at 330.3 ps at SS (335.8 ps at 1f33eb8); its
hold repair inserted 4,521 buffers, and global routing's 498.

On the routed block with the flow's parasitics (before the ECO):

- The worst clock pin slew at TT is 40.1 ps (``u_banks.slot_data[51]`` on ``clknet_leaf_94_clk_regs``),
  against 57.6 to 59.5 ps at the release before and 54 ps as the target, with no tree edit.
- ``tools/clock_report.tcl``: insertion 324.0 ps (331.4 in run ``release-1.0``), west and east port
  registers within 7.0 ps, no north port register after the ``clk`` mean; but the ``clk`` skew is
  80.7 ps against the 80 ps target (66.4 in run ``release-1.0``). The earliest register is
  ``u_dump.dump_q[464]``, which the tree builder hung on ``clknet_3_5_0_u_dump.dump_clk``, a net that
  also feeds the dump tree's leaf buffers, 27 ps ahead of the other dump registers at SS. The clock
  step now moves such a register to the nearest leaf under that net (the commit after 9902ca2, judged
  at the clock step only; see below).
- The flow's own report reads setup +44.0 ps at SS.

The closure ECO of ``release-1.1``
---------------------------------

The clock slew guard passed (40.1 ps). No sink was moved, no leaf net split and no clock cell changed.
Hold repair, with 15 ps of margin between registers and 30 ps into the SRAM inputs, found 4,565
endpoints short (worst -22.1 ps with the raised uncertainties) and inserted 5,107 buffers, after which
the worst was +15.0 ps. The flow's own repair had stopped at its 10 ps margin, so every endpoint
between 10 and 15 ps was repaired here, on the routed block. 5,108 new or resized cells were legalized
with a free site on each side and 4,811 nets unrouted. Detailed routing then passed its first two
iterations (3,559 and 535 violations) and stopped in the third::

   [ERROR DRT-1231] Pin u_regs.reg_rate\[13\]$_SDFFE_PN0P_/D does not have access point

``make signoff`` stopped there, as it now should, after 190 minutes; nothing later ran. The pin's net
(``_041708_``, from ``_100834_``, an OA211x2 that abuts the flop) was not touched by the ECO and kept its
wires, and no new cell stands within 1 um of the flop. Padding the new cells therefore does not reach
the cause: the router had to rip the net up in a repair iteration, for a violation nearby, and found
no access point on a pin whose own wires it had just removed while the wires of the nets around it
stayed. That is the "old wires of neighbouring nets kept over the access" of the closure ECO, and it
grows with the number of nets that the ECO reroutes (4,811 here against some 1,000 with 495 buffers).
The next run of the ECO is to take both parts of the cure: hold repair moved into the flow (its margin
raised to that of the ECO, so that the ECO repairs only what routing costs), and a pin access check on
the ECO's placed database before routing, with the nets over each pin that has no access point
unrouted first. Neither has been run yet.

Run ``cts-leaf-fix`` (a register above the leaves)
==================================================

From the placed database of run ``release-1.1``, the clock step ran again (four threads) with the
change to ``flow/tower_rwc/clock.tcl`` that moves a register off a tree net that also feeds tree
buffers. It moved one register, ``u_dump.dump_q[464]``, from ``clknet_3_5_0_u_dump.dump_clk`` to
``clknet_leaf_22_u_dump.dump_clk``; every other line of the step's log agreed with ``release-1.1``
(``clk`` mean 330.3 ps, the same branches), and hold repair inserted 4,517 buffers against 4,521.
With placement parasitics at SS, no derates, the ``clk`` register clock pins spread over:

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
     - Earliest pin
   * - ``release-1.1`` (9902ca2)
     - 282.0
     - 361.0
     - 335.3
     - 78.9
     - ``u_dump.dump_q[464]``
   * - ``cts-leaf-fix``
     - 304.4
     - 361.0
     - 335.2
     - 56.6
     - ``u_banks.bank3.u_macro/clk``

The routed tree of ``release-1.1`` read 80.7 ps of ``clk`` skew in ``tools/clock_report.tcl`` against
78.9 here, so the change is expected to bring the routed skew under the 80 ps target; it has not yet
been routed.

.. image:: release_1_1_flow.png

The routed block of run ``release-1.1`` before the ECO (``6_final.odb`` of the flow), drawn by
``tools/layout_picture.tcl``.

Stage databases of ``release-1.1`` and ``release-1.1-twin``
-----------------------------------------------------------

When this record was written the twin had run through the flow's GDS and was starting its ECO, so
the comparison stops at the flow's ``6_final.gds``. Every stage database that both clones wrote is
equal byte for byte, and the two GDS files are equal once their dates are left out (their bytes differ
only there). SHA-256 of each
(``tools/stage_digest.py``; a database holds no date and no path of the checkout, so it is hashed as
written; a GDS would be hashed with its BGNLIB and BGNSTR dates read as zeros), under
``build/tower_rwc/results/asap7/tower_rwc/base/``::

   f9acf67116476f49d0a3f61d77d33710817da06790f7ab92461d0e8d37637137  1_synth.odb
   72ca5286982c4f8d5a074d6779d86256101c7e49eac9fba9ed098a2106fe8320  2_1_floorplan.odb
   72ca5286982c4f8d5a074d6779d86256101c7e49eac9fba9ed098a2106fe8320  2_2_floorplan_macro.odb
   57e1b0add45a4f257987811b6bdc441a01b596d1b9dbb8e0a46c3b6692926cf5  2_3_floorplan_tapcell.odb
   19248379a8c5db7d5ae5850512596385ab6f8f9125fe252187bae9c5133e4c24  2_4_floorplan_pdn.odb
   19248379a8c5db7d5ae5850512596385ab6f8f9125fe252187bae9c5133e4c24  2_floorplan.odb
   19248379a8c5db7d5ae5850512596385ab6f8f9125fe252187bae9c5133e4c24  3_1_place_gp_skip_io.odb
   19248379a8c5db7d5ae5850512596385ab6f8f9125fe252187bae9c5133e4c24  3_2_place_iop.odb
   919258d8fb31d20cd34d1e84db88b08e5e6c838794e87587f25cffa9eeb93bf5  3_3_place_gp.odb
   2c085ae595ddfa6520be4217d0a524bd829630c909751ba3632ccd98372676e2  3_4_place_resized.odb
   566051fb18ab1dafe333209dff30652be6be9bd75deddfea3e4a864549d3cea5  3_5_place_dp.odb
   566051fb18ab1dafe333209dff30652be6be9bd75deddfea3e4a864549d3cea5  3_place.odb
   84a8c00c4876ff001be1503887406f69c71a1bba3ab0c676293440c240aadb24  4_1_cts.odb
   84a8c00c4876ff001be1503887406f69c71a1bba3ab0c676293440c240aadb24  4_cts.odb
   216267cee94d4987b94592240eecf732fb73d9559458c86cb19517a2d1e304e1  5_1_grt.odb
   bedd91bd3b59d91f631ca3f6219037798f0dc5f2fdbfb8a26eec03611d59aaf8  5_2_route.odb
   328a75af5a9af7854da6959c0e8682d93e740561e609ff38028d53a75315272d  5_3_fillcell.odb
   328a75af5a9af7854da6959c0e8682d93e740561e609ff38028d53a75315272d  5_route.odb
   328a75af5a9af7854da6959c0e8682d93e740561e609ff38028d53a75315272d  6_1_fill.odb
   e77e4875ee9100469c8a9232796c6d65cc773503d4efbe777b40eaf4b5fd1dc3  6_final.odb

The twin's detailed routing went through the same violation counts in every iteration (22,840,
2,462, 1,374, 21, 2, 2, 0). The flow is therefore repeatable from one clean checkout to the next at
a fixed thread count (seven here; the clock step gave the same database at four), through detailed
routing and the GDS. The flow's GDS of both clones, with its dates read as zeros::

   7d658011b83958cb0ce4ec7c0e951ae3d60ff24471662602b4d1a0a8491008a6  6_final.gds

Not shown yet: the ECO's databases and GDS, and a sign-off of either clone.
