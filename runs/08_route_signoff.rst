=======================================
Route and first sign-off (route-branches)
=======================================

Run ``route-branches`` routes the ``cts-branches`` tree of commit d51f53f with the flow as committed, on
eight threads, and streams the GDS. Global routing and its repair took 21 min 27 s, detailed routing
1 h 29 min 48 s (25.7 GB at most) and the final report 8 min 42 s. We then ran ``signoff run
signoff/tower_rwc.toml`` whole on the result (31 minutes on eight jobs, 40 minutes with the ``rtl`` check).

::

   [INFO GRT-0096] Final congestion report:
   Total          3876064        591301           15.26%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 345241 um.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - global route overflow, router violations, DRC markers judged
     - 0, 0, 0 (20,941 markers in 13 rules that stock blocks break too)
     - 0
   * - setup slack at SS, functional and shift (signoff)
     - +21.3 ps, +225.1 ps
     - >= 0
   * - hold slack at FF (signoff)
     - -6.0 ps, 5 of 22,098 endpoints (scan inputs)
     - >= 0
   * - cells without fill, registers, SRAMs
     - 76,260 placed (67,580 logic), 10,699, 6
     - 100,000
   * - utilization (cell and macro area over the core)
     - 57.3% (cells 10,549 µm², macros 7,022 µm²)
     -
   * - ``clk`` insertion, skew of both clocks, port register spread (tools/clock_report.tcl, extracted)
     - 325.9 ps, 73.7 ps, 3.8 ps
     - 350, 80, 30
   * - north port registers after the ``clk`` mean
     - 0 of 43 (286.0 to 290.2 ps for a mean of 294.7 ps)
     - 0
   * - power at TT, workload run
     - 71.9 mW (SRAMs 43.0 mW)
     -
   * - static IR drop at the 276 feed points a net
     - 0.86% (6.0 mV)
     - 1.5%

With extracted parasitics the tree is faster than with the placement estimates, and every clock target is
met (insertion 363.3 ps estimated, 325.9 ps extracted). The flow's own final report, which reads one
SPEF for both corners, showed hold at -9.6 ps with 14 violations. Its drop analysis, fed over every M7
strap with its own activity, read 5.67% on VDD; sign-off, fed at the SoC's crossings with the workload's
activity and the specification's SRAM power, reads 0.86%.

Sign-off ended SIGNOFF FAIL with 24 checks passed::

   FAIL  structure    4 of 6 items passed
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
           fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], ...
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 4 pins over; worst _107603_/B 0.3214 ns (at most 0.32), _135317_/B1 0.3214 ns (at most 0.32)
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.006032 ns (at least 0), u_pass.read_phase[0]$_DFFE_PN_/QN to u_lags.sample_i[9]$_DFF_P_/SI; 5 of 22098 endpoints miss
   FAIL  rtl          5 of 6 items passed
           fail registers: 1502 of 11052 registers' next states differ from the RTL: u_code.stage1_negative[48], ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for tower_rwc: run once with --record, and commit it

Causes and fixes
================

- The two constant response bits and the eleven unread AXI4-Lite inputs follow from the register map.
  They are listed under ``[[allow]]`` with that reason.
- The scan chains are stitched after the flow buffered its ports, so each chain's last flop drives its
  ``scan_out`` pin directly. The same long wires made ``make check-views`` fail on 50 arcs, 10 to 84 ps
  short in the views, all on ``scan_out`` and on ``axi_rdata[27]``, whose register sits far from its
  pin. The closure ECO (flow/tower_rwc/eco.tcl) puts a buffer next to every such output pin.
- The hold misses are scan shift paths at FF that the flow's report did not show. The ECO repairs hold
  and slew on the extracted parasitics of the final report, with the flow's 10 ps hold margin.
- The ``rtl`` miss is analysed in its own record once the cause is known.
