#!/usr/bin/env python3
"""Writes the engine unit-test cases from the reference model: single butterflies and whole transforms."""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.arith import Complex  # noqa: E402
from model.engine import ifft_cycles, transform_cycles  # noqa: E402
from model.layout import plan_for  # noqa: E402
from model.transform import Buffer, butterfly, dft_in_place, ifft_in_place  # noqa: E402
from model.twiddle import TwiddleStore, entry_words  # noqa: E402

SIZES = (1, 3, 5, 243, 256, 270)
TABLE_OF_RADIX = {2: 4096, 4: 4096, 3: 729, 5: 125}
STORE_BASE = {729: 512, 125: 877}


def fold(table, exponent):
    """store entry, kind (0 table, 1 one, 2 octant constant), swap, cos and sin negation"""
    if exponent == 0:
        return 0, 1, 0, 0, 0
    if table == 4096:
        octant = exponent >> 9
        offset = exponent & 511
        index = 512 - offset if octant & 1 else offset
        swap = (octant ^ (octant >> 1)) & 1
        cos_neg = ((octant >> 1) ^ (octant >> 2)) & 1
        sin_neg = (octant >> 2) & 1
        return (0, 2, swap, cos_neg, sin_neg) if index == 512 else (index, 0, swap, cos_neg, sin_neg)
    if exponent > table // 2:
        return STORE_BASE[table] + table - exponent, 0, 0, 0, 1
    return STORE_BASE[table] + exponent, 0, 0, 0, 0


def butterfly_cases(rng, store, words, count):
    lines = []
    for _ in range(count):
        radix = int(rng.choice([2, 3, 4, 5]))
        lane_stage = int(radix == 4 and rng.random() < 0.3)
        dit = int(rng.integers(0, 2))
        inverse = int(rng.integers(0, 2))
        sigma = 1 if inverse else -1
        rotation = int(rng.integers(0, 4))
        table = TABLE_OF_RADIX[radix]
        mu = 0 if rng.random() < 0.2 else int(rng.integers(0, table))
        exponents = [(d * mu) % table for d in range(radix)]
        pairs = [store.lookup(table, e) for e in exponents]
        level = int(rng.choice([32768, 300]))
        extreme = rng.random() < 0.3
        lanes = 1 if lane_stage else 4
        values = []
        results = []
        for _ in range(lanes):
            if extreme:
                lane = rng.choice([-32768, 32767, -32767], size=(radix, 2))
            else:
                lane = rng.integers(-level, level, size=(radix, 2))
            a = [Complex(np.array([v[0]]), np.array([v[1]])) for v in lane]
            if dit:
                weighted = [a[d].times(int(pairs[d][0]), sigma * int(pairs[d][1])).shift(14) for d in range(radix)]
                out = [b.shift(1).saturated() for b in butterfly(weighted, sigma)]
            else:
                b = butterfly(a, sigma)
                out = [b[t].times(int(pairs[t][0]), sigma * int(pairs[t][1])).shift(15).saturated() for t in range(radix)]
            values += [int(x) for x in lane.ravel()]
            results += [int(x) for v in out for x in (v.re[0], v.im[0])]
        twiddles = []
        for t in range(1, radix):
            index, kind, swap, cos_neg, sin_neg = fold(table, exponents[t])
            twiddles += [words[index] if kind == 0 else 0, kind, swap, cos_neg, sin_neg]
        head = [radix, lane_stage, dit, inverse, rotation]
        lines.append(" ".join(str(x) for x in head + twiddles + values + results))
    return lines


def image(buffer):
    re = buffer.re.reshape(4, 256, 4) & 0xFFFF
    im = buffer.im.reshape(4, 256, 4) & 0xFFFF
    return ((im << 16) | re).reshape(-1)


def transform_cases(rng, store):
    cases = [("dft", n_rb, dit, 0) for n_rb in SIZES for dit in (0, 1)] + [("ifft", 0, 0, 0), ("ifft", 0, 0, 1)]
    lines = []
    for kind, n_rb, dit, ifft_set in cases:
        buffer = Buffer()
        level = int(rng.choice([32767, 2000]))
        buffer.re[:] = rng.integers(-level - 1, level + 1, buffer.re.size)
        buffer.im[:] = rng.integers(-level - 1, level + 1, buffer.im.size)
        before = image(buffer)
        if kind == "dft":
            mode = "dit" if dit else "dif"
            dft_in_place(buffer, 12 * n_rb, mode, store)
            cycles = transform_cycles(plan_for(12 * n_rb), mode)
        else:
            ifft_in_place(buffer, store)
            cycles = ifft_cycles()
        lines.append("%d %d %d %d %d" % (kind == "ifft", n_rb, dit, ifft_set, cycles))
        lines.append(" ".join("%x" % w for w in before))
        lines.append(" ".join("%x" % w for w in image(buffer)))
    return len(cases), lines


def main(out_dir, seed):
    out = Path(out_dir)
    rng = np.random.default_rng(seed)
    words = entry_words() + [0] * (1024 - 940)
    store = TwiddleStore(words)
    (out / "twiddles.txt").write_text(" ".join("%x" % w for w in words) + "\n")
    lines = butterfly_cases(rng, store, words, 3000)
    (out / "butterflies.txt").write_text("%d\n%s\n" % (len(lines), "\n".join(lines)))
    count, lines = transform_cases(rng, store)
    (out / "transforms.txt").write_text("%d\n%s\n" % (count, "\n".join(lines)))


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
