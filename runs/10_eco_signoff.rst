==================================
Closure ECO and sign-off (eco-signoff)
==================================

Run ``eco-signoff`` is ``make eco`` on the routed database of ``route-branches``, with the flow of commit
024ab03, followed by ``signoff run signoff/tower_rwc.toml --record`` on its result. The ECO runs in the
flow variant ``eco`` and reads the parasitics that the final report extracted. It took 55 minutes on
eight threads, most of it in detailed routing, which reroutes across the whole die::

   ECO: 11 output pins buffered
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 852 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 323 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The eleven buffered outputs are the eight ``scan_out`` pins and three AXI4-Lite read outputs whose
registers sit more than 10 µm from their pins. The first detailed routing attempt stopped at once on a
deprecated option of ``detailed_route`` (DRT-0509), and the script now takes the routing layers from the
platform's global routing settings.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-branches``
     - ``eco-signoff``
     - Target
   * - setup slack at SS, functional (ps)
     - +21.3
     - +21.9
     - >= 0
   * - hold slack at FF (ps)
     - -6.0 (5 endpoints)
     - +5.6
     - >= 0
   * - pins over the slew limit
     - 4
     - 0
     - 0
   * - ports without a buffer
     - 8 (``scan_out``)
     - 0
     - 0
   * - view arcs more than 10 ps from the routed block, worst (``make check-views``)
     - 50, 84.3 ps
     - 0, 3.4 ps
     - 0
   * - ``clk`` insertion, skew of both clocks, port register spread (ps)
     - 325.9, 73.7, 3.8
     - 326.6, 72.9, 3.8
     - 350, 80, 30
   * - cells placed without fill, SLVT share
     - 76,260, 12.5%
     - 76,596, 12.4%
     - 100,000, 35%
   * - static IR drop
     - 0.86%
     - 0.86%
     - 1.5%
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0

Sign-off now fails only its ``rtl`` check, whose cause and fix are in :doc:`09_rtl_registers`::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  structure    7 of 7 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 1502 of 11052 registers' next states differ from the RTL: u_code.stage1_negative[48], ...
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tower_rwc (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff/pending was written while this run was under way, so the run did not read its ``rtl`` row, and
the verdict is FAIL rather than OPEN. Setup slack at SS moved from +21.3 to +21.9 ps, hold at FF from
-6.0 to +5.6 ps, and the cell area grew by 25 µm² (0.2%).

The scan flush through all eight chains passes on the final database, and fails on a copy with one
flop skipped (tests/cases/scan/run.sh).
