======================
TOWER-RWC verification
======================

The block is verified at its ports by one self-checking testbench, ``tb/tower_rwc_tb.sv``, against vectors
that a Python reference model writes. The model is written from the TOWER-RWC specification and the
TOWER-RWC interface document, not from the RTL. Every run drives the real top level and checks every north
result, every AXI response and the east pass-through in every cycle.

The testbench takes its top module from the define ``RWC_TOP``, which is ``tower_rwc`` with its default
``LAGS`` unless set. The 48-bin grade's design file sets it to ``tower_rwc_l64``, which is ``tower_rwc`` at
``LAGS`` = 64 with no logic of its own, so both grades run the same testbench and the same runs, each on
vectors written for its ``LAGS``.


Reference model
===============

``model/rwc_model.py`` uses the Python standard library only and takes ``LAGS`` as a parameter (48 to 64 in
steps of 4). It runs over the per-cycle stimulus of one test and holds the state that decides what the
ports show:

- the two reset synchronisers, so that samples at the first two clk edges after a ``rst_n`` release are
  dropped and the sample at the third edge is sample 0,
- the register file with byte strobes, unmapped addresses and address bits [1:0] ignored,
- the commit toggles, both snapshots and ``last``, including the cases C-1 to C-4 of the design review,
- the frame control (IDLE, IN_FRAME, SKIP), framing and overrun discards, ``store_half`` and the counters,
- the code history over all valid samples since the clk reset, in frames or not.

The arithmetic is bit-exact. A stored value is sat16(floor((P + 2) / 4)). The pass uses shift(h, s) =
clamp(floor((RATE × s + 8) / 16), -8, 7), phase(h, s) = STEP × s mod 65,536, the 128-entry eighth-wave table
with C[0] limited to 2,047, the octant mapping of the specification, the three-multiplication rotation,
floor((y + 128) / 256) per product, 24-bit saturating accumulation and sat16(floor((acc + 128) / 256)) for
the result. Results of a stored frame are listed in index order h × BINS + bin, frames in the order in
which they completed. A clk reset keeps only the results already transferred.

The model does not simulate the pipeline. Where the outcome depends on when a pass ends, it estimates the
schedule: ``frame_done`` 12 cycles after the last sample, 128 × BINS issue cycles (4,096 at ``LAGS`` = 48),
(``LAGS`` + 15) / 16 stall cycles per dump of the next frame (three at 48), queue credit for 256 groups, and
14 cycles from the last read of a group to its queue write and 19 to its first result on north. The pass
ends, and PASS_BUSY falls, when it issues its last read, however many of its results are still waiting for
the north port. We require every such decision to be at least 300 cycles away from its estimate:

- the overrun check at every frame strobe against ``frame_done`` and the pass end of that half,
- PASS_BUSY in every STATUS read,
- the number of results transferred before a clk reset (``north_ready`` is held low for 300 cycles first).

Status bits that follow the stream (IN_FRAME, FRAMING, OVERRUN and the counters) get 16 cycles. A write whose
edge is not exact, because it waited out a reset, must be 16 cycles plus its uncertainty away from any frame
strobe. The generator stops with ``TimingHazard`` when a test breaks one of these rules, so the vectors hold
for any pipeline that keeps within the margins.

Queue credit is counted exactly, in groups. A group takes an entry when its first read issues, and the entry
comes back when the drain reads it. The drain reads an entry as soon as no more than six earlier results
wait, four in a word register, one in the skid register and one in the north output register, as the
specification states under Queue credit. The backpressure run, which ends a pass on the last credit,
depends on this depth.


Vectors
=======

``model/gen_cases.py`` builds the stimulus of every run, runs the model over it and writes
``tests/cases/<run>/``. With ``--lags 64 --out tests/cases/l64`` it writes the same runs at 64 lags into
``tests/cases/l64/<run>/`` and leaves the vectors at 48 as they are. The files are read by ``$readmemh``.
Each starts with a comment line that names the generator, and each ends with an all-ones word that the
testbench checks against the counts in ``config.hex``. The block and pair runs take about 750 KB at 48 lags
and 1 MB at 64.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``config.hex``
     - ``LAGS``, record and result counts, end and watchdog cycles, generator seeds, stream digest, figure flag
   * - ``stream.hex``
     - stream records: idle cycles, or valid samples with strobes from the frame index or forced, optional
       valid gaps, constant or generated I, Q and chip
   * - ``axi.hex``
     - AXI operations: issue aclk edge, address, data, strobes, channel skew, response-ready delay, expected
       response and read data with mask, exact-timing, reset-cut and queued flags
   * - ``ready.hex``
     - ``north_ready`` rules: low, high, random or toggling (high at odd clk edges) from a given cycle or
       after a given number of transfers
   * - ``reset.hex``
     - ``rst_n`` and ``aresetn`` levels from given cycles
   * - ``results.hex``
     - expected results in order, {index[9:0], I[15:0], Q[15:0]}

Samples are not stored. The testbench and the generator both step a 32-bit xorshift generator
(x ^= x << 13, x ^= x >> 17, x ^= x << 5) once per clk cycle and take I from bits [9:0], Q from [19:10], the
chip code from [21:20], the strobes of invalid cycles from [22] and [23], and the number of gap cycles after a
valid sample from [25:24] masked by the record. Invalid cycles carry generated data and strobes, which the
block must ignore and pass east. The testbench hashes every driven west word of the program (FNV-1a
multiplier, 32 bits) and fails when the hash differs from the generator's, so a difference in expansion shows
as a stimulus error and not as a result mismatch.

An AXI operation marked exact must be performed at the aclk edge the generator planned, one edge after both
channels are held (``a + |skew| + 1`` for a write issued at aclk edge a). The testbench measures that edge at the
rising ``axi_bvalid`` or ``axi_rvalid`` and fails when it differs. The commit timing tests rest on this.

The testbench runs one operation per channel at a time. The exception is a read marked queued, which starts
while earlier reads still wait for ``axi_rready``, so that its address waits in the slave's holder.


Testbench
=========

``clk`` has the period of ``+period_ns`` and ``aclk`` twice that. ``aclk`` toggles at every rising edge of
``clk``, so the rising edges are aligned and aclk edge a is clk edge 2a. Outputs are sampled and inputs
driven at the falling edge of ``clk``. ``scan_en``, ``scan_mode`` and ``scan_in`` stay 0. ``+test=<run>``
selects the vectors in ``tests/cases/<run>/``, and the grade's runs are given as ``+test=l64/<run>``. The
sign-off command names a run after the part of its name after the last '/', so a run has the same name at
both grades. The testbench does not override ``LAGS`` and prints the value from the vectors.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - north results
     - every transfer (``north_valid`` and ``north_ready`` at a rising edge) equals the next expected
       {index, I, Q}, none is missing at the end and none follows in 64 quiet cycles
   * - north protocol
     - valid and data hold until transferred, ``north_valid`` and ``north_index`` are 0 after every edge that
       the clk reset saw
   * - pass-through
     - from edge 3 on, all 25 east signals equal the west values driven one edge earlier at the register,
       that is two cycles at the pins, and ``east_valid`` is masked by a two-flop model of the clk reset
       synchroniser
   * - AXI responses
     - BRESP, RRESP and masked RDATA as expected, responses held until taken, no response without a request
   * - AXI timing
     - exact operations performed at the planned edge, an operation is never issued late
   * - AXI holders
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0 while their holder is full, from the
       handshake to the edge that performs the access
   * - AXI in reset
     - from the third aclk edge of a reset of either domain, the ready outputs are 0 and no response rises,
       and during ``aresetn`` ``axi_bvalid`` and ``axi_rvalid`` are 0
   * - AXI after reset
     - a request presented across a release is accepted by the fourth aclk edge after it
   * - stimulus
     - the hash of the driven stream equals the generator's
   * - watchdog
     - the run fails 4,000 cycles after the last estimated result

The run ends when all results and all operations are done, the planned end cycle has passed and 64 quiet
cycles follow. The last line is ``BENCH PASS`` or ``BENCH FAIL``, after at most 20 error lines. The workload
run prints ``FIGURE frame_cycles N``, the mean spacing between the first results (index 0) of consecutive
frames. The last frame's pass sees no dump stalls and would end early, so its last result would understate
the frame period by about 50 cycles.


Runs
====

Cycle counts are clk cycles of each run as the testbench prints them, at ``LAGS`` = 48 (``tower_rwc``)
and at 64 (``tower_rwc_l64``). Every run has the same stimulus program at both grades. Where the queue
depth changes what a run reaches, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 9 9

   * - Run
     - Stimulus
     - Covers
     - Cycles at 48
     - Cycles at 64
   * - workload
     - Four frames back to back at one sample per cycle with ``north_ready`` high, a new set committed for
       every frame, then a valid gap. STATUS is read while each pass runs and after it has ended. Prints
       ``frame_cycles`` (8,192 at both grades).
     - DR-1, DR-6, DR-12, throughput, power activity
     - 37,858
     - 39,907
   * - backpressure
     - Five frames back to back, with ``north_ready`` low after 504 transfers. The drain then holds exactly
       the entries that the third pass needs, so that pass ends on the last queue credit and STATUS shows
       PASS_BUSY at 0 with the queue full. The fourth pass stops on credit at its first group, and the fifth
       frame is stored in the half that the third pass left. Two frames and 65,543 single strobes are then
       discarded by overrun while a commit is armed. After the release every result of the stalled passes is
       checked, the commit goes to the next stored frame and OVERRUN_DROPS reads 0xFFFF before its clear.
       At 64 a pass fills 192 entries, so four frames are sent, the second pass ends on the last credit, the
       third stops on credit and the fourth frame takes the half that the second left. Five frames are
       stored (3,840 results) against six at 48 (3,072).
     - DR-4, overrun, queue full, pass end on the last credit, counter saturation
     - 128,551
     - 124,455
   * - gaps
     - One frame with random valid gaps of up to one or up to three cycles after each sample, except in
       one quarter of the frame, preceded by valid samples outside any frame, then 9,000 idle cycles.
       ``north_ready`` is random throughout.
     - DR-1, history outside frames, skid
     - 23,350
     - 23,350
   * - framing
     - Frame 1 takes a commit and is discarded by a stray ``west_seg`` while frame 0 dumps its last segment.
       Then two strobes in a row, a strobe without ``west_seg``, a missing segment strobe, a strobe one
       sample into a frame, a short frame and an extra segment strobe. The next full frame has no commit. A
       status clear meets a framing discard at one clk edge, and FRAMING_DROPS is saturated.
     - DR-2, C-1, status clear order, counter saturation
     - 94,799
     - 94,799
   * - extremes
     - Rates of -128 to 127 (shift -8 and +7, saturated and at the rounding points), steps that wrap, an
       offset 0 frame and an offset 511 frame, segments of constant -512 and 511, and segments of reserved
       chips.
     - shift and phase generation, offsets, reserved chip
     - 21,174
     - 23,223
   * - saturation
     - Full-scale frames (I and Q of -512 with chip -1, then chip +1) after 700 samples of the same chip.
       Slowly rotating steps saturate the partial sums, both signs of both lane accumulators and the
       positive 16-bit results.
     - number formats
     - 21,674
     - 23,723
   * - axi
     - Every register, defaults, byte strobes, bits that do not exist, read-only registers, unmapped and
       unaligned addresses, a read and a write of one register at one edge, channel skew both ways and slow
       response ready. An address held seven edges ahead of its data and the reverse, and two reads queued
       behind a response that ``axi_rready`` holds for nine edges, the second presented while the first
       waits in the holder. Commits at E = W, E = W + 2, E = W - 1 and E = W + 1 on short frames, and a
       commit at W + 1 while one is armed. Then commit, none, commit on full frames with register writes at
       the strobe edge and one edge after.
     - DR-6, C-3, commit timing, AXI holders
     - 35,921
     - 35,921
   * - reset_clk
     - The first frame runs on the defaults though the registers hold a set. ``rst_n`` alone in mid-frame and
       mid-pass with a commit armed, an access blocked in the reset and one in the first cycle after it,
       samples from the first edge after the release with the next frame strobe on the first captured sample,
       and a read of every register. A second ``rst_n`` alone with a commit written during the reset.
     - C-2, C-4, DR-5, reset release
     - 36,829
     - 36,829
   * - reset_aclk
     - ``aresetn`` alone in mid-frame and mid-pass with a commit armed and a write whose address is held
       while its data waits, accesses in the first cycle after it and a read of every register. The next
       frame has no commit and must keep the snapshot from before the reset.
     - DR-3, DR-5
     - 32,515
     - 32,515
   * - north_port
     - ``north_ready`` toggles every cycle from the start. In the first pass it is held low for 600 cycles and
       then toggles again, so the backlog drains with the skid register filling at every low edge and
       emptying at every high one. In the second pass it falls after 200 results, and about 1,000 cycles later
       ``rst_n`` alone is asserted with the north output and skid registers full. ``north_ready`` is high
       from the release on, and the next frame must deliver index 0 first.
     - F-1, F-2, toggling ``north_ready``
     - 35,467
     - 35,467
   * - north_stall
     - Six frames back to back with a new set committed for each, and ``north_ready`` held low for 13,000
       cycles from the start of the second frame's pass. STATUS and DROPS are read after the fifth frame's
       strobe and after the last pass, and then cleared.
     - DR-15, stall tolerance of each grade, overrun at 64
     - 55,687
     - 57,735
   * - offsets
     - 16 frames with a commit each and random ``north_ready``. The offsets take every coarse value with the
       fine part at 63 (63, 127 and so on to 511) and then at 0 (448 down to 0).
     - window shifter, every coarse offset
     - 135,867
     - 137,912

The twelve runs take 6.1 s of CPU time together at 48 and 8.4 s at 64 in the sign-off bench check. Every
run also checks the pass-through and every result index at the chosen ``LAGS`` (DR-12).

The north_stall run tests the stall tolerance of DR-15 with one stimulus at both grades. We number its
frames 0 to 5. ``north_ready`` falls at the start of frame 1's pass as the model estimates it, 12 cycles
after the frame's last sample. At 48 the queue holds the passes of frames 1 and 2, and the stall ends long
before a strobe needs either half, so no frame is lost. At 64 pass 1 fills 192 entries and pass 2 stops on
credit after 66 groups. The strobe of frame 4, which needs the half of frame 2, then comes 716 cycles before
pass 2 ends, and frame 4 is discarded by overrun. The results of every stored frame are checked in index
order.

.. list-table::
   :header-rows: 1

   * - north_stall
     - ``LAGS`` = 48
     - ``LAGS`` = 64
   * - frames stored
     - 6
     - 5 (frame 4 discarded by overrun)
   * - results
     - 3,072
     - 3,840
   * - STATUS after frame 4's strobe
     - 0xC (PASS_BUSY, IN_FRAME)
     - 0x6 (OVERRUN, PASS_BUSY)
   * - DROPS after the last pass
     - 0
     - 1
   * - DROPS and STATUS after the clear
     - 0 and 0
     - 0 and 0

The offsets run was added for the grade. At 64 a mutant of one tap in the first stage of the window
shifter survived the other runs, because that tap is reached only with an offset of 310 to 319 and a lag
of 54 or more. The run holds the fine part of the offset at both ends of its range for every coarse value
(offset bits 8 to 6), so that the shifter reads every tap of its first stage that a lag can reach. Offset
319 is one of them.

Each check was seen to fail once: a flipped result bit, a missing expected result, a changed stimulus hash, a
wrong read value, a wrong response code, a commit moved by one aclk edge, a ``rst_n`` release one edge early
and one edge late, a pass-through of three cycles in place of two, an address or read ready raised while its
holder was full, a group that stops on queue credit after its first read, a reset of ``north_valid``,
``north_index`` and the skid register placed behind the ``north_ready`` enable (north_port and reset_clk fail,
north_port with a stale result delivered), and ``north_index`` left out of the reset.


Coverage and mutants
====================

Each grade was run through ``signoff run --only lock,design,bench,coverage,mutants`` (runs test-48 and
test-l64) on the RTL, testbench and vectors described here. All five checks pass at both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tower_rwc`` (48)
     - ``tower_rwc_l64`` (64)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - lines
     - 100% (765 of 765)
     - 100% (765 of 765)
   * - branches
     - 99.2% (383 of 386)
     - 99.2% (383 of 386)
   * - mutants caught
     - 30 of 30
     - 29 of 30
   * - control mutants caught
     - 20 of 20
     - 17 of 20

The three branches that no run reaches are the same at both grades: the negative saturation of the 16-bit
I and Q results in ``rwc_lane.sv`` and the scan-mode path of the reset synchroniser.

The table is of the RTL before the reset entry mend. On the mended RTL (commit e25c2e7) the draw changes:
run test-e25c2e7 and the sign-off of run rc-ad6137a caught 30 of 30 and 19 of 20 control mutants of
``tower_rwc`` (control mutant 110 survives), and the grade's sign-off in runs rc-e25c2e7 and rc-ad6137a
caught 28 of 30 and 17 of 20 (survivors 13, 28, 90, 96 and 105 in rc-ad6137a). Lines and branches are
unchanged at both grades.

Four mutants survived at 64 in run l64-first-pass, one of the 30 and three of the 20 control mutants, and five
in run rc-ad6137a, with mutant 28 of the 30. Each is kept as a weakness
of the runs. The reasons below were found by reasoning and are not proved.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no run fails
   * - 13
     - test enable of lane 3's clock gate inverted
     - In functional mode the gate is then always open, which costs power and changes no value.
   * - 90
     - reset term of the lane gate's enable stuck at 0
     - No register behind the gate uses the reset, so nothing depends on the gate opening for it.
   * - 105
     - bit 8 of the queue credit stuck at 0 in the decrement
     - A reservation into an empty queue gives 511 in place of 255. The count is wrong only from the first
       group of a pass to the second group's reservation, which always comes before the first group
       drains, and that decrement corrects it.
   * - 28
     - ``write_go`` ignores a raised ``axi_bvalid`` (rc-ad6137a)
     - The bench never presents a new write while a response waits, so a write is never performed
       behind an unaccepted response (listed under what the runs leave out).
   * - 96
     - ``read_end`` also loads during dump stalls
     - A pass releases its half one cycle early. Only a frame strobe placed at that exact cycle would show
       it, and the vectors keep every such decision 300 cycles from the model's estimate.


Abutted pair
============

``tb/tower_rwc_pair_tb.sv`` drives ``tower_rwc_pair``, two instances abutted west to east, with the same
conventions as the block's testbench. It takes its top module from ``RWC_TOP`` as well, and the grade's
design file sets ``tower_rwc_l64_pair``. Each instance has its own folder of ordinary vectors,
``tests/cases/RUN/rwc0/`` and ``tests/cases/RUN/rwc1/``, under ``tests/cases/l64/`` for the grade. The west
pins take the stream of ``rwc0``, and the east pins must show exactly that stream four clk edges later,
valid gaps included, two edges per instance. The stream that ``rwc1`` expects is generated two cycles later
than that of ``rwc0`` and is checked against it. Each instance is configured over its own AXI4-Lite slice
with its own settings and gets its own ``north_ready`` rules, and each north stream is checked against its
own expected results. The bench refuses vectors in which both instances expect the same results, because a
swap of the two would then go unseen.

.. list-table::
   :header-rows: 1

   * - Run
     - Does
     - Cycles at 48
     - Cycles at 64
   * - ``pair_stream``
     - three frames, range offsets 37, 37 and 490 west against 300, 5 and 5 east, one commit placed
       between the two instances' strobes of frame 1, so the west instance applies it a frame later
     - 29,975
     - 32,025
   * - ``pair_backpressure``
     - five frames, each instance holding its results from the first frame on, the west one until 2,000
       cycles after the fifth strobe and the east one until after the fifth frame, so that both discard
       the fifth frame by overrun (at 64 the fourth and fifth) and drain at different edges; each then
       clears OVERRUN by a STATUS write and reads STATUS
     - 55,728
     - 59,824
   * - ``pair_framing``
     - the block's framing sequence on the pair stream (stray, doubled and missing strobes, a short
       frame, valid gaps, a status clear that meets a discard), different settings on each instance
     - 34,955
     - 39,051
   * - ``pair_offsets``
     - 17 frames with a commit each, so that each instance takes every coarse offset 0 to 7 twice, with
       middle offsets (bits 5 to 3) four apart, so all eight, the east instance in reverse order, and a
       last frame at offsets 256 and 0, whose lag 0 reads the first entry of a coarse select
     - 144,056
     - 146,105
   * - ``pair_queue``
     - every HYP register read at its reset value, then four frames with ``north_ready`` held low for
       17,000 and 23,000 cycles, so that both queues fill, a pass stops on credit and the queue wraps
       while deep (at 64 the same stimulus discards one frame by overrun in each instance, which stores
       three)
     - 44,989
     - 49,085
   * - ``pair_reset``
     - four frames; a clk reset alone cuts the second, with a commit armed and ``north_ready`` low from
       the 20th transfer west and the 40th east, and the third frame runs on the register defaults; a
       second clk reset alone performs a commit at its first edge C, which the fourth frame takes; no
       sample within four cycles of a reset; COMMIT, STATUS and OFFSET read after each
     - 38,053
     - 42,149

The six runs pass at both grades in sign-off's bench check, in 5.5 s of simulation together at 48 and
8.1 s at 64, and at 48 on both netlists too (runs pair-signoff-074b1e1 and pair-test-074b1e1 below). On the RTL before the array recoding of runs/09_rtl_registers.rst, a copy of the pair top with a cross-wired stream field, with the instances in
reverse order, with the two north vectors swapped, with the two ``north_ready`` bits swapped and with the
two ``axi_rdata`` slices swapped each failed at least one run. The reversed order is caught only by the
commit between the two strobes in ``pair_stream``. Icarus builds the bench but had not finished
``pair_stream`` after 11 minutes, so no Icarus result is claimed.

The pair's draws of sign-off run rc-ad6137a caught 27 of 30 and 18 of 20 control mutants, and 26 of 30
and 19 of 20 at 64. Each survivor that a run could show got a longer or a new run: 21 (a term of the code line's first pick stuck at 1 in ``u_rwc1``, which forces lag 0
negative at a fine offset of 0) is caught by the last frame of ``pair_offsets``, 108 (``w_strb[0]``
stuck at 0 in the OVERRUN clear of ``u_rwc0``) by the west overrun and clear in ``pair_backpressure``,
106 (``clk_reset_prev`` stuck at 0 in the acknowledge of ``u_rwc0``, which drops a commit performed at
C) by the second reset of ``pair_reset``, and at 64, 2 (a reset value bit of a HYP rate in ``u_rwc1``)
by the reads in ``pair_queue``, 29 (middle select 3 stuck at 0 in ``u_rwc0``) by the middle offsets of
``pair_offsets``, and 3 (``req_before`` stuck at 1 in ``u_rwc1``, which arms a commit at a clk reset) by
``pair_reset``. Each was seen to fail its
run on the mutated bench of that draw, and the unchanged design passes every run.

With the six runs of commit 074b1e1, ``signoff run signoff/tower_rwc_pair.toml`` on the pair layout of
run rc-ad6137a (run pair-signoff-074b1e1: SIGNOFF OPEN, 25 checks pass, open only on its two 'tool:'
rows, gate-level runs 12 of 12) and ``signoff run signoff/tower_rwc_l64_pair.toml --only
lock,design,bench,coverage,mutants`` (run pair-test-074b1e1) give 98.6% of lines and 94.3% of branches at
both grades, and:

.. list-table::
   :header-rows: 1

   * - Pair
     - Caught
     - Survivors and why no run fails
   * - ``tower_rwc_pair``
     - 28 of 30, 20 of 20 control
     - 15, a lane's clock gate enable stuck at 1 (power only); 17, the scan-mode bypass of an aclk
       reset synchroniser stuck off (scan mode only).
   * - ``tower_rwc_l64_pair``
     - 29 of 30, 19 of 20 control
     - 17, the first flop of ``u_rwc1``'s clk reset synchroniser never reset, which ends a clk reset
       one edge early: the pair's vectors keep every sample four cycles from a clk reset, since the
       west instance's east port registers reset with it; 90, ``~any_reset`` stuck at 1 in
       ``u_rwc1``'s OVERRUN clear, which reads the toggle that an aclk reset returns to 0 as a clear:
       no pair run has an aclk reset alone while OVERRUN is set after an odd number of clears.


Reset entry
===========

The vector bench steps resets at clk edges, so the start of a reset between edges has a directed
testbench of its own, ``tests/reset/reset_entry_tb.sv``, run with ``make reset-entry`` (Icarus, about 1 s,
also in CI). Each test moves one reset to a given picosecond and checks the outcome that the interface,
section Resets at the ports, and the specification, sections Snapshots and Status, state. The snapshot
is read from ``u_config.snap_offset`` and the top's ``snap_rate`` and ``snap_step``, because no port shows
it.

.. list-table::
   :header-rows: 1

   * - Test
     - Input
     - Checked
   * - ``commit_at_clk_reset``
     - OFFSET and HYP[5] written, a commit held in both holders from aclk edge E - 2, ``rst_n`` falling
       250 ps after clk edge E - 1 (C = E)
     - OKAY at E, ready outputs 0 from E to R and rising at the first aclk edge after R, COMMIT 1 after
       the reset, the first frame's snapshot holding the written set, COMMIT 0 after its strobe
   * - ``valid_at_aclk_reset``
     - a write and a read response waiting, ``aresetn`` falling 250 ps after aclk edge A
     - valids and readies 0 from 1 ps after the fall, through the reset, readies rising at Ra + 2, no
       response afterwards, OFFSET 0
   * - ``aclk_reset_at_strobe``
     - a commit armed, ``aresetn`` falling 300 ps after a strobe's edge W; a FRAMING discard, then a STATUS
       clear performed at W with ``aresetn`` falling 300 ps later
     - the frame takes the commit at W + 1 and keeps it through the reset, COMMIT and OFFSET 0 after it;
       FRAMING and FRAMING_DROPS 0 after the clear

On the block before the mend (``rtl/rwc_axi_regs.sv``, ``rtl/rwc_config.sv`` and ``rtl/tower_rwc.sv`` of
06c85ea, given with ``RTL_DIR``) all three tests fail: COMMIT reads 0 after the clk reset and the frame
runs on offset 0, both valids and the readies stay 1 until A + 2, and the frame at the aclk reset copies
the previous snapshot while the clear is dropped. On the mended block all three pass.


Rerunning
=========

The vectors are regenerated with ``python3 model/gen_cases.py`` (``--lags N`` for another ``LAGS``, about
10 s), those of the grade with ``python3 model/gen_cases.py --lags 64 --out tests/cases/l64``, and the
result is committed together with the generator. The testbench is built and run from the project root as
follows. The build also needs a Verilog model of the kit clock gate ``ICGx1_ASAP7_75t_R`` (a latch on the
low phase of CLK holding ENA or SE, ANDed with CLK), shown here as ``icg_model.sv``:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module tower_rwc_tb -Mdir build/tb/obj \
       tb/tower_rwc_tb.sv rtl/*.sv sim/fakeram_256x128.sv sim/fakeram_256x64.sv icg_model.sv
   build/tb/obj/Vtower_rwc_tb +test=workload +period_ns=1

The grade is built the same way with ``-DRWC_TOP=tower_rwc_l64`` and ``rtl/l64/tower_rwc_l64.sv`` added to
the files, and run with ``+test=l64/workload``.


Not covered
===========

- Pipeline latencies are checked only within the margins above. The exact edges of IN_FRAME (W + 1), of
  the status events (W + 2), of ``frame_done`` and of the release of a half at the end of a pass are not
  checked, except that a status clear at E = W + 1 must meet the event of the sample at W. Mutant 96 at 64
  survives for this reason.
- The reset entry tests put the strobe of ``aclk_reset_at_strobe`` on an aclk edge. A strobe between aclk
  edges, a status clear performed at C, and a reset that falls within a register's setup time of an edge
  are not exercised.
- Control mutant 110 of ``tower_rwc`` survives on the mended RTL (run test-e25c2e7): ``rst_n`` stuck at 0
  in lane 1's gate enable ``lane_busy || !rst_n``, which holds the gate open. As for mutant 13 at 64, the
  registers behind the gate then also load while ``lane_busy`` is 0, and by reasoning (not proved) no
  result uses those values, since the accumulator and result registers load only on ``acc_valid`` and
  ``group_done``, which come while ``lane_busy`` is 1. It costs power and changes no value.
- A framing discard and an overrun raised by one sample are not exercised. No sequence was found that
  reaches it, because the frame in progress holds the half that a new strobe would need.
- ``LAGS`` of 52, 56 and 60 runs in the model only, because the testbench does not override ``LAGS`` and
  only 48 and 64 have a top module. The generator builds every run at those values without a timing
  hazard, but those vectors are not simulated.
- Scan shift (``scan_en`` and ``scan_mode`` at 1) and unknown values are left to the scan shift and
  four-state reset simulations.
- AXI traffic is directed. No long random sequence of overlapping accesses is run. Writes are never
  queued, so a write held in the holders behind a raised ``axi_bvalid`` is not exercised.


Own checks
==========

Three scripts cover targets that the sign-off command does not measure. Each is run from the project root,
prints one PASS or FAIL line and exits with 1 on a fail. A missing tool, file or LEF folder, a netlist line
that is not a declaration, an assign or an instance of a kit cell, and a simulation without a verdict are
fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Proves
   * - four-state reset
     - ``tools/reset_xcheck.sh``
     - no control output of the block is unknown after both resets, and the first AXI read returns known
       data
   * - SLVT share
     - ``tools/slvt_share.py NETLIST``
     - SLVT cells are at most 35% of the standard cells
   * - pass-through
     - ``tools/pass_through.py NETLIST``
     - every one of the 25 west inputs reaches its east output through exactly two registers, true and
       with no logic but buffers and inverters

The four-state reset simulation runs the RTL in Icarus with the SRAM models of ``sim/`` and a model of
``ICGx1_ASAP7_75t_R`` (a low-phase latch and an AND, ``tests/reset/icg_model.sv``). Every input is driven
to a known value. Both resets are held for eight clk cycles with both clocks running and released
together, and from the release on, for 415 clk cycles, ``east_valid``, ``north_valid``, ``north_index``, the
four AXI ready and valid outputs, ``axi_bresp`` and ``axi_rresp`` must be 0 or 1 at every falling clk edge.
INFO is read once and must return ``LAGS`` and ``BINS`` with OKAY. The ready inputs stay low, except
``axi_rready`` during that read, because a handshake would clear a valid register that lacks its reset.
Icarus takes an unknown ``if`` condition as false, so the simulation finds registers that keep an unknown
value, not every unknown that a gate-level simulation would show. With ``DESIGN=tower_rwc_l64`` the same
testbench runs the grade's top module (``RWC_TOP``), and INFO must then read 0x3040.

The SLVT share counts standard cells by their suffix (``_R``, ``_L``, ``_SL``, ``_SRAM``). The cell names
and pins come from the kit's LEF files in ``$FLOW_HOME/platforms/asap7/lef``. The six macros and the tap and
filler cells are listed but not counted.

The pass-through check traces each east output back to its west input through flops (rising-edge
``DFF*`` and ``SDF*``, by their D pin), buffers (``BUF*``, ``HB*``) and inverters (``INV*``, ``CKINV*``),
and counts the flops. Each flop on the path must be clocked from ``clk`` through buffers and inverters
alone, and the inversions, each ``QN`` output included, must be even. ``east_valid`` is held at 0 during
the clk reset, so its path may pass AND and OR type gates whose other inputs depend on ``rst_n`` and
``scan_mode`` only.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - four-state reset
     - RTL of commit 22a108b, with the one-entry skid register, ``LAGS`` = 48
     - fail, Icarus does not elaborate ``rwc_result_queue.sv``, which used ``skid_valid`` before its
       declaration (Verilator and the synthesis front end accept it)
   * - four-state reset
     - the RTL with that declaration moved ahead of its first use, ``LAGS`` = 48
     - pass, no unknown in 415 cycles, ``north_index`` included, INFO reads 0x00002030 with OKAY
   * - SLVT share
     - ``make synth`` at commit 85c1acd
     - pass, 13,464 of 74,952 cells (18.0%), RVT 66.0%, LVT 16.0%, no SRAM cells
   * - SLVT share
     - netlist written from the detailed placement of ``place-lags48``
     - pass, 8,115 of 69,050 cells (11.8%), 3,592 tap cells not counted
   * - pass-through
     - ``make synth`` at commit 85c1acd
     - pass, 25 of 25 signals through two registers, four inversions each, two reset gates on ``east_valid``
   * - pass-through
     - netlist written from the detailed placement of ``place-lags48``
     - pass, as above, through the swapped scan flops

Each check was seen to fail on the bad input in its folder under ``tests/cases/``, and ``run.sh`` there
repeats it. The reset case removes the reset of ``north_index`` in a copy of ``rwc_result_queue.sv`` under
``build/``, and ``north_index`` is then unknown in the first two cycles after the release. The SLVT case is a
ten-cell netlist with 40% SLVT, and a second one holds a cell that is not in the kit. The pass-through case
is a small netlist in which ``west_q[5]`` passes a third register.

Icarus builds the RTL as it is, but warns that an ``always_comb`` reading a constant part select becomes
sensitive to the whole vector (``rwc_lane.sv`` and ``rwc_pass_seq.sv``). That changes no value, so the script
accepts this one message and fails on any other output of the compiler.
