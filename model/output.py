import numpy as np

from .arith import round_shift, saturate
from .twiddle import octant_lookup, rom_octant

PREFIX = 288
LONG_PREFIX = 352
TA_LOW = -64
TA_HIGH = 63
HALF_STEP = 1 << 19
MISSED_SAMPLES = PREFIX + 4096


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def limit(value):
    return min(max(value, TA_LOW), TA_HIGH)


class TimingAdvance:
    def __init__(self, target, rate):
        self.target = target
        self.rate = rate
        self.applied = limit(target)
        self.last = None
        self.refused = []

    def retarget(self, target):
        # a new target may be followed from the next symbol, whatever the pacing
        if target != self.target:
            self.target = target
            self.last = None

    def step(self, symbol):
        """step taken at the start of the given symbol (+1 shortens the prefix)"""
        if self.target == self.applied:
            return 0
        if self.last is not None and symbol - self.last < max(self.rate, 1):
            return 0
        self.last = symbol
        step = 1 if self.target > self.applied else -1
        if not TA_LOW <= self.applied + step <= TA_HIGH:
            self.refused.append(symbol)
            return 0
        self.applied += step
        return step


class OutputStage:
    def __init__(self, half_sc, freq_word, ta_target, ta_rate):
        self.half_sc = half_sc
        self.freq_word = freq_word & 0xFFFFFFFF
        self.timing = TimingAdvance(ta_target, ta_rate)
        self.sent = 0
        self.cos, self.sin = rom_octant()

    def rotate(self, re, im, phase):
        index = round_shift(phase, 20) % 4096
        cos, sin = octant_lookup(self.cos, self.sin, index)
        out_re = saturate(round_shift(re * cos - im * sin, 14))
        out_im = saturate(round_shift(re * sin + im * cos, 14))
        return out_re, out_im

    def symbol(self, index, samples_re, samples_im, long):
        """prefix and body of one symbol, rotated; returns (re, im, prefix length)"""
        prefix = (LONG_PREFIX if long else PREFIX) - self.timing.step(index)
        order = np.concatenate([np.arange(4096 - prefix, 4096), np.arange(4096)])
        count = len(order)
        position = np.arange(count, dtype=np.int64)
        phase = (self.sent + position) * self.freq_word
        if self.half_sc:
            phase = phase + (position - prefix) * HALF_STEP
        phase %= 1 << 32
        self.sent += count
        out_re, out_im = self.rotate(samples_re[order], samples_im[order], phase)
        return out_re, out_im, prefix

    def missed(self):
        """the zeros sent at a strobe with no symbol ready; they carry no timing-advance step"""
        self.sent += MISSED_SAMPLES
        zeros = np.zeros(MISSED_SAMPLES, dtype=np.int64)
        return zeros, zeros.copy(), PREFIX
