==========================================
Synthesis at LAGS 64 and 48 (sizing runs)
==========================================

The first synthesis of the whole block ran at ``LAGS`` = 64 with the flow's settings of the time (SS,
LVT, RVT and SLVT allowed, no adder map, ``-noabc``, DFFHQx4 barred so that every flop has a scan twin).
It came out well above the 50,000 cells of the estimate::

   81971 1.74E+04 cells
   11846 3.45E+03   DFFHQNx1_ASAP7_75t_L
    7798  341.085   INVx1_ASAP7_75t_R
   Chip area for module '\tower_rwc': 17422.970560

Every flop is a DFFHQNx1, whose only output is QN, so about 7,800 inverters come with the flops. The
unit syntheses put about 5,200 cells into each rotation lane and about 31,000 into the lag array, code
line and dump, against 16,000 and 28,000 planned.

``LAGS`` moves the size most, and the rule is to take the value in 48 to 64 that comes nearest 50,000
cells without padding or cutting function. We ran the same synthesis at ``LAGS`` = 48::

   73914 1.63E+04 cells
   10685 3.12E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\tower_rwc': 16330.257880

.. list-table::
   :header-rows: 1

   * - LAGS
     - Cells
     - Flops
     - Area with macros (µm²)
     - Standard cells (µm²)
   * - 64
     - 81,971
     - 11,846
     - 17,423
     - 10,401
   * - 48
     - 73,914
     - 10,685
     - 16,330
     - 9,308

We set ``LAGS`` = 48, which gives 32 bins, 512 results per frame and a 4,096-read pass. The count stays
about 24,000 cells above the estimate, so the corrected planned size is about 74,000 cells. The
specification's limit file gives 100,000 as the planned size, which this count meets. The SLVT share of
the LAGS 48 netlist is 16.9% (12,469 of 73,908 cells), under the 35% limit.

Not checked here: the area of the ``LAGS`` = 64 standard cells is the total less the 7,022 µm² of macros.
