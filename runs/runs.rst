====
Runs
====

One row per run of the flow that decided something. Slack is in ps at SS (setup) and FF (hold), with
5% OCV, 30 ps setup and 10 ps hold uncertainty, in the functional mode, from our own OpenSTA session on
the run's database with placement parasitics and ideal clocks (no tree is built yet). Area is that of the
standard cells and macros. No run has reached global routing, so overflow and DRC are not measured yet.
The clock tree row uses propagated clocks.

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
