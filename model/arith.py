import numpy as np

FULL_SCALE = 32768
LOW = -32768
HIGH = 32767

C31 = -24576
C32 = 14189
C51 = -20480
C52 = 9159
C53 = 15582
C54 = 25212
C55 = 5952


def saturate(value):
    return np.clip(value, LOW, HIGH)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed16(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFFF
    return np.where(value >= 0x8000, value - 0x10000, value)


def pack_sample(i, q):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def round_half_up(value):
    return np.floor(np.asarray(value, dtype=np.float64) + 0.5).astype(np.int64)


class Complex:
    """pair of int64 arrays, exact arithmetic"""

    __slots__ = ("re", "im")

    def __init__(self, re, im):
        self.re = np.asarray(re, dtype=np.int64)
        self.im = np.asarray(im, dtype=np.int64)

    def __add__(self, other):
        return Complex(self.re + other.re, self.im + other.im)

    def __sub__(self, other):
        return Complex(self.re - other.re, self.im - other.im)

    def rotate(self, sigma):
        # sigma j x, exact
        return Complex(-sigma * self.im, sigma * self.re)

    def scale(self, constant):
        return Complex(round_shift(self.re * constant, 14), round_shift(self.im * constant, 14))

    def times(self, w_re, w_im):
        return Complex(self.re * w_re - self.im * w_im, self.re * w_im + self.im * w_re)

    def shift(self, amount):
        return Complex(round_shift(self.re, amount), round_shift(self.im, amount))

    def saturated(self):
        return Complex(saturate(self.re), saturate(self.im))
