import numpy as np

from .arith import Complex, C31, C32, C51, C52, C53, C54, C55
from .layout import CAPACITY, ifft_plan, plan_for


def butterfly(a, sigma):
    radix = len(a)
    if radix == 2:
        return [a[0] + a[1], a[0] - a[1]]
    if radix == 3:
        t1 = a[1] + a[2]
        t2 = a[1] - a[2]
        b0 = a[0] + t1
        m1 = t1.scale(C31)
        m2 = t2.scale(C32).rotate(sigma)
        s1 = b0 + m1
        return [b0, s1 + m2, s1 - m2]
    if radix == 4:
        t0 = a[0] + a[2]
        t1 = a[0] - a[2]
        t2 = a[1] + a[3]
        t3 = a[1] - a[3]
        jt3 = t3.rotate(sigma)
        return [t0 + t2, t1 + jt3, t0 - t2, t1 - jt3]
    if radix == 5:
        t1 = a[1] + a[4]
        t2 = a[2] + a[3]
        t3 = a[1] - a[4]
        t4 = a[3] - a[2]
        t5 = t1 + t2
        b0 = a[0] + t5
        m1 = t5.scale(C51)
        m2 = (t1 - t2).scale(C52)
        m3 = (t3 + t4).scale(C53).rotate(sigma)
        m4 = t4.scale(C54).rotate(sigma)
        m5 = t3.scale(C55).rotate(sigma)
        s1 = b0 + m1
        s2 = s1 + m2
        s3 = s1 - m2
        s4 = m3 - m4
        s5 = m3 - m5
        return [b0, s2 + s4, s3 + s5, s3 - s5, s2 - s4]
    raise ValueError(radix)


class Buffer:
    """one memory group: 4 banks x 256 words x 4 lanes, flat index (bank * 256 + address) * 4 + lane"""

    def __init__(self):
        self.re = np.zeros(CAPACITY, dtype=np.int64)
        self.im = np.zeros(CAPACITY, dtype=np.int64)

    def copy(self):
        other = Buffer()
        other.re = self.re.copy()
        other.im = self.im.copy()
        return other

    def read(self, index):
        return Complex(self.re[index], self.im[index])

    def write(self, index, value):
        self.re[index] = value.re
        self.im[index] = value.im

    def words(self):
        """128-bit word per bank and address, lane l in bits 32 l + 31 to 32 l"""
        re = self.re.reshape(4, 256, 4) & 0xFFFF
        im = self.im.reshape(4, 256, 4) & 0xFFFF
        lanes = (im << 16) | re
        return [[sum(int(lanes[b, a, l]) << (32 * l) for l in range(4)) for a in range(256)] for b in range(4)]


def run_stage(buffer, plan, digit, mode, sigma, store):
    radix = plan.radices[digit]
    base = plan.groups(digit)
    members = [base + d * plan.strides[digit] for d in range(radix)]
    index = [plan.memory_index[m] for m in members]
    factor, length, mu = plan.stage_twiddle(digit, base)
    step = factor.table // length
    values = [buffer.read(i) for i in index]
    twiddles = [store.lookup(factor.table, d * mu * step) for d in range(radix)]
    if mode == "dif":
        result = butterfly(values, sigma)
        for t in range(radix):
            cos, sin = twiddles[t]
            product = result[t].times(cos, sigma * sin)
            buffer.write(index[t], product.shift(15).saturated())
    else:
        weighted = []
        for d in range(radix):
            cos, sin = twiddles[d]
            weighted.append(values[d].times(cos, sigma * sin).shift(14))
        result = butterfly(weighted, sigma)
        for t in range(radix):
            buffer.write(index[t], result[t].shift(1).saturated())


def transform(buffer, plan, mode, sigma, store):
    for digit in plan.stage_order(mode):
        run_stage(buffer, plan, digit, mode, sigma, store)


def dft_in_place(buffer, size, mode, store):
    transform(buffer, plan_for(size), mode, -1, store)


def ifft_in_place(buffer, store):
    transform(buffer, ifft_plan(), "dif", 1, store)


def load_samples(buffer, plan, locations, re, im):
    index = plan.memory_index[locations]
    buffer.re[index] = re
    buffer.im[index] = im


def read_samples(buffer, plan, locations):
    index = plan.memory_index[locations]
    return buffer.re[index].copy(), buffer.im[index].copy()


def spread(re, im, mode, store, buffer=None):
    """fixed-point DFT of one data symbol through the spreading buffer; returns X[k]"""
    size = len(re)
    plan = plan_for(size)
    buffer = buffer if buffer is not None else Buffer()
    load_samples(buffer, plan, plan.input_locations(mode), re, im)
    dft_in_place(buffer, size, mode, store)
    return read_samples(buffer, plan, plan.output_locations(mode))


def inverse(bins_re, bins_im, store, buffer=None):
    """4096-point IFFT through an IFFT buffer; returns x[n] in sample order"""
    plan = ifft_plan()
    buffer = buffer if buffer is not None else Buffer()
    load_samples(buffer, plan, plan.input_locations("dif"), bins_re, bins_im)
    ifft_in_place(buffer, store)
    return read_samples(buffer, plan, plan.output_locations("dif"))

