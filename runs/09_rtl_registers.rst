=========================================
Register correspondence and the RTL fix
=========================================

The ``rtl`` check of the first sign-off (:doc:`08_route_signoff`) compares the final netlist with the RTL
register by register and found 1,502 of 11,052 next states different, while ``equiv`` (synthesized
against final netlist) and ``gatesim`` (every bench run on both netlists, from random starts and all
ones) passed::

   fail registers: 1502 of 11052 registers' next states differ from the RTL: u_code.stage1_negative[48], ...
   note: 64 registers of the RTL have no partner: g_lane[3].u_lane.imag_saved[1], ...
   note: 384 registers of the final netlist have no partner: u_dump.dump_i[0][16], ...

Cause
=====

Nothing differs in function. Yosys renamed registers, and the check pairs registers by name:

- Its memory passes widened four unpacked arrays by packing neighbouring entries into one word::

     Widening base width of memory u_dump.dump_i in module tower_rwc by factor 2.
     Widening base width of memory u_dump.dump_q in module tower_rwc by factor 2.
     Widening base width of memory u_code.select1 in module tower_rwc by factor 2.
     Widening base width of memory u_code.select3 in module tower_rwc by factor 4.

  Netlist register ``dump_i[w][15:0]`` then holds lag 2w and ``dump_i[w][31:16]`` lag 2w + 1, so
  ``dump_i[1]`` to ``dump_i[23]`` were paired with the wrong lags and the upper halves had no partner.
- The copies of the one-hot offset selects in the code line (seven of ``select1``, three of ``select3``)
  are always equal and were merged, and the survivors carry the names of other copies.

Every failing point lies in the fan-out of a register that is paired wrongly or not at all (158 and 32
points in ``stage1``, 64 in ``window``, 736 in ``dump_i`` and ``dump_q``, 512 in ``dump_wdata``). The
missing ``imag_saved[1:0]`` bits of the lanes are constant-fed bits that the rounding drops, and cause no
miss.

Fix
===

The RTL is changed so that no array is a memory to Yosys and no register is a copy of another:

- rwc_code_line.sv keeps one ``select1``, ``select2`` and ``select3`` register each. The copies per 16
  chips never reached the netlist, so the fan-out is the same as built.
- rwc_dump.sv declares ``dump_i`` and ``dump_q`` as packed arrays.
- rwc_lag_column.sv declares each lag's sums inside its generate block. The flow did not widen them,
  but reading the RTL alone did.

With the change, Yosys reports no widening. All nine bench runs pass with the same results and cycle
counts (``FIGURE frame_cycles 8192``), and the four-state reset check passes. About eight flops go away
with the second ``select1`` copy.

Not yet run
===========

The change needs a new synthesis and layout, which takes about three and a half hours on eight threads.
The routed database, the closure ECO and the sign-off figures in :doc:`08_route_signoff` and
:doc:`10_eco_signoff` come from the RTL before this change. The ``rtl`` check has not been run on a
netlist of the changed RTL.
