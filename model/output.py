import numpy as np

from .arith import round_shift, saturate
from .twiddle import octant_lookup, rom_octant

PREFIX = 288
LONG_PREFIX = 352
TA_LOW = -64
TA_HIGH = 63
HALF_STEP = 1 << 19


def signed7(value):
    value &= 0x7F
    return value - 0x80 if value & 0x40 else value


class TimingAdvance:
    def __init__(self, target, rate):
        self.target = target
        self.rate = rate if rate > 0 else 1
        self.applied = 0
        self.anchor = 0
        self.refused = 0

    def step(self, symbol):
        """step taken at the start of the given symbol (+1 shortens the prefix)"""
        if self.target == self.applied or (symbol - self.anchor) % self.rate:
            return 0
        self.anchor = symbol
        step = 1 if self.target > self.applied else -1
        if not TA_LOW <= self.applied + step <= TA_HIGH:
            self.refused += 1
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
