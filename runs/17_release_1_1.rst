=======================================================
Release 1.1: a flow that repeats, and one-pass sign-off
=======================================================

Run ``cts-twins`` (cause of the divergence)
===========================================

Two fresh clones of commit 1f33eb8, each with ``build/`` a link to an empty folder of its own
(``build_cA`` and ``build_cB``, so the clones' paths differ too), ran ``make cts NUM_CORES=7`` side by
side. Synthesis, floorplan and placement gave the same databases byte for byte (``1_synth.odb`` to
``3_place.odb``); ``4_1_cts.odb`` differed.

``tools/odb_objects.tcl`` lists a database object by object in name order (instances with master,
location, orientation and status; nets with their type, wire and pins in name order; then the order in
which the database holds both). Of the 471 tree buffers the lists differ in one, ``clkbuf_north``, and in
the two tree nets that it hangs from::

   build_cA: inst clkbuf_north BUFx12_ASAP7_75t_SL 49734 196560 R0 PLACED
             on net clknet_3_5_0_clk_regs
   build_cB: inst clkbuf_north BUFx12_ASAP7_75t_SL 78516 211410 MX PLACED
             on net clknet_3_7_0_clk_regs

Every other tree buffer, every tree net and every clock step figure printed before it agree (the ``clk``
mean of 335.8 ps, the SRAM clock pins' leaf nets, the seven gated and SRAM branches). The clock step's
log then parts at the north branch: its latest register at 327.3 ps in one clone and 326.6 ps in the
other. The timing repair after the tree follows from there: 4,855 hold buffers against 4,840, and 4,737
instances and 7,954 nets differ, nearly all of them hold buffers (4,706 ``BUFx2``) and their nets.

The cause is in ``flow/tower_rwc/clock.tcl``. The north port registers' clock pins were collected as
OpenDB object handles and passed through ``lsort -unique``, which sorts the handles' text, that is their
memory addresses. ``own_branch`` then takes the first sink's leaf net as the place to branch from, so the
branch point followed the addresses of one session, which change from run to run. The candidates ruled
out by the same comparison:

- ``all_registers`` in ``nearest_register_net``: the six SRAM clock pins were hung on the same leaf nets in
  both clones (``clknet_leaf_53``, ``61``, ``65``, ``76``, ``56`` and ``74``). Equal distances are now
  broken by net name, so the choice no longer rests on the order of the timer's register set either.
- Tcl dicts in ``clock.tcl`` (SRAM sources, port registers): filled in database order, which is the same
  in both (the ``inst_order`` and ``net_order`` lines of the two placed databases agree).
- File lists in directory order: the make file sorts ``VERILOG_FILES``; synthesis agreed byte for byte.
- The clone's path and timestamps: the placed databases of two clones in different folders agree byte
  for byte.
- Thread scheduling in ``clock_tree_synthesis``: every buffer that the builder made agrees in both clones.

The fix sorts the north sinks by instance and pin name (``compare_iterms``) and breaks ties in
``nearest_register_net`` by net name. Two runs of the clock step on one placed database at the fixed
``clock.tcl`` (four threads each) then gave ``4_1_cts.odb`` equal byte for byte.
