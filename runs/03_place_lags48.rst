=====================================
Placement at LAGS 48 (place-lags48)
=====================================

The first placement at ``LAGS`` = 48 read ``constraints/flow.sdc`` (commit cb69029, flow settings of the
time) on a core of 123.606 x 247.320 µm. Global placement took 8 min 47 s on six threads, resizing 4 min
19 s and detailed placement 3 min 57 s.

Our own OpenSTA session (SS, functional case analysis, placement parasitics, ideal clocks, 5% OCV,
30 ps setup and 10 ps hold uncertainty) read::

   tns max 0.00
   wns max 0.00
   u_queue.north_index[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  947.38  942.61    4.76 (MET)
   u_lags.g_column[2].u_column.sum_i[3][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.19  885.38   61.82 (MET)

The worst paths were ``north_ready`` into the north index counter. The counter's increment and wrap sat
behind ``north_ready``, a chain of six gates after the 550 ps of outside delay. The RTL now keeps the
successor of the index in its own register, so ``north_ready`` only selects it (commit 05558d3). The lag
accumulators of columns 2 and 3 came next, between +1.5 ps after global placement and +62 ps after
detailed placement.

At FF the only hold misses with ideal clocks were on the SRAM data pins, which need 50 ps::

   worst slack min -14.14
   tns min -3676.88
   u_banks.bank1.u_macro/wd_in[61] (fakeram_256x128)   60.00   45.86  -14.14 (VIOLATED)

They are left for hold repair after the clock tree, as planned (the pin-edge strips of the floorplan are
kept half empty for those buffers).

The floorplan check read a utilization at floorplan of 56.44% (cells with scan 10,230 µm², macros
7,022 µm²) and an aspect of 2.001, and it failed on one fault the flow had::

   MISS: place7396/VDD is not on VDD
   CHECK supplies: 4746 supply pins off VDD and VSS

Every buffer added by timing-driven global placement and by resizing had open supply pins. The flow now
runs ``global_connect`` after global placement, detailed placement and the clock tree. Run on the same
global placement database after ``global_connect``, the check passes. ``signoff run --early`` passed on
this run's detailed placement (lock, placement, exceptions, constrained, sdc).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
   * - global placement
     - +1.5
     - 0
     - not measured
   * - detailed placement
     - +4.8
     - 0
     - -14.1

The density and estimated congestion maps of this run are ``place_lags48_density.png`` and
``place_lags48_congestion.png``. Density is even at about the target in the three bands, and the
congestion estimate is highest in the two bank channels and along the north band, with no hot spot.
The run was not taken to global routing, so no overflow was measured.
