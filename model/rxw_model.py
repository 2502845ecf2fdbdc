# ====================================================================
# rxw_model.py   Bit-exact reference model of rxw
# ====================================================================

import math

# --------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------

LANES = 2
TAGS = 3
STREAMS = LANES * TAGS
FFT_SIZE = 4096
SHORT_PREFIX = 288
LONG_PREFIX = 544
RECORD_DEPTH = 4
MAX_NPRB = 264
MAX_SLOT_LEN = 32
DETECT_WORDS_PER_TAG = 66

RAMP_LENGTH = [0, 16, 32, 64, 128]
RAMP_BASE = [0, 0, 8, 24, 56]

BLOCK_ID = 0x52585701
MASK32 = 0xFFFFFFFF


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def prefix_length(long_flag):
    return LONG_PREFIX if long_flag else SHORT_PREFIX


def window_start(long_flag):
    return prefix_length(long_flag) - 128


def window_end(long_flag, ramp):
    return window_start(long_flag) + FFT_SIZE - 1 + RAMP_LENGTH[ramp]


# --------------------------------------------------------------------
# Deterministic sample sources
# --------------------------------------------------------------------
# The testbench carries the same functions, so both sides derive every
# sample from a 32-bit key and an index instead of exchanging vectors.

FE_RANDOM = 0
FE_CYCLIC = 1
FE_FULL = 2
FE_SMALL = 3

FR_RANDOM = 0
FR_SMALL = 1
FR_FULL = 2
FR_INTERFERER = 3
FR_EDGES = 4
FR_TONE = 5
FR_HALF = 6
FR_CORNER = 7


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def symbol_key(seed, stream, serial):
    return mix32(mix32(seed ^ (stream << 24)) ^ (serial * 0x9E3779B9 & MASK32))


def hash_pair(key, index):
    word = mix32(key ^ mix32(index + 0x1234567))
    return to_signed16(word), to_signed16(word >> 16)


def full_scale_pair(key, index):
    word = mix32(key ^ mix32(index + 0x7654321))
    sample_i = 32767 if word & 1 else -32768
    sample_q = 32767 if word & 2 else -32767
    return sample_i, sample_q


def fe_sample(mode, key, long_flag, position):
    if mode == FE_CYCLIC:
        return hash_pair(key, (position + FFT_SIZE - prefix_length(long_flag)) % FFT_SIZE)
    if mode == FE_FULL:
        return full_scale_pair(key, position)
    sample_i, sample_q = hash_pair(key, position)
    if mode == FE_SMALL:
        return sample_i >> 4, sample_q >> 4
    return sample_i, sample_q


def interferer_prb(prb):
    return prb % 8 == 3


def fr_sample(mode, key, index):
    if mode == FR_FULL:
        return full_scale_pair(key, index)
    sample_i, sample_q = hash_pair(key, index)
    if mode == FR_SMALL:
        return sample_i >> 6, sample_q >> 6
    if mode == FR_INTERFERER:
        if interferer_prb(index // 12):
            return full_scale_pair(key, index)
        return sample_i >> 6, sample_q >> 6
    if mode == FR_EDGES:
        if index < 2 or index % 12 >= 10:
            return full_scale_pair(key, index)
        return sample_i >> 3, sample_q >> 3
    if mode == FR_HALF:
        return sample_i >> 1, sample_q >> 1
    if mode == FR_CORNER:
        if (index // 12) % 4 == 1 or index % 12 == 5:
            return -32768, -32768
        return sample_i >> 3, sample_q >> 3
    if mode == FR_TONE:
        return (16000 if index % 2 else -16000), (12000 if index % 4 < 2 else -12000)
    return sample_i, sample_q


# --------------------------------------------------------------------
# Weight tables
# --------------------------------------------------------------------

def raised_cosine(length):
    return [int(math.floor(32768 * (1 - math.cos(math.pi * (n + 0.5) / length)) / 2 + 0.5))
            for n in range(length)]


def pack_weights(ramp_weights, filler=None):
    words = [0] * 256
    for ramp in range(1, 5):
        weights = ramp_weights[ramp]
        for pair in range(RAMP_LENGTH[ramp] // 2):
            words[RAMP_BASE[ramp] + pair] = (weights[2 * pair] & 0xFFFF) | ((weights[2 * pair + 1] & 0xFFFF) << 16)
    for word in range(120, 256):
        words[word] = filler(word) if filler else 0
    return words


def unpack_weights(words, ramp):
    weights = []
    for n in range(RAMP_LENGTH[ramp]):
        word = words[RAMP_BASE[ramp] + n // 2]
        weights.append((word >> 16) & 0xFFFF if n & 1 else word & 0xFFFF)
    return weights


# --------------------------------------------------------------------
# Window engine
# --------------------------------------------------------------------

def window_sample(weight, current, extension):
    return sat16(extension + ((weight * (current - extension) + 16384) >> 15))


def window_symbol(samples, long_flag, ramp, weight_words):
    start = window_start(long_flag)
    length = RAMP_LENGTH[ramp]
    weights = unpack_weights(weight_words, ramp) if length else []
    out = []
    for n in range(FFT_SIZE):
        current = samples[start + n]
        if n < length:
            extension = samples[start + FFT_SIZE + n]
            out.append((window_sample(weights[n], current[0], extension[0]),
                        window_sample(weights[n], current[1], extension[1])))
        else:
            out.append(current)
    return out


# --------------------------------------------------------------------
# Compensator
# --------------------------------------------------------------------

def compensate_part(taps, values, k):
    total = 8192
    for offset in range(-2, 3):
        index = k + offset
        if 0 <= index < len(values):
            total += taps[offset + 2] * values[index]
    return sat16(total >> 14)


def compensate(subcarriers, taps):
    parts_i = [x[0] for x in subcarriers]
    parts_q = [x[1] for x in subcarriers]
    return [(compensate_part(taps, parts_i, k), compensate_part(taps, parts_q, k))
            for k in range(len(subcarriers))]


# --------------------------------------------------------------------
# Detector
# --------------------------------------------------------------------

def power(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def prb_power(outputs, nprb):
    return [sum(power(outputs[12 * p + m]) for m in range(12)) >> 8 for p in range(nprb)]


def decision(accumulators, total, nprb, margin, thresholds):
    count = sum(1 for p in range(nprb) if 16 * nprb * accumulators[p] > margin * total)
    code = sum(1 for limit in thresholds if count >= limit)
    return code, count


def decision_window(nprb):
    """Cycles after a deciding slot at nprb PRBs in which a later slot may make none."""
    return 14 * -(-nprb // 4) + 40


def decision_optional(last_end, last_nprb, end, nprb):
    """True for a slot that may keep the stream's last decision.

    last_end and last_nprb belong to the stream's last slot that made a
    decision, and ends are the cycles in which the slots' last subcarriers
    leave on ce.
    """
    if last_end is None:
        return False
    return nprb < last_nprb and end - last_end < decision_window(last_nprb)


class StreamDetector:
    """Slot accumulation and decision of one stream."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.aligned = False
        self.count = 0
        self.total = 0
        self.code = 0
        self.prbs_over = 0
        self.decisions = 0
        self.accumulators = [None] * MAX_NPRB
        self.last_end = None
        self.last_nprb = 0
        self.optional = False

    def returned(self, long_flag, outputs, nprb, slot_len, margin, thresholds, end=None, skip=False):
        """Accumulate one returned symbol; give True when it made a decision.

        slot_len is the SLOT_LEN value when the symbol's first subcarrier
        leaves, so a value at or below the count of the slot ends it here.
        end is the cycle in which its last subcarrier leaves. skip takes
        the choice to make no decision, which only a slot after an NPRB
        fall and inside the window of the last deciding slot has. Its
        accumulators stay written all the same.
        """
        self.optional = False
        if long_flag:
            self.aligned = True
            self.count = 0
        if not self.aligned:
            return False
        powers = prb_power(outputs, nprb)
        if self.count == 0:
            self.total = 0
            for p in range(nprb):
                self.accumulators[p] = powers[p]
        else:
            for p in range(nprb):
                self.accumulators[p] = min(self.accumulators[p] + powers[p], MASK32)
        self.total += sum(powers)
        self.count += 1
        if self.count < slot_len:
            return False
        self.count = 0
        if end is not None:
            self.optional = decision_optional(self.last_end, self.last_nprb, end, nprb)
        if skip:
            if not self.optional:
                raise ValueError("a slot ending in cycle %s must make its decision" % end)
            return False
        if end is not None:
            self.last_end = end
            self.last_nprb = nprb
        self.code, self.prbs_over = decision(self.accumulators, self.total, nprb, margin, thresholds)
        self.decisions = (self.decisions + 1) & 0xFF
        return True

    def status(self):
        return self.code | (self.prbs_over << 4) | (self.decisions << 16)


# --------------------------------------------------------------------
# Register map
# --------------------------------------------------------------------

KIND_PLAIN = 0
KIND_CONST = 1
KIND_STATUS = 2
KIND_UNUSED = 3
KIND_WRITE_ONLY = 4
KIND_NPRB = 5
KIND_SLOT_LEN = 6
KIND_RAMP_CFG = 7
KIND_WEIGHT = 8
KIND_DETECT = 9

ADDR_ID = 0x000
ADDR_NPRB = 0x004
ADDR_SLOT_LEN = 0x005
ADDR_MARGIN = 0x006
ADDR_THRESH = 0x008
ADDR_RAMP_CFG = 0x010
ADDR_RAMP_STAT = 0x018
ADDR_DROPS = 0x020
ADDR_COEF = 0x040
ADDR_WEIGHT = 0x400
ADDR_WEIGHT_BOTH = 0x600
ADDR_DETECT = 0x800

THRESH_RESET = [4, 16, 48, 96]
IDENTITY_TAPS = [0, 0, 0x4000, 0, 0]


def register_kind(addr):
    """Kind, reset value and readable mask of one word address."""
    if addr == ADDR_ID:
        return KIND_CONST, BLOCK_ID, MASK32
    if addr == ADDR_NPRB:
        return KIND_NPRB, MAX_NPRB, 0x1FF
    if addr == ADDR_SLOT_LEN:
        return KIND_SLOT_LEN, 14, 0x3F
    if addr == ADDR_MARGIN:
        return KIND_PLAIN, 0x20, 0xFF
    if ADDR_THRESH <= addr < ADDR_THRESH + 4:
        return KIND_PLAIN, THRESH_RESET[addr - ADDR_THRESH], 0x1FF
    if ADDR_RAMP_CFG <= addr < ADDR_RAMP_CFG + STREAMS:
        return KIND_RAMP_CFG, 0, 0xF
    if ADDR_RAMP_STAT <= addr < ADDR_RAMP_STAT + STREAMS:
        return KIND_STATUS, 0, 0x00FF1FF7
    if ADDR_DROPS <= addr < ADDR_DROPS + LANES:
        return KIND_STATUS, 0, MASK32
    if ADDR_COEF <= addr < ADDR_COEF + 25:
        return KIND_PLAIN, 0x4000 if (addr - ADDR_COEF) % 5 == 2 else 0, 0xFFFF
    if ADDR_WEIGHT <= addr < ADDR_WEIGHT_BOTH:
        return KIND_WEIGHT, 0, MASK32
    if ADDR_WEIGHT_BOTH <= addr < ADDR_WEIGHT_BOTH + 256:
        return KIND_WRITE_ONLY, 0, 0
    if ADDR_DETECT <= addr < 0x1000:
        return KIND_DETECT, 0, MASK32
    return KIND_UNUSED, 0, 0


def stored_value(addr, wdata):
    """Value that a write leaves in a read-write register."""
    kind, _, mask = register_kind(addr)
    if kind == KIND_NPRB:
        return max(1, min(MAX_NPRB, wdata & mask))
    if kind == KIND_SLOT_LEN:
        return max(1, min(MAX_SLOT_LEN, wdata & mask))
    if kind == KIND_RAMP_CFG:
        return (wdata & 0x8) | min(4, wdata & 0x7)
    return wdata & mask


def detect_address(lane, tag, prb):
    return ADDR_DETECT + 0x400 * lane + 4 * (DETECT_WORDS_PER_TAG * tag + prb // 4) + prb % 4


class RegisterFile:
    """Read-write registers of section 9.2 and their decoded values."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {}
        for addr in range(0x60):
            kind, reset, _ = register_kind(addr)
            if kind in (KIND_PLAIN, KIND_NPRB, KIND_SLOT_LEN, KIND_RAMP_CFG):
                self.values[addr] = reset

    def write(self, addr, wdata):
        if addr in self.values:
            self.values[addr] = stored_value(addr, wdata)

    def read(self, addr):
        kind, reset, _ = register_kind(addr)
        if addr in self.values:
            return self.values[addr]
        if kind == KIND_CONST:
            return reset
        return 0

    def taps(self, ramp):
        return [to_signed16(self.values[ADDR_COEF + 5 * ramp + t]) for t in range(5)]

    def thresholds(self):
        return [self.values[ADDR_THRESH + i] for i in range(4)]

    def effective_ramp(self, stream, decided):
        config = self.values[ADDR_RAMP_CFG + stream]
        return config & 7 if config & 8 else decided


# --------------------------------------------------------------------
# Ramp record and drop counters
# --------------------------------------------------------------------

class RampRecord:
    """Four-entry record of one stream."""

    def __init__(self):
        self.entries = []

    def push(self, ramp, long_flag):
        if len(self.entries) == RECORD_DEPTH:
            return False
        self.entries.append((ramp, long_flag))
        return True

    def pop(self):
        return self.entries.pop(0) if self.entries else None


class LaneDrops:
    """DROPS register of one lane."""

    def __init__(self):
        self.dropped = 0
        self.overflows = 0

    def drop(self):
        self.dropped = min(self.dropped + 1, 0xFFFF)

    def overflow(self):
        self.overflows = min(self.overflows + 1, 0xFFFF)

    def value(self):
        return self.dropped | (self.overflows << 16)
