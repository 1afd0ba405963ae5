# ============================================================================
# bbrx_model.py   Bit-accurate reference model of the receiver
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Signal format
# ============================================================================

SYMBOL = 165
WINDOW = 160
SUFFIX = 32
FFT_SIZE = 128
BRANCHES = 4
SAMPLES_PER_WORD = 8
WORD_BITS = 512

CE_SYMBOLS = 6
HEADER_SYMBOLS = 12
PAYLOAD_FIRST = CE_SYMBOLS + HEADER_SYMBOLS


@dataclass(frozen=True)
class Rate:
    index: int
    mbps: float
    dcm: bool
    fds: bool
    tds: int
    ncbps: int
    nibp6s: int

    @property
    def ncbp6s(self):
        return 6 * self.ncbps // self.tds


RATES = (
    Rate(0, 53.3, False, True, 2, 100, 100),
    Rate(1, 80.0, False, True, 2, 100, 150),
    Rate(2, 106.7, False, False, 2, 200, 200),
    Rate(3, 160.0, False, False, 2, 200, 300),
    Rate(4, 200.0, False, False, 2, 200, 375),
    Rate(5, 320.0, True, False, 1, 200, 600),
    Rate(6, 400.0, True, False, 1, 200, 750),
    Rate(7, 480.0, True, False, 1, 200, 900),
)
HEADER_RATE = RATES[0]


def payload_symbols(rate_index, length):
    nibp6s = RATES[rate_index].nibp6s
    return 6 * -(-(8 * length + 38) // nibp6s)


# Tones
PILOT_TONES = tuple(-55 + 10 * p for p in range(12))
DATA_TONES = tuple(t for t in list(range(-56, 0)) + list(range(1, 57))
                   if t not in PILOT_TONES)
USED_TONES = tuple(sorted(PILOT_TONES + DATA_TONES))
PILOT_BINS = np.array([t % FFT_SIZE for t in PILOT_TONES])
DATA_BINS = np.array([t % FFT_SIZE for t in DATA_TONES])
USED_BINS = np.array([t % FFT_SIZE for t in USED_TONES])
DATA_T = np.array(DATA_TONES, dtype=np.int64)


def dcm_index(k):
    return 2 * k if k < 25 else 2 * k + 50


def pilot_polarity(count=127):
    """p_l for l = 0 to count - 1, from the x^7 + x^4 + 1 scrambler set to ones."""
    state = [1] * 7
    values = []
    for _ in range(count):
        bit = state[6] ^ state[3]
        values.append(1 - 2 * bit)
        state = [bit] + state[:6]
    return tuple(values)


PILOT_POLARITY = pilot_polarity()
GAIN_MAX = 32767


# ============================================================================
# Integer helpers and tables
# ============================================================================

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def round_half_up(value):
    return int(math.floor(value + 0.5))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


ROTATOR_COS = np.array([round_half_up(8191 * math.cos(2 * math.pi * m / 512))
                        for m in range(512)], dtype=np.int64)
ROTATOR_SIN = np.array([round_half_up(8191 * math.sin(2 * math.pi * m / 512))
                        for m in range(512)], dtype=np.int64)
TWIDDLE_RE = np.array([round_half_up(8191 * math.cos(2 * math.pi * e / 128))
                       for e in range(128)], dtype=np.int64)
TWIDDLE_IM = np.array([-round_half_up(8191 * math.sin(2 * math.pi * e / 128))
                       for e in range(128)], dtype=np.int64)
CORDIC_ATAN = tuple(round_half_up(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
                    for i in range(14))
DISTANCE_RATIO = {1: 397, 2: 199, 3: 132}
PEAK_SPAN = 127


# ============================================================================
# Configuration registers
# ============================================================================

ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_TFC = 0x014
ADDR_SYNC = 0x018
ADDR_AGC = 0x01C
ADDR_HOP = 0x020
ADDR_SCALE = 0x024
ADDR_PAYLOAD = 0x028
ADDR_CFO = 0x02C
ADDR_TIMING = 0x030
ADDR_AGC_STEP = 0x038
ADDR_PATTERN_A = 0x040
ADDR_PATTERN_B = 0x060
ADDR_CE_REF = 0x080
ADDR_PILOT_REF = 0x0A0

ERROR_NONE = 0
ERROR_LATE = 1
ERROR_TIMEOUT = 2


def signs_to_words(signs):
    words = [0] * 4
    for k, s in enumerate(signs):
        if s < 0:
            words[k // 32] |= 1 << (k % 32)
    return words


def words_to_signs(words):
    return tuple(-1 if (words[k // 32] >> (k % 32)) & 1 else 1 for k in range(128))


def pairs_to_bits(pairs):
    value = 0
    for index, (re, im) in enumerate(pairs):
        code = (1 if re < 0 else 0) | (2 if im < 0 else 0)
        value |= code << (2 * index)
    return value


def bits_to_pairs(value, count):
    pairs = []
    for index in range(count):
        code = (value >> (2 * index)) & 3
        pairs.append((-1 if code & 1 else 1, -1 if code & 2 else 1))
    return tuple(pairs)


@dataclass
class Config:
    enable: bool = True
    reduced: bool = False
    bands: tuple = (0, 0, 0, 0, 0, 0)
    distance: int = 3
    ratio: int = 8
    confirm: int = 2
    backoff: int = 4
    timeout: int = 32
    agc_init: int = 32
    agc_low: int = 16
    agc_high: int = 48
    agc_target: int = 28
    agc_codes: int = 96
    agc_settle: int = 2
    lead: int = 2
    mrc_shift: int = 12
    soft_shift: int = 4
    pattern_a: tuple = tuple([1] * 128)
    pattern_b: tuple = tuple([1] * 128)
    ce_ref: tuple = tuple([(1, 1)] * 128)
    pilot_ref: tuple = tuple([(1, 1)] * 12)
    correlators: int = 4

    @property
    def branches(self):
        return (0, 1) if self.reduced else (0, 1, 2, 3)

    @property
    def pair_code(self):
        return self.distance == 1 and len(set(self.bands)) > 1

    @property
    def held_band(self):
        return self.bands[3]

    def arrives(self, j):
        """Symbol j after the peak symbol is sent in the held band."""
        if self.pair_code:
            return j % 6 in (0, 1)
        return j % self.distance == 0

    def tested(self, j):
        """Symbol j takes a frame sync test once locked."""
        if self.pair_code:
            return j % 6 == 1
        return self.arrives(j)

    def accumulated(self, j):
        """Symbol j adds to the offset sum, negated if it is the frame sync symbol."""
        return j >= 2 and j >= self.distance and self.arrives(j) and self.arrives(j - self.distance)

    def confirmations(self):
        """Symbols after the peak symbol that confirm the lock."""
        symbols = []
        j = 0
        while len(symbols) < self.confirm:
            j += 1
            if self.arrives(j):
                symbols.append(j)
        return symbols

    def control_word(self):
        return int(self.enable) | int(self.reduced) << 1

    def tfc_word(self):
        value = 0
        for position, band in enumerate(self.bands):
            value |= band << (2 * position)
        return value | (self.distance & 3) << 12

    def sync_word(self):
        return (self.ratio | self.confirm << 8 | self.backoff << 12
                | self.timeout << 16)

    def agc_word(self):
        return self.agc_init | self.agc_low << 8 | self.agc_high << 16

    def scale_word(self):
        return self.mrc_shift | self.soft_shift << 8

    def agc_step_word(self):
        return self.agc_target | self.agc_codes << 8 | self.agc_settle << 16

    @property
    def target(self):
        return self.agc_target or 1

    @property
    def settle(self):
        return self.agc_settle or 1

    def registers(self):
        writes = [
            (ADDR_TFC, self.tfc_word()),
            (ADDR_SYNC, self.sync_word()),
            (ADDR_AGC, self.agc_word()),
            (ADDR_AGC_STEP, self.agc_step_word()),
            (ADDR_HOP, self.lead),
            (ADDR_SCALE, self.scale_word()),
        ]
        for index, word in enumerate(signs_to_words(self.pattern_a)):
            writes.append((ADDR_PATTERN_A + 4 * index, word))
        for index, word in enumerate(signs_to_words(self.pattern_b)):
            writes.append((ADDR_PATTERN_B + 4 * index, word))
        ce_bits = pairs_to_bits(self.ce_ref)
        for index in range(8):
            writes.append((ADDR_CE_REF + 4 * index, (ce_bits >> (32 * index)) & 0xFFFFFFFF))
        writes.append((ADDR_PILOT_REF, pairs_to_bits(self.pilot_ref)))
        writes.append((ADDR_CONTROL, self.control_word()))
        return writes

    @classmethod
    def from_registers(cls, writes, correlators=4):
        regs = {}
        for address, value in writes:
            regs[address] = value
        cfg = cls(correlators=correlators)
        control = regs.get(ADDR_CONTROL, 0)
        cfg.enable = bool(control & 1)
        cfg.reduced = bool(control & 2)
        tfc = regs.get(ADDR_TFC, 3 << 12)
        cfg.bands = tuple((tfc >> (2 * j)) & 3 for j in range(6))
        cfg.distance = (tfc >> 12) & 3 or 3
        sync = regs.get(ADDR_SYNC, 8 | 2 << 8 | 4 << 12 | 32 << 16)
        cfg.ratio = sync & 0x3F
        cfg.confirm = (sync >> 8) & 3 or 1
        cfg.backoff = (sync >> 12) & 0xF
        cfg.timeout = (sync >> 16) & 0x3F
        agc = regs.get(ADDR_AGC, 32 | 16 << 8 | 48 << 16)
        cfg.agc_init = agc & 0x3F
        cfg.agc_low = (agc >> 8) & 0xFF
        cfg.agc_high = (agc >> 16) & 0xFF
        step = regs.get(ADDR_AGC_STEP, 28 | 96 << 8 | 2 << 16)
        cfg.agc_target = step & 0xFF
        cfg.agc_codes = (step >> 8) & 0xFF
        cfg.agc_settle = (step >> 16) & 0xF
        cfg.lead = regs.get(ADDR_HOP, 2) & 7
        scale = regs.get(ADDR_SCALE, 12 | 4 << 8)
        cfg.mrc_shift = scale & 0x1F
        cfg.soft_shift = (scale >> 8) & 0xF
        cfg.pattern_a = words_to_signs([regs.get(ADDR_PATTERN_A + 4 * i, 0) for i in range(4)])
        cfg.pattern_b = words_to_signs([regs.get(ADDR_PATTERN_B + 4 * i, 0) for i in range(4)])
        ce_bits = 0
        for index in range(8):
            ce_bits |= regs.get(ADDR_CE_REF + 4 * index, 0) << (32 * index)
        cfg.ce_ref = bits_to_pairs(ce_bits, 128)
        cfg.pilot_ref = bits_to_pairs(regs.get(ADDR_PILOT_REF, 0), 12)
        return cfg


# ============================================================================
# Gearbox
# ============================================================================

def words_to_samples(words):
    raw = b"".join(word.to_bytes(WORD_BITS // 8, "little") for word in words)
    octets = np.frombuffer(raw, dtype=np.int8).astype(np.int64)
    octets = octets.reshape(len(words), BRANCHES, SAMPLES_PER_WORD, 2)
    xi = octets[:, :, :, 0].transpose(1, 0, 2).reshape(BRANCHES, -1)
    xq = octets[:, :, :, 1].transpose(1, 0, 2).reshape(BRANCHES, -1)
    return np.ascontiguousarray(xi), np.ascontiguousarray(xq)


def samples_to_words(xi, xq):
    count = xi.shape[1] // SAMPLES_PER_WORD
    octets = np.zeros((count, BRANCHES, SAMPLES_PER_WORD, 2), dtype=np.int8)
    octets[:, :, :, 0] = xi[:, :count * 8].reshape(BRANCHES, count, 8).transpose(1, 0, 2)
    octets[:, :, :, 1] = xq[:, :count * 8].reshape(BRANCHES, count, 8).transpose(1, 0, 2)
    raw = octets.tobytes()
    size = WORD_BITS // 8
    return [int.from_bytes(raw[w * size:(w + 1) * size], "little") for w in range(count)]


def word_of(sample):
    return sample // SAMPLES_PER_WORD


# ============================================================================
# Gain control
# ============================================================================

def gain_control(xi, xq, cfg, busy, holds=()):
    """Gain codes as afe_gain shows them.

    busy lists (first, last) sample spans with a packet in progress. holds
    lists the spans from a trigger to its failed confirmation, which freeze
    the codes without ending a packet.
    Returns (sample, codes by branch) for every change: at the last sample of
    a block, or at the end sample of a packet, where the codes return to
    AGC.INIT.
    """
    initial = {b: cfg.agc_init for b in cfg.branches}
    codes = dict(initial)
    magnitude = np.abs(xi) + np.abs(xq)
    changes = []
    length = xi.shape[1]
    for block in range(-(-length // 256)):
        first = 256 * block
        last = first + 255
        for _, end in busy:
            if first <= end <= last and codes != initial:
                codes = dict(initial)
                changes.append((end, dict(codes)))
        before = dict(codes)
        frozen = any(start <= last <= end for start, end in list(busy) + list(holds))
        if last < length and not frozen:
            for b in cfg.branches:
                mean = int(magnitude[b, first:last + 1].sum()) >> 8
                if mean > cfg.agc_high:
                    codes[b] = max(codes[b] - 1, 0)
                elif mean < cfg.agc_low:
                    codes[b] = min(codes[b] + 1, 63)
        if codes != before:
            changes.append((last, dict(codes)))
    return changes


# ============================================================================
# Gain within a packet
# ============================================================================

GAIN_WINDOW = 128
GAIN_TAIL = 64
GAIN_FIRST_WINDOW = 144
GAIN_STEP_WORD = 4

# round(8 * log2(1 + k / 16)) for the four bits k below the leading one
LOG_TABLE = (0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 8)


def log_level(x):
    """Base-2 logarithm in eighths of an octave: 8e + R[k] for x >= 1."""
    if x <= 0:
        return 0
    e = int(x).bit_length() - 1
    return 8 * e + LOG_TABLE[((int(x) << 4) >> e) & 15]


def gain_step(cfg, mean):
    return (cfg.agc_codes * (log_level(cfg.target) - log_level(mean)) + 64) >> 7


def sample_mean(xi, xq, branch, first, count, shift):
    last = first + count
    return int((np.abs(xi[branch, first:last]) + np.abs(xq[branch, first:last])).sum()) >> shift


@dataclass
class GainChange:
    sample: int
    word: int
    codes: tuple
    kind: str
    settle: int = None


def end_word(cfg, end_sample):
    """Edge from which afe_gain carries AGC.INIT after a packet's end sample."""
    last = end_sample - 1
    return word_of(last) + (1 if last % SAMPLES_PER_WORD <= (3 if cfg.reduced else 5) else 2)


def gain_changes(xi, xq, configs, packets, unfinished=()):
    """Every afe_gain change over the stream, in order.

    Each change is decided at a sample (a block's last sample, a symbol's
    lag, the last lag of a failed search, a packet's end sample) and
    afe_gain carries it from the clk_66 edge that captures word
    GainChange.word.
    """
    if isinstance(configs, Config):
        configs = [configs]
    first = configs[0]
    codes = [first.agc_init] * BRANCHES
    settle_word = first.settle
    changes = []

    holds = []
    events = []

    def add_searches(acq, cfg):
        failed = dict((trigger, lag) for trigger, lag in acq.failures)
        for search in acq.searches:
            events.append((search.trigger, 0, "trigger", search))
            for j in search.symbols:
                events.append((search.peak + SYMBOL * j, 2, "step", (cfg, search)))
            if failed.get(search.trigger, xi.shape[1]) < xi.shape[1]:
                events.append((failed[search.trigger], 3, "return", (cfg, search)))

    for index, packet in enumerate(packets):
        cfg = configs[min(index, len(configs) - 1)]
        holds.append((packet.first_sample, packet.end_sample))
        holds.extend(packet.acquisition.failures)
        add_searches(packet.acquisition, cfg)
        events.append((packet.end_sample, 4, "end", cfg))
    for acq in unfinished:
        holds.extend(acq.failures)
        add_searches(acq, configs[min(len(packets), len(configs) - 1)])
    for block in range(xi.shape[1] // 256):
        events.append((256 * block + 255, 1, "block", None))
    events.sort(key=lambda event: (event[0], event[1]))

    def in_force(sample):
        ended = sum(1 for packet in packets if packet.end_sample < sample)
        return configs[min(ended, len(configs) - 1)]

    def qualifies(search, sample_first):
        return sample_first >= search.trigger + GAIN_FIRST_WINDOW and word_of(sample_first) >= settle_word

    held = {}
    for sample, _, kind, item in events:
        before = list(codes)
        if kind == "trigger":
            held[id(item)] = list(codes)
            continue
        if kind == "block":
            if any(start <= sample <= end for start, end in holds):
                continue
            cfg = in_force(sample)
            for b in cfg.branches:
                mean = sample_mean(xi, xq, b, sample - 255, 256, 8)
                if mean > cfg.agc_high:
                    codes[b] = max(codes[b] - 1, 0)
                elif mean < cfg.agc_low:
                    codes[b] = min(codes[b] + 1, 63)
            if codes == before:
                continue
            word = word_of(sample)
            settle_word = word + 3 + cfg.settle
            changes.append(GainChange(sample, word + (3 if cfg.reduced else 2), tuple(codes), kind, settle_word))
        elif kind in ("step", "return"):
            cfg, search = item
            if kind == "step":
                whole = sample - (GAIN_WINDOW - 1)
                tail = sample - (GAIN_TAIL - 1)
                if qualifies(search, whole):
                    means = {b: sample_mean(xi, xq, b, whole, GAIN_WINDOW, 7) for b in cfg.branches}
                elif qualifies(search, tail):
                    means = {b: sample_mean(xi, xq, b, tail, GAIN_TAIL, 6) for b in cfg.branches}
                else:
                    continue
                for b, mean in means.items():
                    codes[b] = min(63, max(0, codes[b] + gain_step(cfg, mean)))
            else:
                codes = list(held[id(search)])
            if codes == before:
                continue
            word = word_of(sample) + GAIN_STEP_WORD
            settle_word = word + cfg.settle
            changes.append(GainChange(sample, word, tuple(codes), kind, settle_word))
        else:
            cfg = item
            codes = [cfg.agc_init] * BRANCHES
            if codes == before:
                continue
            changes.append(GainChange(sample, end_word(cfg, sample), tuple(codes), kind))
    return changes


def afe_gain_words(changes, initial, count):
    """Codes on afe_gain after the edge that captures each word, by branch."""
    afe = np.full((BRANCHES, count), initial, dtype=np.int64)
    last = 0
    for change in changes:
        if change.word < last:
            raise ValueError("afe_gain change at word %d after one at word %d" % (change.word, last))
        last = change.word
        if change.word < count:
            afe[:, change.word:] = np.asarray(change.codes)[:, None]
    return afe


def pack_codes(codes):
    value = 0
    for branch, code in enumerate(codes):
        value |= int(code) << (6 * branch)
    return value


# ============================================================================
# Converter
# ============================================================================

# One dB a code with code 32 at unity gain, in units of 2^-16. The signal
# ahead of the converter carries four fraction bits in 16.
GAIN_CODES = 64
GAIN_UNITY = 32
GAIN_DB = 1.0
GAIN_FRACTION = 16
SIGNAL_FRACTION = 4
SIGNAL_LIMIT = (1 << 15) - 1
CONVERT_SHIFT = GAIN_FRACTION + SIGNAL_FRACTION
GAIN_TABLE = np.array([round_half_up((1 << GAIN_FRACTION) * 10.0 ** ((code - GAIN_UNITY) * GAIN_DB / 20.0))
                       for code in range(GAIN_CODES)], dtype=np.int64)
SAMPLE_LOW = -128
SAMPLE_HIGH = 127


def conversion_codes(afe, settle):
    """Code of each word: the one afe_gain carried after the edge settle
    words before its capture, 0 where that edge fell in the converter
    domain's reset ahead of word 0."""
    codes = np.zeros_like(afe)
    codes[:, settle:] = afe[:, :afe.shape[1] - settle]
    return codes


def convert(si, sq, codes, clip=True):
    """Samples of the converter and the samples that it clipped."""
    gains = GAIN_TABLE[np.repeat(codes, SAMPLES_PER_WORD, axis=1)[:, :si.shape[1]]]
    half = 1 << (CONVERT_SHIFT - 1)
    xi = (si * gains + half) >> CONVERT_SHIFT
    xq = (sq * gains + half) >> CONVERT_SHIFT
    clipped = (xi < SAMPLE_LOW) | (xi > SAMPLE_HIGH) | (xq < SAMPLE_LOW) | (xq > SAMPLE_HIGH)
    if clip:
        xi = np.clip(xi, SAMPLE_LOW, SAMPLE_HIGH)
        xq = np.clip(xq, SAMPLE_LOW, SAMPLE_HIGH)
    return xi, xq, clipped


def packet_sections(packet, start):
    """First samples of the preamble, channel estimation, header and payload
    of a packet, and the sample after it."""
    if packet.tau0 is None:
        return (start, packet.end_sample + 1, packet.end_sample + 1, packet.end_sample + 1, packet.end_sample + 1)
    header = packet.tau0 + SYMBOL * CE_SYMBOLS
    payload = packet.tau0 + SYMBOL * PAYLOAD_FIRST
    end = max(packet.end_sample + 1, payload)
    return (start, packet.tau0, header, payload, end)


def clipped_counts(clipped, branches, sections):
    """Clipped samples of the active branches in each section."""
    rows = clipped[list(branches)]
    return [int(rows[:, first:last].sum()) for first, last in zip(sections[:-1], sections[1:])]


# ============================================================================
# CORDIC
# ============================================================================

def cordic(x, y):
    x = int(x)
    y = int(y)
    if x == 0 and y == 0:
        return 0
    magnitude = max(abs(x), abs(y))
    shift = 0
    while (magnitude >> shift) >= (1 << 14):
        shift += 1
    x >>= shift
    y >>= shift
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 0x8000
    for i in range(14):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += CORDIC_ATAN[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= CORDIC_ATAN[i]
    return angle % 65536


# ============================================================================
# Packet synchronizer
# ============================================================================

def correlate(x, signs):
    result = np.zeros(len(x), dtype=np.int64)
    if len(x) >= 128:
        result[127:] = np.correlate(x, np.asarray(signs, dtype=np.int64), "valid")
    return result


def window_energy(xi, xq):
    magnitude = np.abs(xi) + np.abs(xq)
    running = np.concatenate(([0], np.cumsum(magnitude)))
    result = np.zeros(len(xi), dtype=np.int64)
    result[127:] = running[128:] - running[:-128]
    return result


class Correlators:
    """Correlator outputs at every lag, with the pass rules of 2 to 8 correlators."""

    def __init__(self, xi, xq, cfg):
        self.cfg = cfg
        self.length = xi.shape[1]
        self.patterns = [cfg.pattern_a]
        self.pattern_correlators = [min(cfg.correlators, 4)]
        if cfg.correlators - 4 >= 2:
            self.patterns.append(cfg.pattern_b)
            self.pattern_correlators.append(min(cfg.correlators - 4, 4))
        self.ci = []
        self.cq = []
        for signs in self.patterns:
            self.ci.append(np.stack([correlate(xi[b], signs) for b in range(BRANCHES)]))
            self.cq.append(np.stack([correlate(xq[b], signs) for b in range(BRANCHES)]))
        self.m = [np.abs(ci) + np.abs(cq) for ci, cq in zip(self.ci, self.cq)]
        self.e = np.stack([window_energy(xi[b], xq[b]) for b in range(BRANCHES)])
        self.lags = np.arange(self.length, dtype=np.int64)

    def two_pass(self, pattern):
        return self.pattern_correlators[pattern] < 4

    def pass_of(self, n):
        return (n // SYMBOL) % 2

    def pass_branches(self, pattern, n):
        """Branches evaluated for lag n in the search and the peak window."""
        if not self.two_pass(pattern) or self.cfg.reduced:
            return self.cfg.branches
        return (0, 1) if self.pass_of(n) == 0 else (2, 3)

    def peak_step(self, pattern):
        return 2 if self.two_pass(pattern) and self.cfg.reduced else 1

    def search_trigger(self, pattern, start):
        """First lag at or after start that triggers in the free-running search."""
        if start >= self.length:
            return None
        lags = self.lags[start:]
        if not self.two_pass(pattern):
            branches = list(self.cfg.branches)
            metric = self.m[pattern][branches, start:].sum(axis=0)
            energy = self.e[branches, start:].sum(axis=0)
            hits = (16 * metric >= self.cfg.ratio * energy) & (energy > 0)
        elif self.cfg.reduced:
            metric = self.m[pattern][[0, 1], start:].sum(axis=0)
            energy = self.e[[0, 1], start:].sum(axis=0)
            evaluated = (lags % 2) == 0
            hits = (16 * metric >= self.cfg.ratio * energy) & (energy > 0) & evaluated
        else:
            low = self.m[pattern][[0, 1], start:].sum(axis=0)
            high = self.m[pattern][[2, 3], start:].sum(axis=0)
            low_e = self.e[[0, 1], start:].sum(axis=0)
            high_e = self.e[[2, 3], start:].sum(axis=0)
            odd = self.pass_of(lags) == 1
            metric = np.where(odd, high, low)
            energy = np.where(odd, high_e, low_e)
            hits = (16 * metric >= self.cfg.ratio * energy) & (energy > 0)
        found = np.flatnonzero(hits)
        return int(start + found[0]) if len(found) else None

    def metric(self, pattern, branches, n):
        return int(self.m[pattern][list(branches), n].sum())

    def triggers(self, pattern, branches, n):
        energy = int(self.e[list(branches), n].sum())
        return energy > 0 and 16 * self.metric(pattern, branches, n) >= self.cfg.ratio * energy

    def value(self, pattern, branches, n):
        return [(int(self.ci[pattern][b, n]), int(self.cq[pattern][b, n])) for b in branches]


def lag_products(xi, xq, branches, start, distance):
    """Sum over branches and 128 samples of x[s+i] * conj(x[s+i-165D])."""
    older = start - SYMBOL * distance
    re = 0
    im = 0
    for b in branches:
        ai = xi[b, start:start + 128]
        aq = xq[b, start:start + 128]
        bi = xi[b, older:older + 128]
        bq = xq[b, older:older + 128]
        re += int((ai * bi + aq * bq).sum())
        im += int((aq * bi - ai * bq).sum())
    return re, im


def frame_test(corr, pattern, branches, n, distance, acq, j):
    """Frame sync test of symbol j at lag n. Records it and returns True on frame sync."""
    now = corr.value(pattern, branches, n)
    then = corr.value(pattern, branches, n - SYMBOL * distance)
    test = sum(a_i * b_i + a_q * b_q for (a_i, a_q), (b_i, b_q) in zip(now, then))
    acq.tests.append((j, test))
    if test < 0:
        acq.frame_sync = j
        return True
    return False


@dataclass
class Search:
    """One trigger and its peak, with the symbols of the held band that
    triggered while it confirmed or waited for frame sync."""
    trigger: int
    peak: int
    pattern: int
    branches: tuple
    symbols: list = field(default_factory=list)


@dataclass
class Acquisition:
    trigger: int
    pattern: int
    peak: int
    branches: tuple
    frame_sync: int = None
    timeout_lag: int = None
    timeout_tested: bool = True
    accumulated: int = 0
    z: tuple = (0, 0)
    theta: int = 0
    delta: int = 0
    tests: list = field(default_factory=list)
    failures: list = field(default_factory=list)
    searches: list = field(default_factory=list)


def acquire(xi, xq, cfg, corr, search_start, unfinished=None):
    """Run the search from search_start. Returns (acquisition or None, next search start).

    A search that the stream ends still made its gain steps and holds, so
    it is added to unfinished, with a hold from its last trigger on.
    """
    length = xi.shape[1]
    lag = search_start + 127
    skipped = None
    failures = []
    searches = []

    def ended(trigger=None):
        if unfinished is not None and searches:
            holds = failures + ([(trigger, length)] if trigger is not None else [])
            unfinished.append(Acquisition(searches[0].trigger, 0, 0, (), failures=holds, searches=searches))
        return None, length

    while True:
        candidates = []
        for pattern in range(len(corr.patterns)):
            start = lag + 1 if pattern == skipped else lag
            hit = corr.search_trigger(pattern, start)
            if hit is not None:
                candidates.append((hit, pattern))
        if not candidates:
            return ended()
        n0, pattern = min(candidates)

        # Peak window
        best = -1
        peak = None
        for n in range(n0, min(n0 + PEAK_SPAN + 1, length), corr.peak_step(pattern)):
            value = corr.metric(pattern, corr.pass_branches(pattern, n), n)
            if value > best:
                best = value
                peak = n
        branches = corr.pass_branches(pattern, peak)

        # Confirm, on the symbols of the held band only. A tested
        # confirmation symbol also takes the frame sync test, so that a burst
        # preamble whose frame sync symbol falls on a confirmation still locks.
        acq = Acquisition(n0, pattern, peak, tuple(branches), failures=failures, searches=searches)
        search = Search(n0, peak, pattern, tuple(branches))
        searches.append(search)
        distance = cfg.distance
        failed = None
        confirmations = cfg.confirmations()
        for j in confirmations:
            n = peak + SYMBOL * j
            if n >= length:
                return ended(n0)
            if not corr.triggers(pattern, branches, n):
                failed = n
                break
            search.symbols.append(j)
            if cfg.tested(j) and frame_test(corr, pattern, branches, n, distance, acq, j):
                break
        # At reduced rate two correlators finish branch 1 of an expected lag
        # in the slot of the lag after it, so that lag is not searched.
        if failed is not None:
            failures.append((n0, failed))
            lag = failed + 1
            skipped = pattern if corr.peak_step(pattern) == 2 else None
            continue

        # Locked: frame sync on the tested symbols of the held band
        last_confirmed = confirmations[-1]
        last_test = last_confirmed + cfg.timeout
        for j in range(last_confirmed + 1, last_test + 1):
            if acq.frame_sync is not None:
                break
            n = peak + SYMBOL * j
            if n >= length:
                return ended(n0)
            if cfg.arrives(j) and corr.triggers(pattern, branches, n):
                search.symbols.append(j)
            if cfg.tested(j):
                frame_test(corr, pattern, branches, n, distance, acq, j)
        if acq.frame_sync is None:
            acq.timeout_lag = peak + SYMBOL * last_test
            acq.timeout_tested = cfg.tested(last_test)
            return acq, acq.timeout_lag + 1

        # Offset sum over the held band's symbols from the end of the peak
        # window. The frame sync symbol is the inverted packet sync symbol, so
        # its products are subtracted.
        z = [0, 0]
        for j in range(2, acq.frame_sync + 1):
            if cfg.accumulated(j):
                re, im = lag_products(xi, xq, cfg.branches, peak - 127 + SYMBOL * j, distance)
                if j == acq.frame_sync:
                    re = -re
                    im = -im
                z[0] += re
                z[1] += im
                acq.accumulated += 1
        acq.z = tuple(z)
        if acq.accumulated:
            acq.theta = signed(cordic(*acq.z), 16)
            acq.delta = (acq.theta * DISTANCE_RATIO[distance]) >> 8
        return acq, None


# ============================================================================
# Rotator and overlap-add
# ============================================================================

def rotate(xi, xq, start, symbol, delta, cut=WINDOW):
    i = np.arange(WINDOW, dtype=np.int64)
    phase = ((SYMBOL * symbol + i) * delta) % (1 << 24)
    index = ((phase + (1 << 14)) >> 15) % 512
    c = ROTATOR_COS[index]
    s = ROTATOR_SIN[index]
    wi = xi[start:start + WINDOW]
    wq = xq[start:start + WINDOW]
    yi = (wi * c + wq * s + 512) >> 10
    yq = (wq * c - wi * s + 512) >> 10
    ui = yi[:FFT_SIZE].copy()
    uq = yq[:FFT_SIZE].copy()
    keep = (np.arange(SUFFIX) + FFT_SIZE) < cut
    ui[:SUFFIX] += np.where(keep, yi[FFT_SIZE:], 0)
    uq[:SUFFIX] += np.where(keep, yq[FFT_SIZE:], 0)
    return ui, uq


# ============================================================================
# FFT
# ============================================================================

def _half(v):
    return (v * 5793 + 4096) >> 13


def radix8(ai, aq):
    """Radix-8 butterfly along the last axis."""
    si = ai[..., 0:4] + ai[..., 4:8]
    sq = aq[..., 0:4] + aq[..., 4:8]
    di = ai[..., 0:4] - ai[..., 4:8]
    dq = aq[..., 0:4] - aq[..., 4:8]

    d0i, d0q = di[..., 0], dq[..., 0]
    d1i = _half(di[..., 1] + dq[..., 1])
    d1q = _half(dq[..., 1] - di[..., 1])
    d2i, d2q = dq[..., 2], -di[..., 2]
    d3i = _half(dq[..., 3] - di[..., 3])
    d3q = _half(-(di[..., 3] + dq[..., 3]))

    t0i, t0q = si[..., 0] + si[..., 2], sq[..., 0] + sq[..., 2]
    t1i, t1q = si[..., 0] - si[..., 2], sq[..., 0] - sq[..., 2]
    t2i, t2q = si[..., 1] + si[..., 3], sq[..., 1] + sq[..., 3]
    t3i, t3q = si[..., 1] - si[..., 3], sq[..., 1] - sq[..., 3]
    e0i, e0q = d0i + d2i, d0q + d2q
    e1i, e1q = d0i - d2i, d0q - d2q
    e2i, e2q = d1i + d3i, d1q + d3q
    e3i, e3q = d1i - d3i, d1q - d3q

    outi = np.stack([t0i + t2i, e0i + e2i, t1i + t3q, e1i + e3q,
                     t0i - t2i, e0i - e2i, t1i - t3q, e1i - e3q], axis=-1)
    outq = np.stack([t0q + t2q, e0q + e2q, t1q - t3i, e1q - e3i,
                     t0q - t2q, e0q - e2q, t1q + t3i, e1q + e3i], axis=-1)
    return outi, outq


def twiddle(vi, vq, exponent, bits):
    wr = TWIDDLE_RE[exponent]
    wi = TWIDDLE_IM[exponent]
    pi = vi * wr - vq * wi
    pq = vi * wi + vq * wr
    return sat((pi + (1 << 14)) >> 15, bits), sat((pq + (1 << 14)) >> 15, bits)


def fft_stages(ui, uq):
    """Returns the stage buffer contents B, the stage 2 products Dv and X."""
    ui = np.asarray(ui, dtype=np.int64)
    uq = np.asarray(uq, dtype=np.int64)

    # Stage 1: inputs 16 apart, index [n2][n1]
    ai = ui.reshape(8, 16).T
    aq = uq.reshape(8, 16).T
    si, sq = radix8(ai, aq)
    n2 = np.arange(16)[:, None]
    k1 = np.arange(8)[None, :]
    bi, bq = twiddle(si, sq, n2 * k1, 14)
    bi = bi.T
    bq = bq.T

    # Stage 2: index [k1][m2][m1] from n2 = 2 m1 + m2
    ci = bi.reshape(8, 8, 2).transpose(0, 2, 1)
    cq = bq.reshape(8, 8, 2).transpose(0, 2, 1)
    vi, vq = radix8(ci, cq)
    m2 = np.arange(2)[None, :, None]
    k2 = np.arange(8)[None, None, :]
    di, dq = twiddle(vi, vq, 8 * m2 * k2, 15)

    # Stage 3
    xi = np.zeros(FFT_SIZE, dtype=np.int64)
    xq = np.zeros(FFT_SIZE, dtype=np.int64)
    for first in range(8):
        for second in range(8):
            q = first + 8 * second
            xi[q] = di[first, 0, second] + di[first, 1, second]
            xq[q] = dq[first, 0, second] + dq[first, 1, second]
            xi[q + 64] = di[first, 0, second] - di[first, 1, second]
            xq[q + 64] = dq[first, 0, second] - dq[first, 1, second]
    return (bi, bq), (di, dq), (xi, xq)


def fft_int(ui, uq):
    return fft_stages(ui, uq)[2]


def fft(u):
    """128-point FFT of integer complex samples, returning integer complex bins."""
    u = np.asarray(u)
    xi, xq = fft_int(np.real(u).astype(np.int64), np.imag(u).astype(np.int64))
    return xi + 1j * xq


def fft_words(xi, xq):
    """Output buffer words: bin q in bits 31:0 and bin q+64 in bits 63:32."""
    words = []
    for q in range(64):
        low = (int(xq[q]) & 0xFFFF) << 16 | (int(xi[q]) & 0xFFFF)
        high = (int(xq[q + 64]) & 0xFFFF) << 16 | (int(xi[q + 64]) & 0xFFFF)
        words.append(high << 32 | low)
    return words


# ============================================================================
# Channel estimator and combiner
# ============================================================================

def reference_arrays(pairs):
    re = np.array([p[0] for p in pairs], dtype=np.int64)
    im = np.array([p[1] for p in pairs], dtype=np.int64)
    return re, im


def estimate_update(hi, hq, yi, yq, ce_ref):
    """One channel estimation symbol of one branch, on all bins."""
    ci, cq = reference_arrays(ce_ref)
    pi = yi * ci + yq * cq
    pq = yq * ci - yi * cq
    return sat(hi + (pi >> 1), 16), sat(hq + (pq >> 1), 16)


def combine(spectra, estimates, cfg, polarity=1):
    """Returns z'(data tones, I and Q), the pilot angles and the data tone gains.

    spectra and estimates are lists over active branches of (I, Q) bin arrays,
    and polarity is p_l of the symbol.
    """
    sum_i = np.zeros(FFT_SIZE, dtype=np.int64)
    sum_q = np.zeros(FFT_SIZE, dtype=np.int64)
    power = np.zeros(FFT_SIZE, dtype=np.int64)
    for (yi, yq), (hi, hq) in zip(spectra, estimates):
        sum_i += hi * yi + hq * yq
        sum_q += hi * yq - hq * yi
        power += hi * hi + hq * hq
    zi = sat(sum_i >> cfg.mrc_shift, 16)
    zq = sat(sum_q >> cfg.mrc_shift, 16)
    gains = np.minimum(power[DATA_BINS] >> cfg.mrc_shift, GAIN_MAX)

    # Pilot phase and slope
    ri, rq = reference_arrays(cfg.pilot_ref)
    ri = polarity * ri
    rq = polarity * rq
    pzi = zi[PILOT_BINS]
    pzq = zq[PILOT_BINS]
    pi = pzi * ri + pzq * rq
    pq = pzq * ri - pzi * rq
    sum_a = (int(pi.sum()), int(pq.sum()))
    qi = pi >> 2
    qq = pq >> 2
    slope_i = int((qi[1:] * qi[:-1] + qq[1:] * qq[:-1]).sum())
    slope_q = int((qq[1:] * qi[:-1] - qi[1:] * qq[:-1]).sum())
    theta_a = cordic(*sum_a)
    theta_s = signed(cordic(slope_i, slope_q), 16)

    # Derotation of the data tones
    phase = (theta_a + ((DATA_T * theta_s * 6554) >> 16)) % 65536
    index = ((phase + 64) >> 7) % 512
    c = ROTATOR_COS[index]
    s = ROTATOR_SIN[index]
    di = zi[DATA_BINS]
    dq = zq[DATA_BINS]
    out_i = sat((di * c + dq * s + 4096) >> 13, 16)
    out_q = sat((dq * c - di * s + 4096) >> 13, 16)
    return out_i, out_q, theta_a, theta_s, gains


# ============================================================================
# Soft demapper and deinterleaver
# ============================================================================

def soft(value, shift):
    return sat(np.asarray(value, dtype=np.int64) >> shift, 4)


# K = round(256 / (sqrt(5) N)) for N channel estimation symbols in the band
DCM_OFFSET_SCALE = (0, 114, 57, 38, 29, 23, 19)


def dcm_offset_scale(cfg, band):
    return DCM_OFFSET_SCALE[list(cfg.bands).count(band)]


def dcm_offset(gain_lower, gain_upper, scale):
    return ((int(gain_upper) - int(gain_lower)) * scale) >> 7


def dcm_clamp(x, offset):
    """Max-log correction of one linear value by the other."""
    if x >= abs(offset):
        return offset
    if x <= -abs(offset):
        return -offset
    return -x if offset < 0 else x


def dcm_part(lower, upper, offset):
    p = 2 * int(lower) + int(upper)
    q = int(lower) - 2 * int(upper)
    return (p + dcm_clamp(q, offset)) >> 1, (q + dcm_clamp(p, offset)) >> 1


def demap(zi, zq, rate, cfg, gains, band=0):
    values = np.zeros(200, dtype=np.int64)
    if not rate.dcm:
        quadrature = zq.copy()
        if rate.fds:
            quadrature[50:] = -quadrature[50:]
        values[0::2] = soft(zi, cfg.soft_shift)
        values[1::2] = soft(quadrature, cfg.soft_shift)
        return values
    scale = dcm_offset_scale(cfg, band)
    for k in range(50):
        offset = dcm_offset(gains[k], gains[k + 50], scale)
        ai, bi = dcm_part(zi[k], zi[k + 50], offset)
        aq, bq = dcm_part(zq[k], zq[k + 50], offset)
        g = dcm_index(k)
        values[g] = soft(ai, cfg.soft_shift)
        values[g + 50] = soft(aq, cfg.soft_shift)
        values[g + 1] = soft(bi, cfg.soft_shift)
        values[g + 51] = soft(bq, cfg.soft_shift)
    return values


def interleaver_map(rate):
    """Index map of the transmit interleaver: V[i] = U[map[i]]."""
    n = rate.ncbps
    total = rate.ncbp6s
    distinct = 6 // rate.tds
    tones = n // 10
    i = np.arange(total)
    symbol_map = i // n + distinct * (i % n)
    j = i // n
    within = i % n
    tone_map = j * n + within // tones + 10 * (within % tones)
    shift_map = j * n + (within + j * 33) % n
    return symbol_map[tone_map[shift_map]]


def interleave(bits, rate):
    return np.asarray(bits)[interleaver_map(rate)]


def deinterleave(values, rate):
    result = np.zeros(rate.ncbp6s, dtype=np.asarray(values).dtype)
    result[interleaver_map(rate)] = values
    return result


def fds_copy(q):
    return 2 * (99 - q // 2) + q % 2


def read_block(symbols, rate):
    """Combine the stored soft values of one block and undo the interleaving."""
    n = rate.ncbps
    q = np.arange(n)
    combined = np.zeros(rate.ncbp6s, dtype=np.int64)
    for j in range(6 // rate.tds):
        physical = [j] if rate.tds == 1 else [2 * j, 2 * j + 1]
        total = np.zeros(n, dtype=np.int64)
        for s in physical:
            total += symbols[s][q]
            if rate.fds:
                total += symbols[s][fds_copy(q)]
        combined[j * n:(j + 1) * n] = sat(total, 4)
    return deinterleave(combined, rate)


def pack_values(values):
    words = []
    for start in range(0, len(values), 16):
        word = 0
        for position, value in enumerate(values[start:start + 16]):
            word |= (int(value) & 0xF) << (4 * position)
        words.append(word)
    return words


# ============================================================================
# Receiver
# ============================================================================

@dataclass
class Request:
    rate: int
    length: int
    on_time: bool = True


@dataclass
class Packet:
    acquisition: Acquisition
    error: int = ERROR_NONE
    tau0: int = None
    rate: int = None
    length: int = None
    symbols: int = 0
    latch_word: int = None
    first_sample: int = None
    end_sample: int = None
    bands: list = field(default_factory=list)
    cuts: list = field(default_factory=list)
    offsets: list = field(default_factory=list)
    last_window: int = None
    blocks: list = field(default_factory=list)
    words: list = field(default_factory=list)
    trace: dict = field(default_factory=dict)

    @property
    def delta(self):
        return self.acquisition.delta


def timeout_end(cfg, tested=True):
    """Samples from the last symbol's lag to a TIMEOUT packet's end sample.

    The timeout is decided with the last symbol's frame sync test, 22 cycles
    after its lag, or with the lag itself, 8 cycles after it, when that
    symbol takes no test. The end sample is the one after the sample that
    leaves the gearbox in that cycle.
    """
    if tested:
        return 23 if cfg.reduced else 12
    return 9 if cfg.reduced else 5


# ============================================================================
# Sample clock drift
# ============================================================================

DRIFT_SAMPLE = 5120
DRIFT_HALF = 2560
DRIFT_GAIN_SHIFT = 3
DRIFT_DELAY = 4
SYMBOL_NUMBER_RANGE = 256


def symbol_before(symbol, effect):
    """Order of body symbols from their numbers modulo 256, as the control unit sees them."""
    return 1 <= (effect - symbol) % SYMBOL_NUMBER_RANGE <= SYMBOL_NUMBER_RANGE // 2


class DriftTracker:
    """Tracked pilot slope and the window moves that it decides."""

    def __init__(self):
        self.tracked = 0
        self.moves = {}
        self.pending = None

    def update(self, symbol, theta_s):
        """Takes thetaS of a header or payload symbol; returns a new move or None."""
        slope = theta_s
        before = self.pending is not None and symbol_before(symbol, self.pending[0])
        if before:
            slope += DRIFT_SAMPLE * self.pending[1]
        else:
            self.pending = None
        self.tracked += (slope - self.tracked) >> DRIFT_GAIN_SHIFT
        if symbol < PAYLOAD_FIRST:
            return None
        if before:
            return None
        if self.tracked < -DRIFT_HALF:
            direction = 1
        elif self.tracked > DRIFT_HALF:
            direction = -1
        else:
            return None
        self.tracked += DRIFT_SAMPLE * direction
        self.pending = (symbol + DRIFT_DELAY, direction)
        self.moves[symbol + DRIFT_DELAY] = direction
        return self.pending

    def offset(self, symbol):
        return sum(direction for effect, direction in self.moves.items() if effect <= symbol)


def hop_step(cfg, tau, k, count, late=False):
    """afe_band change (word, band) or None, and the cut, of body symbol k.

    The last frame sync symbol counts as body symbol -1 in the held band.
    """
    window = tau - cfg.backoff
    band = cfg.bands[k % 6] if k >= 0 else cfg.held_band
    if k + 1 < count or late:
        following = cfg.bands[(k + 1) % 6]
    else:
        following = cfg.held_band
    if following == band:
        return None, WINDOW
    switch = SAMPLES_PER_WORD * ((tau + WINDOW) // SAMPLES_PER_WORD)
    return (switch // SAMPLES_PER_WORD - cfg.lead, following), switch - window


def process_body(xi, xq, cfg, packet, count, trace=False):
    tau0 = packet.tau0
    delta = packet.acquisition.delta
    drift = DriftTracker()
    estimates = {}
    soft_symbols = []
    rate = None
    late = packet.error == ERROR_LATE
    change, _ = hop_step(cfg, tau0 - SYMBOL, -1, count, late)
    if change is not None:
        packet.bands.append(change)
    for k in range(count):
        band = cfg.bands[k % 6]
        offset = drift.offset(k)
        tau = tau0 + SYMBOL * k + offset
        window = tau - cfg.backoff
        change, cut = hop_step(cfg, tau, k, count, late)
        if change is not None:
            packet.bands.append(change)
        packet.cuts.append(cut)
        packet.offsets.append(offset)
        packet.last_window = window

        spectra = []
        for b in cfg.branches:
            ui, uq = rotate(xi[b], xq[b], window, k, delta, cut)
            spectra.append(fft_int(ui, uq))
            if trace:
                packet.trace.setdefault("u", []).append((k, b, ui, uq))
                packet.trace.setdefault("X", []).append((k, b) + spectra[-1])

        if k < CE_SYMBOLS:
            for b, (yi, yq) in zip(cfg.branches, spectra):
                hi, hq = estimates.get((b, band), (np.zeros(FFT_SIZE, np.int64),
                                                   np.zeros(FFT_SIZE, np.int64)))
                estimates[(b, band)] = estimate_update(hi, hq, yi, yq, cfg.ce_ref)
            continue

        rate = HEADER_RATE if k < PAYLOAD_FIRST else RATES[packet.rate]
        branch_estimates = [estimates[(b, band)] for b in cfg.branches]
        polarity = PILOT_POLARITY[(k - CE_SYMBOLS) % 127]
        zi, zq, theta_a, theta_s, gains = combine(spectra, branch_estimates, cfg, polarity)
        move = drift.update(k, theta_s)
        if trace:
            packet.trace.setdefault("pilot", []).append((k, theta_a, theta_s))
            packet.trace.setdefault("tones", []).append((k, zi, zq))
            packet.trace.setdefault("gains", []).append((k, gains))
            packet.trace.setdefault("drift", []).append((k, drift.tracked, move))
        soft_symbols.append(demap(zi, zq, rate, cfg, gains, band))
        if len(soft_symbols) == 6:
            packet.blocks.append((rate, read_block(soft_symbols, rate)))
            soft_symbols = []


class Packets(list):
    """Packets found, with the searches that the stream ended."""

    def __init__(self):
        super().__init__()
        self.unfinished = []

    def cut_off(self, acq, length):
        """A packet that the stream ends still made its steps and holds."""
        acq.failures = acq.failures + [(acq.trigger, length)]
        self.unfinished.append(acq)


def receive(words, configs, requests, trace=False):
    """Model the receiver over a converter word stream.

    configs is one Config, or a list giving the configuration in force for
    the search of each packet in turn (the last one stays in force).
    requests gives, in packet order, what the MAC writes to PAYLOAD.
    Returns the list of packets found.
    """
    xi, xq = words_to_samples(words)
    return receive_samples(xi, xq, configs, requests, trace)


def receive_samples(xi, xq, configs, requests, trace=False):
    """receive() on samples, which may exceed eight bits."""
    if isinstance(configs, Config):
        configs = [configs]
    length = xi.shape[1]
    correlators = {}
    packets = Packets()
    search_start = 0
    while search_start < length:
        cfg = configs[min(len(packets), len(configs) - 1)]
        if id(cfg) not in correlators:
            correlators[id(cfg)] = Correlators(xi, xq, cfg)
        acq, resume = acquire(xi, xq, cfg, correlators[id(cfg)], search_start, packets.unfinished)
        if acq is None:
            break
        packet = Packet(acq, first_sample=acq.trigger)
        if acq.frame_sync is None:
            packet.error = ERROR_TIMEOUT
            packet.end_sample = acq.timeout_lag + timeout_end(cfg, acq.timeout_tested)
            packets.append(packet)
            search_start = resume
            continue

        packet.tau0 = acq.peak - 127 + SYMBOL * (acq.frame_sync + 3)
        latch_sample = packet.tau0 + SYMBOL * PAYLOAD_FIRST - cfg.backoff
        packet.latch_word = word_of(latch_sample)
        request = requests[len(packets)] if len(packets) < len(requests) else None
        if request is not None and request.on_time:
            packet.rate = request.rate
            packet.length = request.length
            packet.symbols = payload_symbols(request.rate, request.length)
            count = PAYLOAD_FIRST + packet.symbols
            last_window = packet.tau0 + SYMBOL * (count - 1) - cfg.backoff
            if last_window + WINDOW > length:
                packets.cut_off(acq, length)
                break
        else:
            packet.error = ERROR_LATE
            count = PAYLOAD_FIRST
            if packet.tau0 + SYMBOL * (count - 1) - cfg.backoff + WINDOW > length:
                packets.cut_off(acq, length)
                break
        process_body(xi, xq, cfg, packet, count, trace)
        if packet.error == ERROR_LATE:
            packet.blocks = packet.blocks[:1]
            packet.end_sample = SAMPLES_PER_WORD * (packet.latch_word + 1)
            # A packet that ends with LATE returns afe_band to the held band
            # at the capture edge of the word after the payload latch word.
            if cfg.bands[PAYLOAD_FIRST % 6] != cfg.held_band:
                packet.bands.append((packet.latch_word + 1, cfg.held_band))
        else:
            packet.end_sample = packet.last_window + WINDOW
            if packet.end_sample > length:
                packets.cut_off(acq, length)
                break

        packet.words = decoder_words(packet)
        packets.append(packet)
        search_start = packet.end_sample
    return packets


def decoder_words(packet):
    """Decoder port words (data, last, error) of one packet."""
    words = []
    for _, values in packet.blocks:
        words.extend(pack_values(values))
    flagged = [(word, 0, 0) for word in words]
    if packet.error == ERROR_NONE:
        if flagged:
            flagged[-1] = (flagged[-1][0], 1, 0)
    elif flagged:
        flagged.append((0, 1, 1))
    return flagged
