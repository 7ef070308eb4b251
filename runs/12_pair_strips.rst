==========================================================
Pair with stream strips on the earlier views (pair-strips)
==========================================================

Run ``pair-strips`` builds ``tower_rwc_pair`` with the west and east strips of commit adcd8e2 on the
hand-off views of ``eco-signoff`` (block width 126.252 µm), four threads, in a work folder of its own.
It judges the strips before the new block exists.

The pair's 50 stream ports lay on the instances' pins in ``pair-eco``, so their nets had no wire to
extract (ODB-0420) and no room for a buffer. Each edge now has a strip of 1.728 µm (32 sites), the
smallest width on the 1.728 µm grid, with its own rows and taps, one pair of M5 and one pair of M7
straps, and one buffer per stream port level with its pin (BUFx2 on inputs, BUFx4 on outputs). The seam
between the instances stays abutted. The die is 255.960 x 267.840 µm on these views, and will be
255.744 x 267.840 µm with the 126.144 µm block.

Global routing used 4,224 µm of wire with no overflow, and detailed routing ended with no violation after
three passes.

.. list-table::
   :header-rows: 1

   * - Check
     - pair-eco (ports on the pins)
     - pair-strips
   * - parasitics
     - 50 of 719 nets without parasitics
     - 769 of 769 nets extracted
   * - electrical, port_buffers
     - 50 ports without a buffer
     - 0
   * - routing, placement, grid
     - pass
     - pass
   * - ir
     - 0.22% (``pair-pre``, instance power not counted)
     - 4.27% VDD, 4.26% VSS, each instance at 71.97 mW
   * - flat setup at SS across the seam
     - +574.7 ps
     - +574.7 ps
   * - flat hold at FF across the seam
     - +71.5 ps
     - +71.5 ps

The ``ir`` check now gives each instance its block's own power and draws it on the row through the
instance's centre. ``ir/VDD.current.csv`` shows all of it entering the instances' M7 straps at
y = 133.92 µm and leaving on the one M8 strap at y = 135.7 µm, in segments of 9 mA, and the instance
terminal sits at 0.670 V. The old layout without strips reads 4.25% and 4.55% in the same way, so the
strips are not the cause. A hardened block draws its current through its own grid over its whole area,
and its own sign-off judges that grid from the crossings of its M7 straps with the SoC's M8 straps.
``tools/pair_grid_ir.py`` solves the pair's M7, M8 and M9 straps and V7 and V8 cuts with the current
spread over those 276 crossings a net::

   PAIR GRID IR VDD: 0.751 mV, 0.107% at M7 (124.98, 48.84), 1900 nodes, 552 loads, 300 sources
   PAIR GRID IR VSS: 0.901 mV, 0.129% at M7 (250.56, 131.64), 1900 nodes, 552 loads, 300 sources

With ``--centre``, which loads the centre row as the sign-off check does, it reads 3.60% and 4.54%, close
to the check's 4.27% and 4.26%. The item is listed as a 'tool:' row in ``signoff/pending``.

Not run here: ``drc`` (the strip cells stand 1.08 µm from the instances' cells, which only the new pair's
whole run will check), ``lvs`` and a whole run.
