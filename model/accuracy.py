import argparse
import sys

import numpy as np

from .arith import FULL_SCALE
from .layout import ALLOWED_RB, plan_for
from .transform import inverse, spread
from .twiddle import TwiddleStore, entry_words

LEVEL = 0.2
SEED = 20240
SYMBOLS = 8
BOUND_RMS = 1.0e-4
BOUND_PEAK = 1.5e-3


def qam64(rng, count, level=LEVEL):
    """64-QAM at the given complex RMS relative to full scale"""
    unit = level * FULL_SCALE / np.sqrt(42.0)
    points = np.array([-7, -5, -3, -1, 1, 3, 5, 7])
    re = np.floor(rng.choice(points, count) * unit + 0.5).astype(np.int64)
    im = np.floor(rng.choice(points, count) * unit + 0.5).astype(np.int64)
    return re, im


def error_figures(got_re, got_im, reference):
    error = (got_re + 1j * got_im) - reference
    rms = np.sqrt(np.mean(np.abs(error) ** 2)) / FULL_SCALE
    peak = np.max(np.abs(error)) / FULL_SCALE
    return rms, peak


def dft_accuracy(size, store, rng, symbols=SYMBOLS, level=LEVEL):
    stages = plan_for(size).digits
    worst_rms = 0.0
    worst_peak = 0.0
    for symbol in range(symbols):
        re, im = qam64(rng, size, level)
        mode = "dif" if symbol % 2 == 0 else "dit"
        got_re, got_im = spread(re, im, mode, store)
        reference = np.fft.fft(re + 1j * im) / 2.0 ** stages
        rms, peak = error_figures(got_re, got_im, reference)
        worst_rms = max(worst_rms, rms)
        worst_peak = max(worst_peak, peak)
    return worst_rms, worst_peak


def ifft_accuracy(store, rng, symbols=SYMBOLS, level=LEVEL):
    worst_rms = 0.0
    worst_peak = 0.0
    for _ in range(symbols):
        re, im = qam64(rng, 4096, level)
        got_re, got_im = inverse(re, im, store)
        reference = np.fft.ifft(re + 1j * im) * 64.0
        rms, peak = error_figures(got_re, got_im, reference)
        worst_rms = max(worst_rms, rms)
        worst_peak = max(worst_peak, peak)
    return worst_rms, worst_peak


def survey(store=None, symbols=SYMBOLS, seed=SEED, level=LEVEL):
    store = store or TwiddleStore(entry_words())
    rng = np.random.default_rng(seed)
    rows = []
    for n_rb in ALLOWED_RB:
        rms, peak = dft_accuracy(12 * n_rb, store, rng, symbols, level)
        rows.append((12 * n_rb, rms, peak))
    rms, peak = ifft_accuracy(store, rng, symbols, level)
    rows.append((4096, rms, peak))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.accuracy")
    parser.add_argument("--level", type=float, default=LEVEL, help="QAM RMS relative to full scale")
    parser.add_argument("--symbols", type=int, default=SYMBOLS)
    args = parser.parse_args(argv)
    print("64-QAM at RMS %.3f of full scale, %d symbols per size, seed %d" % (args.level, args.symbols, SEED))
    rows = survey(symbols=args.symbols, level=args.level)
    failed = 0
    for size, rms, peak in rows:
        verdict = "ok" if rms <= BOUND_RMS and peak <= BOUND_PEAK else "FAIL"
        failed += verdict != "ok"
        name = "ifft 4096" if size == 4096 else "dft %d" % size
        print("%-10s error rms %.2e peak %.2e full scale (%.2f / %.2f lsb) %s"
              % (name, rms, peak, rms * FULL_SCALE, peak * FULL_SCALE, verdict))
    worst_rms = max(r[1] for r in rows)
    worst_peak = max(r[2] for r in rows)
    print("worst error rms %.2e peak %.2e, bound rms %.1e peak %.1e" % (worst_rms, worst_peak, BOUND_RMS, BOUND_PEAK))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
