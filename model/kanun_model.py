import collections
import math

LANES = 4
ONE_SAMPLE = 1 << 24
MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1

SOF_BITS = 0x18D2E82
SOF_TURNS = [-1, -1, -1, -1, 1, 1, 1, 1, -1, 1, 1, 1, -1, 1, 1, -1, -1, 1, -1, -1, 1, -1, 1, 1, -1]
TURN_MASK = (1 << 25) - 1
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
SCRAMBLE_PERIOD = (1 << 18) - 1
SCRAMBLE_SHIFT = 131072

SEARCH, VERIFY, LOCKED = 0, 1, 2
HEADER, PILOT = 0, 1
KIND_HP, KIND_PP, KIND_PH = 0, 1, 2
LOCK_GAINED, LOCK_LOST = 1, 2

# cycles after the decision cycle t
PAIR_DELAY = 10
LOCK_DELAY = 13
WRITE_DELAY = 15
TERM_DELAY = 16

# the drain starts this many cycles after the stream end, once a padded pair has been written
DRAIN_LAG = 10


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


# quarter-wave table and quadrant logic

QUARTER_TABLE = [math.floor(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5) for i in range(256)]


def sincos(phase):
    quadrant = phase >> 8
    index = phase & 0xFF
    rising = QUARTER_TABLE[index]
    falling = QUARTER_TABLE[255 - index]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


COS_TABLE = [sincos(p)[0] for p in range(1024)]
SIN_TABLE = [sincos(p)[1] for p in range(1024)]


def cordic_angle(ci, cq):
    x = wrap(ci, 24)
    y = wrap(cq, 24)
    z = 0
    if x < 0:
        x = wrap(-x, 24)
        y = wrap(-y, 24)
        z = 0x8000
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y = wrap(x + (y >> i), 24), wrap(y - (x >> i), 24)
            z = (z + angle) & MASK16
        else:
            x, y = wrap(x - (y >> i), 24), wrap(y + (x >> i), 24)
            z = (z - angle) & MASK16
    return z


# PL scrambler

def step_x(state):
    feedback = (state ^ (state >> 7)) & 1
    return (state >> 1) | (feedback << 17)


def step_y(state):
    feedback = (state ^ (state >> 5) ^ (state >> 7) ^ (state >> 10)) & 1
    return (state >> 1) | (feedback << 17)


def x_state(index):
    state = 1
    for _ in range(index % SCRAMBLE_PERIOD):
        state = step_x(state)
    return state


def scramble_registers(code):
    return x_state(code), x_state(code + SCRAMBLE_SHIFT)


def scramble_values(x0, x1, count):
    values = []
    xa, xb, ya, yb = x0, x1, 0x3FFFF, 0x2FAA8
    for _ in range(count):
        low = (xa ^ ya) & 1
        high = (xb ^ yb) & 1
        values.append(2 * high + low)
        xa, xb, ya, yb = step_x(xa), step_x(xb), step_y(ya), step_y(yb)
    return values


# configuration

REGISTERS = [
    ("nco_freq_lo", 0x020), ("nco_freq_hi", 0x024), ("nco_rate", 0x028), ("step_nom", 0x02C),
    ("timing_gains", 0x030), ("frame_slots", 0x034), ("scramble_x0", 0x038), ("scramble_x1", 0x03C),
    ("pls_code_lo", 0x040), ("pls_code_hi", 0x044), ("lock_cfg", 0x048), ("fll_gains", 0x04C),
    ("recip_hp", 0x050), ("recip_pp", 0x054), ("recip_ph", 0x058),
    ("out_recip_hp", 0x05C), ("out_recip_pp", 0x060), ("out_recip_ph", 0x064),
    ("rate_scale", 0x068), ("delay_pairs", 0x06C), ("drain_timeout", 0x070),
]

RESET_VALUES = {
    "nco_freq_lo": 0, "nco_freq_hi": 0, "nco_rate": 0, "step_nom": 0x01800000,
    "timing_gains": 0x00001410, "frame_slots": 360, "scramble_x0": 0x00001, "scramble_x1": 0x01008,
    "pls_code_lo": 0, "pls_code_hi": 0, "lock_cfg": 0x00030216, "fll_gains": 0x00000C04,
    "recip_hp": 0, "recip_pp": 0, "recip_ph": 0, "out_recip_hp": 0, "out_recip_pp": 0, "out_recip_ph": 0,
    "rate_scale": 0, "delay_pairs": 801, "drain_timeout": 256,
}

FIELD_MASKS = {
    "nco_freq_hi": 0xFFFF, "nco_rate": 0xFFFFFF, "step_nom": 0x1FFFFFFF, "timing_gains": 0x1F1F,
    "frame_slots": 0x1FF, "scramble_x0": 0x3FFFF, "scramble_x1": 0x3FFFF, "lock_cfg": 0xF0F1F,
    "fll_gains": 0x3F3F, "recip_hp": 0xFFFFFF, "recip_pp": 0xFFFFFF, "recip_ph": 0xFFFFFF,
    "out_recip_hp": 0xFFFF, "out_recip_pp": 0xFFFF, "out_recip_ph": 0xFFFF, "rate_scale": 0xFFFF,
    "delay_pairs": 0x3FF, "drain_timeout": 0xFFFF,
}


class Config:
    def __init__(self, **values):
        self.registers = dict(RESET_VALUES)
        for name, value in values.items():
            if name not in self.registers:
                raise KeyError(name)
            self.registers[name] = value & FIELD_MASKS.get(name, MASK32)

    def writes(self):
        return [(address, self.registers[name]) for name, address in REGISTERS]

    @property
    def nco_freq(self):
        return wrap((self.registers["nco_freq_hi"] << 32) | self.registers["nco_freq_lo"], 48)

    @property
    def nco_rate(self):
        return wrap(self.registers["nco_rate"], 24)

    @property
    def timing_kp(self):
        return self.registers["timing_gains"] & 0x1F

    @property
    def timing_ki(self):
        return (self.registers["timing_gains"] >> 8) & 0x1F

    @property
    def fll_kp(self):
        return self.registers["fll_gains"] & 0x3F

    @property
    def fll_ki(self):
        return (self.registers["fll_gains"] >> 8) & 0x3F

    @property
    def sof_threshold(self):
        return self.registers["lock_cfg"] & 0x1F

    @property
    def lock_frames(self):
        return (self.registers["lock_cfg"] >> 8) & 0xF

    @property
    def unlock_frames(self):
        return (self.registers["lock_cfg"] >> 16) & 0xF

    @property
    def pls_code(self):
        return (self.registers["pls_code_hi"] << 32) | self.registers["pls_code_lo"]

    @property
    def delay_pairs(self):
        value = self.registers["delay_pairs"] | 1
        return min(max(value, 801), 1021)

    @property
    def drain_timeout(self):
        return max(self.registers["drain_timeout"], 48)

    def recip(self, kind):
        return self.registers[("recip_hp", "recip_pp", "recip_ph")[kind]]

    def out_recip(self, kind):
        return self.registers[("out_recip_hp", "out_recip_pp", "out_recip_ph")[kind]]


class FrameLayout:
    def __init__(self, config):
        slots = config.registers["frame_slots"]
        self.pilot_blocks = (slots - 1) // 16
        self.length = 90 + 90 * slots + 36 * self.pilot_blocks
        scrambling = scramble_values(config.registers["scramble_x0"], config.registers["scramble_x1"],
                                     self.length - 90)
        pls = config.pls_code

        # per-position kind, block index and reference value
        self.kind = [None] * self.length
        self.value = [0] * self.length
        self.index = [0] * self.length
        for position in range(self.length):
            if position < 90:
                if position < 26:
                    bit = (SOF_BITS >> (25 - position)) & 1
                else:
                    bit = (pls >> (63 - (position - 26))) & 1
                self.kind[position] = HEADER
                self.value[position] = bit
                self.index[position] = position
                continue
            offset = position - 90
            group, within = divmod(offset, 1476)
            if within >= 1440 and group < self.pilot_blocks:
                self.kind[position] = PILOT
                self.value[position] = scrambling[offset]
                self.index[position] = within - 1440
                continue
            self.value[position] = scrambling[offset]


def spacing_kind(first_type, second_type):
    if first_type == HEADER:
        return KIND_HP
    if second_type == PILOT:
        return KIND_PP
    return KIND_PH


# output derotator arithmetic

def ramp_step(config, current, following):
    kind = spacing_kind(current["type"], following["type"])
    difference = wrap(following["phi"] - current["phi"], 32)
    return wrap((difference * config.out_recip(kind)) >> 8, 32)


def output_rotation(symbol, phase):
    in_phase, quadrature = symbol
    cosine = COS_TABLE[phase >> 22]
    sine = SIN_TABLE[phase >> 22]
    return (in_phase * cosine + quadrature * sine) >> 11, (quadrature * cosine - in_phase * sine) >> 11


class Model:
    def __init__(self, config, lanes=LANES, stream_restart=True):
        self.config = config
        self.lanes = lanes
        self.stream_restart = stream_restart
        self.layout = FrameLayout(config)
        self.delay_pairs = config.delay_pairs
        self.drain_timeout = config.drain_timeout

        # oscillator
        self.phase = 0
        self.frequency = config.nco_freq
        self.rate = config.nco_rate
        self.pending_delta = {}
        self.pending_rate = {}

        # interpolator control and gardner loop
        self.tau = 0
        self.mu_step = config.registers["step_nom"]
        self.multiples_step = self.mu_step
        self.pending_step = collections.deque()
        self.strobe_toggle = 0
        self.previous_beat = [(0, 0)] * lanes
        self.timing_integ = 0
        self.last_strobe = None
        self.last_midpoint = None
        self.interpolants = 0
        self.farrow_saturations = collections.Counter()

        # packer
        self.waiting = None
        self.symbol_index = 0
        self.pads = 0

        # frame tracker
        self.state = SEARCH
        self.position = 0
        self.confirmations = 0
        self.misses = 0
        self.previous_high = (0, 0)
        self.turns_positive = 0
        self.turns_negative = 0
        self.sof_positive = sum(1 << (25 - i) for i, turn in enumerate(SOF_TURNS, 1) if turn > 0)
        self.sof_negative = sum(1 << (25 - i) for i, turn in enumerate(SOF_TURNS, 1) if turn < 0)
        self.events = []
        self.event_symbols = []
        self.lock_period = 0
        self.locked_symbols = []

        # pilot unit, fll, predictor
        self.block = None
        self.loop_stream = 0
        self.dropped_blocks = 0
        self.drain_dropped_blocks = 0
        self.reference_count = 0
        self.previous_angle = 0
        self.previous_type = None
        self.unwrapped = 0
        self.fll_integ = 0
        self.sum0 = 0
        self.sum1 = 0
        self.history_x = []
        self.references = []
        self.pending_predictions = collections.defaultdict(list)

        # delay line
        self.stream = 0
        self.stream_pairs = []
        self.stream_read = 0
        self.write_index = 0
        self.bank_writes = {}
        self.draining = False
        self.drains = 0
        self.drain_starts = []
        self.pairs = []
        self.read_order = []
        self.last_beat = None
        self.drain_due = None
        self.drain_waits = 0

    # oscillator, derotator lanes

    def derotate(self, samples):
        frequency_step = (self.frequency >> 16) & MASK32
        derotated = []
        for lane in range(self.lanes):
            theta = (self.phase + lane * frequency_step) & MASK32
            cosine = COS_TABLE[theta >> 22]
            sine = SIN_TABLE[theta >> 22]
            sample_i, sample_q = samples[lane]
            derotated.append(((sample_i * cosine + sample_q * sine) >> 8,
                              (sample_q * cosine - sample_i * sine) >> 8))
        return derotated

    def oscillator_update(self, cycle, beat):
        delta = self.pending_delta.pop(cycle, 0)
        if beat:
            self.phase = (self.phase + self.lanes * ((self.frequency >> 16) & MASK32)) & MASK32
            self.frequency = wrap(self.frequency + self.rate + delta, 48)
        else:
            self.frequency = wrap(self.frequency + delta, 48)
        if cycle in self.pending_rate:
            self.rate = self.pending_rate.pop(cycle)

    # interpolator control, farrow lanes, gardner loop

    def decide(self, cycle):
        while self.pending_step and self.pending_step[0][0] <= cycle:
            self.multiples_step = self.pending_step.popleft()[1]
        step = self.multiples_step
        positions = []
        candidate = self.tau
        end = self.lanes * ONE_SAMPLE
        for _ in range(self.lanes):
            if candidate >= end:
                break
            positions.append(candidate)
            candidate += step
        self.tau = candidate - end
        return positions

    @staticmethod
    def farrow(window, position):
        unclamped = Model.farrow_sums(window, position)
        return saturate(unclamped[0], 12), saturate(unclamped[1], 12)

    @staticmethod
    def farrow_sums(window, position):
        base = position >> 24
        u = (position & (ONE_SAMPLE - 1)) >> 14
        u2 = (u * u) >> 10
        result = []
        for part in (0, 1):
            x0 = window[base][part]
            x1 = window[base + 1][part]
            x2 = window[base + 2][part]
            x3 = window[base + 3][part]
            a = x3 - x2 - x1 + x0
            b = -x3 + 3 * x2 - x1 - x0
            result.append(x1 + ((a * u2 + b * u) >> 11))
        return result[0], result[1]

    def gardner(self, cycle, interpolants):
        error = 0
        for value, strobe in interpolants:
            if not strobe:
                self.last_midpoint = value
                continue
            if self.last_strobe is not None and self.last_midpoint is not None:
                error += ((value[0] - self.last_strobe[0]) * self.last_midpoint[0]
                          + (value[1] - self.last_strobe[1]) * self.last_midpoint[1])
            self.last_strobe = value

        # loop filter loads in t+14, multiples in t+15, first use in t+16
        self.timing_integ = wrap(self.timing_integ + (error >> self.config.timing_ki), 32)
        step = self.config.registers["step_nom"] - (error >> self.config.timing_kp) - self.timing_integ
        step = min(max(step, ONE_SAMPLE), 32 * ONE_SAMPLE - 1)
        self.mu_step = step
        self.pending_step.append((cycle + 16, step))
        return error

    def beat(self, cycle, data):
        samples = []
        for lane in range(self.lanes):
            word = (data >> (16 * lane)) & 0xFFFF
            samples.append((signed8(word & 0xFF), signed8(word >> 8)))
        current = self.derotate(samples)
        window = self.previous_beat + current
        self.previous_beat = current

        positions = self.decide(cycle)
        interpolants = []
        for k, position in enumerate(positions):
            strobe = ((self.strobe_toggle + k) & 1) == 0
            unclamped = self.farrow_sums(window, position)
            value = (saturate(unclamped[0], 12), saturate(unclamped[1], 12))
            for part in (0, 1):
                if value[part] != unclamped[part]:
                    self.farrow_saturations[(k, part, value[part] < 0)] += 1
            interpolants.append((value, strobe))
        self.strobe_toggle ^= len(positions) & 1
        self.interpolants += len(positions)
        self.gardner(cycle, interpolants)

        for value, strobe in interpolants:
            if strobe:
                self.pack(cycle + PAIR_DELAY, value)
        self.last_beat = cycle

    # symbol packer

    def pack(self, cycle, symbol):
        if self.waiting is None:
            self.waiting = symbol
            return
        first = self.waiting
        self.waiting = None
        self.pair(cycle, first, symbol)

    def pad(self, cycle):
        first = self.waiting
        self.waiting = None
        self.pads += 1
        self.pair(cycle, first, (0, 0))

    def pair(self, cycle, first, second):
        flags = []
        for offset, symbol in enumerate((first, second)):
            flags.append(self.track(cycle, self.symbol_index + offset, symbol))
        self.delay_write(cycle + WRITE_DELAY - PAIR_DELAY, self.symbol_index, first, second, flags)
        self.symbol_index += 2

    # frame tracker and pilot unit

    def track(self, cycle, index, symbol):
        in_phase, quadrature = symbol
        high_i, high_q = in_phase >> 6, quadrature >> 6
        previous_i, previous_q = self.previous_high
        self.previous_high = (high_i, high_q)
        cross = high_q * previous_i - high_i * previous_q
        self.turns_positive = ((self.turns_positive << 1) | (cross > 0)) & TURN_MASK
        self.turns_negative = ((self.turns_negative << 1) | (cross < 0)) & TURN_MASK
        matches = ((self.turns_positive & self.sof_positive).bit_count()
                   + (self.turns_negative & self.sof_negative).bit_count())
        hit = matches >= self.config.sof_threshold

        lock_cycle = cycle + LOCK_DELAY - PAIR_DELAY
        length = self.layout.length
        if self.state == SEARCH:
            if hit:
                self.state = VERIFY
                self.position = 25
                self.confirmations = 0
        else:
            self.position = (self.position + 1) % length
            if self.position == 25:
                if self.state == VERIFY:
                    if hit:
                        self.confirmations += 1
                        if self.confirmations >= self.config.lock_frames:
                            self.state = LOCKED
                            self.misses = 0
                            self.lock_gained(lock_cycle, index)
                    else:
                        self.state = SEARCH
                else:
                    if hit:
                        self.misses = 0
                    else:
                        self.misses += 1
                        if self.misses >= self.config.unlock_frames:
                            self.state = SEARCH
                            self.events.append((LOCK_LOST, lock_cycle))
                            self.event_symbols.append(index)

        frame_flag = 0
        pilot_flag = 0
        locked = self.state == LOCKED
        if locked:
            frame_flag = int(self.position == 0)
            pilot_flag = int(self.layout.kind[self.position] == PILOT)
        self.correlate(cycle + TERM_DELAY - PAIR_DELAY, index, symbol, locked and self.misses == 0)
        self.locked_symbols.append(locked)
        return frame_flag, pilot_flag

    def lock_gained(self, cycle, index):
        self.events.append((LOCK_GAINED, cycle))
        self.event_symbols.append(index)
        self.lock_period += 1
        self.clear_loops()

    def clear_loops(self):
        if self.pending_predictions:
            raise AssertionError("loops cleared during a reference update")
        self.reference_count = 0
        self.previous_type = None
        self.fll_integ = 0
        self.sum0 = 0
        self.sum1 = 0
        self.history_x = []

    def correlate(self, cycle, index, symbol, usable):
        # first pair of a new stream
        if self.stream != self.loop_stream:
            self.loop_stream = self.stream
            if self.stream_restart:
                self.clear_loops()

        kind = self.layout.kind[self.position] if usable else None
        within = self.layout.index[self.position]
        if self.block is not None and (not usable or self.block["stream"] != self.stream):
            if usable:
                self.drain_dropped_blocks += 1
            else:
                self.dropped_blocks += 1
            self.block = None
        if kind is None:
            self.block = None
            return
        if within == 0:
            self.block = {"type": kind, "stream": self.stream, "ci": 0, "cq": 0}
        if self.block is None:
            return

        in_phase, quadrature = symbol
        reference = self.layout.value[self.position]
        if kind == PILOT:
            if reference == 0:
                di, dq = in_phase, quadrature
            elif reference == 1:
                di, dq = quadrature, -in_phase
            elif reference == 2:
                di, dq = -in_phase, -quadrature
            else:
                di, dq = -quadrature, in_phase
            term = (di + dq, dq - di)
        else:
            sign = 1 - 2 * reference
            if within & 1:
                term = (sign * (quadrature - in_phase), sign * (-in_phase - quadrature))
            else:
                term = (sign * (in_phase + quadrature), sign * (quadrature - in_phase))
        self.block["ci"] = wrap(self.block["ci"] + term[0], 21)
        self.block["cq"] = wrap(self.block["cq"] + term[1], 21)

        last = 89 if kind == HEADER else 35
        if within == last:
            anchor = index - (44 if kind == HEADER else 17)
            self.reference(cycle, self.block, anchor)
            self.block = None

    def reference(self, c0, block, anchor):
        m = self.reference_count
        self.reference_count += 1
        ci, cq = block["ci"], block["cq"]
        corr_word = (((cq >> 5) & MASK16) << 16) | ((ci >> 5) & MASK16)
        angle = cordic_angle(ci, cq)
        if m == 0:
            delta = 0
            self.unwrapped = angle
        else:
            delta = wrap(angle - self.previous_angle, 16)
            self.unwrapped = wrap(self.unwrapped + delta, 32)
        self.previous_angle = angle

        # fll
        if m == 0:
            error = 0
            kind = None
        else:
            kind = spacing_kind(self.previous_type, block["type"])
            error = delta * self.config.recip(kind)
        self.previous_type = block["type"]
        self.fll_integ = wrap(self.fll_integ + (error >> self.config.fll_ki), 48)
        correction = wrap((error >> self.config.fll_kp) + self.fll_integ, 48)
        self.pending_delta[c0 + 13] = self.pending_delta.get(c0 + 13, 0) + correction

        record = {
            "m": m, "c0": c0, "type": block["type"], "stream": block["stream"], "anchor": anchor,
            "period": self.lock_period, "corr": corr_word, "angle": angle, "delta": delta,
            "phi": self.unwrapped, "error": error, "correction": correction, "kind": kind,
            "x": None, "rate": None, "ci": ci, "cq": cq,
        }
        self.references.append(record)
        self.pending_predictions[c0 + 14].append(record)

    def predict(self, cycle, record):
        m = record["m"]
        x = wrap(self.frequency >> 16, 32)
        record["x"] = x & MASK32
        record["frequency"] = self.frequency
        x_old = self.history_x[m - 16] if m >= 16 else 0
        self.history_x.append(x)
        self.sum1 = wrap(self.sum1 - self.sum0 + x_old + 15 * x, 44)
        self.sum0 = wrap(self.sum0 - x_old + x, 40)
        slope = saturate(2 * self.sum1 - 15 * self.sum0, 24)
        rate = saturate((slope * self.config.registers["rate_scale"]) >> 16, 24)
        if m >= 15:
            record["rate"] = rate
            self.pending_rate[cycle + 4] = rate

    # delay line

    def delay_write(self, cycle, index, first, second, flags):
        bank = self.write_index & 1
        entry = {"index": index, "symbols": (first, second), "flags": flags, "stream": self.stream,
                 "write": cycle, "bank": bank, "read": None}
        self.write_index += 1
        self.bank_writes[cycle] = bank
        self.pairs.append(entry)
        self.stream_pairs.append(entry)
        written = len(self.stream_pairs)
        if written > self.delay_pairs:
            self.read(self.stream_pairs[written - 1 - self.delay_pairs], cycle)
            self.stream_read += 1

    def read(self, entry, cycle):
        entry["read"] = cycle
        self.read_order.append(entry)

    def start_drain(self, cycle):
        if self.draining:
            raise AssertionError("a drain started before the previous one ended")
        self.old_pairs = self.stream_pairs[self.stream_read:]
        self.stream_pairs = []
        self.stream_read = 0
        self.stream += 1
        self.drains += 1
        self.drain_starts.append(cycle)
        self.draining = bool(self.old_pairs)
        self.drain_start_cycle = cycle
        if self.block is not None:
            self.drain_dropped_blocks += 1
        self.block = None

    def drain_cycle(self, cycle):
        entry = self.old_pairs[0]
        if self.bank_writes.get(cycle) == entry["bank"]:
            self.drain_waits += 1
            return
        self.old_pairs.pop(0)
        self.read(entry, cycle)
        if not self.old_pairs:
            self.draining = False
            if len(self.stream_pairs) > self.delay_pairs:
                raise AssertionError("drain outlasted the fill of the next stream")

    # cycle loop

    def run(self, records):
        # the input register takes record i at the end of cycle i, so its beat is at the oscillator
        # stage in cycle i + 1, and every cycle number the model reports counts from record 0
        cycle = 0
        last_record = len(records)
        while True:
            beat = None
            if 1 <= cycle <= last_record:
                valid, data = records[cycle - 1]
                if valid:
                    beat = data
            if beat is not None:
                self.beat(cycle, beat)

            # stream end
            if self.last_beat is not None and cycle - self.last_beat == self.drain_timeout:
                if self.waiting is not None:
                    self.pad(cycle)
                self.drain_due = cycle + DRAIN_LAG
            if self.drain_due == cycle:
                self.drain_due = None
                if self.stream_pairs:
                    self.start_drain(cycle)
            if self.draining:
                self.drain_cycle(cycle)

            for record in self.pending_predictions.pop(cycle, []):
                self.predict(cycle, record)

            self.oscillator_update(cycle, beat is not None)
            self.bank_writes.pop(cycle, None)

            cycle += 1
            busy = (self.draining or self.pending_predictions or self.pending_delta or self.pending_rate
                    or self.waiting is not None or self.drain_due is not None
                    or (self.stream_pairs and self.last_beat is not None
                        and cycle - self.last_beat <= self.drain_timeout))
            if cycle > last_record and not busy:
                break
        self.derotate_output()
        return self

    # output derotator

    def derotate_output(self):
        references = self.references
        position = 0
        phase = 0
        step = 0
        self.late_references = 0
        self.crossed_references = 0
        self.output_saturations = 0
        self.output = []
        self.beats = []
        for previous, entry in zip([None] + self.read_order, self.read_order):
            if previous is not None and entry["index"] != previous["index"] + 2:
                raise AssertionError("pairs left out of order")
            symbols = []
            for offset in (0, 1):
                index = entry["index"] + offset
                if position < len(references) and references[position]["anchor"] == index:
                    current = references[position]
                    position += 1
                    if current["c0"] + 10 > entry["read"]:
                        raise AssertionError("reference %d unknown at its anchor" % current["m"])
                    phase = (current["phi"] & MASK16) << 16
                    if position < len(references):
                        # a reference reaches the output side with its PHI in c0 + 10
                        following = references[position]
                        known = following["c0"] + 10 <= entry["read"]
                        if following["stream"] == current["stream"] and known:
                            if following["period"] != current["period"]:
                                raise AssertionError("ramp across a lock change")
                            step = ramp_step(self.config, current, following)
                        elif following["stream"] == current["stream"] and following["period"] == current["period"]:
                            self.late_references += 1
                        elif known:
                            self.crossed_references += 1
                else:
                    phase = (phase + step) & MASK32
                unclamped_i, unclamped_q = output_rotation(entry["symbols"][offset], phase)
                out_i = saturate(unclamped_i, 12)
                out_q = saturate(unclamped_q, 12)
                self.output_saturations += (out_i != unclamped_i) + (out_q != unclamped_q)
                frame_flag, pilot_flag = entry["flags"][offset]
                symbols.append((out_i, out_q, frame_flag, pilot_flag))
                self.output.append((index, out_i, out_q, frame_flag, pilot_flag))
            first, second = symbols
            data = (((second[1] & 0xFFF) << 36) | ((second[0] & 0xFFF) << 24)
                    | ((first[1] & 0xFFF) << 12) | (first[0] & 0xFFF))
            user = (second[3] << 3) | (second[2] << 2) | (first[3] << 1) | first[2]
            self.beats.append((user, data))
        if position != len(references):
            raise AssertionError("reference anchors not met in order")
