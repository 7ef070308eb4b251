=========================================
Trial clock tree at LAGS 48 (cts-trial)
=========================================

We built the stock tree (``clock_tree_synthesis`` with BUFx12 in LVT, the SRAM clock pins hung on the
nearest register leaf afterwards) on the ``place-lags48`` database to see what the clock plan must fix.
This is not the planned tree: there is no dedicated port-register branch and ``aclk`` is not balanced to
``clk``. The step took 8 min 25 s.

Our own OpenSTA session on the result (propagated clocks, placement parasitics, functional mode) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - setup WNS (ps)
     - +11.3
     - +203.8
     - >= 0
   * - hold WNS (ps)
     - +13.0
     - +7.6
     - >= 0
   * - ``clk`` register latency (ps)
     - 354 to 465
     -
     - <= 350
   * - ``clk`` skew (ps)
     - 111
     - 83
     - <= 80
   * - ``aclk`` register latency (ps)
     - about 198
     -
     - balanced to ``clk``

Timing repair after the tree inserted 10,378 hold buffers for 3,564 endpoints. Of the buffers' loads,
4,973 are other hold buffers, 1,708 are SI pins of scan flops and 920 are D pins. The ``aclk`` tree
arrives about 150 ps ahead of the ``clk`` tree, so every single-cycle path from the register file into the
``clk`` snapshots and status logic needs that much delay for hold, which explains most of the D and gate
inputs. The latest ``clk`` sinks are the queue macro clock pins and the reset synchroniser, at the far
ends of the tree.

Decided for the clock step: balance ``aclk`` to the ``clk`` insertion, shorten the ``clk`` tree to meet
350 ps (the platform's clock wire estimate is pessimistic, and M5 is set for the tree), and build the
port-register branch of the plan. Not measured here: the west and east port-register spread, and any
figure with extracted parasitics.
