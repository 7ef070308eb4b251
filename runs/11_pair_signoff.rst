==========================================
Abutted pair on the final views (pair-eco)
==========================================

Run ``pair-eco`` builds ``tower_rwc_pair`` with ``make pair-final`` on the hand-off views of
``eco-signoff`` (flow of commit 421638c, four threads, 14 minutes), runs ``signoff run
signoff/tower_rwc_pair.toml --record`` on it, and times the pair flat with ``make pair-timing``.

The die is 252.504 x 267.840 µm: the two instances abut in R0 at x = 126.252 µm between two port bands of
8.64 µm. The pair holds 2 macros, 320 port buffers, 2 clock buffers and 412 taps. Routing took 3,578 µm
of wire with no router violation.

Flat timing
===========

``make pair-timing`` reads both instances' sign-off netlist and parasitics and the pair's own netlist and
SPEF, with the pair's constraints, one corner a session::

   PASS setup SS boundary: worst slack 574.7 ps over 25 endpoints
   PASS hold SS boundary: worst slack 171.2 ps over 25 endpoints
   FAIL setup SS pair: worst slack -16.8 ps
   PASS setup FF boundary: worst slack 779.6 ps over 25 endpoints
   PASS hold FF boundary: worst slack 71.5 ps over 25 endpoints
   PASS hold FF pair: worst slack 1.4 ps

Across the seam, from ``u_rwc0``'s east registers to ``u_rwc1``'s west registers, setup and hold are met
at both corners with wide margins, as DR-7 and DR-8 of the design review require. The one miss is inside
both instances: ``north_ready`` to ``u_queue.index_next``, which the block closes by a few ps, and which at
the pair also passes the port buffer in the north band (-16.8 ps, five endpoints).

Sign-off
========

The whole run on these views was stopped in its ``drc`` check, 38 of 141 windows in, to free the
machine. Every other check had ended::

   PASS  placement, grid, corners, size, structure, equiv, design, clocks, exceptions, crossings, sdc,
         routing, rtl, macros, bench, coverage, power, gatesim, ir, lvs
   OPEN  parasitics   0 of 3 items passed
           fail SS: 50 of 719 loaded nets have no or partial parasitics (unrouted or open?): east_chip[0], ...
   OPEN  slack        15 of 24 items passed
           fail output_setup/func/SS: -0.26531 ns (at least 0), u_rwc1/east_i[4] to east_i[4]; 125 of 205 endpoints miss
           fail hold/func/SS: -0.24557 ns (at least 0), axi_wstrb[1] to u_rwc0/axi_wstrb[1]; 135 of 160 endpoints miss
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 50 ports meet logic with no buffer or pad between: east_chip[0], ...
   OPEN  constrained  17 of 19 items passed
           fail endpoints/func: 4 endpoints are unconstrained: axi_bresp[0], axi_bresp[2], axi_rresp[0], axi_rresp[2]

The same configuration ran whole (``pair-pre``) on the views of ``route-branches``, before the ECO, with
the two first pair runs. It passed ``drc`` (141 windows, 55 minutes on six jobs) and ``lvs``, and ended
SIGNOFF FAIL with these checks failing: mutants (24 of 30 with two runs), parasitics, slack, electrical,
constrained, levels and record. With the three runs added since, the pair's mutants check passes at 26
of 30 and 18 of 20 (``signoff run --only lock,design,bench,mutants``). Its ``record`` row is not written
yet, because the ``--record`` run was stopped.

The misses follow from the plan and from timing the block through its views:

- The 50 stream ports lie on the instances' stream pins, so their nets have no wire (``parasitics``)
  and no buffer fits between port and pin (``electrical``).
- The pair has no register of its own, so its port budgets count from its clock ports, while the views
  carry the block's insertion delay. Output setup at SS reads -265 ps and input hold -251 ps. The flat
  timing above, with budgets counted from the register mean, stands in.
- Bit 0 of each AXI4-Lite response is tied low inside the block, and its view has no arc to it
  (``constrained``).
- ``levels`` waits for a passing run of ``tower_rwc``.
