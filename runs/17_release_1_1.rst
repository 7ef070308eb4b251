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
===========================================================================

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
----------------------------------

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

Run ``eco-access`` (the cause of DRT-1231)
==========================================

On the ECO's placed database of run ``release-1.1`` (``eco_placed.odb``), the stopped pin and its
net read:

- ``u_regs.reg_rate[13]`` (DFFHQN, orientation MX at x = 88.614 um) has its D pin on M2 from
  x = 88.898 to 89.050 um at y = 32.814 to 32.832 um, with its preferred access point at
  (88.929, 32.823) um.
- Its net ``_041708_`` reaches the pin along M2 at y = 32.823 um in two segments: one ends at
  x = 88.920 um, on the pin, and the next runs from there to the access point at 88.929 um.
- 88.920 um is a line of the global routing cells (570 nm a cell here; lines at 88.350, 88.920 and
  89.490 um).

The detailed router repairs the block in boxes of whole cells, and a box's edges count as inside it.
In a box whose east edge is x = 88.920 um, the kept segment ends on the pin, so the router takes that
end as the pin's connection and builds the pin from its access points inside the box; the only one
lies 9 nm east of the edge, outside, and the router stops with DRT-1231 (the worker's pin set-up in
the detailed router, ``FlexDRWorker::initNet_term_helper``). So the cause is not a lack of access: it
is a kept wire whose end lies on a pin in a cell without one of that pin's access points. The flow's
own routing wrote such wires and got past them, which fits the router's repair boxes running only
where violations are left (21 and fewer in its last four iterations); the ECO's repair boxes run
wherever its changes left violations, and the more nets it reroutes the more boxes it runs. Padding the new cells does
not reach this, and neither did the earlier reading of this record (neighbouring wires over the
access), which the geometry above rules out.

The ECO's routing session (``flow/tower_rwc/eco_route.tcl``) now computes pin access, and unroutes
every net whose wire has a path point or via on one of its pins, in a global routing cell that holds
none of that pin's preferred access points, before ``detailed_route``. Such a net is routed again
from its guides, so no kept wire of it can meet a box edge that way. On ``release-1.1``'s ECO
database the check found 17,836 nets (the stopped net among them) of 81,109 in 8 minutes, after 7
minutes of pin access at seven threads. Counting as a pin's points those that any instance of the
same master and access class prefers, the database having the preferred point only, cleared only 903
of them (16,933 left), so the simpler check on each pin's own preferred point stays. Of the first ten
nets that the check lists, six touch an M1 pin with a via (a cell output or input) and four a flop's D
or SI pin on M2 with a path point.

The routing session on that database (seven threads) had 26,768 violations after its first
iteration (24.9 minutes, 23.8 GB at the peak), against 3,559 with only the ECO's own 4,811 nets
unrouted. It was stopped after that pass, so that the clean clones below could route; it shows the
cost of the check, not a routed result.

Runs ``rc-4ce3fbc`` and ``rc-4ce3fbc-twin`` (two clean clones of 4ce3fbc)
==========================================================================

Commit 4ce3fbc carries three changes over the record above: the flow repairs hold with 15 ps of
margin, the ECO's own margin between registers (``HOLD_SLACK_MARGIN`` in ``flow/tower_rwc/config.mk``,
10 before); the flow's hold repair counts the SRAM guard band as the ECO does (25 ps of hold
uncertainty at the six SRAM clock pins, ``flow/tower_rwc/clock.tcl``); and the ECO's routing session
unroutes the nets that touch a pin away from its access points (above). The clock step also holds the
leaf fix of run ``cts-leaf-fix``.

Two fresh clones of 4ce3fbc, each with ``build/`` a link to an empty folder of its own
(``build_r1``, ``build_r2``), ran ``make signoff SIGNOFF_RECORD=--record NUM_CORES=7`` with an empty
HOME: ``rc-4ce3fbc`` from 20:28, ``rc-4ce3fbc-twin`` from 21:37 at the lowest CPU priority. One
detailed routing session ran at a time: the twin's was held stopped (SIGSTOP) until the first clone's
ECO had written its routed database, and the first clone's own flow routing waited 9 minutes for the
test of run ``eco-access``.

Stage databases up to global routing
------------------------------------

Every stage database from ``1_synth.odb`` to ``4_cts.odb`` is equal in both clones; ``4_cts.odb`` is
``a4460c10a634de9fe233542b3c1739c97e6186b23a6205bcb0a9e4dc9385be53``, and the earlier stages equal those of
``release-1.1`` listed above. ``5_1_grt.odb`` differs (``1e41b92f...`` in ``rc-4ce3fbc``, ``65911d08...`` in the
twin) while both logs agree line for line but for run times, and ``route.guide`` is equal. Listed
object by object (``tools/odb_objects.tcl``), the two databases agree, and so does every pin's
preferred access point. The bytes differ in the access points' lists of the pins that prefer them:
the same pins, with one more repeated entry in one clone (147 entries against 146 in the first such
list).

The smallest case: the global routing stage alone (``do-5_1_grt``, seven threads) run twice from the
first clone's ``4_cts.odb`` gave both results, one of each (``65911d08...`` then ``1e41b92f...``). With a
database written after every command of the stage, the two runs agree through the first
``global_route`` and ``repair_design`` and its incremental routing, and first differ after
``repair_timing`` (544 hold buffers in both, with the same objects and the same preferred access
points), which leaves one more repeated entry in such a list in one run. ``pin_access`` alone, run
twice on ``4_cts.odb``, gave one database.

What makes it repeat is not found yet. The same stage run twice more from the same ``4_cts.odb``, with
``repair_timing`` on one thread (the stage's other commands on seven), again gave both results, one of
each, so the thread count of ``repair_timing`` does not pin it. The difference does not reach the
routing: ``pin_access``, with which detailed routing starts, run on each clone's ``5_1_grt.odb`` gave
one database from both (``023f6c87...``), so detailed routing starts from one state in both clones.

Flow and ECO of ``rc-4ce3fbc``
------------------------------

The clock step put the ``clk`` mean at 330.3 ps at SS (placement parasitics), and its hold repair,
with the 15 ps margin and the SRAM guard band, found 6,280 endpoints and inserted 9,334 buffers
(4,521 at 10 ps in ``release-1.1``); global routing's repair inserted 544 more, at 58% utilization.
Detailed routing took 72 minutes on seven threads (22,608, 2,462, 1,413, 28 and 0 violations).

The ECO's clock slew guard read 40.3 ps at TT (``u_dump.u_dump_gate.u_icg/CLK``), and the ECO moved
no sink, split no leaf net and changed no clock cell. Its hold repair, on the flow's extracted
parasitics, found 391 endpoints under its margins (worst -21.5 ps with the raised uncertainties),
against 4,565 in ``release-1.1``, and inserted 505 buffers; 508 new or resized cells were legalized
with a free site on each side and 460 nets unrouted. The routing session's access check then
unrouted 19,838 nets, and detailed routing ran once, in 64 minutes (25,367, 1,663, 955, 28, 2 and 0
violations; 24.8 GB at the peak), with no DRT-1231.

Sign-off of ``rc-4ce3fbc``
--------------------------

``signoff run signoff/tower_rwc.toml``: SIGNOFF PASS, 27 checks (34 minutes).

- Setup at SS +48.2 ps (``north_ready`` to ``u_queue.north_index[8]``), in shift mode +275.5 ps; at
  TT +154.3 ps, at FF +204.0 ps.
- Hold at FF +11.7 ps (``u_lags.counted_q[4]`` to the SI pin of ``u_lags.sample_q[5]``), at TT
  +22.2 ps, at SS +34.9 ps.
- Clock pin slew at TT 39.1 ps; sign-off's clock skew 53.1 ps and port register skew 18.8 ps.
- IR drop 0.88% (6.1 mV, VDD), power 73.3 mW at TT, 347,042 um of wire.

Own checks on the same database (``make final-checks``): the scan flush passes through every chain
and its broken-chain case fails; ``tools/clock_report.tcl`` reads ``clk`` insertion 325.3 ps and skew
56.0 ps (``u_banks.bank3.u_macro`` earliest at 269.3 ps, latest register 325.3 ps), ``aclk`` 319.0 and
11.3 ps, west and east port registers within 5.3 ps, no north port register after the ``clk`` mean;
the SLVT share is 11.7% of 80,688 cells; every pass-through signal has two registers; and
``make hold-margin`` reads, at FF in the functional mode, +11.7 ps between registers (floor 5) over
31,998 pins and +22.0 ps into the SRAMs (floor 20) over 700 pins, at
``u_banks.bank0.u_macro/wd_in[9]``; the shift mode reads the same two figures.

The views against the routed block (``make check-views``) are within 2.1 ps at every corner (limit
10), but the bad-input case that follows failed: it expected 19 to 21 ps on the damaged
``east_valid`` arc, and read 18.99, since the written view of that arc is 1.01 ps under the routed
block. The case now counts each damaged arc against the written one (commit 9dc3a8a), and on the
views of ``rc-4ce3fbc`` passes, with both damaged arcs 20.00 ps over the written ones. So ``make
signoff`` of this clone does not end with every step passed; the step is listed, not run again.

The pair and the twin
---------------------

``make final-checks`` and ``make own-checks`` passed on ``rc-4ce3fbc``, each with its bad-input case
failing as it should. The pair's flow (``pair-final``) was built, after the script that kept one
block routing session at a time had held the pair's own routing session stopped for 38 minutes too,
since it matched that session as well. When this record was written the pair's sign-off was still
running: its two 'tool:' rows, tried again, are still open (output setup -313.3 ps and input hold
-233.7 ps at SS, counted from the pair's clock ports; drop 4.35% on VDD, drawn on one row), and every
other check that had finished passed. The pair's verdict, ``make pair-timing``, ``make pair-views``
and ``make pair-grid-ir`` have not run to an end on the candidate.

The twin, ``rc-4ce3fbc-twin``, was in its flow's detailed routing, whose first two passes read
22,608 and 2,462 violations as in ``rc-4ce3fbc``. Both were stopped there, unfinished. Not shown: the
twin's routed databases, GDS, ECO and sign-off, and so the comparison of the two clones past global
routing.

.. image:: rc_4ce3fbc.png

The routed block of run ``rc-4ce3fbc`` after the ECO (``eco/6_final.odb``), drawn by
``tools/layout_picture.tcl``.

Run ``grt-aslr`` (the address space and the global routing stage)
=================================================================

From the same ``4_cts.odb`` of ``rc-4ce3fbc``, the global routing stage alone (``do-5_1_grt``, seven
threads) ran four times under ``setarch x86_64 --addr-no-randomize``, two at a time, from the checkout
of ``rc-4ce3fbc`` with work folders whose paths had one length. All four wrote ``1e41b92f...``, the
database of ``rc-4ce3fbc``, where the four runs of ``grt-twice`` with the address space laid out at
random had written both databases. A fifth run, with the address space fixed as well but from a
checkout and into a work folder with longer paths, wrote ``65911d08...``, the other database. So the
repeated entry follows where the heap puts things, and that follows the paths: holding the address
space fixed does not make the step repeat from any checkout, and the flow does not rely on it.

Run ``grt-access`` (pin access from scratch at the end of global routing)
=========================================================================

Since the two databases differ only in the access points' lists of pins, and ``pin_access`` in a
session of its own writes one database from either (run ``grt-twice``), the global routing stage now
ends with ``pin_access`` (``flow/tower_rwc/global_route.tcl``, the stage's ``POST_GLOBAL_ROUTE_TCL``),
ahead of writing ``5_1_grt.odb``. From the same ``4_cts.odb``, the stage of commit 16dcf6f ran twice,
side by side on seven threads each with the address space laid out at random, from two checkouts
and into two work folders whose paths differ in length. Both wrote
``023f6c870a163c59b0fec1aef837bb75b53949384da36faa308e8336bce20daf``, the database that ``pin_access`` in a
session of its own had written from either clone's ``5_1_grt.odb``. The added ``pin_access`` took
7 minutes of the stage's 26 (the first, at its start, 8), beside the two clones' first steps.

Runs ``rc-16dcf6f`` and ``rc-16dcf6f-twin`` (two clean clones of 16dcf6f)
=========================================================================

Commit 16dcf6f carries two changes over 4ce3fbc: the global routing stage ends with pin access from
scratch (run ``grt-access``), and detailed routing, flow and ECO, takes ``ROUTE_CORES`` threads, the
other steps ``NUM_CORES``. Two fresh clones of 16dcf6f, each with ``build/`` a link to an empty folder
of its own, the twin's checkout at a path 23 characters longer than the first's, ran ``make signoff
SIGNOFF_RECORD=--record NUM_CORES=7 ROUTE_CORES=12`` with an empty HOME and the address space laid out
at random, both from 02:53. One block detailed routing session ran at a time: the twin's flow routing
was held stopped (SIGSTOP) until the first clone's ECO had written its routed database, and then ran
at the lowest CPU priority beside the first clone's sign-off.

Stage databases
---------------

Every stage database from ``1_synth.odb`` to ``5_1_grt.odb`` is equal in both clones, and so are the
earlier ones to those of ``rc-4ce3fbc`` (``4_cts.odb`` ``a4460c10...``). ``5_1_grt.odb`` is now
``023f6c870a163c59b0fec1aef837bb75b53949384da36faa308e8336bce20daf`` in both, as in run ``grt-access``.
The twin's flow then ran through detailed routing (22,608, 2,462, 1,413, 28 and 0 violations, as in
the first clone) to its GDS, and every later database of the flow is equal in both clones as well:

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256 (both clones)
   * - ``1_synth.odb``
     - ``f9acf67116476f49d0a3f61d77d33710817da06790f7ab92461d0e8d37637137``
   * - ``2_1_floorplan.odb``, ``2_2_floorplan_macro.odb``
     - ``72ca5286982c4f8d5a074d6779d86256101c7e49eac9fba9ed098a2106fe8320``
   * - ``2_3_floorplan_tapcell.odb``
     - ``57e1b0add45a4f257987811b6bdc441a01b596d1b9dbb8e0a46c3b6692926cf5``
   * - ``2_4_floorplan_pdn.odb``, ``2_floorplan.odb``, ``3_1_place_gp_skip_io.odb``, ``3_2_place_iop.odb``
     - ``19248379a8c5db7d5ae5850512596385ab6f8f9125fe252187bae9c5133e4c24``
   * - ``3_3_place_gp.odb``
     - ``919258d8fb31d20cd34d1e84db88b08e5e6c838794e87587f25cffa9eeb93bf5``
   * - ``3_4_place_resized.odb``
     - ``2c085ae595ddfa6520be4217d0a524bd829630c909751ba3632ccd98372676e2``
   * - ``3_5_place_dp.odb``, ``3_place.odb``
     - ``566051fb18ab1dafe333209dff30652be6be9bd75deddfea3e4a864549d3cea5``
   * - ``4_1_cts.odb``, ``4_cts.odb``
     - ``a4460c10a634de9fe233542b3c1739c97e6186b23a6205bcb0a9e4dc9385be53``
   * - ``5_1_grt.odb``
     - ``023f6c870a163c59b0fec1aef837bb75b53949384da36faa308e8336bce20daf``
   * - ``5_2_route.odb``
     - ``d0d1d98908f7884bc609cbd14c600ea113a803a6f109ab0da80bb01aaa41d7d5``
   * - ``5_3_fillcell.odb``, ``5_route.odb``, ``6_1_fill.odb``
     - ``23f08db3a3145197b4d098d4de53bcef71417a6036e32b3ee9bb318400e16c4d``
   * - ``6_final.odb``
     - ``79b731dffd9d482b59b5e2ca914df2e3ae1200683f40f8e9cef4cd7d0944220b``
   * - ``6_final.gds`` of the flow, dates left out
     - ``2b9cc9848ec0460bd41d6cdbd0fa6d7e32d084315ab8c3eb7766487fd2aaac1c``

The first clone's ECO wrote ``eco_placed.odb`` ``05e6b564...``, ``6_1_fill.odb`` and ``6_final.odb``
``d6926c5c3e99454b78cd15a32ef28db492e5b9c476f054a68c37c402f66b5bfe`` and its GDS ``1fd5b0bd...`` (dates left
out, by ``tools/stage_digest.py``, which zeroes the GDS header's dates and reads every other byte).
When this record was written the twin was starting its ECO; its ECO databases, GDS and sign-off are
not shown.

Flow, ECO and sign-off of ``rc-16dcf6f``
----------------------------------------

The flow's detailed routing took 55 minutes on twelve threads (27.0 GB at its peak), through the same
violation counts as ``rc-4ce3fbc`` on seven (22,608, 2,462, 1,413, 28 and 0). The ECO found the same
391 endpoints, inserted the same 505 hold buffers, moved no sink, split no leaf net and changed no
clock cell; it unrouted 460 nets of its own and 19,838 by the access check, and routed in one round
(25,367 violations down to 0 in six passes, 49 minutes on twelve threads, 26.1 GB at its peak), with no
DRT-1231.

With the dates left out (``tools/stage_digest.py``), the flow's GDS and the ECO's GDS of this clone are
those of ``rc-4ce3fbc``: ``2b9cc9848ec0460bd41d6cdbd0fa6d7e32d084315ab8c3eb7766487fd2aaac1c`` and
``1fd5b0bd99a8298f0a81b0d88a85d0a4171eb2beaca95061bbf7ee6c27b4522c``. Detailed routing on twelve threads
drew what it drew on seven, and the pin access rebuilt at the end of global routing changes no shape.
The routed databases differ in bytes from ``rc-4ce3fbc``'s, since their inputs did at ``5_1_grt.odb``.

``signoff run signoff/tower_rwc.toml`` (in ``make signoff``): SIGNOFF PASS, 27 checks, every figure
as in ``rc-4ce3fbc``:

- Setup at SS +48.2 ps (``north_ready`` to ``u_queue.north_index[8]``), in shift mode +275.5 ps; at
  TT +154.3 ps and at FF +204.0 ps (both ``u_lags.sample_q[2]`` to the output ``east_q[2]``).
- Hold at FF +11.7 ps (``u_lags.counted_q[4]`` to the SI pin of ``u_lags.sample_q[5]``), at TT
  +22.2 ps, at SS +34.9 ps.
- Clock pin slew at TT 39.1 ps; sign-off's clock skew 53.1 ps and port register skew 18.8 ps.
- IR drop 0.88% (6.1 mV, VDD), power 73.3 mW at TT, 347,042 um of wire, 80,688 cells, 58.4% of the
  core.

``make check-views`` passed: the views are within 2.1 ps of the routed block at every corner (limit
10), and the bad-input case fails on each of its damaged inputs as it should.

``make final-checks`` and ``make own-checks`` passed, each bad-input case failing as it should, with
the figures of ``rc-4ce3fbc``: the scan flush passes through all chains; ``tools/clock_report.tcl``
reads ``clk`` insertion 325.3 ps and skew 56.0 ps, ``aclk`` 319.0 and 11.3 ps, west and east port
registers within 5.3 ps and no north port register after the ``clk`` mean; SLVT 11.7% of 80,688
cells; every pass-through signal has two registers; ``make hold-margin`` reads at FF, in both modes,
+11.7 ps between registers over 31,998 pins (floor 5) and +22.0 ps into the SRAMs over 700 pins
(floor 20, at ``u_banks.bank0.u_macro/wd_in[9]``); the reset check passes.

The pair of ``rc-16dcf6f``
--------------------------

``pair-final`` built the pair on the candidate's views. When this record was written the pair's
sign-off had both 'tool:' rows open again, with the figures of ``rc-4ce3fbc`` (output setup
-313.3 ps and input hold -233.7 ps at SS, counted from the pair's clock ports; drop 4.35% on VDD and
4.36% on VSS, drawn on one row), and every other check that had finished passed. Its verdict, ``make
pair-timing``, ``make pair-views`` and ``make pair-grid-ir`` were still to run, and are not shown.

Timing of the two clones
------------------------

The first clone took 126 minutes to the flow's GDS on seven threads, twelve in detailed routing
(55 minutes there), and 73 more to the ECO's GDS (49 in detailed routing); views, block sign-off (38
minutes) and the own checks of the first wave followed in 63 minutes, and the pair's wave after. The
twin waited from 03:57 to 06:02 with its flow routing held, and routed in 70 minutes at the lowest CPU
priority beside the first clone's sign-off. One clone alone thus takes about five hours, and two
with their detailed routing kept apart about six and a half, more than the machine's runs
are left to go on for between stops; the twin's ECO and sign-off, not shown, are what remains of this proof.

Runs ``rc-16dcf6f`` (its end) and ``rc-16dcf6f-3`` (release 1.1)
=================================================================

The end of ``rc-16dcf6f``
-------------------------

A stop of every run on the machine ended ``make signoff`` of ``rc-16dcf6f`` in its
second wave, in the pair's sign-off DRC; the first wave and everything before it had finished and
passed. The steps of that wave then ran in its clone, in the order of ``make signoff`` and with the same
variables (``SIGNOFF_RECORD=--record NUM_CORES=7``, empty HOME), one make each: ``signoff-pair``,
``pair-timing pair-views``, ``pair-grid-ir``. Nothing before them was redone (every stamp was up to
date by content). So ``rc-16dcf6f`` ran ``make signoff`` through in two invocations, not one.

- ``tower_rwc_pair``: SIGNOFF OPEN, 25 checks pass; open ``ir`` and ``slack``, the two 'tool:' rows of
  ``signoff/pending``, with the figures of ``rc-4ce3fbc`` (output setup -313.3 ps and input hold
  -233.7 ps at SS, counted from the pair's clock ports; drop 4.35% on VDD and 4.36% on VSS, drawn on one
  row). Mutants 26 of 30 and 19 of 20 control; LVS and DRC pass (31 minutes for DRC on 141 of 702
  windows).
- ``make pair-timing``: PASS at SS and FF. Across the seam setup +552.4 ps at SS and hold +65.1 ps at
  FF; over the whole pair, inside both instances, setup +14.4 ps at SS and hold +12.3 ps at FF.
- ``make pair-views``: PASS, the seam on the views within -7.7 / +5.2 ps (setup / hold) of flat
  timing at SS and -8.5 / +4.7 ps at FF; its bad-input case fails as it should.
- ``make pair-grid-ir``: PASS, 0.130% on VSS against 0.5%; its bad-input case fails as it should.
- ``signoff run signoff/tower_rwc.toml --release --out build/signoff/release_tower_rwc``: SIGNOFF PASS,
  28 checks, ``record`` among them (26 minutes on eight jobs).

Run ``rc-16dcf6f-3``
--------------------

A third fresh clone of 16dcf6f, with ``build/`` a link to an empty folder of its own, ran ``make
signoff SIGNOFF_RECORD=--record NUM_CORES=7 ROUTE_CORES=12`` once, with an empty HOME, from 08:00, the
only block routing on the machine (the twin's ECO, below, waited for its ECO to route). It ran through
in one pass: every step passed.

Every stage database and both GDS equal those of ``rc-16dcf6f`` byte for byte (the GDS with their
dates left out, by ``tools/stage_digest.py``, which zeroes the header's dates and reads every other
byte), as listed above for ``rc-16dcf6f`` and its twin: ``5_1_grt.odb`` ``023f6c87...``,
``6_final.odb`` ``79b731df...``, the ECO's ``eco_placed.odb`` ``05e6b564...`` and ``6_final.odb``
``d6926c5c...``, the flow's GDS ``2b9cc9848ec0460bd41d6cdbd0fa6d7e32d084315ab8c3eb7766487fd2aaac1c``
and the ECO's GDS ``1fd5b0bd99a8298f0a81b0d88a85d0a4171eb2beaca95061bbf7ee6c27b4522c``. ``make
stage-digests`` of both clones (25 lines each) agree line for line.

Its steps, from the start at 08:00: the flow's GDS at 10:03 (123 minutes; detailed routing on twelve
threads, 22,608 violations after the first pass and 0 after the fifth, as in ``rc-16dcf6f``), the
ECO's GDS at 11:07, the views at 11:14, the first wave (block sign-off, final and own checks,
check-views, the pair's flow) to 12:08, and the pair's wave to 12:53 (``make signoff`` ended with "every step passed" after 4 hours 53 minutes).

- ECO: the clock slew guard read 40.3 ps at TT (``u_dump.u_dump_gate.u_icg/CLK``) against 54 and
  passed; no sink moved, no leaf net split, no clock cell changed. Hold repair found 391 endpoints and
  legalized 508 new or resized cells with a free site on each side (505 hold buffers and 3 slew
  buffers); 460 nets of its own and 19,838 by the pin access check were unrouted, and one routing
  round took the block from 25,367 violations after its first pass to 0 (1,663, 955, 28, 2 and 2 in
  between), with no DRT-1231.
- ``tower_rwc``: SIGNOFF PASS, 27 checks. Setup at SS +48.2 ps (``north_ready`` to
  ``u_queue.north_index[8]``), in shift mode +275.5 ps; at TT +154.3 ps, at FF +204.0 ps. Hold at FF
  +11.7 ps (``u_lags.counted_q[4]`` to the SI pin of ``u_lags.sample_q[5]``), at TT +22.2 ps, at SS
  +34.9 ps. Clock pin slew at TT 39.1 ps; clock skew 53.1 ps; port register skew 18.8 ps. IR drop
  0.88% (6.1 mV), power 73.3 mW at TT, 80,688 cells, 58.4% of the core. Lines 100%, branches 99.2%;
  mutants 30 of 30 and 20 of 20 control; DRC 0 judged markers (20,938 stock markers on 68 of 338
  windows), LVS and routing pass.
- ``signoff run signoff/tower_rwc.toml --release --out build/signoff/release_tower_rwc``, started
  once the block's sign-off had passed and run beside the waves: SIGNOFF PASS, 28 checks, ``record``
  among them (38 minutes on six jobs).
- ``make check-views``: PASS, the views within 2.1 ps of the routed block at SS, 1.7 at TT and 1.5 at
  FF, over 1,104 arcs a corner; the damaged views fail on each damaged item.
- ``make final-checks`` and ``make own-checks``: PASS, each bad-input case failing as it should. Scan
  flush through all eight chains; ``tools/clock_report.tcl``: ``clk`` insertion 325.3 ps and skew 56.0
  ps, ``aclk`` 319.0 and 11.3 ps, west and east port registers within 5.3 ps (308.3 to 313.6 ps, none
  west later), north port registers 280.9 to 285.3 ps against the ``clk`` mean of 294.7 ps; SLVT 11.7%
  of 80,688 cells; every pass-through signal has two registers; the reset check passes. ``make
  hold-margin`` at FF, both modes: +11.7 ps between registers over 31,998 pins (floor 5) and +22.0 ps
  into the SRAMs over 700 pins (floor 20, ``u_banks.bank0.u_macro/wd_in[9]``).
- ``tower_rwc_pair``: SIGNOFF OPEN, 25 checks pass; open ``ir`` and ``slack`` only, the two 'tool:'
  rows of ``signoff/pending``, tried again with the figures of ``rc-16dcf6f`` (output setup -313.3 ps
  and input hold -233.7 ps at SS; drop 4.35% on VDD and 4.36% on VSS). Mutants, LVS and DRC pass.
- ``make pair-timing``: PASS at SS and FF. Across the seam setup +552.4 ps at SS and hold +65.1 ps at
  FF; over the whole pair, inside both instances, setup +14.4 ps at SS and hold +12.3 ps at FF.
- ``make pair-views``: PASS, the seam on the views within -7.7 / +5.2 ps (setup / hold) of flat timing
  at SS and -8.5 / +4.7 ps at FF; its bad-input case fails as it should.
- ``make pair-grid-ir``: PASS, 0.130% on VSS against 0.5%; its bad-input case fails as it should.
- ``make stage-digests``: the 25 lines (23 databases, the flow's and the ECO's GDS) equal those of
  ``rc-16dcf6f``.

Hand-off
--------

``make -j4 handoff HANDOFF_RUN=rc-16dcf6f-3 NUM_CORES=7 ROUTE_CORES=12`` ran in a clean work tree of
16dcf6f on the run's build, so that ``runs/signoff.csv`` as rewritten by ``--record`` stayed out of the
checkout; a dry run first showed that no flow step would be redone. It wrote the 14 files and the
manifest into ``build/handoff`` in 6 minutes, beside the pair's sign-off. The manifest names commit
``16dcf6fe3b16``, run ``rc-16dcf6f-3`` and the database ``d6926c5c...``. The GDS, LEF, netlist, pin
list, both SDC and all six Liberty views are equal byte for byte to those that the sign-off runs read;
the SPEF is equal but for its ``*DATE`` line. ``runs/signoff.csv`` holds the figures that ``--record``
wrote in this run for both levels.

The twin's ECO
--------------

The stop that cut ``rc-16dcf6f`` also ended its twin after the flow's GDS, in the ECO's routing
session. ``make eco`` then ran again in the twin's clone (same variables, lowest CPU
priority) once ``rc-16dcf6f-3``'s ECO had routed. Its first attempt was ended at 12:08, when available
memory fell under 3 GB beside ``rc-16dcf6f-3``'s sign-off, and it was started again at 12:27. Its
``eco_placed.odb`` is ``05e6b564...``, equal to both other clones'. Its routing had passed 25,367 and
1,663 violations, the counts of the other two clones, and had not ended when this was recorded, so
the twin has no ECO GDS here.

Run ``rc-16dcf6f-4``
--------------------

A fourth fresh clone of 16dcf6f, with ``build/`` a link to an empty folder of its own, ran ``make
signoff SIGNOFF_RECORD=--record NUM_CORES=7 ROUTE_CORES=12`` once, with an empty HOME, from 15:14, the
only flow on the machine (beside it, during its synthesis, ran only the four-minute retry of the pair's
two 'tool:' rows below). It ran through in one pass: every step passed.

Its steps: the flow's GDS at 17:21 (127 minutes), the ECO's GDS at 18:37, the views at 18:44, the
first wave to 19:31, and the pair's wave to 20:16 (``make signoff`` ended with "every step passed" after
5 hours 3 minutes). ``signoff run signoff/tower_rwc.toml --release --out build/signoff/release_tower_rwc -j 6``
started once the block's sign-off had written its status, beside the waves.

- ``make stage-digests``: its 25 lines (23 databases, the flow's and the ECO's GDS, the GDS with their
  dates left out) equal those of ``rc-16dcf6f`` and ``rc-16dcf6f-3`` line for line, ECO GDS
  ``1fd5b0bd99a8298f0a81b0d88a85d0a4171eb2beaca95061bbf7ee6c27b4522c`` and flow GDS
  ``2b9cc9848ec0460bd41d6cdbd0fa6d7e32d084315ab8c3eb7766487fd2aaac1c``.
- ECO: as in ``rc-16dcf6f-3``: the clock slew guard read 40.3 ps at TT and passed, 460 nets of its own and 19,838 by the pin access check unrouted, one
  routing round from 25,367 violations after its first pass to 0 (1,663, 955, 28, 2 and 2 in
  between), no DRT-1231, no tree edit.
- ``tower_rwc``: SIGNOFF PASS, 27 checks, with ``rc-16dcf6f-3``'s figures: setup +48.2 ps at SS
  (``north_ready`` to ``u_queue.north_index[8]``), hold +11.7 ps at FF (``u_lags.counted_q[4]`` to the
  SI pin of ``u_lags.sample_q[5]``), power 73.3 mW at TT; the figures that ``--record`` wrote into its
  ``runs/signoff.csv`` equal those of ``rc-16dcf6f-3`` (the committed file) line for line.
- ``--release``: SIGNOFF PASS, 28 checks, 19:14 to 19:54 on six jobs.
- ``make check-views``, ``make final-checks`` and ``make own-checks``: PASS (SLVT 11.7% of 80,688
  cells; ``make hold-margin`` at FF +11.7 ps between registers over 31,998 pins and +22.0 ps into the
  SRAMs over 700 pins), each bad-input case failing as it should.
- ``tower_rwc_pair``: SIGNOFF OPEN, 25 checks pass; open ``ir`` and ``slack`` only, the two 'tool:'
  rows (drop 4.35% on VDD and 4.36% on VSS).
- ``make pair-timing``: PASS; seam setup +552.4 ps at SS and hold +65.1 ps at FF, inside the
  instances setup +14.4 ps at SS and hold +12.3 ps at FF. ``make pair-views``: PASS, -7.7 / +5.2 ps at
  SS and -8.5 / +4.7 ps at FF. ``make pair-grid-ir``: PASS, 0.130% on VSS.

What the proof shows, and what it does not
------------------------------------------

Two fresh clones of 16dcf6f at paths of different length (``rc-16dcf6f`` and ``rc-16dcf6f-3``), the
address space laid out at random, wrote equal databases at every stage and equal GDS, and on each
``tower_rwc`` passed sign-off and ``--release`` and ``tower_rwc_pair`` ended OPEN on its two 'tool:'
rows only, with ``make pair-timing``, ``make pair-views``, ``make pair-grid-ir`` and every own check
passing. ``rc-16dcf6f`` did not run ``make signoff`` in one pass: a stop of every run on the machine cut
it in its last wave, and that wave ran in a second invocation. ``rc-16dcf6f-3`` and ``rc-16dcf6f-4``,
two more fresh clones, each ran ``make signoff`` through in one uninterrupted pass, each alone on the
machine and so with no detailed routing overlapping, and their stage databases and GDS equal those of
``rc-16dcf6f`` and each other's. So two clean clones of one commit, at the same ``NUM_CORES`` and
``ROUTE_CORES``, give equal databases at every stage and equal GDS and each sign the block off in one
pass.

What this does not show: equal results at other thread counts (the recipe pins ``NUM_CORES`` and
``ROUTE_CORES``, and only the clock step was compared at another count), on another machine, or with
another build of the tools.

Retry of the pair's 'tool:' rows
--------------------------------

With signoff 1.6d, ``signoff run signoff/tower_rwc_pair.toml --only slack,ir`` on ``rc-16dcf6f-3``'s
folders (its own ``--out``, 15:16 to 15:20) read what the two rows of ``signoff/pending`` describe, to the
tenth of a ps and of a percent: output setup -313.3 ps at SS (``u_rwc1/east_q[2]`` to ``east_q[2]``),
hold -233.7 ps at SS (``axi_wstrb[4]`` to ``u_rwc1/axi_wstrb[0]``), both counted from the pair's clock
ports while the instances' views carry the block's insertion delay; drop 4.35% on VDD and 4.36% on VSS
with each instance's current drawn on one row. Both rows stay open as 'tool:' rows, with ``make
pair-timing`` and ``make pair-grid-ir`` standing in.
