import numpy as np

from .arith import round_half_up, pack_sample, to_signed16

OCTANT_CONSTANT = 11585
TABLES = {4096: (0, 512), 729: (512, 365), 125: (877, 63)}
STORE_ENTRIES = 940
STORE_SLOTS = 1024


def reference_entries():
    """the 940 (cos, sin) pairs software loads, scaled by 2^14"""
    cos = np.zeros(STORE_ENTRIES, dtype=np.int64)
    sin = np.zeros(STORE_ENTRIES, dtype=np.int64)
    for size, (base, count) in TABLES.items():
        angle = 2 * np.pi * np.arange(count) / size
        cos[base:base + count] = round_half_up(16384 * np.cos(angle))
        sin[base:base + count] = round_half_up(16384 * np.sin(angle))
    return cos, sin


def entry_words():
    cos, sin = reference_entries()
    return [pack_sample(c, s) for c, s in zip(cos, sin)]


def store_image(words):
    """two macros of 256 words x 64 bits, from 1024 entry words"""
    image = np.zeros((2, 256), dtype=object)
    for index, word in enumerate(words):
        macro = index // 512
        row = (index // 2) % 256
        image[macro, row] = int(image[macro, row]) | (int(word) << (32 * (index % 2)))
    return image


class TwiddleStore:
    def __init__(self, words=None):
        self.words = [0] * STORE_SLOTS
        if words is not None:
            for index, word in enumerate(words):
                self.words[index] = word
        self.refresh()

    def write(self, index, word):
        self.words[index] = word & 0xFFFFFFFF
        self.refresh()

    def refresh(self):
        words = np.array(self.words, dtype=np.int64)
        self.cos = to_signed16(words)
        self.sin = to_signed16(words >> 16)

    def lookup(self, table, exponent):
        """(cos, sin) of angle 2 pi E / table for entry E of a reduced table"""
        exponent = np.asarray(exponent, dtype=np.int64) % table
        if table == 4096:
            return octant_lookup(self.cos, self.sin, exponent)
        base, count = TABLES[table]
        upper = exponent > table // 2
        index = np.where(upper, table - exponent, exponent)
        cos = self.cos[base + index]
        sin = np.where(upper, -self.sin[base + index], self.sin[base + index])
        return cos, sin


def octant_lookup(cos_table, sin_table, exponent):
    exponent = np.asarray(exponent, dtype=np.int64) % 4096
    octant = exponent >> 9
    offset = exponent & 511
    index = np.where(octant & 1, 512 - offset, offset)
    constant = index == 512
    safe = np.where(constant, 0, index)
    c0 = np.where(constant, OCTANT_CONSTANT, cos_table[safe])
    s0 = np.where(constant, OCTANT_CONSTANT, sin_table[safe])
    cos = np.select([octant == o for o in range(8)], [c0, s0, -s0, -c0, -c0, -s0, s0, c0])
    sin = np.select([octant == o for o in range(8)], [s0, c0, c0, s0, -s0, -c0, -c0, -s0])
    return cos, sin


def rom_octant():
    """the output stage's own copy of the W4096 octant"""
    cos, sin = reference_entries()
    return cos[:512], sin[:512]
