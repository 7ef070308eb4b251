====
Runs
====

One row per run of the flow that decided something. Slack is in ps at SS (setup) and FF (hold), with
5% OCV, 30 ps setup and 10 ps hold uncertainty, in the functional mode. Up to ``place-flow`` it comes
from our own OpenSTA session with placement parasitics and ideal clocks, for the clock tree runs with
propagated clocks, and for routed runs from ``signoff run`` on extracted parasitics. Area is that of the
standard cells and macros, without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (µm²)
     - Record
   * - synth-lags64
     - df682c3 with LAGS = 64
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,423
     - :doc:`01_synth_lags`
   * - place-lags64
     - df682c3 with LAGS = 64
     - detailed placement
     - -199 (flow), +13 (func, resized)
     - -327,770 (flow), 0 (func)
     - not measured
     - n/a
     - n/a
     - 17,700
     - :doc:`02_place_scan_enable`
   * - synth-lags48
     - df682c3
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,330
     - :doc:`01_synth_lags`
   * - place-lags48
     - cb69029 with constraints/flow.sdc
     - detailed placement
     - +4.8
     - 0
     - -14.1
     - n/a
     - n/a
     - 17,036
     - :doc:`03_place_lags48`
   * - cts-trial
     - cb69029 with constraints/flow.sdc
     - clock tree (stock)
     - +11.3
     - 0
     - +7.6
     - n/a
     - n/a
     - not measured
     - :doc:`04_cts_trial`
   * - place-flow
     - 05558d3 RTL, a5433c9 flow
     - detailed placement, trial global route
     - +10.5 (-21.1 with route parasitics)
     - 0 (-78.6)
     - -13.9
     - 0
     - n/a
     - 17,133
     - :doc:`05_place_flow`
   * - clock-tree
     - d2b03e4 with the clock step of the next commit, on the place-lags48 database
     - clock tree (planned structure)
     - +16.8
     - 0
     - +2.3
     - n/a
     - n/a
     - not measured
     - :doc:`06_clock_tree`
   * - cts-flow
     - ca5a367
     - clock tree (committed step of 56d4013)
     - +0.2 (flow)
     - 0
     - +10.0 (flow, margin)
     - n/a
     - n/a
     - not measured
     - :doc:`07_clock_branches`
   * - route-flow
     - ca5a367
     - detailed routing, stopped in its second iteration to free memory
     - +2.3 (flow, global route)
     - 0
     - +10.0 (flow, margin)
     - 0
     - not reached
     - not measured
     - :doc:`07_clock_branches`
   * - cts-lift
     - ca5a367 with late sinks reconnected one stage up
     - clock tree
     - +8.1 (flow)
     - 0
     - +10.0 (flow, margin)
     - n/a
     - n/a
     - not measured
     - :doc:`07_clock_branches`
   * - cts-branches
     - d51f53f
     - clock tree (own branches)
     - +7.8 (flow)
     - 0
     - +10.0 (flow, margin)
     - n/a
     - n/a
     - not measured
     - :doc:`07_clock_branches`
   * - route-branches
     - d51f53f (flow), 05558d3 (RTL)
     - GDS, whole sign-off run
     - +21.3
     - 0
     - -6.0
     - 0
     - 0 (20,941 stock markers)
     - 17,571
     - :doc:`08_route_signoff`
   * - eco-signoff
     - 421638c (flow), 05558d3 (RTL)
     - closure ECO, GDS, whole sign-off run
     - +21.9
     - 0
     - +5.6
     - 0
     - 0 (20,947 stock markers)
     - 17,597
     - :doc:`10_eco_signoff`
   * - pair-eco
     - 421638c, views of eco-signoff
     - pair GDS, whole sign-off run, flat timing
     - +574.7 across the seam, -16.8 inside (flat)
     - not measured
     - +71.5 across the seam, +1.4 inside (flat)
     - 0
     - see record
     - 63,309
     - :doc:`11_pair_signoff`
   * - pair-strips
     - adcd8e2, views of eco-signoff
     - pair GDS with stream strips, sign-off checks in part
     - +574.7 across the seam (flat)
     - not measured
     - +71.5 across the seam (flat)
     - 0
     - not run
     - not measured
     - :doc:`12_pair_strips`
   * - freeze-eco
     - 5c8d2eb (flow), 509fedb (RTL), clock round of f0e1eb4
     - GDS, two ECO rounds, two whole sign-off runs
     - +45.0
     - 0
     - +5.8
     - 0
     - 0 (20,826 stock markers)
     - 17,535
     - :doc:`13_freeze_layout`
   * - pair-freeze
     - views of freeze-eco
     - pair GDS, flat timing
     - +548.6 across the seam, +18.1 inside (flat)
     - not measured
     - +67.9 across the seam, +1.9 inside (flat)
     - 0
     - not run
     - not measured
     - :doc:`13_freeze_layout`
   * - clock-eco
     - c3f4957 (ECO), 52b6169 (views), on the routed database of freeze-eco
     - ECO, GDS, views, whole sign-off run (SIGNOFF PASS)
     - +53.6
     - 0
     - +7.8
     - 0
     - 0 (20,818 stock markers)
     - 17,520
     - :doc:`14_clock_eco`
   * - pair-clock-eco
     - views of clock-eco
     - pair GDS, whole sign-off run (SIGNOFF OPEN, two 'tool:' rows), flat and views timing
     - +549.2 across the seam, +19.5 inside (flat)
     - not measured
     - +67.9 across the seam, +0.2 inside (flat)
     - 0
     - 0 (57,991 stock markers in 141 windows)
     - not measured
     - :doc:`14_clock_eco`
   * - clean-signoff
     - f9fb121 on a clean clone; ``make signoff`` again at a847a4b on its build
     - flow to GDS, ECO, views, whole sign-off run (SIGNOFF PASS, and PASS with ``--release``)
     - +52.9
     - 0
     - +8.0
     - 0
     - 0 (20,813 stock markers)
     - 17,520
     - :doc:`15_clean_signoff`
   * - clean-signoff (pair)
     - views of clean-signoff
     - pair GDS, whole sign-off run (SIGNOFF OPEN, two 'tool:' rows), flat and views timing
     - +548.6 across the seam, +18.5 inside (flat)
     - not measured
     - +67.3 across the seam, +8.0 inside (flat)
     - 0
     - 0 (57,905 stock markers in 141 windows)
     - not measured
     - :doc:`15_clean_signoff`
   * - release-clone
     - e997bd2 on a clean clone; ``make signoff`` again at 47361f3 on its build
     - flow to GDS, ECO (two routing rounds), views, whole sign-off run (SIGNOFF PASS, and PASS with ``--release``)
     - +52.7
     - 0
     - +7.8
     - 0
     - 0 (20,907 stock markers)
     - 17,522
     - :doc:`16_release`
   * - release-clone (pair)
     - views of release-clone
     - pair GDS, whole sign-off run (SIGNOFF OPEN, two 'tool:' rows; FAIL with ``--release``), flat and views timing
     - +549.1 across the seam, +18.8 inside (flat)
     - not measured
     - +67.5 across the seam, +7.8 inside (flat)
     - 0
     - 0 (57,869 stock markers)
     - not measured
     - :doc:`16_release`
   * - release-1.0
     - 47361f3 on a clean clone; ``make signoff`` again at 45ad23c on its build
     - flow to GDS, ECO (two routing rounds), views, whole sign-off run (SIGNOFF PASS, and PASS with ``--release``), hand-off set
     - +49.2
     - 0
     - +7.1
     - 0
     - 0 (20,793 stock markers)
     - 17,489
     - :doc:`16_release`
   * - release-1.0 (pair)
     - views of release-1.0
     - pair GDS, whole sign-off run (SIGNOFF OPEN, two 'tool:' rows), flat and views timing
     - +551.1 across the seam, +22.5 inside (flat)
     - not measured
     - +67.4 across the seam, +7.1 inside (flat)
     - 0
     - 0 (57,891 stock markers)
     - not measured
     - :doc:`16_release`
   * - clone-1f33eb8
     - 1f33eb8 on a clean clone
     - flow to GDS, ECO (a sink moved, a leaf net split, 495 hold buffers, two routing rounds after DRT-1231), views, whole sign-off run (SIGNOFF PASS), own checks; one pass in 163 min
     - +55.9
     - 0
     - +3.4
     - 0
     - 0
     - not measured
     - :doc:`17_release_1_1`
   * - cts-twins
     - 1f33eb8 on two clean clones; 4eaeec2 twice on one placement
     - clock tree (databases compared object by object)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not measured
     - :doc:`17_release_1_1`
   * - cts-clusters
     - 4eaeec2 with five leaf cluster settings
     - clock tree, global route for the TT clock pin slew
     - n/a
     - n/a
     - n/a
     - not measured
     - n/a
     - not measured
     - :doc:`17_release_1_1`
   * - release-1.1
     - 9902ca2 on a clean clone
     - flow to GDS in 143 min; the ECO (5,107 hold buffers, no tree edit) stopped in detailed routing on DRT-1231
     - +44.0 (flow's report, before the ECO)
     - 0 (flow's report)
     - not measured
     - 0
     - not measured
     - not measured
     - :doc:`17_release_1_1`
   * - release-1.1-twin
     - 9902ca2 on a second clean clone
     - flow to 6_final.odb; all 20 stage databases equal to release-1.1 byte for byte and the flow's GDS equal without its dates (ECO not reached when recorded)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not measured
     - :doc:`17_release_1_1`
   * - eco-access
     - 9902ca2's ECO database (run release-1.1) with 4ce3fbc's routing session
     - the stopped pin's geometry (cause of DRT-1231); access check (17,836 nets); first routing pass only, then stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,768 after the first pass (not converged)
     - not measured
     - :doc:`17_release_1_1`
   * - grt-twice
     - 4_cts.odb of rc-4ce3fbc, the global routing stage four times
     - global route (databases after each command compared)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not measured
     - :doc:`17_release_1_1`
   * - rc-4ce3fbc
     - 4ce3fbc on a clean clone
     - flow to GDS, ECO (one routing round, no tree edit), views, block sign-off (SIGNOFF PASS); views case failed on its own arithmetic (mended in 9dc3a8a)
     - +48.2
     - 0
     - +11.7
     - 0
     - 0
     - 17,979
     - :doc:`17_release_1_1`
   * - rc-4ce3fbc-twin
     - 4ce3fbc on a second clean clone
     - flow through global routing (stage databases equal to rc-4ce3fbc's through 4_cts.odb; 5_1_grt.odb differs in access point bookkeeping); first detailed routing pass 22,608 violations as in rc-4ce3fbc; stopped there, unfinished
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not measured
     - :doc:`17_release_1_1`
   * - grt-aslr
     - 4_cts.odb of rc-4ce3fbc, the global routing stage five times with the address space fixed
     - global route (four runs at one path length wrote one database, a fifth at longer paths the other)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not measured
     - :doc:`17_release_1_1`
   * - grt-access
     - 4_cts.odb of rc-4ce3fbc, the global routing stage of 16dcf6f twice, from checkouts at paths of two lengths
     - global route (both wrote 023f6c87..., the database of pin access from scratch)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not measured
     - :doc:`17_release_1_1`
   * - rc-16dcf6f
     - 16dcf6f on a clean clone (NUM_CORES=7, ROUTE_CORES=12)
     - flow to GDS and ECO (one routing round, no tree edit), both GDS equal to rc-4ce3fbc's without dates; block SIGNOFF PASS and --release PASS, pair OPEN on its two 'tool:' rows, every own check passes (make signoff in two invocations: a stop cut its pair wave)
     - +48.2
     - 0
     - +11.7
     - 0
     - 0
     - 17,979
     - :doc:`17_release_1_1`
   * - rc-16dcf6f-twin
     - 16dcf6f on a second clean clone at a longer path
     - flow to GDS: every stage database equal to rc-16dcf6f's and the GDS equal without dates; ECO not reached when recorded
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not measured
     - :doc:`17_release_1_1`
   * - rc-16dcf6f-3
     - 16dcf6f on a third clean clone (NUM_CORES=7, ROUTE_CORES=12); release 1.1
     - make signoff in one pass: every stage database and both GDS equal to rc-16dcf6f's; block SIGNOFF PASS and --release PASS, pair OPEN on its two 'tool:' rows, every own check passes; hand-off set written
     - +48.2
     - 0
     - +11.7
     - 0
     - 0
     - 17,979
     - :doc:`17_release_1_1`
   * - rc-16dcf6f-4
     - 16dcf6f on a fourth clean clone (NUM_CORES=7, ROUTE_CORES=12)
     - make signoff in one pass: every stage database and both GDS equal to rc-16dcf6f-3's; block SIGNOFF PASS and --release PASS, pair OPEN on its two 'tool:' rows, every own check passes
     - +48.2
     - 0
     - +11.7
     - 0
     - 0
     - 17,979
     - :doc:`17_release_1_1`
   * - synth-l64
     - 9244832 (tower_rwc_l64)
     - synthesis of the 48-bin grade: 83,679 cells, 10,723 µm² before scan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,602
     - :doc:`18_grade_l64`
   * - l64-first-pass
     - f58d0c7 (tower_rwc_l64)
     - first full pass of the grade to the ECO's GDS and sign-off of both its levels; block fails only on its record row, pair on slack, ir, levels and record
     - +44.5
     - 0
     - +2.2
     - 0
     - 0
     - 19,333
     - :doc:`18_grade_l64`
   * - lib-9244832
     - 9244832, f58d0c7 from the clock tree, 576b838 for the ECO, on a clean clone (NUM_CORES=7, ROUTE_CORES=12)
     - tower_rwc on the shared flow library to the ECO's GDS: all 25 stage digests equal to release 1.1's
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 17,979
     - :doc:`18_grade_l64`
   * - rc-e25c2e7 (tower_rwc)
     - e25c2e7 on a clean clone (NUM_CORES=7, ROUTE_CORES=12)
     - flow GDS; the closure ECO stopped on a crash of repair_setup, working on ``aresetn`` to five AXI4-Lite outputs (-19.5 ps on the flow's parasitics)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`19_reset_entry`
   * - rc-e25c2e7 (tower_rwc_l64)
     - e25c2e7 on a clean clone (NUM_CORES=7, ROUTE_CORES=12)
     - ECO GDS and sign-off: FAIL on slack only, ``aresetn`` to ``axi_wready`` in shift (-19.0 ps); functional mode as listed
     - +13.0
     - 0
     - +10.1
     - 0
     - 0
     - 19,525
     - :doc:`19_reset_entry`
   * - ci-c8cf14d
     - c8cf14d on a clean clone, empty HOME
     - CI (.ci/run) of both grades with the reset entry tests: passed in 1,230 s beside a sign-off run and an ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`19_reset_entry`
   * - rc-ad6137a (tower_rwc)
     - ad6137a on a clean clone (NUM_CORES=7, ROUTE_CORES=12), both grades in one make signoff
     - ECO GDS in one routing round; block SIGNOFF PASS (27 checks), --release PASS (28 checks); every own check passes; hand-off set
     - +38.2
     - 0
     - +11.0
     - 0
     - 0
     - 17,902
     - :doc:`20_release_1_2`
   * - rc-ad6137a (tower_rwc_l64)
     - ad6137a on a clean clone (NUM_CORES=7, ROUTE_CORES=12), beside tower_rwc
     - ECO GDS in one routing round; block SIGNOFF PASS (27 checks); clock report misses aclk insertion (353.7 ps) and the skew of both clocks (82.7 ps)
     - +50.7
     - 0
     - +12.5
     - 0
     - 0
     - 19,511
     - :doc:`20_release_1_2`
   * - rc-ad6137a (pairs)
     - 2598cf6 in the same clone, on the blocks of rc-ad6137a
     - both pairs to GDS and sign-off: tower_rwc_pair OPEN on its two 'tool:' rows, tower_rwc_l64_pair OPEN on its two rows; flat timing and grid drop pass at both; the grade's seam on the views misses by up to 4.2 ps
     - +4.8 (flat, inside)
     - n/a
     - +11.0 (flat, inside)
     - 0
     - 0
     - n/a
     - :doc:`20_release_1_2`
   * - ci-0df8ca9
     - 0df8ca9 on a clean clone, empty HOME
     - CI (.ci/run) of both grades with the reset entry tests: passed in 829 s, alone on the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`20_release_1_2`
   * - cts-d4315a0
     - d4315a0, tower_rwc's placement of rc-ad6137a
     - tree step only: 4_cts.odb equal to rc-ad6137a's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`21_grade_clock`
   * - eco-f60196f
     - f60196f, tower_rwc's flow database of rc-ad6137a
     - closure ECO up to routing: eco_placed.odb equal to rc-ad6137a's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`21_grade_clock`
   * - pair-signoff-074b1e1
     - 074b1e1 on the pair layout of rc-ad6137a
     - tower_rwc_pair sign-off with the six pair runs: OPEN on its two 'tool:' rows, mutants 28 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - :doc:`21_grade_clock`
   * - rc-f60196f (tower_rwc_l64)
     - d4315a0 from the tree step on the placement of rc-ad6137a, ECO and sign-off at f60196f
     - block SIGNOFF PASS (27 checks); aclk 314.2 ps, both clocks 75.6 ps; one west port register 0.2 ps after its east partner; pair OPEN on its two 'tool:' rows
     - +26.9
     - 0
     - +11.3
     - 0
     - 0
     - 19,635
     - :doc:`21_grade_clock`
   * - ci-5f18433
     - 5f18433 on a clean clone, empty HOME
     - CI (.ci/run): passed in 995 s, beside the grade's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`21_grade_clock`
   * - ci-132e5cb
     - 132e5cb on a clean clone, empty HOME
     - CI (.ci/run): passed in 922 s, alone on the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`21_grade_clock`
