# ----------------------------------------------------------------------
# cumbia_pre_model.py
# Bit-exact reference model of cumbia_pre
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

LANES        = 2
PERIOD       = 511
SIZE         = 512
DEFAULT_POLY = 0x110
BLOCK_ID     = 0x43505245
MATCH_TARGET = 64
MARGIN       = 16

TAP_MIN    = -(1 << 19)
TAP_MAX    = (1 << 19) - 1
ENERGY_MAX = (1 << 48) - 1
COUNT_MAX  = 0xFFFF

SEEDING    = 0
CONFIRMING = 1
LOCKED     = 2

KIND_TAP       = 1
KIND_CURSOR    = 2
KIND_ISI       = 3
KIND_CROSSTALK = 4
KIND_RESIDUAL  = 5
KIND_READBACK  = 8

# ----------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------

ID          = 0x00
STATUS      = 0x01
LOCK_POLY   = 0x02
RECORD      = 0x03
ISI_WINDOW  = 0x04
VICTIM_SPAN = 0x05
AGG_CFG     = (0x10, 0x12, 0x14)
AGG_WIN     = (0x11, 0x13, 0x15)
EVENTS      = 0x20
DROPS       = 0x21
CYCLES      = 0x22

WRITE_MASKS = {
    LOCK_POLY:   0x000001FF,
    RECORD:      0x000033FF,
    ISI_WINDOW:  0x00001F0F,
    VICTIM_SPAN: 0x00001F0F,
    AGG_CFG[0]:  0x01FF01FF,
    AGG_WIN[0]:  0x001F01FF,
    AGG_CFG[1]:  0x01FF01FF,
    AGG_WIN[1]:  0x001F01FF,
    AGG_CFG[2]:  0x01FF01FF,
    AGG_WIN[2]:  0x001F01FF,
}

RESET_VALUES = {address: 0 for address in WRITE_MASKS}
RESET_VALUES[LOCK_POLY] = DEFAULT_POLY

REGISTER_NAMES = {
    ID: "ID", STATUS: "STATUS", LOCK_POLY: "LOCK_POLY", RECORD: "RECORD",
    ISI_WINDOW: "ISI_WINDOW", VICTIM_SPAN: "VICTIM_SPAN",
    AGG_CFG[0]: "AGG0_CFG", AGG_WIN[0]: "AGG0_WIN",
    AGG_CFG[1]: "AGG1_CFG", AGG_WIN[1]: "AGG1_WIN",
    AGG_CFG[2]: "AGG2_CFG", AGG_WIN[2]: "AGG2_WIN",
    EVENTS: "EVENTS", DROPS: "DROPS", CYCLES: "CYCLES",
}

# ----------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------


def parity(value):
    """Parity (XOR of all bits) of a non-negative integer."""
    return bin(value).count("1") & 1


def round_half_even(numerator, denominator):
    """Integer quotient numerator / denominator rounded half to even.

    Both arguments are integers and denominator is positive. Works on
    Python integers and elementwise on integer numpy arrays.
    """
    quotient = numerator // denominator
    twice = 2 * (numerator - quotient * denominator)
    up = (twice > denominator) | ((twice == denominator) & (quotient % 2 == 1))
    return quotient + up


def saturate(value, low, high):
    """Limit value to low..high."""
    return min(max(value, low), high)


def sat20(value):
    """Limit to the signed 20-bit tap range."""
    return np.clip(value, TAP_MIN, TAP_MAX)


def to_signed(value, width):
    """Interpret the low width bits of value as two's complement."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------
# LFSR and polynomials
# ----------------------------------------------------------------------


def lfsr_next(state, poly):
    """One step of the Fibonacci LFSR: ((s << 1) & 0x1FF) | parity(s & poly)."""
    return ((state << 1) & 0x1FF) | parity(state & poly)


def lfsr_states(poly, state=1, count=PERIOD):
    """States s_0..s_(count-1) of the LFSR, with s_0 = state."""
    states = []
    for _ in range(count):
        states.append(state)
        state = lfsr_next(state, poly)
    return states


def lfsr_period(poly):
    """Steps for state 0x001 to return to itself, or None after 512 steps."""
    state = lfsr_next(1, poly)
    for steps in range(1, SIZE + 1):
        if state == 1:
            return steps
        state = lfsr_next(state, poly)
    return None


def is_primitive(poly):
    """True when poly is degree 9 (bit 8 set) and its LFSR has period 511."""
    return bool(poly & 0x100) and lfsr_period(poly) == PERIOD


def primitive_polynomials():
    """Every primitive degree-9 polynomial, in the LOCK_POLY encoding."""
    return [poly for poly in range(0x100, 0x200) if is_primitive(poly)]


def data_bits(poly, state=1):
    """Data bit at each position 0..510: bit 0 of the state at that position."""
    return np.array([s & 1 for s in lfsr_states(poly, state)], dtype=np.int64)


def readout_masks(poly):
    """Readout masks u[0..510]: parity(u[k] & s_p) is the data bit at p - k."""
    feedback = ((poly << 1) & 0x1FF) | 1
    masks = [1]
    for _ in range(PERIOD - 1):
        mask = masks[-1]
        masks.append(((mask << 1) & 0x1FF) ^ (feedback if mask & 0x100 else 0))
    return masks


# ----------------------------------------------------------------------
# Pattern lock
# ----------------------------------------------------------------------


class PatternLock:
    """Seeding, confirmation and alignment of the victim LFSR.

    step(bit) takes one UI. After it, mode is SEEDING, CONFIRMING or
    LOCKED, and position is the PRBS position of that UI while locked
    (0 on the locking UI). errors counts data bits that differed from
    the prediction since lock, saturating at 0xFFFF.
    """

    def __init__(self, poly=DEFAULT_POLY):
        self.poly = poly
        self.restart()

    def restart(self, poly=None):
        if poly is not None:
            self.poly = poly
        self.mode = SEEDING
        self.state = 0
        self.filled = 0
        self.matches = 0
        self.position = None
        self.errors = 0

    def step(self, bit):
        bit &= 1

        if self.mode == LOCKED:
            self.state = lfsr_next(self.state, self.poly)
            self.position = (self.position + 1) % PERIOD
            if bit != self.state & 1:
                self.errors = min(self.errors + 1, COUNT_MAX)
            return self.mode

        if self.mode == CONFIRMING and bit == parity(self.state & self.poly):
            self.state = lfsr_next(self.state, self.poly)
            self.matches = min(self.matches + 1, MATCH_TARGET)
            if self.matches == MATCH_TARGET and self.state == 1:
                self.mode = LOCKED
                self.position = 0
            return self.mode

        # Seeding UI, or a mismatch taken as one with nine bits filled
        self.state = ((self.state << 1) & 0x1FF) | bit
        self.filled = min(self.filled + 1, 9)
        self.matches = 0
        if self.filled == 9 and self.state != 0:
            self.mode = CONFIRMING
        else:
            self.mode = SEEDING
        return self.mode


def lock(bits, poly=DEFAULT_POLY):
    """Index of the locking UI in a sequence of data bits, or None."""
    pattern_lock = PatternLock(poly)
    for index, bit in enumerate(bits):
        if pattern_lock.step(int(bit)) == LOCKED:
            return index
    return None


# ----------------------------------------------------------------------
# Fold
# ----------------------------------------------------------------------


def fold(samples, start_position, periods):
    """Fold one lane's record into y[0..510] and Q.

    samples holds the N x 511 samples of the lane's phase in UI order,
    the first at start_position. Returns (y, Q) with y an int64 array
    indexed by position and Q the sum of squared samples.
    """
    samples = np.asarray(samples, dtype=np.int64)
    assert samples.shape == (periods * PERIOD,)
    y = np.roll(samples.reshape(periods, PERIOD).sum(axis=0), start_position)
    return y, int((samples * samples).sum())


def fold_memory(y):
    """Contents of F after the fold: 255 words (y[2w], y[2w+1]) and y[510]."""
    words = [(int(y[2 * w]), int(y[2 * w + 1])) for w in range(255)]
    return words, int(y[510])


def pack_word(low, high):
    """64-bit SRAM word holding two signed 32-bit values."""
    return ((high & 0xFFFFFFFF) << 32) | (low & 0xFFFFFFFF)


# ----------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------


def first_stage(values, poly, state=1):
    """Permuted first stage: X[s_p] += values[p], s_0 = state."""
    x = np.zeros(SIZE, dtype=np.int64)
    np.add.at(x, lfsr_states(poly, state), np.asarray(values, dtype=np.int64))
    return x


def butterfly_stage(values, bit):
    """One in-place stage on index bit `bit`: sum to the lower, difference to the upper."""
    span = 1 << bit
    blocks = np.asarray(values, dtype=np.int64).reshape(-1, 2, span)
    lower = blocks[:, 0, :] + blocks[:, 1, :]
    upper = blocks[:, 0, :] - blocks[:, 1, :]
    return np.stack((lower, upper), axis=1).reshape(-1)


def transform_stages(x):
    """P after each of the nine stages, stage 1 on index bit 0 (the first-stage word pairs)."""
    stages = []
    for bit in range(9):
        x = butterfly_stage(x, bit)
        stages.append(x)
    return stages


def walsh_hadamard(x):
    """W[u] = sum over i of (-1)^popcount(u & i) x[i], 512 points."""
    return transform_stages(x)[-1]


def transform(values, poly, state=1):
    """Permuted first stage, Hadamard transform and permuted readout.

    values[p] is placed at index s_p (s_0 = state) of the polynomial
    poly. Returns (S, r) with S = W[0] and r[k] = W[u[k]] for all 511
    lags, r an int64 array.
    """
    w = walsh_hadamard(first_stage(values, poly, state))
    return int(w[0]), w[readout_masks(poly)]


# ----------------------------------------------------------------------
# Taps and energies
# ----------------------------------------------------------------------


def taps(total, correlation, periods):
    """H[k] = sat20(round_half_even(2 (S - r[k]) / N)), 10 fraction bits."""
    return sat20(round_half_even(2 * (total - np.asarray(correlation, dtype=np.int64)), periods))


def tap_square(tap):
    """sq(H) = floor(H^2 / 1024)."""
    tap = np.asarray(tap, dtype=np.int64)
    return (tap * tap) >> 10


def find_cursor(lane_taps):
    """(lag, lane, H) of the largest |H|, ties to the lowest lag, then lane."""
    magnitude = np.abs(np.asarray(lane_taps, dtype=np.int64))
    best = magnitude.max()
    lanes, lags = np.nonzero(magnitude == best)
    order = np.lexsort((lanes, lags))
    lag, lane = int(lags[order[0]]), int(lanes[order[0]])
    return lag, lane, int(lane_taps[lane][lag])


def window_lags(first, count):
    """Lags (first + i) mod 511 for i = 0..count-1."""
    return [(first + i) % PERIOD for i in range(count)]


def victim_fit(total, correlation, span):
    """v[j] = round_half_even((S - r[k_j]) / 512) for the span lags k_j."""
    return [int(round_half_even(total - int(correlation[k]), 512)) for k in span]


def subtract_fit(y, fit, span, poly):
    """y'[p] = y[p] - sum of v[j] (2 d(p - k_j) - 1) with the victim data bits."""
    bits = data_bits(poly)
    positions = np.arange(PERIOD)
    result = np.asarray(y, dtype=np.int64).copy()
    for value, lag in zip(fit, span):
        result -= value * (2 * bits[(positions - lag) % PERIOD] - 1)
    return result


def residual_energy(sample_energy, fold_energy, periods):
    """E_res = 1024 Q - round_half_even(1024 Y / N), limited to 0..2^48-1."""
    value = 1024 * sample_energy - int(round_half_even(1024 * fold_energy, periods))
    return saturate(value, 0, ENERGY_MAX)


def accumulate(total, values):
    """Saturating 48-bit accumulation of non-negative values."""
    for value in values:
        total = min(total + int(value), ENERGY_MAX)
    return total


# ----------------------------------------------------------------------
# Record fields
# ----------------------------------------------------------------------


@dataclass
class RecordFields:
    periods: int = 1
    first_phase: int = 0
    aggressors: int = 0
    isi_pre: int = 0
    isi_post: int = 0
    victim_pre: int = 0
    victim_length: int = 0
    victim_poly: int = DEFAULT_POLY
    agg_poly: list = field(default_factory=lambda: [0, 0, 0])
    agg_state: list = field(default_factory=lambda: [0, 0, 0])
    agg_start: list = field(default_factory=lambda: [0, 0, 0])
    agg_length: list = field(default_factory=lambda: [0, 0, 0])

    @classmethod
    def from_registers(cls, registers):
        """Shadow copies taken from register values at an accepted start."""
        record = registers[RECORD]
        isi = registers[ISI_WINDOW]
        span = registers[VICTIM_SPAN]
        return cls(
            periods=(record & 0xFF) + 1,
            first_phase=(record >> 8) & 3,
            aggressors=(record >> 12) & 3,
            isi_pre=isi & 0xF,
            isi_post=min((isi >> 8) & 0x1F, 16),
            victim_pre=span & 0xF,
            victim_length=min((span >> 8) & 0x1F, 16),
            victim_poly=registers[LOCK_POLY] & 0x1FF,
            agg_poly=[registers[a] & 0x1FF for a in AGG_CFG],
            agg_state=[(registers[a] >> 16) & 0x1FF for a in AGG_CFG],
            agg_start=[(registers[a] & 0x1FF) % PERIOD for a in AGG_WIN],
            agg_length=[min((registers[a] >> 16) & 0x1F, 16) for a in AGG_WIN],
        )


# ----------------------------------------------------------------------
# Record results
# ----------------------------------------------------------------------


def record_results(lane_samples, start_position, fields):
    """Every result of one record.

    lane_samples has one row per lane, each the N x 511 samples of that
    lane's phase in UI order from start_position. Returns a dict with
    the intermediate values of every lane (folds, Q, S, r, taps, victim
    fit, reduced fold y'), the cursor, the aggressor window taps, the
    three energies and the 515 result beats.
    """
    periods = fields.periods

    # Fold and main transform
    folds, sample_energies, totals, correlations = [], [], [], []
    for samples in lane_samples:
        y, q = fold(samples, start_position, periods)
        total, correlation = transform(y, fields.victim_poly)
        folds.append(y)
        sample_energies.append(q)
        totals.append(total)
        correlations.append(correlation)
    lane_taps = np.array([taps(t, r, periods) for t, r in zip(totals, correlations)])

    # Cursor and ISI energy
    cursor_lag, cursor_lane, cursor_tap = find_cursor(lane_taps)
    squares = tap_square(lane_taps[cursor_lane])
    isi_lags = window_lags(cursor_lag - fields.isi_pre, fields.isi_pre + fields.isi_post + 1)
    isi_energy = max(accumulate(0, squares) - accumulate(0, squares[isi_lags]), 0)

    # Victim fit
    span = window_lags(cursor_lag - fields.victim_pre, fields.victim_length)
    fits = [victim_fit(t, r, span) for t, r in zip(totals, correlations)]
    reduced = [subtract_fit(y, fit, span, fields.victim_poly) for y, fit in zip(folds, fits)]

    # Aggressor transforms
    crosstalk = 0
    aggressors = []
    for aggressor in range(fields.aggressors):
        poly = fields.agg_poly[aggressor]
        state = fields.agg_state[aggressor]
        lags = window_lags(fields.agg_start[aggressor], fields.agg_length[aggressor])
        window_taps = []
        for values in reduced:
            total, correlation = transform(values, poly, state)
            lane_window = taps(total, correlation[lags], periods)
            crosstalk = accumulate(crosstalk, tap_square(lane_window))
            window_taps.append(lane_window)
        aggressors.append(dict(poly=poly, state=state, lags=lags, taps=window_taps))

    fold_energy = sum(int((y * y).sum()) for y in folds)
    residual = residual_energy(sum(sample_energies), fold_energy, periods)

    # Beats
    beats = [tap_beat(fields.first_phase, lag, lane_taps[:, lag]) for lag in range(PERIOD)]
    beats.append(cursor_beat(fields.first_phase, cursor_lag, cursor_lane, cursor_tap))
    beats.append(energy_beat(KIND_ISI, isi_energy))
    beats.append(energy_beat(KIND_CROSSTALK, crosstalk))
    beats.append(energy_beat(KIND_RESIDUAL, residual))

    return dict(
        folds=folds,
        sample_energies=sample_energies,
        totals=totals,
        correlations=correlations,
        taps=lane_taps,
        cursor=(cursor_lag, cursor_lane, cursor_tap),
        isi_lags=isi_lags,
        span=span,
        fits=fits,
        reduced=reduced,
        aggressors=aggressors,
        isi=isi_energy,
        crosstalk=crosstalk,
        residual=residual,
        beats=beats,
    )


def lane_phases(first_phase, lanes=LANES):
    """Phase of each lane: (first phase + j) mod 4."""
    return [(first_phase + lane) % 4 for lane in range(lanes)]


# ----------------------------------------------------------------------
# Words and beats
# ----------------------------------------------------------------------

HOLD       = 1 << 44
RESET      = 1 << 45
IDLE_AFTER = 1 << 46


def sample_word(samples, data=0, start=0):
    """44-bit sample word from four signed samples, the data and start bits."""
    word = (start & 1) << 41 | (data & 1) << 40
    for phase, sample in enumerate(samples):
        word |= (int(sample) & 0x3FF) << (10 * phase)
    return word


def config_word(address, data=0, write=True):
    """44-bit configuration packet."""
    return 1 << 43 | int(write) << 40 | (address & 0xFF) << 32 | (data & 0xFFFFFFFF)


def decode_samples(word):
    """The four signed samples of a sample word."""
    return [to_signed(word >> (10 * phase), 10) for phase in range(4)]


def tap_beat(first_phase, lag, lane_values):
    """Kind 1 beat with H of each lane; lanes beyond the list read zero."""
    beat = KIND_TAP << 92 | (first_phase & 3) << 90 | (lag & 0x1FF) << 80
    for lane, value in enumerate(lane_values):
        beat |= (int(value) & 0xFFFFF) << (20 * lane)
    return beat


def cursor_beat(first_phase, lag, lane, value):
    """Kind 2 beat."""
    return (KIND_CURSOR << 92 | (first_phase & 3) << 90 | (lag & 0x1FF) << 80
            | (lane & 3) << 20 | (int(value) & 0xFFFFF))


def energy_beat(kind, value):
    """Kind 3, 4 or 5 beat with a 48-bit energy."""
    return kind << 92 | (int(value) & ENERGY_MAX)


def readback_beat(address, value):
    """Kind 8 beat."""
    return KIND_READBACK << 92 | (address & 0xFF) << 32 | (value & 0xFFFFFFFF)


def decode_beat(beat, lanes=LANES):
    """Fields of a result beat as a dict, for messages and debugging."""
    kind = beat >> 92 & 0xF
    if kind == KIND_TAP:
        return dict(kind=kind, first_phase=beat >> 90 & 3, lag=beat >> 80 & 0x1FF,
                    taps=[to_signed(beat >> (20 * lane), 20) for lane in range(lanes)])
    if kind == KIND_CURSOR:
        return dict(kind=kind, first_phase=beat >> 90 & 3, lag=beat >> 80 & 0x1FF,
                    lane=beat >> 20 & 3, tap=to_signed(beat, 20))
    if kind == KIND_READBACK:
        return dict(kind=kind, address=beat >> 32 & 0xFF, value=beat & 0xFFFFFFFF)
    return dict(kind=kind, energy=beat & ENERGY_MAX)


# ----------------------------------------------------------------------
# Transaction-level block
# ----------------------------------------------------------------------


class TimingDependence(Exception):
    """An expected value would depend on cycle timing rather than word order."""


class FoldingRecord:
    def __init__(self, fields, start_position, lanes):
        self.fields = fields
        self.start_position = start_position
        self.phases = lane_phases(fields.first_phase, lanes)
        self.length = fields.periods * PERIOD
        self.samples = []

    def add(self, samples):
        self.samples.append(samples)
        return len(self.samples) == self.length

    def lane_samples(self):
        table = np.array(self.samples, dtype=np.int64)
        return [table[:, phase] for phase in self.phases]


class CumbiaPre:
    """Transaction-level model of the block.

    feed(entry) takes one stimulus entry: the 44-bit acquisition word
    with the hold (bit 44), reset (bit 45) and idle-after (bit 46)
    markers. Result beats collect in beats and read-backs in readbacks,
    each as (segment, beat). A value that cycle timing could change
    raises TimingDependence: a start or a STATUS or CYCLES read while a
    finished fold may still be transforming, or a STATUS or EVENTS
    access within MARGIN words of a change from the UI path.
    """

    def __init__(self, lanes=LANES, margin=MARGIN):
        self.lanes = lanes
        self.margin = margin
        self.segment = 0
        self.index = 0
        self.beats = []
        self.readbacks = []
        self.records = []
        self.reset()

    def reset(self):
        """Return every register, counter and the lock to their reset values."""
        self.registers = dict(RESET_VALUES)
        self.lock = PatternLock(DEFAULT_POLY)
        self.ignored = 0
        self.abandoned = 0
        self.completed = 0
        self.folding = None
        self.pending = False
        self.changed = {STATUS: -self.margin - 1, EVENTS: -self.margin - 1}

    # Register reads
    def status(self):
        busy = self.folding is not None or self.pending
        return (self.lock.mode | int(busy) << 2 | int(self.folding is not None) << 3
                | (self.lanes & 7) << 4 | self.lock.errors << 16)

    def read(self, address):
        """Register value as a read-back returns it; CYCLES [15:0] reads as zero."""
        if address == ID:
            return BLOCK_ID
        if address == STATUS:
            return self.status()
        if address in WRITE_MASKS:
            return self.registers[address]
        if address == EVENTS:
            return self.abandoned << 16 | self.ignored
        if address == CYCLES:
            return (self.completed & 0xFFFF) << 16
        return 0

    # Stimulus entries
    def feed(self, entry):
        word = entry & ((1 << 44) - 1)
        if entry & HOLD:
            self._settle()
        if entry & RESET:
            self.segment += 1
            self.reset()
        if word >> 43 & 1:
            self._packet(word)
        else:
            self._ui(word)
        if entry & IDLE_AFTER:
            self._settle()
        self.index += 1

    def _settle(self):
        # Waiting for a record's beats takes thousands of cycles, so every
        # earlier change from the UI path has reached the registers.
        if self.pending:
            self.completed = (self.completed + 1) & 0xFFFF
            self.pending = False
            self.changed = {STATUS: -self.margin - 1, EVENTS: -self.margin - 1}

    def _recent(self, address):
        return self.index - self.changed[address] <= self.margin

    def _packet(self, word):
        address = word >> 32 & 0xFF
        data = word & 0xFFFFFFFF

        if not word >> 40 & 1:
            if address in (STATUS, CYCLES) and self.pending:
                raise TimingDependence(f"word {self.index}: read of {REGISTER_NAMES[address]} while a record may be transforming")
            if address in (STATUS, EVENTS) and self._recent(address):
                raise TimingDependence(f"word {self.index}: read of {REGISTER_NAMES[address]} too close to a change")
            self.readbacks.append((self.segment, readback_beat(address, self.read(address))))
            return

        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
        if address == LOCK_POLY:
            self.lock.restart(data & 0x1FF)
            self.changed[STATUS] = self.index
            if self.folding is not None:
                self.folding = None
                self.abandoned = min(self.abandoned + 1, COUNT_MAX)
                self.changed[EVENTS] = self.index
        if address == EVENTS:
            if self._recent(EVENTS):
                raise TimingDependence(f"word {self.index}: EVENTS cleared too close to a change")
            self.ignored = 0
            self.abandoned = 0

    def _ui(self, word):
        start = word >> 41 & 1
        was_locked = self.lock.mode == LOCKED
        before = (self.lock.mode, self.lock.errors)
        self.lock.step(word >> 40 & 1)
        if (self.lock.mode, self.lock.errors) != before:
            self.changed[STATUS] = self.index
        samples = decode_samples(word)

        if self.folding is not None:
            if start:
                self._ignore()
            if self.folding.add(samples):
                self._finish()
            return

        if not start:
            return
        if not was_locked:
            self._ignore()
            return
        if self.pending:
            raise TimingDependence(f"word {self.index}: start while the previous record may be transforming")
        fields = RecordFields.from_registers(self.registers)
        self.folding = FoldingRecord(fields, self.lock.position, self.lanes)
        self.changed[STATUS] = self.index
        if self.folding.add(samples):
            self._finish()

    def _ignore(self):
        self.ignored = min(self.ignored + 1, COUNT_MAX)
        self.changed[EVENTS] = self.index

    def _finish(self):
        record = self.folding
        self.folding = None
        self.pending = True
        self.changed[STATUS] = self.index
        results = record_results(record.lane_samples(), record.start_position, record.fields)
        for beat in results["beats"]:
            self.beats.append((self.segment, beat))
        self.records.append(dict(segment=self.segment, end=self.index, fields=record.fields,
                                 start_position=record.start_position, **results))


def run(entries, lanes=LANES):
    """Feed a list of stimulus entries and return the model."""
    model = CumbiaPre(lanes)
    for entry in entries:
        model.feed(entry)
    return model
