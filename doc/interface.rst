===================
TOWER-RWC interface
===================

TOWER-RWC has three data interfaces. The sample stream enters at the west edge and leaves at the east edge,
the results leave north on a valid/ready stream, and the configuration is written over AXI4-Lite at the south
edge, where the clocks, resets and scan ports also enter. Every input of these three interfaces is captured by
a port register next to its pin, and every output is driven straight from a port register. There are three
exceptions. ``north_ready`` drives the load enable of the north output register and the clear of the skid
register's valid flag directly, the AXI4-Lite valid and ready inputs reach the holding and response
registers through their handshake logic, and the AXI4-Lite valid and ready outputs pass one AND gate that
forces them to 0 in a reset (section Resets at the ports).

The function behind the ports, the number formats and the schedule are given in the TOWER-RWC
specification. Figures here are for ``LAGS`` = 48, the default of the top module, unless a formula is
given.


Clocks and edges
================

``clk`` runs at 1.0 GHz. ``aclk`` runs at 500 MHz and is divided from ``clk`` in the SoC with rising edges
aligned, so every aclk edge is also a clk edge. In ``shift`` both run at 100 MHz with aligned edges.

We name edges as follows:

- Edge W of a sample is the clk edge that loads it into the west port registers.
- Edge E of an AXI access is the aclk edge at which it is performed (defined under AXI4-Lite).
- The clk edge after E is the clk edge 1 ns after E.

Port budgets count from the mean clock arrival at the port registers. The budget in the table is the part
of the period that the block may use. The constraints set the rest of the period as the maximum external
delay and 0 as the minimum on every clocked port.


Ports
=====

Ports appear in the module header in the order of this table. The pin counts are 25 west, 25 east, 44 north
and 120 south.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge, layer
     - Budget (ps)
   * - ``clk``
     - in
     - 1
     - (clock)
     - south, M5
     - period 1,000
   * - ``aclk``
     - in
     - 1
     - (clock)
     - south, M5
     - period 2,000
   * - ``rst_n``
     - in
     - 1
     - async
     - south, M5
     - 1,000 to the synchroniser
   * - ``aresetn``
     - in
     - 1
     - async
     - south, M5
     - 1,000 to the synchroniser
   * - ``west_valid``
     - in
     - 1
     - clk
     - west, M4 and M6
     - 350
   * - ``west_i``
     - in
     - 10
     - clk
     - west, M4 and M6
     - 350
   * - ``west_q``
     - in
     - 10
     - clk
     - west, M4 and M6
     - 350
   * - ``west_chip``
     - in
     - 2
     - clk
     - west, M4 and M6
     - 350
   * - ``west_seg``
     - in
     - 1
     - clk
     - west, M4 and M6
     - 350
   * - ``west_frame``
     - in
     - 1
     - clk
     - west, M4 and M6
     - 350
   * - ``east_valid``
     - out
     - 1
     - clk
     - east, as its west pin
     - 350
   * - ``east_i``
     - out
     - 10
     - clk
     - east, as its west pin
     - 350
   * - ``east_q``
     - out
     - 10
     - clk
     - east, as its west pin
     - 350
   * - ``east_chip``
     - out
     - 2
     - clk
     - east, as its west pin
     - 350
   * - ``east_seg``
     - out
     - 1
     - clk
     - east, as its west pin
     - 350
   * - ``east_frame``
     - out
     - 1
     - clk
     - east, as its west pin
     - 350
   * - ``north_valid``
     - out
     - 1
     - clk
     - north, M5
     - 450
   * - ``north_ready``
     - in
     - 1
     - clk
     - north, M5
     - 450
   * - ``north_i``
     - out
     - 16
     - clk
     - north, M5
     - 450
   * - ``north_q``
     - out
     - 16
     - clk
     - north, M5
     - 450
   * - ``north_index``
     - out
     - 10
     - clk
     - north, M5
     - 450
   * - ``axi_awvalid``
     - in
     - 1
     - aclk
     - south, M5
     - 1,100
   * - ``axi_awready``
     - out
     - 1
     - aclk
     - south, M5
     - 1,100
   * - ``axi_awaddr``
     - in
     - 8
     - aclk
     - south, M5
     - 1,100
   * - ``axi_wvalid``
     - in
     - 1
     - aclk
     - south, M5
     - 1,100
   * - ``axi_wready``
     - out
     - 1
     - aclk
     - south, M5
     - 1,100
   * - ``axi_wdata``
     - in
     - 32
     - aclk
     - south, M5
     - 1,100
   * - ``axi_wstrb``
     - in
     - 4
     - aclk
     - south, M5
     - 1,100
   * - ``axi_bvalid``
     - out
     - 1
     - aclk
     - south, M5
     - 1,100
   * - ``axi_bready``
     - in
     - 1
     - aclk
     - south, M5
     - 1,100
   * - ``axi_bresp``
     - out
     - 2
     - aclk
     - south, M5
     - 1,100
   * - ``axi_arvalid``
     - in
     - 1
     - aclk
     - south, M5
     - 1,100
   * - ``axi_arready``
     - out
     - 1
     - aclk
     - south, M5
     - 1,100
   * - ``axi_araddr``
     - in
     - 8
     - aclk
     - south, M5
     - 1,100
   * - ``axi_rvalid``
     - out
     - 1
     - aclk
     - south, M5
     - 1,100
   * - ``axi_rready``
     - in
     - 1
     - aclk
     - south, M5
     - 1,100
   * - ``axi_rdata``
     - out
     - 32
     - aclk
     - south, M5
     - 1,100
   * - ``axi_rresp``
     - out
     - 2
     - aclk
     - south, M5
     - 1,100
   * - ``scan_en``
     - in
     - 1
     - clk, aclk
     - south, M5
     - constant in each mode
   * - ``scan_mode``
     - in
     - 1
     - clk, aclk
     - south, M5
     - constant in each mode
   * - ``scan_in``
     - in
     - 8
     - clk, aclk
     - south, M5
     - period less 500
   * - ``scan_out``
     - out
     - 8
     - clk, aclk
     - south, M5
     - period less 500

The specification's external delays are 350 ps on west and east, 550 ps north and 900 ps on AXI4-Lite. On
west and east the block holds its own share to 350 ps, so the constraints use 650 ps there, which is
stricter. Each east pin sits at the same y and on the same layer as the west pin of the same signal, so
abutted instances meet pin to pin.

The scan ports carry 500 ps of external delay. ``scan_en`` and ``scan_mode`` are 0 in ``func`` and 1 in
``shift``, where both clocks run at 100 MHz. ``scan_in`` is unused and ``scan_out`` is 0 in the RTL, and
both are connected when the chains are stitched after placement. Chains 0 to 6 run on clk and chain 7 on
aclk. The AXI protection signals are not ported because nothing in the block would read them.


Sample stream
=============

The stream has no back-pressure. A sample is transferred at every clk edge at which ``west_valid`` is 1,
and the other west signals are ignored when it is 0. Invalid cycles may come anywhere, inside a segment or
between frames, for any length.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning with ``west_valid`` = 1
   * - ``west_i``, ``west_q``
     - sample, signed
   * - ``west_chip``
     - 2'b01 = +1, 2'b11 = -1, 2'b00 = 0, 2'b10 reserved and correlated as 0
   * - ``west_seg``
     - first valid sample of a segment
   * - ``west_frame``
     - first valid sample of a frame, sent with ``west_seg`` = 1

A frame is 32 segments of 256 valid samples, 8,192 valid samples in all. A frame that breaks this pattern is
discarded as described in the specification, section Frames. The block never stops the stream and never
changes it.

Pass-through. The east port registers load the west port registers at every clk edge. A value on a west pin
at edge W therefore appears on the east pin after edge W + 1 and stays there until edge W + 2, for all 25
signals, valid or not. In a clk reset, ``east_valid`` is 0 from the first clk edge of the reset, and the other
east pins keep following the west pins. Until that edge the east pins carry the sample captured before
the reset, with its valid, and the neighbour should take it.


Result stream
=============

``north_valid``, ``north_i``, ``north_q`` and ``north_index`` come from the north output register. A result
is transferred at a clk edge at which ``north_valid`` and ``north_ready`` are both 1. Once ``north_valid``
is 1, it and the data hold until the result is transferred. ``north_valid`` never depends on
``north_ready`` in the same cycle. ``north_ready`` may change at any edge and may stay low for any time.

``north_i`` and ``north_q`` are signed 16-bit results. ``north_index`` is ``h * BINS + bin``. It counts
transfers modulo ``RESULTS`` (512) from 0 after a clk reset, and every frame delivers exactly ``RESULTS``
results in index order, so the count and the index always agree. At most one result is transferred per
cycle, and results may arrive with gaps.

If ``north_ready`` is held low long enough, the queue fills, the pass stops, and later frames are discarded
by overrun. No result of a stored frame is lost, reordered or repeated.


AXI4-Lite
=========

The slave uses an 8-bit byte address and 32-bit data. Address bits [1:0] are ignored. The write address and
write data channels each have a one-entry holding register. ``axi_awready`` is 1 while the address holder
is empty, ``axi_wready`` while the data holder is empty, and ``axi_arready`` while the read address holder
is empty, all from registers. Address and data may come
in either order or together.

A write is performed at the aclk edge that raises ``axi_bvalid``. That happens at the first edge at which
both holders are full, ``axi_bvalid`` is 0 and the slave sees neither domain in reset, and the holders are
emptied at the same edge. A read is performed at the aclk edge that raises ``axi_rvalid``, at the first edge
at which the read address holder is full, ``axi_rvalid`` is 0 and the slave sees neither domain in reset.
Section Resets at the ports gives the edges at which the slave sees each reset. A read returns the
values as they are just before its edge, so it does not see a write performed at the same edge. The
registers of the clk domain (STATUS, DROPS and the commit state) are read directly across the synchronous
path. ``axi_bvalid`` with ``axi_bresp``, and ``axi_rvalid`` with ``axi_rdata`` and ``axi_rresp``, hold until
``axi_bready`` or ``axi_rready`` is 1. The read and write channels are independent, and one read and one
write can be performed at the same edge.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - write to a mapped address
     - OKAY (2'b00)
     - bytes with ``axi_wstrb`` set are written, bits that do not exist or are read-only are ignored
   * - write to an unmapped address
     - SLVERR (2'b10)
     - none
   * - read of a mapped address
     - OKAY (2'b00)
     - register value, bits that do not exist read 0
   * - read of an unmapped address
     - SLVERR (2'b10)
     - data 0


Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Access
     - Reset by
   * - 0x00
     - CONTROL
     - [0]
     - COMMIT
     - RW
     - either reset (0)
   * - 0x04
     - STATUS
     - [0]
     - FRAMING
     - RW1C
     - ``rst_n`` (0)
   * -
     -
     - [1]
     - OVERRUN
     - RW1C
     - ``rst_n`` (0)
   * -
     -
     - [2]
     - PASS_BUSY
     - RO
     - ``rst_n`` (0)
   * -
     -
     - [3]
     - IN_FRAME
     - RO
     - ``rst_n`` (0)
   * - 0x08
     - DROPS
     - [15:0]
     - OVERRUN_DROPS
     - RO
     - ``rst_n`` (0)
   * -
     -
     - [31:16]
     - FRAMING_DROPS
     - RO
     - ``rst_n`` (0)
   * - 0x0C
     - OFFSET
     - [8:0]
     - OFFSET
     - RW
     - ``aresetn`` (0)
   * - 0x10
     - INFO
     - [7:0]
     - LAGS
     - RO
     - constant
   * -
     -
     - [15:8]
     - BINS
     - RO
     - constant
   * - 0x40 + 4h
     - HYP[h], h = 0 to 15
     - [7:0]
     - RATE
     - RW
     - ``aresetn`` (0)
   * -
     -
     - [31:16]
     - STEP
     - RW
     - ``aresetn`` (0)

Addresses 0x14 to 0x3C and 0x80 to 0xFC are unmapped.

- COMMIT. A write with ``axi_wstrb[0]`` = 1 and ``axi_wdata[0]`` = 1 arms a commit. It has no effect while
  a commit is armed, and writing 0 has no effect. The bit reads 1 while a commit is armed, that is from the
  write until a stored frame takes the commit.
- FRAMING and OVERRUN. Each is set when a frame is discarded for that reason and stays set. Writing 1 with
  ``axi_wstrb[0]`` = 1 clears the bit and its DROPS counter, FRAMING_DROPS for FRAMING and OVERRUN_DROPS for
  OVERRUN. Writing 0 has no effect. The clear is applied at the clk edge after E.
- PASS_BUSY is 1 while a pass runs or is pending (``half_busy`` of either half). It falls when the pass
  issues its last read to the banks, not when its last result leaves the block, so results of that pass
  can still be waiting for the north port when it reads 0. It rises at edge W + 11 of the frame's last
  sample (W + 12 at ``LAGS`` = 64). IN_FRAME is 1 while a stored frame is being
  received.
- OVERRUN_DROPS and FRAMING_DROPS count the frames discarded for each reason and saturate at 0xFFFF.
- FRAMING, OVERRUN and the counters change at edge W + 2 of the sample that causes the change, and
  IN_FRAME at edge W + 1.
- OFFSET is the code offset in samples (0 to 511). RATE is the shift rate, signed, in 1/16 bin per segment.
  STEP is the phase step in 2\ :sup:`-16` turn per segment. Bits [15:8] of HYP[h] do not exist.
- INFO reads 0x0000_2030 at ``LAGS`` = 48.

Commit timing
-------------

A commit write performed at edge E is taken by the first stored frame whose strobe has edge W ≥ E, and that
frame's snapshot holds the registers as they are just before edge W + 1. Register writes performed at or
before W are therefore in the snapshot, and writes performed after W are not. The commit stays armed through
frames that are discarded by overrun. A frame that takes the commit and is then discarded by a framing
error consumes it. A strobe takes an armed commit at W + 1 only if neither reset has been seen before that
edge, that is W + 1 ≤ C and W + 1 ≤ Ca (section Resets at the ports). What each stored frame copies
without a commit is given in the specification, section Snapshots.

.. list-table::
   :header-rows: 1

   * - Commit write performed at E
     - Commit armed before E
     - Outcome
   * - E ≤ W, including E = W
     - no
     - the frame with strobe W takes the commit
   * - E > W
     - no
     - the frame with strobe W copies its snapshot without the commit, and the next stored frame takes it
   * - any edge, including E = W + 1 when the frame with strobe W takes the armed commit
     - yes
     - no effect, the write is not remembered


Resets at the ports
===================

The clk logic is in reset from the fall of ``rst_n`` until ``clk_rst_n`` rises at the second clk edge after
``rst_n`` is released, which we call edge R. The first sample captured after a clk reset is the one at the
third clk edge after the release, and it is sample 0 of the new count. ``aclk_rst_n`` falls with
``aresetn`` and rises at the second aclk edge after the release, edge Ra.

The block registers both synchronised resets at every clk edge. The AXI4-Lite slave, the commit and the
status clears act only on these registers, so that every register behind them takes one outcome at an
edge. We call the first clk edge after the fall of ``rst_n`` edge C and the first clk edge after the fall
of ``aresetn`` edge Ca. A fall closer to an edge than a register's setup time is seen at that edge or at
the next.

.. list-table::
   :header-rows: 1

   * - Port
     - During a clk reset
     - During an aclk reset
   * - west stream
     - samples are not captured
     - unaffected
   * - east stream
     - ``east_valid`` 0 from the first clk edge of the reset
     - unaffected
   * - north stream
     - ``north_valid`` 0 and ``north_index`` 0 from the first clk edge of the reset, ``north_ready`` ignored
     - unaffected
   * - AXI4-Lite
     - ready outputs 0 from the first aclk edge after the fall of ``rst_n``, no access performed after edge
       C, held requests kept, a raised ``axi_bvalid`` or ``axi_rvalid`` holds until taken
     - ready outputs, ``axi_bvalid`` and ``axi_rvalid`` 0 from the fall of ``aresetn``, holders emptied

In a clk reset, the ready outputs are registers, so a request presented for the first aclk edge after the
fall of ``rst_n`` is still accepted there. It is held and performed after the reset. An access is performed
at an aclk edge E only if E is not later than C, that is at E = C when ``rst_n`` falls in the last clk
period before E. Such an access keeps its effect. A read returns the values just before C, a commit that a
write carries stays armed through the reset and is taken by the first stored frame after it, and a STATUS
clear meets the reset, which leaves STATUS and the DROPS counters at 0. The ready outputs rise at the first
aclk edge after R. A request held through the reset is performed at R + 2 when R is an aclk edge and at
R + 3 otherwise.

In an aclk reset, the aclk registers reset at the aclk edges after Ca up to Ra. A request held at Ca can
still be performed there when Ca is an aclk edge. Its response is never shown, and a commit or clear that it
carries is dropped. The ready outputs rise at Ra + 2, and a request presented in the first cycle after
they rise is accepted and performed as usual.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write of one register performed at the same edge
     - the read returns the value before the write
   * - AXI read and write of different registers at the same edge
     - both are performed, the order is free
   * - write address and write data arriving in either order
     - the order is free, the write is performed once both are held
   * - STATUS read at the edge of a write-1-clear of STATUS
     - the read returns the bits before the clear, a read at the next aclk edge sees the clear
   * - commit write at the edge of a frame strobe (E = W)
     - the frame takes the commit with the registers as written up to and including E
   * - commit write at the edge after the strobe (E > W)
     - the next stored frame takes it, unless a commit was already armed (then no effect)
   * - OFFSET or HYP write at E = W while a commit is armed
     - the write is in the snapshot of the frame with strobe W
   * - strobe discarded by overrun while a commit is armed
     - nothing is copied and the commit stays armed
   * - frame that took the commit discarded by a framing error
     - the commit is consumed, the next stored frame without a commit copies the same set
   * - dump write and pass read on the banks in one cycle
     - the dump writes, the pass issues no read in that cycle and goes on in the next, results are unchanged
   * - queue write and drain read in one cycle
     - the write goes first and the read follows one cycle later, results are unchanged
   * - ``north_ready`` falls while a result is on the port
     - no transfer at an edge with ``north_ready`` 0, ``north_valid`` and the data hold
   * - clk reset while results wait on the north port with ``north_ready`` 0
     - the reset wins, ``north_valid`` is 0 from the first clk edge of the reset, the waiting results are
       lost, and the first result after the reset has index 0
   * - status clear and a new event at the same clk edge
     - the bit stays set and its counter becomes 1
   * - framing discard and overrun at one sample
     - both bits are set and both counters count
   * - new event with a counter at 0xFFFF
     - the counter stays at 0xFFFF and the bit is set
   * - ``frame_done`` while another pass runs
     - the new pass is pending and starts when the running one has issued its last read
   * - frame strobe while its half is still being read
     - the frame is discarded by overrun and the running pass is unaffected
   * - AXI requests during a reset of either domain
     - not accepted once the ready outputs are 0 (section Resets at the ports)
   * - request held when a clk reset starts
     - kept and performed after the reset ends
   * - request held when an aclk reset starts
     - dropped with the holders, no response is given
   * - commit write during a clk reset alone
     - performed at C or after the reset ends, and taken by the first stored frame after the reset
   * - commit armed at C of a clk reset, performed before C
     - dropped, COMMIT reads 0 afterwards
   * - commit armed at Ca of an aclk reset, or performed at Ca
     - dropped unless a frame with W + 1 ≤ Ca has taken it, COMMIT reads 0 afterwards
   * - STATUS clear performed at C, or at Ca of an aclk reset
     - dropped, after a clk reset STATUS and DROPS read 0
   * - frame strobe on the first sample captured after a clk reset
     - stored in half 0 with the default snapshot, or with the registers if a commit is armed by then
