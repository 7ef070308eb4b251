=======================
TOWER-RWC design review
=======================

The plan was reviewed before any design work, by reading only the requirements and the plan, working
concrete cases through it step by step and recomputing its budgets. Only faults that could be shown with a
failing case were kept. Cases C-1 to C-4 came from a later reading of the plan, and their fixes are part of
the specification. The 19-bit accumulator range, the bank interleave, the lag range of 0 to 62, the
6,144-read pass with its four-cycle stall per dump, the store and queue sizes, the pin counts (25, 25, 44
and 120) and the channel widths were recomputed and found correct.

The north port change after the first full pass was reviewed in the same way before its RTL was written. It
puts a one-entry skid register in front of the north output register, so that ``north_ready`` loads only the
north output register and clears the skid register, and it gives each result its index when the result
leaves its word register. These cases were worked through the change and passed:

- back-pressure up to an overrun discard and the recovery after it, with no result lost, repeated or
  reordered and the queue credit kept,
- ``north_ready`` toggling every cycle, falling at the edges that push a result and rising with the skid
  register full, with no bubble,
- an aclk reset alone, which does not touch the north port, and a clk reset alone, after which
  ``north_valid`` is 0 in the first cycle, the skid register is empty and the next result gets index 0,
- the index given at each push against the transfer count, which agree because the k-th push is the k-th
  transfer.

F-1 and F-2 are the faults that this review found.

The 48-bin grade, ``tower_rwc_l64`` at 64 lags, was reviewed once, by reading its part of the plan
against the requirements and the records of release 1.1, for faults where 64 lags break what works at 48. DR-13 to DR-16 are its findings. These figures were recomputed and found correct: 48 bins,
12 groups, 768 results and 6,144 reads a pass, four dump words a segment and at most 25 dumps in a pass
(100 stall cycles), the last read of a pass at W0 + 14,448 at the latest against the strobe at
W0 + 16,384 that needs its half, L0 + 3 at most 62, index 767 within ``north_index``, and the die estimate
of about 129.6 × 259.2 µm at 56.2%. The same reading corrected two smaller points of the plan: the code
history is 511 + ``LAGS`` chips (575 at 64), and the deadline of a pass is the strobe of the frame after
next, not that frame's first write.

The bench runs named below are workload, backpressure, gaps, framing, extremes, saturation, axi, reset_clk,
reset_aclk, north_port, north_stall and offsets. For ``tower_rwc_l64`` each runs at 64 lags on vectors that
the model writes at 64.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Ten frames arrive back to back and the stream then goes idle. A segment closed only on the next
       segment's first sample, so segment 31 of the last frame is never dumped and its results never leave.
     - high
     - The lag array counts valid samples and closes a segment on its 256th. The strobes are only compared
       with the count.
     - workload (ends with a valid gap and checks the last frame), gaps
   * - DR-2
     - A stray ``west_seg`` arrives while the last segment of the previous frame is still being dumped. The
       dump register reloads before the upper lags are written, and the previous frame is processed with a
       corrupt segment and no error.
     - high
     - The dump register loads only from a complete segment of a stored frame. A misplaced strobe raises a
       framing error and discards only the frame in progress.
     - framing
   * - DR-3
     - A rate is written and ``aresetn`` is then pulsed alone. The register file's clock gate opens only for
       a write, so the gated registers keep the old value, or stay unknown after power-up.
     - high
     - Every clock gate is open while its domain's reset is asserted.
     - reset_aclk (reads every register in the first cycle after the reset), four-state reset simulation
   * - DR-4
     - With ``north_ready`` low, the pass of one half stalls on a full queue and the next frame for that half
       is discarded. Its strobe still copies new settings into the snapshot that the stalled pass is using.
     - high
     - The discard is decided before the copy. A discarded frame copies nothing and leaves the commit armed.
     - backpressure (``north_ready`` low past overrun with a commit armed)
   * - DR-5
     - After one commit both toggles are 1. A reset of aclk alone clears the request toggle, the clk side
       sees a difference, and the next strobe takes the default registers as a commit.
     - medium
     - While either synchronised reset is asserted, the acknowledge toggle follows the request toggle. A
       commit armed when a reset starts is dropped.
     - reset_clk, reset_aclk
   * - DR-6
     - A set is committed and software starts writing the next set before a strobe has taken the first. The
       strobe then copies a mix of the two.
     - medium
     - COMMIT reads 1 until a strobe has taken the set, and writes made while it reads 1 go into that set.
       Software writes the next set only once COMMIT reads 0.
     - axi (commit at the strobe edge and just before it, new set every frame)
   * - DR-7
     - With 350 ps of external delay on both west and east, each side may use 650 ps. Two instances at 450
       and 480 ps make a 930 ps boundary path that fails at SS.
     - medium
     - Each side's share is held to 350 ps with 650 ps of maximum external delay on west and east, which is
       stricter than the specification.
     - block port timing at SS, pair flat timing at SS
   * - DR-8
     - The abutted east-to-west path is about 30 ps at FF, less than the unshared insertion under OCV plus
       uncertainty and hold time. A block constrained with 350 ps of minimum input delay adds no hold delay,
       and the pair has no rows in which to fix it.
     - medium
     - The minimum external delay on west and east is 0, so each block repairs hold for the fastest
       neighbour. The dedicated port-register branch keeps the west registers no later than the east ones.
     - pair flat timing at FF, clock report on the routed block
   * - DR-9
     - The north port registers are about 220 µm from the clock pin. A late arrival, with the output inverter
       of SDFHx1, comes out of the 450 ps north budget.
     - medium
     - The north port registers are clocked no later than the mean arrival.
     - block port timing at SS after the clock tree
   * - DR-10
     - The west and east port registers are 110 µm apart with the clock pin between them. A tree that splits
       near the root leaves about 250 ps unshared, which costs about 25 ps of the 30 ps target under OCV
       before any mismatch.
     - medium
     - Both groups hang on one dedicated branch that splits late into two mirrored arms. The 30 ps target is
       measured as nominal arrival on the routed database, and OCV is applied in the timing checks.
     - clock report on the routed block, pair flat timing at SS and FF
   * - DR-11
     - The south band held the lag array, code line, dump and register file, about 3,800 µm² of cells in
       6,160 µm² (62%) before scan and buffers, while the north band was at 35%.
     - medium
     - The bank band moves 20 µm north, which makes the south band 76 µm and the north band 60 µm, at about
       45% and 49%.
     - placed density and congestion maps in runs/
   * - DR-12
     - With ``LAGS`` = 56 there are 40 bins and 640 results. An index formula fixed at h × 48 + bin
       disagrees with the output count from the second hypothesis on.
     - low
     - ``north_index`` is h × BINS + bin, and every pass figure is stated in terms of BINS.
     - workload (checks every index at the chosen ``LAGS``)
   * - C-1
     - A frame takes a new set at its strobe and is then discarded for a missing segment strobe. The plan
       does not say whether that set is still pending, lost, or used by the next frame.
     - medium
     - The commit stays consumed. The next stored frame without a new commit copies snapshot[last], which is
       the set that the discarded frame took.
     - framing
   * - C-2
     - COMMIT is written while ``rst_n`` alone is asserted. The aclk side accepts it and answers OKAY, but the
       clk side follows the toggle during the reset, so the commit is lost without notice.
     - medium
     - Each reset reaches the AXI4-Lite slave and the commit logic through one clk register. No access is
       performed after edge C, an access performed at C keeps its effect, and a request held through the
       reset is performed after it.
     - reset_clk; ``commit_at_clk_reset`` of ``make reset-entry``
   * - C-3
     - Frame 1 commits one set, frame 2 has no commit and reuses frame 1's snapshot, and frame 3 commits a
       new set into that same snapshot while frame 2's pass is still pending. Frame 2 is then processed with
       frame 3's set.
     - high
     - Every stored frame copies into the snapshot of its own half, from the registers on a commit and from
       snapshot[last] otherwise.
     - axi
   * - C-4
     - The first frame after power-up or after a clk reset alone arrives before any commit. It reuses a
       snapshot that is unknown after power-up and stale after the reset.
     - medium
     - A clk reset loads both snapshots with the register defaults and ``last`` with 0, so such a frame uses
       offset 0, rates 0 and steps 0. The reset drops an armed commit, so software commits again after it.
     - reset_clk
   * - F-1
     - A clk reset alone arrives while ``north_ready`` is low and both the north output register and the skid
       register hold a result. The change did not say that the reset overrides the load enable. With the
       reset behind the enable, ``north_valid`` stays 1 through the reset, and the stale results 37 and 38
       leave before results 0 and 1 of the next frame.
     - medium
     - ``north_valid``, the valid flag of the skid register and ``north_index`` are reset ahead of the enable,
       so the clk reset clears them whatever ``north_ready`` is.
     - north_port (``rst_n`` alone with both registers full and ``north_ready`` low, then high from the
       release), reset_clk
   * - F-2
     - Under the rule that datapath registers qualified by a valid have no reset, ``north_index`` would be
       unknown after power-up, where it had been 0, and would keep a stale index through a clk reset.
     - low
     - ``north_index`` is reset to 0.
     - four-state reset simulation, north_port and reset_clk (``north_index`` 0 at every edge in reset)
   * - DR-13
     - A fault that shows only at 64 lags is mended in the lag array behind a ``LAGS`` > 48 branch. The
       48-lag netlist stays the same, but the RTL, bench, coverage, mutants and equivalence of ``tower_rwc``
       no longer read what release 1.1 signed off, and the pair's levels check rests on the block's pass on
       that same RTL.
     - high
     - A change to a shared unit is a change of ``tower_rwc``. The block is signed off again with
       ``--release``, its stage databases are compared with those of release 1.1, and it is released on
       its own.
     - on every change under rtl/, the ``--release`` sign-off of ``tower_rwc``, the pair's sign-off, and
       ``make stage-digests`` against the 25 lines of release 1.1
   * - DR-14
     - The grade's first passing bench starts its mutants, and a survivor or a miss of the early check
       needs a ``tower_rwc_l64`` row in signoff/pending. With the locked list open to 'tool:' rows only, CI
       fails and nothing of the grade lands, unless a real miss is listed as a fault of the tool.
     - high
     - The locked pending list holds ``tower_rwc_l64:*`` and ``tower_rwc_l64_pair:*`` rows until the grade
       is released. The rows of the released levels stay locked.
     - ``signoff lock`` in CI, which passes with a ``tower_rwc_l64`` row and fails with a new ``tower_rwc``
       row that is not a 'tool:' row
   * - DR-15
     - ``north_ready`` is held low for 13,000 cycles from the start of pass N. At 64 lags pass N fills 192
       queue entries and pass N + 1 stops after 66, ends after the strobe of frame N + 3, and that frame is
       discarded by overrun. At 48 lags both passes fit and no frame is lost. The queue holds two frames at
       48 lags but one and a third at 64.
     - medium
     - The two grades no longer count as one for the SoC. The integration notes give each grade's result
       rate and the longest stall that loses no frame, as derived in the specification, section North
       stall.
     - north_stall at both grades (``north_ready`` low for 13,000 cycles from the start of a pass), which
       expects no drop at 48 and exactly one overrun at 64, with every result of the stored frames exact
       and in index order
   * - DR-16
     - CI took 17 to 21 minutes for one grade and ``make signoff`` about five hours. The grade's synthesis,
       early check, bench and mutants double CI, and detailed routing peaks near 25 GB of the machine's
       47 GB, so the two grades routed one after the other take nine to ten hours, longer than the machine
       runs between stops.
     - medium
     - CI checks the two grades side by side. ``make signoff`` runs one detailed routing at a time, with the
       other steps alongside, and either grade can be rebuilt and signed off on its own within about six
       hours.
     - the wall time of CI on a clean clone, and that of each ``make signoff`` invocation that a release
       rests on, in the run records
