from fractions import Fraction
from math import floor

import numpy as np

from .arith import round_shift, saturate
from .twiddle import octant_lookup

SHORT_LENGTHS = (6, 12, 18, 24)
SHORT_OFFSET = {6: 0, 12: 180, 18: 540, 24: 1080}
SHORT_CODES = 1800
SHORT_WORDS = 113
SHIFT_STEP = 1398101
LENGTH30_RATIO = 541201


def valid_length(length):
    return length in (6, 12, 18, 24, 30) or length >= 36


def largest_prime_below(value):
    for candidate in range(value - 1, 1, -1):
        if all(candidate % d for d in range(2, int(candidate ** 0.5) + 1)):
            return candidate
    raise ValueError(value)


def zc_parameters(group, length, base=0):
    """q, N_ZC and R as software computes them for group u, base sequence v and length M"""
    n_zc = largest_prime_below(length)
    q_bar = Fraction(n_zc * (group + 1), 31)
    q = floor(q_bar + Fraction(1, 2)) + base * (-1) ** floor(2 * q_bar)
    ratio = (2 * (1 << 24) + n_zc) // (2 * n_zc)
    return q, n_zc, ratio


def ref_seq_word(group, shift, root):
    return (group & 0x1F) | ((shift & 0xF) << 5) | ((root & 0xFFF) << 9)


def ref_zc_word(n_zc, ratio):
    return (n_zc & 0xFFF) | ((ratio & 0xFFFFF) << 12)


def decode_reference(seq_word, zc_word):
    return {
        "group": seq_word & 0x1F,
        "shift": (seq_word >> 5) & 0xF,
        "root": (seq_word >> 9) & 0xFFF,
        "n_zc": zc_word & 0xFFF,
        "ratio": (zc_word >> 12) & 0xFFFFF,
    }


def short_code(table_words, length, group, element):
    code = SHORT_OFFSET[length] + group * length + element
    return (table_words[code // 16] >> (2 * (code % 16))) & 3


def short_table_words(codes):
    words = [0] * SHORT_WORDS
    for number, code in enumerate(codes):
        words[number // 16] |= (int(code) & 3) << (2 * (number % 16))
    return words


def phases(config, length, table_words):
    """theta(n) in units of 2^-24 cycles"""
    n = np.arange(length, dtype=np.int64)
    theta = (config["shift"] * n * SHIFT_STEP) % (1 << 24)
    if length in SHORT_LENGTHS:
        codes = np.array([short_code(table_words, length, config["group"], e) for e in range(length)], dtype=np.int64)
        theta = theta + (2 * codes - 3) * (1 << 21)
    else:
        if length == 30:
            root, n_zc, ratio = config["group"] + 1, 31, LENGTH30_RATIO
            m = n + 1
        else:
            root, n_zc, ratio = config["root"], config["n_zc"], config["ratio"]
            m = n % n_zc
        quadratic = (root * ((m * (m + 1) // 2) % n_zc)) % n_zc
        theta = theta - quadratic * ratio
    return theta % (1 << 24)


def elements(theta, amplitude, cos_table, sin_table):
    phase = round_shift(theta, 12) % 4096
    cos, sin = octant_lookup(cos_table, sin_table, phase)
    return saturate(round_shift(amplitude * cos, 14)), saturate(round_shift(amplitude * sin, 14))


def reference_sequence(config, length, amplitude, cos_table, sin_table, table_words):
    return elements(phases(config, length, table_words), amplitude, cos_table, sin_table)
