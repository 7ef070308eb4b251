import math

# Chip codes: 2'b01 = +1, 2'b11 = -1, 2'b00 = 0, 2'b10 reserved and correlated as 0
CHIP_VALUE = (0, 1, 0, -1)

SEGMENTS = 32
SEGMENT_SAMPLES = 256
FRAME_SAMPLES = SEGMENTS * SEGMENT_SAMPLES
HYPOTHESES = 16
QUEUE_GROUPS = 256

# Timing estimates used only to place stimulus away from decision boundaries. The
# outcome of a test must never depend on the pass end within MARGIN cycles of the
# estimate, and every check on that is made here while the vectors are generated.
MARGIN = 300
STREAM_MARGIN = 16
FRAME_DONE_LATENCY = 12
DUMP_LATENCY = 4
QUEUE_LATENCY = 14                      # last read of a group to its queue write
NORTH_LATENCY = 19                      # last read of a group to its first result on north

# The drain reads a queue entry, and so returns its credit, once no more than six earlier
# results wait: four in a word register, one in the skid register and one in the north
# register. A pass that meets the credit limit stops at an exact group, not at an estimate.
DRAIN_AHEAD = 6


class TimingHazard(Exception):
    pass


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(value, bits):
    return (value + (1 << (bits - 1))) >> bits


# TWIDDLE TABLE

def _eighth_wave():
    cos_table = []
    sin_table = []
    for k in range(128):
        angle = 2 * math.pi * (k + 0.5) / 1024
        cos_scaled = 2048 * math.cos(angle) + 0.5
        sin_scaled = 2048 * math.sin(angle) + 0.5
        # A value this close to an integer could round either way in floating point.
        for scaled in (cos_scaled, sin_scaled):
            if abs(scaled - round(scaled)) < 1e-6:
                raise ValueError("twiddle entry %d on a rounding boundary" % k)
        cos_table.append(min(2047, math.floor(cos_scaled)))
        sin_table.append(math.floor(sin_scaled))
    return tuple(cos_table), tuple(sin_table)


COS_TABLE, SIN_TABLE = _eighth_wave()


def twiddle(phase):
    p = (phase >> 6) & 1023
    octant = p >> 7
    k = p & 127
    kk = 127 - k if octant & 1 else k
    c_k, s_k = COS_TABLE[k], SIN_TABLE[k]
    c_kk, s_kk = COS_TABLE[kk], SIN_TABLE[kk]
    cos_sin = (
        (c_k, s_k),
        (s_kk, c_kk),
        (-s_k, c_k),
        (-c_kk, s_kk),
        (-c_k, -s_k),
        (-s_kk, -c_kk),
        (s_k, -c_k),
        (c_kk, -s_kk),
    )[octant]
    return cos_sin[0], -cos_sin[1]


def rotate(a, b, c, d):
    k1 = c * (a + b)
    k2 = a * (d - c)
    k3 = b * (c + d)
    return k1 - k3, k1 + k2


def segment_shift(rate, segment):
    return max(-8, min(7, (signed(rate, 8) * segment + 8) >> 4))


def segment_phase(step, segment):
    return (step * segment) & 0xFFFF


# CORRELATION

def stored_value(partial_sum):
    return saturate(round_half_up(partial_sum, 2), 16)


def correlate_frame(history, first_sample, samples_i, samples_q, offset, lags):
    # history[n] is the chip value of valid sample n since the clk reset
    stored = []
    for segment in range(SEGMENTS):
        base = first_sample + segment * SEGMENT_SAMPLES
        sums_i = [0] * lags
        sums_q = [0] * lags
        for k in range(SEGMENT_SAMPLES):
            n = base + k
            x_i = samples_i[n - first_sample]
            x_q = samples_q[n - first_sample]
            if x_i == 0 and x_q == 0:
                continue
            start = n - offset
            for lag in range(lags):
                m = start - lag
                if m < 0:
                    break
                chip = history[m]
                if chip:
                    sums_i[lag] += chip * x_i
                    sums_q[lag] += chip * x_q
        stored.append([(stored_value(sums_i[lag]), stored_value(sums_q[lag])) for lag in range(lags)])
    return stored


# HYPOTHESIS PASS

class SaturationCount:
    def __init__(self):
        self.accumulator = {"i+": 0, "i-": 0, "q+": 0, "q-": 0}
        self.result = {"i+": 0, "i-": 0, "q+": 0, "q-": 0}
        self.stored = {"+": 0, "-": 0}


def _count_saturation(table, key, value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        table[key + "+"] += 1
    elif value < -high - 1:
        table[key + "-"] += 1


def hypothesis_pass(stored, rates, steps, lags, tally=None):
    bins = lags - 16
    results = []
    for h in range(HYPOTHESES):
        shifts = [segment_shift(rates[h], s) for s in range(SEGMENTS)]
        twiddles = [twiddle(segment_phase(steps[h], s)) for s in range(SEGMENTS)]
        for group in range(bins // 4):
            for lane in range(4):
                acc_i = 0
                acc_q = 0
                for s in range(SEGMENTS):
                    lag = 4 * group + 8 + shifts[s] + lane
                    a, b = stored[s][lag]
                    c, d = twiddles[s]
                    y_r, y_i = rotate(a, b, c, d)
                    y_r = round_half_up(y_r, 8)
                    y_i = round_half_up(y_i, 8)
                    sum_i = y_r if s == 0 else acc_i + y_r
                    sum_q = y_i if s == 0 else acc_q + y_i
                    if tally is not None:
                        _count_saturation(tally.accumulator, "i", sum_i, 24)
                        _count_saturation(tally.accumulator, "q", sum_q, 24)
                    acc_i = saturate(sum_i, 24)
                    acc_q = saturate(sum_q, 24)
                out_i = round_half_up(acc_i, 8)
                out_q = round_half_up(acc_q, 8)
                if tally is not None:
                    _count_saturation(tally.result, "i", out_i, 16)
                    _count_saturation(tally.result, "q", out_q, 16)
                results.append((h * bins + 4 * group + lane, saturate(out_i, 16), saturate(out_q, 16)))
    return results


# CONFIGURATION REGISTERS

class RegisterSet:
    def __init__(self):
        self.offset = 0
        self.rates = [0] * HYPOTHESES
        self.steps = [0] * HYPOTHESES

    def copy(self):
        other = RegisterSet()
        other.offset = self.offset
        other.rates = list(self.rates)
        other.steps = list(self.steps)
        return other

    def key(self):
        return (self.offset, tuple(self.rates), tuple(self.steps))


ADDR_CONTROL = 0x00
ADDR_STATUS = 0x04
ADDR_DROPS = 0x08
ADDR_OFFSET = 0x0C
ADDR_INFO = 0x10
ADDR_HYP = 0x40


def is_mapped(addr):
    addr &= 0xFC
    return addr in (ADDR_CONTROL, ADDR_STATUS, ADDR_DROPS, ADDR_OFFSET, ADDR_INFO) or (
        ADDR_HYP <= addr < ADDR_HYP + 4 * HYPOTHESES and addr % 4 == 0)


# TIMELINES

class Timeline:
    """Value of a clk-domain status item against time, with the uncertainty of each change."""

    def __init__(self, value=0):
        self.initial = value
        self.changes = []

    def set(self, time, value, radius):
        if value != self.last():
            self.changes.append((time, value, radius))

    def value(self, time, uncertainty, name):
        current = self.initial
        for change_time, value, radius in self.changes:
            if abs(change_time - time) <= radius + uncertainty:
                raise TimingHazard("%s changes at %d (+/-%d), read at %d (+/-%d)"
                                   % (name, change_time, radius, time, uncertainty))
            if change_time <= time:
                current = value
        return current

    def last(self):
        return self.changes[-1][1] if self.changes else self.initial


class Frame:
    def __init__(self, number, strobe, half):
        self.number = number
        self.strobe = strobe
        self.half = half
        self.first_sample = None
        self.samples_i = []
        self.samples_q = []
        self.fate = "receiving"
        self.settings = None
        self.committed = False
        self.end = None
        self.done = None
        self.base = None
        self.pass_start = None
        self.pass_end = None
        self.results = None



# CYCLE MODEL

def synchronised(pin, period):
    """Synchronised reset level just before every clk edge, for a two-flop synchroniser
    clocked on every period-th clk edge (asynchronous assert, synchronous release)."""
    stage1 = 0
    stage2 = 0
    before = []
    for t, level in enumerate(pin):
        if not level:
            stage1 = stage2 = 0
            before.append(0)
        elif t % period:
            before.append(stage2)
        else:
            before.append(stage2)
            stage2 = stage1
            stage1 = 1
    return before


def apply_write(registers, addr, data, strb):
    addr &= 0xFC
    if addr == ADDR_OFFSET:
        if strb & 1:
            registers.offset = (registers.offset & 0x100) | (data & 0xFF)
        if strb & 2:
            registers.offset = (registers.offset & 0xFF) | (data & 0x100)
    elif ADDR_HYP <= addr < ADDR_HYP + 4 * HYPOTHESES and addr % 4 == 0:
        h = (addr - ADDR_HYP) // 4
        if strb & 1:
            registers.rates[h] = data & 0xFF
        if strb & 4:
            registers.steps[h] = (registers.steps[h] & 0xFF00) | ((data >> 16) & 0xFF)
        if strb & 8:
            registers.steps[h] = (registers.steps[h] & 0x00FF) | ((data >> 16) & 0xFF00)


def read_register(registers, addr):
    addr &= 0xFC
    if addr == ADDR_OFFSET:
        return registers.offset
    h = (addr - ADDR_HYP) // 4
    return registers.rates[h] | (registers.steps[h] << 16)


class Model:
    """Frame-level reference of tower_rwc, run over the per-cycle stimulus of one test.

    stim keys: cycles; valid and data (i, q, chip, seg, frame codes) per cycle; rst_n and
    aresetn pin levels per cycle; writes [(edge, addr, data, strb, uncertainty)] at the
    clk edge that performs them; reads [(edge, addr, uncertainty)]; ready rules
    [(kind, trigger, mode)] and ready_random per cycle, for the north estimate only. Modes
    are 0 low, 1 high, 2 random and 3 high at odd clk edges.
    """

    def __init__(self, lags=64):
        if lags % 4 or not 48 <= lags <= 64:
            raise ValueError("LAGS must be a multiple of 4 in 48..64")
        self.lags = lags
        self.bins = lags - 16
        self.groups = self.bins // 4
        self.results_per_frame = HYPOTHESES * self.bins
        self.dump_words = (lags + 15) // 16
        self.tally = SaturationCount()

    def run(self, stim):
        self.stim = stim
        cycles = stim["cycles"]
        self.clk_reset = synchronised(stim["rst_n"], 1)
        self.aclk_reset = synchronised(stim["aresetn"], 2)
        writes = sorted(stim["writes"], key=lambda w: w[0])
        reads = sorted(range(len(stim["reads"])), key=lambda r: stim["reads"][r][0])
        self.read_values = [None] * len(stim["reads"])
        self.registers = RegisterSet()
        self.armed = False
        self.taken_at = None
        self.frames = []
        self.sequence = []
        self.transfers = 0
        self.transfer_times = []
        self.status = {name: Timeline() for name in (
            "framing", "overrun", "in_frame", "pass_busy", "drops_overrun", "drops_framing", "armed")}
        self._reset_clk_state()

        ready_rules = list(stim["ready"])
        ready_mode = 1
        clears = [w for w in writes if w[1] & 0xFC == ADDR_STATUS and w[3] & 1 and w[2] & 3]
        clear_index = 0
        write_index = 0
        read_index = 0
        in_clk_reset = False
        in_aclk_reset = False
        for t in range(cycles):
            # RESETS
            if not self.clk_reset[t]:
                if not in_clk_reset:
                    self._enter_clk_reset(t)
                in_clk_reset = True
            else:
                in_clk_reset = False
            if not self.aclk_reset[t]:
                if not in_aclk_reset:
                    self.registers = RegisterSet()
                    self._disarm(t)
                in_aclk_reset = True
            else:
                in_aclk_reset = False

            # REGISTER READS SEE VALUES BEFORE THIS EDGE
            while read_index < len(reads) and stim["reads"][reads[read_index]][0] <= t:
                index = reads[read_index]
                read_index += 1
                edge, addr, uncertainty = stim["reads"][index]
                self._read_register_now(index, edge, addr, uncertainty, writes)

            # STATUS CLEARS
            # A clear performed at E acts at E + 1 and an event of the sample at W at W + 2,
            # so a clear at E goes ahead of the sample at W = E - 1.
            while clear_index < len(clears) and clears[clear_index][0] - 1 <= t:
                self._clear_status(*clears[clear_index])
                clear_index += 1

            # WRITES PERFORMED AT THIS EDGE
            while write_index < len(writes) and writes[write_index][0] <= t:
                self._perform_write(t, *writes[write_index])
                write_index += 1

            # SAMPLE LOADED AT THIS EDGE
            accepted = stim["valid"][t] and self.clk_reset[t] and (t + 1 >= cycles or self.clk_reset[t + 1])
            if accepted:
                self._sample(t, *stim["data"][t])

            # PASS AND NORTH ESTIMATE
            self._sequencer(t)
            while ready_rules:
                kind, trigger, mode = ready_rules[0]
                if (kind == 0 and trigger <= t) or (kind == 1 and self.transfers >= trigger):
                    ready_mode = mode
                    ready_rules.pop(0)
                else:
                    break
            ready = ready_mode == 1 or (ready_mode == 2 and stim["ready_random"][t]) or (ready_mode == 3 and t % 2)
            if self.clk_reset[t] and ready and self.north and self.north[0] <= t:
                self.north.pop(0)
                self.transfers += 1
                self.transfer_times.append(t)

        for index in range(len(stim["reads"])):
            if self.read_values[index] is None:
                edge, addr, uncertainty = stim["reads"][index]
                self.read_values[index] = self._read_status(edge, addr, uncertainty)
        if self.transfers < len(self.sequence):
            raise TimingHazard("only %d of %d results leave within the run" % (self.transfers, len(self.sequence)))
        return {
            "results": self.sequence,
            "reads": self.read_values,
            "frames": self.frames,
            "transfer_times": self.transfer_times,
        }

    # CLK DOMAIN STATE

    def _reset_clk_state(self):
        self.snapshot = [RegisterSet(), RegisterSet()]
        self.last = 0
        self.history = []
        self.state = "idle"
        self.frame = None
        self.sample_in_frame = 0
        self.store_half = 0
        self.completed = []
        self.pass_queue = []
        self.running = None
        self.issued_groups = 0
        self.group_timer = 0
        self.half_busy = [None, None]
        self.dump_stall = set()
        self.queue_entries = []
        self.north = []
        self.framing_count = 0
        self.overrun_count = 0

    def _enter_clk_reset(self, t):
        if self.transfer_times and self.transfer_times[-1] > t - MARGIN:
            raise TimingHazard("north transfer at %d within %d of a clk reset at %d"
                               % (self.transfer_times[-1], MARGIN, t))
        if self.north and self.north[0] <= t + MARGIN and not self._ready_low_since(t):
            raise TimingHazard("results waiting at a clk reset at %d with north_ready high" % t)
        del self.sequence[self.transfers:]
        if self.frame is not None:
            self.frame.fate = "reset"
        for frame in self.completed + self.pass_queue + ([self.running] if self.running else []):
            if frame.fate == "stored":
                frame.fate = "stored, pass cut by reset"
        for name in ("framing", "overrun", "in_frame", "pass_busy", "drops_overrun", "drops_framing"):
            if self.status[name].last():
                self.status[name].set(t, 0, STREAM_MARGIN)
        self._disarm(t)
        self._reset_clk_state()

    def _ready_low_since(self, t):
        # north_ready held low for the MARGIN cycles before t, by the estimate of the rules
        return not self.transfer_times or self.transfer_times[-1] <= t - MARGIN

    def _disarm(self, t):
        if self.armed:
            self.status["armed"].set(t, 0, STREAM_MARGIN)
        self.armed = False

    def _perform_write(self, t, edge, addr, data, strb, uncertainty):
        # The slave sees a clk reset through one register, so a write performed exactly at C, the
        # first clk edge of the reset, keeps its effect; a commit then stays armed through it. A
        # STATUS write at C is not modelled.
        at_clk_reset_start = (0 < edge and self.clk_reset[edge - 1] and not self.clk_reset[edge]
                              and self.aclk_reset[edge] and not uncertainty
                              and addr & 0xFC != ADDR_STATUS)
        if (not self.clk_reset[edge] or not self.aclk_reset[edge]) and not at_clk_reset_start:
            raise TimingHazard("write to 0x%02x performed at %d during a reset" % (addr, edge))
        if uncertainty:
            low = max(0, edge - uncertainty - STREAM_MARGIN)
            high = min(self.stim["cycles"], edge + uncertainty + STREAM_MARGIN + 1)
            for u in range(low, high):
                if self.stim["valid"][u] and self.stim["data"][u][4]:
                    raise TimingHazard("write to 0x%02x at %d (+/-%d) meets a frame strobe at %d"
                                       % (addr, edge, uncertainty, u))
        if addr & 0xFC == ADDR_CONTROL:
            # the frame with strobe W acknowledges at W + 1, so a commit at E = W + 1 still finds it armed
            if strb & 1 and data & 1 and not self.armed and self.taken_at != edge - 1:
                self.armed = True
                self.status["armed"].set(edge, 1, 2 + uncertainty)
        elif addr & 0xFC != ADDR_STATUS:
            apply_write(self.registers, addr, data, strb)

    def _clear_status(self, edge, addr, data, strb, uncertainty):
        radius = STREAM_MARGIN + uncertainty
        if data & 1:
            if self.status["framing"].last():
                self.status["framing"].set(edge, 0, radius)
            if self.status["drops_framing"].last():
                self.status["drops_framing"].set(edge, 0, radius)
            self.framing_count = 0
        if data & 2:
            if self.status["overrun"].last():
                self.status["overrun"].set(edge, 0, radius)
            if self.status["drops_overrun"].last():
                self.status["drops_overrun"].set(edge, 0, radius)
            self.overrun_count = 0

    # FRAMING

    def _error(self, t, kind):
        if kind == "framing":
            self.framing_count = min(0xFFFF, self.framing_count + 1)
            self.status["framing"].set(t, 1, STREAM_MARGIN)
            self.status["drops_framing"].set(t, self.framing_count, STREAM_MARGIN)
        else:
            self.overrun_count = min(0xFFFF, self.overrun_count + 1)
            self.status["overrun"].set(t, 1, STREAM_MARGIN)
            self.status["drops_overrun"].set(t, self.overrun_count, STREAM_MARGIN)

    def _sample(self, t, x_i, x_q, chip_code, seg, strobe):
        n = len(self.history)
        self.history.append(CHIP_VALUE[chip_code])
        if strobe:
            if self.state == "in_frame":
                self.frame.fate = "framing"
                self._error(t, "framing")
                self.status["in_frame"].set(t, 0, STREAM_MARGIN)
            frame = Frame(len(self.frames), t, self.store_half)
            self.frames.append(frame)
            if self._half_is_busy(self.store_half, t):
                frame.fate = "overrun"
                self._error(t, "overrun")
                self.state = "skip"
                self.frame = None
                return
            if self.armed:
                self.snapshot[self.store_half] = self.registers.copy()
                frame.committed = True
                self.taken_at = t
                self._disarm(t)
            else:
                self.snapshot[self.store_half] = self.snapshot[self.last].copy()
            self.last = self.store_half
            frame.settings = self.snapshot[self.store_half].copy()
            frame.first_sample = n
            self.frame = frame
            self.state = "in_frame"
            self.sample_in_frame = 0
            self.status["in_frame"].set(t, 1, STREAM_MARGIN)
        elif self.state == "in_frame":
            if seg != (self.sample_in_frame % SEGMENT_SAMPLES == 0):
                self.frame.fate = "framing"
                self._error(t, "framing")
                self.status["in_frame"].set(t, 0, STREAM_MARGIN)
                self.state = "idle"
                self.frame = None
                return
        else:
            return

        frame = self.frame
        frame.samples_i.append(signed(x_i, 10))
        frame.samples_q.append(signed(x_q, 10))
        if self.sample_in_frame % SEGMENT_SAMPLES == SEGMENT_SAMPLES - 1:
            for stall in range(self.dump_words):
                self.dump_stall.add(t + DUMP_LATENCY + stall)
        self.sample_in_frame += 1
        if self.sample_in_frame == FRAME_SAMPLES:
            frame.fate = "stored"
            frame.end = t
            frame.done = t + FRAME_DONE_LATENCY
            self.status["in_frame"].set(t, 0, STREAM_MARGIN)
            frame.results = self._frame_results(frame)
            self.completed.append(frame)
            self.store_half ^= 1
            self.state = "idle"
            self.frame = None

    def _half_is_busy(self, half, t):
        entry = self.half_busy[half]
        if entry is None:
            return False
        kind, time = entry
        if abs(time - t) <= MARGIN:
            raise TimingHazard("frame strobe at %d within %d of the %s of half %d at %d"
                               % (t, MARGIN, "frame_done" if kind == "from" else "pass end", half, time))
        return kind == "from" or time > t

    def _frame_results(self, frame):
        stored = correlate_frame(self.history, frame.first_sample, frame.samples_i, frame.samples_q,
                                 frame.settings.offset, self.lags)
        for segment in stored:
            for pair in segment:
                for value in pair:
                    if value == 32767:
                        self.tally.stored["+"] += 1
                    elif value == -32768:
                        self.tally.stored["-"] += 1
        frame.samples_i = frame.samples_q = None
        return hypothesis_pass(stored, frame.settings.rates, frame.settings.steps, self.lags, self.tally)

    # PASS SEQUENCER ESTIMATE

    def _sequencer(self, t):
        while self.completed and self.completed[0].done <= t:
            frame = self.completed.pop(0)
            frame.base = len(self.sequence)
            self.pass_queue.append(frame)
            self.half_busy[frame.half] = ("from", frame.done)
            self.sequence.extend(frame.results)
            if self.running is None and len(self.pass_queue) == 1:
                self.status["pass_busy"].set(t, 1, MARGIN)
        while self.queue_entries:
            first, written = self.queue_entries[0]
            if written is None or written > t or self.transfers < first - DRAIN_AHEAD:
                break
            self.queue_entries.pop(0)
        if self.running is None and self.pass_queue:
            self.running = self.pass_queue.pop(0)
            self.running.pass_start = t
            self.issued_groups = 0
            self.group_timer = 0
        if self.running is None or t in self.dump_stall:
            return
        if self.group_timer == 0:
            if len(self.queue_entries) >= QUEUE_GROUPS:
                return
            self.queue_entries.append([self.running.base + 4 * self.issued_groups, None])
        self.group_timer += 1
        if self.group_timer < SEGMENTS:
            return
        self.group_timer = 0
        self.queue_entries[-1][1] = t + QUEUE_LATENCY
        self.north.extend([t + NORTH_LATENCY] * 4)
        self.issued_groups += 1
        if self.issued_groups == HYPOTHESES * self.groups:
            self.running.pass_end = t
            self.half_busy[self.running.half] = ("until", t)
            self.running = None
            if not self.pass_queue:
                self.status["pass_busy"].set(t, 0, MARGIN)

    # READS

    def _read_register_now(self, index, edge, addr, uncertainty, writes):
        if not self.clk_reset[edge] or not self.aclk_reset[edge]:
            raise TimingHazard("read of 0x%02x performed at %d during a reset" % (addr, edge))
        if not is_mapped(addr):
            self.read_values[index] = (0, 2)
        elif addr == ADDR_INFO:
            self.read_values[index] = (self.lags | (self.bins << 8), 0)
        elif addr & 0xFC == ADDR_OFFSET or addr & 0xFC >= ADDR_HYP:
            for w_edge, w_addr, data, strb, w_uncertainty in writes:
                if w_addr & 0xFC == addr & 0xFC and abs(w_edge - edge) <= uncertainty + w_uncertainty and (uncertainty or w_uncertainty):
                    raise TimingHazard("read and write of 0x%02x both near %d" % (addr, edge))
            self.read_values[index] = (read_register(self.registers, addr), 0)

    def _read_status(self, edge, addr, uncertainty):
        status = self.status
        addr &= 0xFC
        if addr == ADDR_STATUS:
            value = status["framing"].value(edge, uncertainty, "FRAMING")
            value |= status["overrun"].value(edge, uncertainty, "OVERRUN") << 1
            value |= status["pass_busy"].value(edge, uncertainty, "PASS_BUSY") << 2
            value |= status["in_frame"].value(edge, uncertainty, "IN_FRAME") << 3
        elif addr == ADDR_DROPS:
            value = status["drops_overrun"].value(edge, uncertainty, "DROPS overrun")
            value |= status["drops_framing"].value(edge, uncertainty, "DROPS framing") << 16
        else:
            value = status["armed"].value(edge, uncertainty, "COMMIT")
        return value, 0
