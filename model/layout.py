from functools import lru_cache

import numpy as np

BANKS = 4
WORDS = 256
LANES = 4
CAPACITY = BANKS * WORDS * LANES
IFFT_SIZE = 4096
MAX_RB = 273


def is_allowed_rb(n_rb):
    if n_rb < 1 or n_rb > 270:
        return False
    for prime in (2, 3, 5):
        while n_rb % prime == 0:
            n_rb //= prime
    return n_rb == 1


ALLOWED_RB = tuple(n for n in range(1, 271) if is_allowed_rb(n))


def factor_split(size):
    powers = []
    for prime in (2, 3, 5):
        power = 1
        while size % prime == 0:
            size //= prime
            power *= prime
        powers.append(power)
    if size != 1:
        raise ValueError("size has a prime factor above 5")
    return powers


def factor_radices(prime, power):
    if power == 1:
        return []
    if prime == 2:
        exponent = power.bit_length() - 1
        return [4] * (exponent // 2) + [2] * (exponent % 2)
    count = 0
    while power > 1:
        power //= prime
        count += 1
    return [prime] * count


class Plan:
    """digit plan of one transform size and its memory map"""

    def __init__(self, size, factors=None, single_segment=False):
        self.size = size
        if factors is None:
            factors = list(zip((2, 3, 5), factor_split(size)))
        self.factors = []
        self.radices = []
        for prime, power in factors:
            radices = factor_radices(prime, power)
            if not radices:
                continue
            first = len(self.radices)
            self.radices += radices
            self.factors.append(Factor(prime, power, size, first, radices))
        if self.radices[0] != 4:
            raise ValueError("the lane digit must be radix 4")
        self.digits = len(self.radices)
        self.strides = [int(np.prod(self.radices[g + 1:], dtype=np.int64)) for g in range(self.digits)]
        self.factor_of = []
        for index, factor in enumerate(self.factors):
            self.factor_of += [index] * len(factor.radices)
        self.single_segment = single_segment
        self._memory_map()

    def digit_matrix(self, locations):
        locations = np.asarray(locations, dtype=np.int64)
        return np.stack([(locations // self.strides[g]) % self.radices[g] for g in range(self.digits)], axis=1)

    def _memory_map(self):
        locations = np.arange(self.size, dtype=np.int64)
        digits = self.digit_matrix(locations)
        word_radices = self.radices[1:]
        word_digits = digits[:, 1:]
        self.lane = digits[:, 0]
        self.bank = word_digits.sum(axis=1) % BANKS
        self.address = address_of(word_digits, word_radices, self.single_segment)
        self.memory_index = (self.bank * WORDS + self.address) * LANES + self.lane

    def sample_locations(self, kind):
        """location of sample index 0..size-1 through the Ruritanian or CRT map"""
        index = np.arange(self.size, dtype=np.int64)
        location = np.zeros(self.size, dtype=np.int64)
        for factor in self.factors:
            if kind == "ruritanian":
                value = (index * factor.inverse) % factor.power
                location += factor.natural_location(value, self.strides)
            elif kind == "crt":
                value = index % factor.power
                location += factor.reversed_location(value, self.strides)
            else:
                raise ValueError(kind)
        return location

    def input_locations(self, mode):
        return self.sample_locations("ruritanian" if mode == "dif" else "crt")

    def output_locations(self, mode):
        return self.sample_locations("crt" if mode == "dif" else "ruritanian")

    def stage_order(self, mode):
        order = []
        for factor in self.factors:
            order += list(range(factor.first, factor.first + len(factor.radices)))
        return order if mode == "dif" else order[::-1]

    def stage_twiddle(self, digit, locations):
        """length L_j and exponent base mu_j of a stage for the given locations"""
        factor = self.factors[self.factor_of[digit]]
        last = factor.first + len(factor.radices) - 1
        length = int(np.prod(self.radices[digit:last + 1]))
        below = int(np.prod(self.radices[digit + 1:last + 1]))
        mu = (np.asarray(locations, dtype=np.int64) // self.strides[last]) % below
        return factor, length, mu

    def groups(self, digit):
        """base locations (digit value 0) of every group of a stage, in location order"""
        locations = np.arange(self.size, dtype=np.int64)
        digit_value = (locations // self.strides[digit]) % self.radices[digit]
        return locations[digit_value == 0]


class Factor:
    def __init__(self, prime, power, size, first, radices):
        self.prime = prime
        self.power = power
        self.first = first
        self.radices = radices
        cofactor = size // power
        self.inverse = pow(cofactor, -1, power) if power > 1 else 0
        self.table = {2: 4096, 3: 729, 5: 125}[prime]

    def natural_location(self, value, strides):
        location = np.zeros_like(value)
        rest = value.copy()
        for position in range(len(self.radices) - 1, -1, -1):
            radix = self.radices[position]
            location += (rest % radix) * strides[self.first + position]
            rest //= radix
        return location

    def reversed_location(self, value, strides):
        location = np.zeros_like(value)
        rest = value.copy()
        for position in range(len(self.radices)):
            radix = self.radices[position]
            location += (rest % radix) * strides[self.first + position]
            rest //= radix
        return location


def left_out_digit(word_radices):
    for radix in (4, 3):
        if radix in word_radices:
            return word_radices.index(radix)
    raise ValueError("no radix-4 or radix-3 word digit")


def mixed_radix(digits, radices):
    value = np.zeros(digits.shape[0], dtype=np.int64)
    for column, radix in enumerate(radices):
        value = value * radix + digits[:, column]
    return value


def is_two_segment(word_radices):
    return word_radices == [2, 3, 3, 3, 3, 5]


def address_of(word_digits, word_radices, single_segment=False):
    if is_two_segment(word_radices) and not single_segment:
        low = mixed_radix(word_digits[:, :5], word_radices[:5])
        high = 162 + mixed_radix(word_digits[:, [0, 2, 3, 4]], [2, 3, 3, 3])
        return np.where(word_digits[:, 5] < 4, low, high)
    skip = left_out_digit(word_radices)
    keep = [c for c in range(len(word_radices)) if c != skip]
    return mixed_radix(word_digits[:, keep], [word_radices[c] for c in keep])


@lru_cache(maxsize=None)
def plan_for(size):
    return Plan(size)


@lru_cache(maxsize=None)
def ifft_plan():
    return Plan(IFFT_SIZE, factors=[(2, IFFT_SIZE)])
