import numpy as np

from .layout import IFFT_SIZE, MAX_RB, is_allowed_rb
from .sequences import valid_length

CENTRE = 1638
BLANK, DATA, REFERENCE, INVALID = "blank", "data", "reference", "invalid"


def bin_of(subcarrier):
    return (np.asarray(subcarrier, dtype=np.int64) - CENTRE) % IFFT_SIZE


class Descriptor:
    def __init__(self, word):
        self.word = word & 0xFFFFFFFF
        self.kind_code = word & 3
        self.long = (word >> 2) & 1
        self.start_rb = (word >> 3) & 0x1FF
        self.n_rb = (word >> 12) & 0x1FF
        self.ref = (word >> 21) & 1
        self.comb = (word >> 22) & 3
        self.offset = (word >> 24) & 3
        self.kind = self._classify()

    @staticmethod
    def encode(kind, start_rb=0, n_rb=0, long=0, ref=0, comb=0, offset=0):
        code = {BLANK: 0, DATA: 1, REFERENCE: 2}[kind]
        return code | (long << 2) | (start_rb << 3) | (n_rb << 12) | (ref << 21) | (comb << 22) | (offset << 24)

    @property
    def spacing(self):
        return 1 << self.comb

    @property
    def length(self):
        if self.kind == DATA:
            return 12 * self.n_rb
        return 12 * self.n_rb // self.spacing

    def _classify(self):
        if self.kind_code in (0, 3):
            return BLANK
        if self.n_rb < 1 or self.start_rb + self.n_rb > MAX_RB:
            return INVALID
        if self.kind_code == 1:
            return DATA if is_allowed_rb(self.n_rb) else INVALID
        if self.comb == 3 or self.offset >= self.spacing:
            return INVALID
        return REFERENCE if valid_length(12 * self.n_rb // self.spacing) else INVALID

    def subcarriers(self):
        first = 12 * self.start_rb
        if self.kind == DATA:
            return first + np.arange(self.length)
        if self.kind == REFERENCE:
            return first + self.offset + self.spacing * np.arange(self.length)
        return np.zeros(0, dtype=np.int64)


def place(descriptor, values_re, values_im):
    """IFFT input bins of one symbol"""
    bins_re = np.zeros(IFFT_SIZE, dtype=np.int64)
    bins_im = np.zeros(IFFT_SIZE, dtype=np.int64)
    if descriptor.kind in (DATA, REFERENCE):
        bins = bin_of(descriptor.subcarriers())
        bins_re[bins] = values_re
        bins_im[bins] = values_im
    return bins_re, bins_im


def word_sources(descriptor):
    """per IFFT word (natural location, bins w + 1024 l) the source indices, in lane order"""
    source = np.full(IFFT_SIZE, -1, dtype=np.int64)
    if descriptor.kind in (DATA, REFERENCE):
        source[bin_of(descriptor.subcarriers())] = np.arange(descriptor.length)
    return source.reshape(4, 1024).T
