=======================
TOWER-RWC specification
=======================

TOWER-RWC is the segmented range-walk correlator of one receive channel of a PMCW radar. A valid-qualified
sample stream enters at the west edge and leaves unchanged at the east edge two cycles later. On its way
through, each 256-sample segment is correlated against the transmit code at ``LAGS`` lags. The partial sums
of two frames are kept in four SRAM banks, and each stored frame is then read again for 16 velocity
hypotheses, with a range shift and a phase rotation per segment. The results leave north on a valid/ready
stream. The block is hardened on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 °C) as a macro in two grades, one
with 32 range bins and one with 48, and the SoC abuts 32 copies in four rows of eight.

The ports, the register map and the exact cycle rules at the boundary are given in the TOWER-RWC interface
document.


Size parameter
==============

The top module is ``tower_rwc #(parameter int LAGS = 48)``. ``LAGS`` is a multiple of 4 from 48 to 64, and
every other figure follows from it:

- ``BINS = LAGS - 16`` range bins, bin ``b`` being lag ``b + 8``
- ``GROUPS = BINS / 4`` groups of four bins
- ``RESULTS = 16 * BINS`` results per frame
- a code history of ``511 + LAGS`` chips
- ``(LAGS + 15) / 16`` dump writes per segment
- ``128 * BINS`` read cycles per hypothesis pass

.. list-table::
   :header-rows: 1

   * - LAGS
     - BINS
     - GROUPS
     - RESULTS
     - Code history
     - Dump writes
     - Pass reads
   * - 48
     - 32
     - 8
     - 512
     - 559
     - 3
     - 4,096
   * - 52
     - 36
     - 9
     - 576
     - 563
     - 4
     - 4,608
   * - 56
     - 40
     - 10
     - 640
     - 567
     - 4
     - 5,120
   * - 60
     - 44
     - 11
     - 704
     - 571
     - 4
     - 5,632
   * - 64
     - 48
     - 12
     - 768
     - 575
     - 4
     - 6,144

The rule was to set ``LAGS`` at the first synthesis to the value in this range whose cell count comes nearest
50,000. The first synthesis of the full design gave these counts:

.. list-table::
   :header-rows: 1

   * - LAGS
     - Cells
     - Area with the six macros (µm²)
     - Standard cells (µm²)
     - Run
   * - 64
     - 81,971
     - 17,423
     - 10,401
     - ``synth-lags64``
   * - 48
     - 73,914
     - 16,330
     - 9,308
     - ``synth-lags48``

``LAGS`` = 48 comes nearest, so it is the default of the top module. The count is still well above the plan's
estimate of 50,000, and we take about 74,000 cells as the planned size, within the specification's limit of
100,000 cells. Figures in this document are for ``LAGS`` = 48 unless a formula is given or the figure at 64
is given beside it.

Grades
------

Two macros are built from the same units. ``tower_rwc`` is the top module at its default of 48 lags, and it
is the macro of release 1.1. ``tower_rwc_l64``, the 48-bin grade, is ``tower_rwc`` at ``LAGS`` = 64, the
plan's original size. Its top module (rtl/l64/tower_rwc_l64.sv) sets ``LAGS`` on the shared units and adds
no logic. Each grade has its own abutment level with two instances, ``u_rwc0`` in the west and ``u_rwc1``
in the east.

.. list-table::
   :header-rows: 1

   * - Block level
     - ``LAGS``
     - Bins
     - Results a frame
     - Bins in a row of eight
     - Abutment level
   * - ``tower_rwc``
     - 48
     - 32
     - 512
     - 256
     - ``tower_rwc_pair``
   * - ``tower_rwc_l64``
     - 64
     - 48
     - 768
     - 384
     - ``tower_rwc_l64_pair``

Both grades have the same clocks, resets, modes, ports, pin edges and layers, so the SoC wires and clocks
either grade the same way. They differ in the figures that follow from ``LAGS``, in the ``north_ready``
stall that loses no frame (section North stall) and in the outline (section Outline of the 48-bin grade).

The units are shared, so a change to any of them is a change of ``tower_rwc`` as well, even when it only
matters at 64 lags. ``tower_rwc`` is then signed off again with the release bars, its stage databases are
compared with those of release 1.1, and it is released on its own.


Function
========

Stream
------

Every clk cycle the west port registers capture all 25 west signals, and the east port registers capture
the west port registers. Each east signal therefore equals its west signal two cycles earlier, whether the
sample is valid or not, in or out of a frame. The only exception is ``east_valid``, which is 0 from the
first clk edge of a clk reset until the reset ends. We call the clk edge that loads a sample into the west port registers its
edge W.

A valid sample carries 10-bit signed I and Q, a chip and two strobes. ``west_seg`` marks the first valid
sample of a segment and ``west_frame`` the first valid sample of a frame, on which the source also sets
``west_seg``. The chip code is:

.. list-table::
   :header-rows: 1

   * - ``west_chip``
     - Chip value
   * - 2'b01
     - +1
   * - 2'b11
     - -1
   * - 2'b00
     - 0
   * - 2'b10
     - reserved, correlates as 0

Segment correlation
-------------------

Valid samples are numbered n = 0, 1, 2, ... from the first valid sample after the clk logic leaves reset.
Every valid sample counts, inside a frame or not. The chip of a sample is c[n], and c[m] = 0 for every m
before the first valid sample after reset, because reset clears the code history.

For segment s and lag l (0 to ``LAGS - 1``) the partial sums are

.. math::

   P_I[s][l] = \sum_{n \in s} I[n]\, c[n - \mathrm{offset} - l], \qquad
   P_Q[s][l] = \sum_{n \in s} Q[n]\, c[n - \mathrm{offset} - l]

over the 256 valid samples of the segment. The offset (0 to 511) comes from the frame's snapshot and
applies from the frame's first sample. The code history holds chip n and the chips before it, ``511 + LAGS``
in all (559 at 48 and 575 at 64), because the farthest chip that a lag reads is
c[n - 511 - (``LAGS`` - 1)]. It shifts on every valid sample, including samples outside a frame and in
discarded frames, so a new offset is exact from the first sample of its frame.

The lag array counts the valid samples of a segment itself. A segment closes on its 256th valid sample, and
its sums are then rounded to 16 bits and written into the banks (the dump). A frame is therefore complete a
few cycles after its last sample, whether another frame follows or not.

Frames
------

The frame control is in one of three states: IDLE (waiting for a frame), IN_FRAME (receiving a frame that
is being stored) and SKIP (receiving a frame discarded by overrun). Every valid sample is handled at its
edge W by the first rule that applies:

1. The sample carries ``west_frame``. If the state is IN_FRAME, the frame in progress is discarded with a
   framing error. A new frame then starts. If the half it would be stored in is busy
   (``half_busy[store_half]``), the new frame is discarded whole by overrun. OVERRUN is set, the overrun
   count is incremented and the state becomes SKIP. No snapshot is taken and an armed commit stays armed.
   Otherwise the frame is stored. It starts at segment 0, sample 0, takes its snapshot and the state
   becomes IN_FRAME. ``west_seg`` is not checked on a sample that carries ``west_frame``.
2. The state is IN_FRAME. With k the index of the sample in its segment (0 to 255), ``west_seg`` must be 1
   exactly when k = 0. If it is not, the frame is discarded with a framing error and the state becomes
   IDLE. Otherwise the sample is counted. At k = 255 the segment is complete and is dumped. At the 8,192nd
   sample (segment 31, k = 255) the frame is complete. The state becomes IDLE and ``store_half`` toggles at
   once. When the last dump write of the frame has reached the banks, the pass sequencer receives
   ``frame_done`` for that half.
3. The state is IDLE or SKIP. The sample is ignored and no error is raised.

Framing errors and overruns are counted separately in DROPS, one count per discarded frame. If one sample
raised both, both would be counted. That cannot happen, because the half of a frame in progress cannot
become busy before the frame completes.

Halves and overrun
------------------

The banks hold two frames, in half 0 and half 1. ``store_half`` is 0 after a clk reset and toggles only
when a stored frame completes. A frame discarded by a framing error does not toggle it, so the next stored
frame overwrites the same half, including any segments that were already dumped.

``half_busy[h]`` is set by ``frame_done`` of half h and cleared when the pass of half h has issued its last
read. Passes run one at a time, in the order in which their frames completed, so at most one pass runs and
one is pending. A frame that finds its half busy is discarded, and the pass of that half continues
unaffected.

A dump never addresses the half that a pass is reading. A frame can only be stored in half h if
``half_busy[h]`` is clear at its strobe, and ``store_half`` leaves h as soon as the frame completes. The
dump and the pass meet only on the bank ports, which is handled by the schedule.

Hypothesis pass
---------------

The pass of the frame in half hf runs three nested loops with one bank read per step, over hypothesis h
from 0 to 15 (outer), group g from 0 to ``GROUPS - 1``, and segment s from 0 to 31 (inner). For each step:

.. math::

   \mathrm{shift}(h, s) = \mathrm{clamp}\left(\left\lfloor \frac{\mathrm{RATE}_h\, s + 8}{16} \right\rfloor,
   -8, +7\right),
   \qquad
   \mathrm{phase}(h, s) = \mathrm{STEP}_h\, s \;\mathrm{mod}\; 65536

RATE is 8-bit signed in 1/16 bin per segment, so the shift is rounded half up and saturated. STEP is a phase
step in units of 2\ :sup:`-16` turn per segment. The base lag is L0 = 4g + 8 + shift(h, s), which always
lies in 0 to ``LAGS - 5``. Lane j (0 to 3) takes lag L0 + j of segment s and accumulates bin 4g + j.

Bank layout. Bank b holds the lags l with l mod 4 = b. The word address is {half, s[4:0], w[1:0]} with
w = l / 16, and the lag sits in slot (l mod 16) / 4. Slot k occupies bits [32k+31:32k] as {I[15:0], Q[15:0]},
with I in the upper half. Any four consecutive lags fall in four different banks, so one read cycle
serves all four lanes. For a read at L0, bank b reads lag L_b = L0 + ((b - L0) mod 4) at address
{hf, s, L_b[5:4]} and selects slot L_b[3:2]. Lane j takes the data of bank (L0 + j) mod 4.

A dump writes the words of one segment in consecutive cycles, word w of every bank in cycle w, at address
{half, s, w}. It writes only the words that hold a lag, (``LAGS`` + 15) / 16 of them, which is three cycles
at 48 and four from 52 to 64. Slots of lags that do not exist are written as 0 and never read.

Twiddle. The phase is truncated to p = phase[15:6] (10 bits), with octant o = p[9:7], index k = p[6:0] and
kk = 127 - k in odd octants, k in even ones. The eighth-wave table follows the reference chapter on the
R2SDF FFT processor, section 4.4.4. We sample it at the centre of each step (k + 0.5), so the mirrored
octants reuse the entries and no value falls on an octant boundary. For k = 0 to 127:

.. math::

   C[k] = \min\left(2047, \left\lfloor 2048 \cos\frac{2\pi (k + 0.5)}{1024} + 0.5 \right\rfloor\right),
   \qquad
   S[k] = \left\lfloor 2048 \sin\frac{2\pi (k + 0.5)}{1024} + 0.5 \right\rfloor

C[0] to C[3] would round to 2048, which does not fit 12 bits, so they are clamped to 2047. The octant
gives the cosine and sine codes:

.. list-table::
   :header-rows: 1

   * - Octant
     - cos
     - sin
   * - 0
     - C[k]
     - S[k]
   * - 1
     - S[kk]
     - C[kk]
   * - 2
     - -S[k]
     - C[k]
   * - 3
     - -C[kk]
     - S[kk]
   * - 4
     - -C[k]
     - -S[k]
   * - 5
     - -S[kk]
     - -C[kk]
   * - 6
     - S[k]
     - -C[k]
   * - 7
     - C[kk]
     - -S[kk]

The twiddle is w = c + jd with c the cosine code and d the negated sine code, which approximates
e\ :sup:`-j 2π (p + 0.5) / 1024`. All four lanes use the same twiddle in a cycle.

Rotation. Each lane rotates its stored pair (a = I, b = Q) with three real multiplications, as in the
complex multiplier of the reference chapter on the R2SDF FFT processor, section 4.3.2:

.. math::

   k_1 = c\,(a + b), \quad k_2 = a\,(d - c), \quad k_3 = b\,(c + d), \qquad
   y_r = k_1 - k_3 = ac - bd, \quad y_i = k_1 + k_2 = ad + bc

The sums d - c and c + d are formed once per cycle with the twiddle and used by all four lanes. Each of
yr and yi is then rounded to yq = floor((y + 128) / 256).

Accumulation. Each lane keeps a 24-bit signed accumulator per component. At s = 0 it loads sat24(yq), and at
s > 0 it becomes sat24(acc + yq). After s = 31 the result is R = sat16(floor((acc + 128) / 256)) for I and Q.

Results. The four lanes finish a group together and write one queue entry in one cycle:

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits [63:32]
     - Bits [31:0]
   * - ``queue0``
     - result of bin 4g + 1
     - result of bin 4g
   * - ``queue1``
     - result of bin 4g + 3
     - result of bin 4g + 2

Each result is {I[15:0], Q[15:0]} with I in the upper half. Results leave north in index order,
``h * BINS + bin`` from 0 to ``RESULTS - 1`` (511 at 48 and 767 at 64, both within the 10 bits of
``north_index``), for every frame, and frames leave in the order in which they completed.


Number formats
==============

Every value is two's complement. We count the bits of a sample as integers and measure everything after
the dump in stored LSBs (one stored LSB is 4 sample LSBs).

.. list-table::
   :header-rows: 1

   * - Value
     - Bits
     - Fraction bits
     - LSB weight
     - Range used
   * - Sample I, Q
     - 10
     - 0
     - 1 sample LSB
     - -512 to 511
   * - Partial sum P
     - 19
     - 0
     - 1 sample LSB
     - -131,072 to +131,072
   * - Stored sum S
     - 16
     - 0
     - 4 sample LSBs
     - -32,768 to 32,767
   * - Twiddle c, d
     - 12
     - 11
     - 2\ :sup:`-11`
     - -2,047 to 2,047
   * - Products k1, k2, k3 and yr, yi
     - 28
     - 11
     - 2\ :sup:`-11` stored LSB
     - within ±134,152,192
   * - Rotated value yq
     - 20
     - 3
     - 2\ :sup:`-3` stored LSB
     - within ±524,032
   * - Lane accumulator
     - 24
     - 3
     - 2\ :sup:`-3` stored LSB
     - -8,388,608 to 8,388,607
   * - Result R
     - 16
     - 0
     - 32 stored LSBs of the sum
     - -32,768 to 32,767

The partial sum needs 19 bits because 256 × (-512) × (-1) = +131,072 lies one step outside the 18-bit range.
A sum a + b of two stored values needs 17 bits and c + d or d - c needs 13. Each of k1, k2, k3, yr and yi is
at most 2 × 32,768 × 2,047 = 134,152,192 in magnitude, which is below 2\ :sup:`27`, so 28 bits hold them.
Dropping 8 bits from y keeps 3 fractional bits of the stored LSB through the accumulation. The result drops
another 8 bits, so R is the coherent sum of the 32 rotated segments divided by 32, that is their mean in
stored LSBs.

Rounding and saturation
-----------------------

Every rounding in the block is round half up. Half an LSB of the result is added and the low bits are
dropped with an arithmetic shift, which is floor((x + 2\ :sup:`k-1`) / 2\ :sup:`k`). Saturation clips to
the two's-complement range of the result width. The steps are:

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
   * - Dump
     - S = sat16(floor((P + 2) / 4))
   * - Shift
     - clamp(floor((RATE s + 8) / 16), -8, +7)
   * - Rotation
     - yq = floor((y + 128) / 256), no saturation needed
   * - Accumulate
     - acc = sat24(yq) at s = 0, sat24(acc + yq) after
   * - Result
     - R = sat16(floor((acc + 128) / 256))

Full-scale arithmetic
---------------------

The binary points are placed so that full-scale input reaches both lane saturations, as the cases below
show.

Dump. Only P = +131,072 saturates. It comes from I = -512 with chip -1 on all 256 samples, and
floor((131,072 + 2) / 4) = 32,768 is stored as 32,767. The opposite case, I = -512 with chip +1,
gives P = -131,072 and is stored exactly as -32,768.

Accumulator. Take I = Q = -512 and chip -1 on every sample, so every stored pair is (32,767, 32,767), and
set RATE = STEP = 0. Then p = 0, c = C[0] = 2,047 and d = -S[0] = -6:

- yr = 32,767 × 2,047 + 32,767 × 6 = 67,270,651, so yq = 262,776. Over 32 segments the sum would be
  8,408,832, above 8,388,607, so the I accumulator saturates at s = 31.
- yi = 32,767 × 2,041 = 66,877,447, so yq = 261,240 and the sum is 8,359,680, which does not saturate.

With chip +1 every pair is (-32,768, -32,768), yq of the I component is -262,784, and the sum of
-8,409,088 saturates at -8,388,608.

Result. An accumulator of 8,388,607 gives floor((8,388,607 + 128) / 256) = 32,768, which saturates to
32,767. Every accumulator of 8,388,480 or more does the same. At the negative end -8,388,608 rounds to
exactly -32,768, so the result saturates only at the positive end. In the first case above the Q result is
floor((8,359,680 + 128) / 256) = 32,655.


Schedule
========

A pass issues one bank read per cycle, 16 × GROUPS × 32 reads, which is 4,096 at ``LAGS`` = 48 and 6,144 at
64. It issues nothing in a cycle in which a dump writes, because the banks are single-port and the dump has
priority. Every segment of the frame being stored therefore holds the pass for one cycle per dump word,
three cycles at 48 and four at 64. Once a group has started, only dumps stall it.

Queue credit
------------

The queue holds 256 entries of one group (four results) each, 1,024 results. That is two frames at 48 and
one and a third frames at 64, where a frame has 768 results. The pass counts
the free entries. An entry is reserved when the first read (s = 0) of its group issues, and that read waits
until an entry is free. The entry is released when the drain reads it out of the macros.

The drain keeps at most two entries in its two word registers, and a one-entry skid register stands between
them and the north output register. A result leaves its word register whenever the skid register is empty.
It goes straight into the north output register if that register loads in the same cycle, and into the skid
register otherwise. The drain reads the next entry once the older word register has passed on its last
result, so no more than six earlier results are waiting at that point (four in the other word register, one
in the skid register and one in the north output register). With ``north_ready`` held low the drain stops
with seven to ten results outside the macros, depending on where in an entry the last transfer fell. Ten
are held when both word registers are full behind a full skid register and a full north output register. A
group write into the queue has priority over a drain read in the same cycle, and the read waits one cycle.

Each result takes its ``north_index`` when it leaves its word register, from a count modulo ``RESULTS``
that a clk reset sets to 0, and the index travels with the result through the skid register. Results leave
the word registers in the order in which they are transferred, so the index of every result equals the
number of results transferred before it since the reset, modulo ``RESULTS``.

While ``north_ready`` is high the drain moves one result per cycle and the pass writes four results every
32 reads, so the queue never stalls the pass.

Pass length
-----------

Take back-to-back frames with ``north_ready`` high. Frame N is stored in half h and its strobe has edge
W0, so its last sample has edge W0 + 8,191. The segment closes through the lag array and the dump
register, and ``frame_done`` is raised with the last dump write of the segment. The pass starts two cycles later
(W0 + 8,203 at 48 lags, W0 + 8,204 at 64) and issues its first read at the next edge. It does not wait,
because the pass of frame N - 1 ended long before. While it runs, frame N + 1 dumps
once every 256 cycles, and the queue does not stall it.

The pass must end before the strobe of the frame after next. The next frame that can be stored in half h
is frame N + 2, and its strobe comes at W0 + 16,384 at the earliest. ``half_busy[h]`` and PASS_BUSY fall
when the last read reaches the bank port, three cycles after it issues, and the overrun check at that
strobe must find ``half_busy[h]`` clear.

.. list-table::
   :header-rows: 1

   * - Step
     - ``LAGS`` = 48
     - ``LAGS`` = 64
   * - ``frame_done`` after the last sample
     - 10 cycles (third dump write)
     - 11 cycles (fourth dump write)
   * - pass start
     - W0 + 8,203
     - W0 + 8,204
   * - reads
     - 4,096
     - 6,144
   * - dumps met, at most
     - 17 in a pass of about 4,150 cycles
     - 25 in a pass of about 6,250 cycles
   * - dump stall, at most
     - 51 cycles
     - 100 cycles
   * - dump stall with strobes exactly 8,192 cycles apart
     - 48 cycles (segments 0 to 15)
     - 96 cycles (segments 0 to 23)
   * - last read, at the latest
     - W0 + 12,350
     - W0 + 14,448
   * - ``half_busy[h]`` falls
     - W0 + 12,353
     - W0 + 14,451
   * - margin to the strobe of frame N + 2
     - 4,031 cycles
     - 1,933 cycles

At both grades the pass ends well inside the frame, and frame N + 2 does not write half h until its first
dump, another 256 cycles after its strobe. A pass of the 48-bin grade takes about 6,250 of the 8,192
cycles of a frame, against about 4,150 at 48 lags.

The last group of frame N is written into the queue 14 cycles after its last read, and its four results
leave north about 19 cycles after that read. The sustained rate is therefore one frame of results per
8,192 cycles at both grades, 512 results at 48 and 768 at 64. The workload run measures this as
``frame_cycles``, the mean number of cycles per frame of delivered results, which must not exceed 8,192.

With ``north_ready`` held low the queue fills, the pass stops on queue credit, and the next frame whose half
is still busy is discarded by overrun. Results of stored frames are never lost, reordered or repeated.

North stall
-----------

The queue lets ``north_ready`` stay low for a while without losing a frame. We take back-to-back frames,
with ``north_ready`` high long enough before the stall for the queue to have drained, and hold it low from
the edge at which the pass of frame N starts, that is, ``north_ready`` is 0 at the L edges from the pass
start on (W0 + 8,203 at 48 lags, W0 + 8,204 at 64). No result leaves, and the passes go on issuing groups while
they have credit. The credit is 258 groups, the 256 entries of the macros and the two entries that the
drain has already read into its word registers. A pass has 16 × GROUPS groups, 128 at 48 and 192 at 64.

.. list-table::
   :header-rows: 1

   * - Item
     - ``LAGS`` = 48
     - ``LAGS`` = 64
   * - queue, in frames
     - two
     - one and a third
   * - groups issued before the stop
     - passes N and N + 1 (256), then 2 of pass N + 2
     - pass N (192), then 66 of pass N + 1
   * - groups left in the stopped pass
     - 126 (4,032 reads)
     - 126 (4,032 reads)
   * - frame that needs the stopped pass's half
     - N + 4, strobe at W0 + 32,768
     - N + 3, strobe at W0 + 24,576
   * - cycles from the pass start to that strobe
     - 24,565
     - 16,372
   * - dumps after the restart
     - 15, 45 cycles
     - 16, 64 cycles
   * - longest stall that loses no frame
     - 20,482 cycles
     - 12,270 cycles

When ``north_ready`` rises, the drain frees an entry and the stopped pass issues its next read three cycles
later. Its 4,032 remaining reads then take their own cycles plus the dump stalls of the frame being stored,
and ``half_busy`` falls three cycles after the last read, which must be no later than the strobe:

- at 48, 24,565 - 3 - 4,032 - 45 - 3 = 20,482 cycles
- at 64, 16,372 - 3 - 4,032 - 64 - 3 = 12,270 cycles

A stall one cycle longer discards that frame by overrun. The 48-bin grade tolerates about 40% less than
``tower_rwc`` because its queue holds one and a third frames instead of two. The pass that runs out of
credit is then pass N + 1 rather than N + 2, and the strobe that needs its half comes a frame earlier.

A stall that starts later in a pass can tolerate up to about 50 cycles less, because the dump stalls that
the pass met before the stall delay its groups without freeing credit. The integration notes therefore
give 20,400 cycles for ``tower_rwc`` and 12,200 cycles for ``tower_rwc_l64`` as the longest stall.

The model estimates the schedule rather than simulating it, and gives 20,486 and 12,275 cycles for the
stall from the pass start. It counts a pass as ended at its last read, three cycles before ``half_busy``
falls, and lets the stopped pass issue again one cycle sooner after ``north_ready`` rises. At 64 it also
starts the pass one cycle early, because it starts every pass 12 cycles after the last sample of its
frame. Its vectors keep every decision of this kind at least 300 cycles from the estimate, so the
difference never decides a test.


Configuration
=============

Registers
---------

The AXI4-Lite register file in the aclk domain holds the code offset (OFFSET, 9 bits) and 16 hypothesis
registers (HYP, an 8-bit signed RATE and a 16-bit STEP each), all 0 after an aclk reset. CONTROL holds the
commit bit. STATUS and DROPS live in the clk domain and are read directly over the synchronous path between
the domains. Addresses, fields and access rules are listed in the TOWER-RWC interface document, section
Registers.

Commit
------

Software waits until COMMIT reads 0, writes the offset and the hypothesis registers, and then writes 1 to
COMMIT. The commit is a pair of toggles. ``req_toggle`` in the aclk domain flips when a commit write is
performed and no commit is armed. ``ack_toggle`` in the clk domain flips when a stored frame takes the
commit. The commit is armed while the two differ, and COMMIT reads back that state.

A commit write performed at aclk edge E is taken by the first stored frame whose strobe has edge W ≥ E. The
snapshot is copied from the registers as they are just before edge W + 1, so every register write
performed at or before W is in it, including writes made after the commit while it was armed. A commit
write while a commit is armed has no effect. This is why software must read COMMIT as 0 before it changes
the next set, which leaves it one frame period of 8,192 cycles.

Snapshots
---------

There are two snapshots, one per half, each holding an offset, 16 rates and 16 steps. The pointer ``last``
names the snapshot written most recently. At the strobe of every stored frame in half h:

- if a commit is armed, snapshot[h] is loaded from the registers and the commit is acknowledged,
- otherwise snapshot[h] is loaded from snapshot[last],
- then ``last`` becomes h.

Every stored frame therefore holds its own copy. A sequence of commit, no commit, commit leaves the middle
frame on its own copy while the third frame loads the new set into the other half. The lag array takes the
offset at edge W + 1 of the strobe, from OFFSET when a commit is armed and from snapshot[last] otherwise.
The pass of half h reads the rates and steps of snapshot[h].

An overrun discard is decided before the copy, so the discarded frame copies nothing and an armed commit
stays armed for the next stored frame. A framing discard happens after the strobe has taken its copy. The
commit stays consumed, and the next stored frame without a new commit copies snapshot[last], which is the
set that the discarded frame took.

A clk reset loads both snapshots with the register defaults (offset 0, rates 0, steps 0) and sets ``last``
to 0. The first frame after power-up, or after a clk reset alone, uses the defaults unless a commit has been
performed since. An aclk reset alone does not touch the snapshots.

The commit logic sees each reset through a clk register of its own, ``clk_reset_seen`` and
``aclk_reset_seen``, which are set at the first clk edge after the fall of ``rst_n`` (edge C) and of
``aresetn`` (edge Ca). A strobe takes an armed commit at its edge W + 1 only while neither register is
set. At C + 1, ``ack_toggle`` takes ``req_toggle`` as it was before C, so a commit armed before a clk reset
is dropped, and one performed at C stays armed through the reset. From Ca + 1 until the end of an aclk
reset, ``ack_toggle`` follows ``req_toggle``. The aclk registers reset only at aclk edges after Ca, so the
request toggle that the aclk reset returns to 0 never reads as a commit, and a commit armed when an aclk
reset is seen is dropped.

Status
------

FRAMING and OVERRUN are sticky, and DROPS counts each kind of discard in 16 bits that saturate at 0xFFFF.
Writing 1 to a status bit clears the bit and its counter. The clear is sent to the clk domain as a toggle and
applied at the clk edge that follows the write. An event and a clear at the same clk edge leave the bit set
and the counter at 1 (the clear is applied first, then the event). The bits and counters record an event at
edge W + 2 of the sample that causes it. A clear is not applied at an edge at which ``clk_reset_seen`` or
``aclk_reset_seen`` is set, so a reset of either domain never produces one, and a clear performed at C or
Ca is dropped.


Resets
======

Each domain has its own reset input, synchroniser and reset state. ``rwc_reset_sync`` asserts asynchronously
and releases through two flops, so ``clk_rst_n`` rises at the second clk edge after ``rst_n`` is released,
and ``aclk_rst_n`` at the second aclk edge after ``aresetn``. Every other register uses the synchronised
reset synchronously, because ASAP7 scan flops have no asynchronous reset. The aclk registers reset on
``aclk_reset_seen``, and the AXI4-Lite slave performs no access while ``clk_reset_seen`` is set (section
Snapshots). Datapath registers qualified by a valid have no reset, except ``north_index``, which is reset
to 0 so that the port never shows an unknown or stale index. The reset of ``north_valid``, ``north_index`` and the valid flag of the skid register takes
priority over the load enable that ``north_ready`` drives. A result that waits on the north port when a clk
reset starts is therefore dropped at the first edge of the reset, even with ``north_ready`` low. Every clock
gate is open while its domain's reset is asserted, so the synchronous resets take effect behind it.

.. list-table::
   :header-rows: 1

   * - Logic
     - ``rst_n`` alone (clk)
     - ``aresetn`` alone (aclk)
   * - Stream
     - ``west_valid`` register and ``east_valid`` held at 0
     - unaffected
   * - Code history, sample count n
     - cleared
     - unaffected
   * - Frame control
     - IDLE, ``store_half`` 0, ``half_busy`` 0
     - unaffected
   * - Pass, lanes, queue, skid register
     - emptied, results in flight are lost
     - unaffected
   * - North port
     - ``north_valid`` and ``north_index`` 0 from the first edge of the reset, the index count restarts at 0
     - unaffected
   * - STATUS, DROPS
     - 0
     - unaffected
   * - Snapshots
     - defaults, ``last`` 0
     - unaffected
   * - OFFSET, HYP registers
     - kept
     - defaults (0)
   * - Commit
     - an armed commit is dropped
     - an armed commit is dropped
   * - AXI channels
     - ready low from the first aclk edge after the fall of ``rst_n`` until the first aclk edge after the
       reset ends, held requests kept and performed afterwards
     - valids and readies low from the fall of ``aresetn``, holders emptied, responses dropped, ready low
       until Ra + 2, the first aclk edge after ``aclk_rst_n`` rises, or later while a clk reset holds

After an aclk reset alone the clk side runs on. Frames are stored and processed with the snapshots they
already have, and a stored frame without a new commit copies snapshot[last], not the cleared registers.


Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
     - Behaviour
   * - ``func``
     - 0
     - 0
     - clk 1.0 GHz, aclk 500 MHz
     - normal operation
   * - ``shift``
     - 1
     - 1
     - both 100 MHz, edges aligned
     - clock gates open, reset synchronisers bypassed, scan chains shift

``scan_en`` is also the test enable of every clock gate (``rwc_clock_gate`` on ICGx1). The gates stop the
dump register between dumps, the lanes while no pass is in the lane pipeline, and the register file between
register writes. Leaving ``shift`` needs a reset of both domains.

Scan uses 8 chains, seven on clk and one on aclk, stitched by location after placement. ``scan_in`` is
unused and ``scan_out`` is tied to 0 in the RTL until the stitching. ASAP7's SDFHx1 has only an inverted
output, so the data inverts along a chain, and the scan shift simulation accounts for the polarity of each
chain. No chain ends on the first stage of a reset synchroniser.


Floorplan
=========

The core is a rectangle twice as tall as wide, sized so that the standard cells, scan flops included, and
the macros fill 56% of it at the floorplan. The cell area below is that of the first synthesis at
``LAGS`` = 48 (run ``synth-lags48``), and the plan's estimate is kept for comparison. The outline is fixed
at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Derivation
   * - ``cell_area_um2`` (plan)
     - 6,600
     - estimate, about 50,000 cells with scan, 0.132 µm² each
   * - ``logic_area_um2``
     - 9,308
     - standard cells of ``synth-lags48`` before scan
   * - ``scan_area_um2``
     - 779
     - 10,685 flops swapped from DFFHQNx1 (0.2916 µm²) to SDFHx1 (0.3645 µm²)
   * - ``cell_area_um2``
     - 10,087
     - 9,308 + 779
   * - ``macro_area_um2``
     - 7,022
     - 4 × 16.72 × 84.0 + 2 × 16.72 × 42.0
   * - ``utilization``
     - 0.56
     - the specification's starting utilization
   * - ``core_area_um2``
     - 30,552
     - (10,087 + 7,022) / 0.56
   * - ``core_width_um``
     - 123.6
     - (30,552 / 2)\ :sup:`1/2`
   * - ``core_height_um``
     - 247.2
     - 2 × ``core_width_um``
   * - ``die_margin_um``
     - 1.08
     - four rows between the core and the die edge, for the pins
   * - ``macro_halo_um``
     - 2
     - rows cut back around each macro
   * - ``pin_strip_um``
     - 5
     - strip along each macro's pin edge, filled to at most 50% in global placement

The flow snaps the core to whole rows (0.27 µm) and sites (0.054 µm) and adds ``die_margin_um`` on every
side for the die. Snapped, the core above is 123.606 × 247.320 µm. Run ``place-lags48`` measured 56.44%
at the floorplan on that core (tools/check_floorplan.tcl, which counts the scan flops in and the tap cells
out), with 10,230 µm² of standard cells. We size the committed core from that measurement:
(10,230 + 7,022) / 0.56 = 30,807 µm², which at 2:1 and snapped is 124.092 × 248.400 µm (2,298 sites by
920 rows, 30,824 µm²) in a die of 126.252 × 250.560 µm (``CORE_AREA`` and ``DIE_AREA`` in
flow/tower_rwc/config.mk). The starting utilization is then 56.0% with the measured cell area and 55.5%
with ``cell_area_um2``.

The 48-bin grade is sized by the same rule from its own synthesis. The plan's estimate for it takes the
10,401 µm² of standard cells of run ``synth-lags64``, adds 864 µm² for its 11,846 flops as scan flops and
the 1.4% by which the cell area grew at the floorplan at 48, and comes to about 11,400 µm². With the
7,022 µm² of macros at 56% that is a core of about 32,900 µm² and a die of about 130 × 259 µm, or
129.6 × 259.2 µm (75 × 1.728 µm by 30 × 8.64 µm) at 56.2% once rounded. These are estimates. The
measured outline is given in section Outline of the 48-bin grade.

The strip along each macro's pin edge is kept half empty during global placement because the macro inputs
need hold buffers after the clock tree, close to their pins. It is released before detailed placement.

Bands
-----

Data moves from south to north. Samples go into the lag array, dumps go up into the bank channels, reads
go up into the lanes, and results go into the queue and out north. The core is cut into three bands in
that order. Heights are measured from the bottom of the core.

.. list-table::
   :header-rows: 1

   * - Band
     - y (µm)
     - Contents
   * - south
     - 0 to 92.07
     - west and east port registers next to their pins, lag array in four columns of ``LAGS`` / 4 lags
       (column b under bank b), dump registers beside their accumulators, code line along the columns, AXI
       register file and reset synchronisers at the centre of the south edge
   * - banks
     - 92.07 to 176.07
     - ``bank0`` to ``bank3`` and the two channels between them, which hold the bank port registers, the read
       registers and the slot select
   * - north
     - 176.07 to 248.40
     - crossbar, twiddle table, lanes and pass sequencer in the centre, ``queue0`` and ``queue1`` in the
       corners, north port registers at the centre of the north edge

The bank band is as tall as a bank macro. The south band takes 56% of the other 164.40 µm, rounded to
whole rows (0.56 × 164.40 = 92.06 µm, 341 rows or 92.07 µm), and the north band the remaining 72.33 µm.
The split is meant to leave the two bands and the channels at about the same density. The area left for
standard cells is 11,425 µm² in the south band, 4,806 µm² in the channels and 7,571 µm² in the north band
beside the queues.

Macros
------

The macros block M1 to M4 only, so nets cross them on M5 and M7. Their signal pins lie on the left edge on
M4, and each macro is oriented so that its pins face the channel or the centre that it serves.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower-left corner in the core (µm)
     - Pins face
   * - ``bank0``
     - ``fakeram_256x128``
     - MY
     - (0, 92.07)
     - channel A (east)
   * - ``bank1``
     - ``fakeram_256x128``
     - R0
     - (45.33, 92.07)
     - channel A (west)
   * - ``bank2``
     - ``fakeram_256x128``
     - MY
     - (62.05, 92.07)
     - channel B (east)
   * - ``bank3``
     - ``fakeram_256x128``
     - R0
     - (107.37, 92.07)
     - channel B (west)
   * - ``queue0``
     - ``fakeram_256x64``
     - MY
     - (0, 206.40)
     - centre (east)
   * - ``queue1``
     - ``fakeram_256x64``
     - R0
     - (107.37, 206.40)
     - centre (west)

``bank0`` and ``bank3`` are flush with the west and east edges, and ``bank1`` and ``bank2`` stand back to
back at the centre line. The four banks take 4 × 16.72 = 66.88 µm of the 124.09 µm width, which leaves two
channels of (124.09 - 66.88) / 2 = 28.61 µm, channel A from x = 16.72 to 45.33 and channel B from 78.77 to
107.37. Each channel serves the pair of banks whose pins face it. The queues sit flush with the north edge
in the corners, 42 µm tall, which leaves 30.33 µm of the north band below them for logic. The flow lines
the macro pins up with their routing tracks, which can move a macro by part of a track from these corners.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Placement
   * - west
     - M4 and M6
     - 25
     - sample stream in, alternating M4 and M6, centred halfway between the south die edge and the banks
       (about 47 µm above the die edge)
   * - east
     - M4 and M6
     - 25
     - sample stream out, each pin at the same y and on the same layer as its west pin
   * - north
     - M5
     - 44
     - results, at the centre of the edge
   * - south
     - M5
     - 120
     - ``clk``, ``rst_n``, ``aclk`` and ``aresetn`` at the centre at twice the pin pitch, the AXI write
       channels to the west of them and the read channels to the east, scan at the outer ends

The pin pitch is 0.384 µm. The west and east pins mirror each other, so ``east_*`` of one instance meets
``west_*`` of its east neighbour pin to pin. M4 and M6 run horizontally and M5 vertically in ASAP7, so every
pin leaves on a layer in the direction of its edge. Signals are routed on M2 to M7, because M1 holds the
cell pins and rails. M8 and M9 belong to the SoC grid.

Outline of the 48-bin grade
---------------------------

``tower_rwc_l64`` has an outline of its own. It is derived from the grade's own first synthesis and
floorplan with the flow settings of release 1.1, and then fixed, and its die area then joins the grade's
limits. The method follows that of ``tower_rwc`` above, and the die is rounded to the track grid from the
start:

- The core is twice as tall as wide, and the standard cells and the six macros fill 56% of it at the
  floorplan. The cell area is measured on the grade's first floorplan by tools/check_floorplan.tcl, which
  counts the scan flops in and the tap cells out.
- The die adds ``die_margin_um`` (1.08 µm) on every side of the core.
- The die width is rounded to a whole multiple of 1.728 µm, the least common multiple of the 0.054 µm site
  and the 0.036, 0.048 and 0.064 µm vertical track pitches of M1 to M7, so that every instance in a row
  sees the same tracks and sites.
- The die height is rounded to a whole multiple of 8.64 µm, the least common multiple of the 0.27 µm row
  and the 0.036, 0.048 and 0.064 µm horizontal track pitches.

The grade's synthesis (run ``synth-l64``, the settings of release 1.1) gave 83,679 standard cells with
11,915 flops, 10,723 µm² before scan. Its first floorplan measured 11,591 µm² with the scan flops in, and
the outline follows from that:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Derivation
   * - ``cell_area_um2``
     - 11,591
     - measured at the floorplan, 10,723 + 11,911 × (0.3645 − 0.2916)
   * - ``macro_area_um2``
     - 7,022
     - as for ``tower_rwc``
   * - ``core_area_um2``
     - 33,239
     - (11,591 + 7,022) / 0.56
   * - core, unrounded
     - 128.92 × 257.83 µm
     - 2:1
   * - die
     - 131.328 × 259.200 µm
     - 76 × 1.728 µm by 30 × 8.64 µm, the nearest multiples to the core plus 2 × 1.08 µm
   * - core
     - 129.168 × 257.040 µm
     - die less 1.08 µm on every side (``CORE_AREA`` in flow/tower_rwc_l64/config.mk)
   * - ``die_area_um2``
     - 34,040
     - 131.328 × 259.200
   * - utilization
     - 56.1%
     - (11,591 + 7,022) / 33,201

The grade keeps the three bands of ``tower_rwc`` in the same order, with the macros in the same
arrangement:

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - south
     - 0 to 112.59 µm
     - stream pins halfway up the band on the west and east edges at identical offsets, west and east port
       registers next to them, lag array in four columns of 16 lags (column b under bank b), dump
       registers beside their accumulators, code line along the columns, AXI register file and reset
       synchronisers at the centre of the south edge
   * - banks
     - 112.59 to 196.59 µm
     - ``bank0`` (MY) flush west, channel A, ``bank1`` (R0), ``bank2`` (MY), channel B, ``bank3`` (R0) flush
       east, the pins of each pair facing their channel
   * - north
     - 196.59 to 257.04 µm
     - crossbar, twiddle table, the four lanes and the pass sequencer in the centre, ``queue0`` (MY) and
       ``queue1`` (R0) in the north corners with their pins facing the centre, north port registers at the
       centre of the north edge

Each lag column has a third more lags than at 48, so the south band grows most, while the north band holds
the same four lanes. The south band's share of the height outside the bank band is set from the cell area
of each band, so that the two bands are at the same density. tools/band_area.py gives each gate of the
synthesized netlist to the unit of the first register whose input cone holds it and counts every flop as
its scan twin: 7,655 µm² for the south band (lag array, code line, dump, port registers, AXI register file,
configuration and frame control), 3,374 µm² for the north band (lanes, crossbar, twiddle table, pass
sequencer and result queue logic) and 529 µm² for the bank channels. Equal density in the south band
(129.168 µm wide) and in the north band beside the two queues gives a share of 0.65 of the 173.04 µm
outside the bank band, 112.59 µm in whole rows, which leaves 60.45 µm for the north band. Both bands are
then at 53% cell density, and the channels at 10% keep room for the spill of both bands and for the
hold buffers of the bank inputs. The same rule gives 0.59 for ``tower_rwc``, whose released floorplan
keeps 0.56. The pins
keep the layers, pitch and arrangement of ``tower_rwc``. ``tower_rwc_l64_pair`` is built as
``tower_rwc_pair`` is, with its stream buffer strips, at a pitch of one die width of the grade.


Clocking
========

``clk`` and ``aclk`` enter at the centre of the south edge. ``aclk`` is divided from ``clk`` in the SoC with
rising edges aligned, so every path between the domains is a synchronous single-cycle path with no
synchroniser on data, and a command from aclk to clk is sent as a toggle.

The clk tree carries 10,205 scan flops (run ``synth-lags48``), more than half of them (5,559) in the lag
array, code line and dump, and most of the rest in the bank channels and the north band. At ``LAGS`` = 64
the synthesis had 11,846 flops in all (run ``synth-lags64``), about 11% more, in a taller die, so the
grade's trunk and its branch to the north port registers are built for its own die to the same targets.
The SRAM clock pins hang on the register tree, with no separate macro tree. The targets at SS, measured as
nominal arrivals on the routed database, are:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - insertion delay
     - at most 350 ps
   * - skew
     - at most 80 ps
   * - west and east port registers
     - within 30 ps of each other, west never later than east
   * - north port registers
     - no later than the mean arrival
   * - aclk insertion
     - balanced to the clk insertion, grown to at most 330 ps on the tree step's estimate

The west and east port registers sit about 124 µm apart with the clock pin between them. A tree that
splits near the root would leave about 250 ps of their insertion unshared, and 5% OCV on that alone costs
about 25 ps. They therefore hang on one dedicated branch that builds its delay before it splits into two
short mirrored arms, so only the arms are unshared. Keeping the west registers no later than the east ones means that the
hold of the abutted path does not depend on skew inside the block.

The north port registers sit about 250 µm from the clock pin. They are clocked no later than the mean
arrival because port budgets count from it, and a late launch would come out of the north output budget.
The aclk tree is balanced to the clk insertion because the two domains exchange single-cycle paths in both
directions.


Timing budgets
==============

At 1.0 GHz, with 30 ps of setup uncertainty, about 35 ps of OCV on the unshared clock paths and 5% on the data
path, about (1,000 - 30 - 35) / 1.05 ≈ 890 ps remain for clock-to-output, logic and setup on an internal path.
The SRAM Liberty is a single typical view, so paths through the macros carry a 10% derate, and their figures
are estimates. Every port is registered next to its pin, and port budgets count from the mean clock arrival at
the port registers.

West and east. Across an abutted boundary the east port register of one instance feeds the west port
register of the next, and the two sides share one period. The specification gives 350 ps of external delay
at both. Taken alone, that lets each side use 650 ps, and two sides together 1,300 ps. We hold each side's
own share to 350 ps instead, by setting 650 ps as the maximum external delay on the west inputs and the
east outputs, which is stricter than the specification. The abutted path then uses at most 700 ps, and the
remaining 300 ps cover the 30 ps uncertainty, OCV on the two instances' clock paths and the skew of the SoC
tree between neighbours. The minimum external delay is 0 on both, so each block repairs hold for the fastest
neighbour. The flat timing of the two-instance pair at SS and FF checks the boundary.

North. The specification gives 550 ps of external delay, which leaves 450 ps inside the block.
``north_ready`` has no port register. It drives only the load enable of the north output
register and the clear of the skid register's valid flag, and its 450 ps covers that enable tree. The skid
register's data and the index count load on a push, which does not depend on ``north_ready``.

AXI4-Lite. The specification gives 900 ps of external delay on the 2,000 ps aclk period, which leaves
1,100 ps inside the block.

Between the domains, a clk-to-aclk path can be captured one clk period after launch, so every crossing path
is timed at 1,000 ps in both directions. No multicycle path is used.

The reset inputs are asynchronous. Their paths to the reset synchronisers are bounded with a maximum delay of
1,000 ps and have no hold check, because the synchronisers release them. The budget of every port is
listed in the TOWER-RWC interface document, section Ports.

The scan ports carry 500 ps of external delay, which matters only in ``shift`` at 100 MHz. The
implementation flow uses its own constraints (constraints/flow.sdc). They source the block constraints at
the functional clocks and add a false path from ``scan_en`` and ``scan_mode``, because sign-off holds both
pins constant in each mode and repair would otherwise time ``scan_en`` at 1 GHz to more than 10,000 scan
enable pins.


Power grid
==========

The grid uses M1 rails and M2 follow-pins, M5 vertical and M6 horizontal straps, and M7 vertical straps
that are the block's supply pins. The SoC's M8 and M9 grid lands on the M7 straps, and the block's feed
points are the crossings of its M7 straps with the SoC's M8 straps. The M4 supply pins of the macros are
strapped from M5.

Static IR drop is limited to 2% per rail over the hierarchy. Because the drops of the levels add, the limit is
split between them. ``tower_rwc`` has 1.5%, and the grid of the two-instance pair, which stands for the SoC
grid, has 0.5%. The analysis counts 5 mW for each 256x128 macro and 3 mW for each 256x64 macro, 26 mW for the
six, and takes the logic's power from the activity of the workload run.