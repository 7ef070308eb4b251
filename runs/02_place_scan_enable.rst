============================================
First placement: scan enable timed at 1 GHz
============================================

The first placement (``LAGS`` = 64, commit df682c3) read the block constraints with ``scan_en`` and
``scan_mode`` free, each with a 500 ps input delay on both clocks. The flow's report after detailed
placement read::

   tns max -327769.81
   wns max -199.17
   clk period_min = 1199.17 fmax = 833.91

The worst paths all started at a test port. ``scan_mode`` reaches every synchronous reset through the
bypass of the reset synchronisers, and ``scan_en`` reaches the SE pin of about 11,000 scan flops::

   Startpoint: scan_mode (input port clocked by clk)
   Endpoint: u_code.history_nonzero[524]$_SDFFE_PN0P_
   ...
                              -124.58   slack (VIOLATED)

Neither path exists in sign-off: the functional mode holds both ports at 0 and the shift mode holds both
at 1 and runs at 100 MHz. Our own OpenSTA session on the resized database, with the functional case
analysis, gave a WNS of +13.3 ps and no failing endpoint. Its worst paths were ``north_ready`` into the
north index counter (+13.3 ps) and the lag accumulators of column 0 (+15.5 ps).

Fix: the flow reads ``constraints/flow.sdc``, which sources the block constraints and adds a false path
from ``scan_en`` and ``scan_mode``. Sign-off still reads the mode files with their case analysis.

.. list-table::
   :header-rows: 1

   * - Database
     - Constraints
     - WNS (ps)
     - TNS (ps)
   * - 3_5 detailed placement
     - test ports free (flow report)
     - -199.2
     - -327,770
   * - 3_4 resized
     - functional case analysis (own session)
     - +13.3
     - 0

A first attempt at this run stopped in detailed placement on end caps beside the macros that were not
in rows (DPL-0033). The floorplan script was changed before the run above, whose detailed placement
finished.
