==================================
Placement of the flow as committed
==================================

Run ``place-flow``: ``make place`` from synthesis, RTL of commit 05558d3 and the flow of commit a5433c9
(``constraints/flow.sdc``, ``global_connect`` after placement), on eight threads. Synthesis took 5 min
15 s, the floorplan 3 min 22 s and placement 18 min 4 s, in 1.8 GB at most.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (buffers)
     - 74,952 (7,370)
   * - SLVT share, synthesized and placed
     - 18.0%, 12.9%
   * - core, die (µm)
     - 124.092 x 248.400, 126.252 x 250.560
   * - utilization at floorplan (check_floorplan.tcl)
     - 56.31% (cells with scan 10,334 µm², macros 7,022 µm²)
   * - placed cells, area
     - 69,976, 10,005.5 µm²
   * - global placement overflow
     - 0.100
   * - trial global route overflow
     - 0 on every layer (M2 31.3%, M3 31.2%, M4 8.5%, M5 5.1% of capacity)

Timing at SS in the functional mode, ideal clocks, our own OpenSTA session on the detailed placement::

   tns max 0.00
   wns max 0.00
   u_queue.index_next[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  947.30  936.83   10.47 (MET)
   u_lags.g_column[1].u_column.sum_i[4][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.14  931.61   15.54 (MET)

.. list-table::
   :header-rows: 1

   * - Path group
     - WNS (ps)
     - Worst path
   * - clk, from ``north_ready``
     - +10.5
     - ``north_ready`` to ``u_queue.index_next[2]``
   * - clk, register to register
     - +15.5
     - ``u_lags.g_column[0].u_column.first_q[0]`` to ``u_lags.g_column[1].u_column.sum_i[4][17]``
   * - aclk
     - +559.7
     - ``u_pass.half_busy[0]`` to ``u_regs.axi_rdata[2]``
   * - reset bounds
     - +259.2
     - ``rst_n`` to ``u_code.history_negative[149]``

Hold at FF with ideal clocks is -13.9 ps (TNS -2,974 ps over 400 endpoints), on the SRAM data pins as in
``place-lags48``. With the parasitics of the trial global route, the worst setup slack drops to -21.1 ps
(TNS -78.6 ps) on the register-to-register path above.

That path shows a weakness of the synthesis. Yosys merges the copies of the first-sample flag that the
lag columns register per lag and per component into one flop, ``first_q[0]`` of column 0, which then
drives the accumulators of all four columns. The RTL copies survive only if synthesis keeps them apart
(for example by keeping the column modules), which is open. The placed figures meet the -50 ps placement
target either way.

The floorplan check passes on this database, with every supply pin connected. The maps are
``place_flow_density.png`` and ``place_flow_congestion.png``: the congestion estimate is highest along
the two bank channels and the top of the south band, with no overflow in the trial global route.
