import argparse
import os
import sys

import numpy as np

from .accuracy import qam64
from .mapping import BLANK, DATA, REFERENCE, Descriptor
from .schedule import SYMBOL_CYCLES, Job, Schedule, earliest_first_strobe
from .sequences import SHORT_CODES, ref_seq_word, ref_zc_word, short_table_words, zc_parameters
from .twiddle import entry_words
from .ultx_model import (CTRL, FREQ_WORD, REF_AMPL, SHORT_BASE, TA_RATE, TA_TARGET, TWIDDLE_BASE, Block,
                         desc_address, ref_seq_address, ref_zc_address)

COMMAND = "python3 -m model.vectors tests/cases"
LEVEL = 0.2
FLAGS = ["LEN_ERR", "ALLOC_ERR", "MISS_ERR", "STROBE_ERR", "DFE_ERR", "TA_ERR", "TW_ERR"]


def data(start_rb, n_rb, long=0):
    return Descriptor.encode(DATA, start_rb, n_rb, long=long)


def reference(start_rb, n_rb, config, comb=0, offset=0, long=0):
    return Descriptor.encode(REFERENCE, start_rb, n_rb, long=long, ref=config, comb=comb, offset=offset)


BLANK_WORD = Descriptor.encode(BLANK)


class Case:
    def __init__(self, name, seed, text, descriptors, count, configs=None, short_table=False, amplitude=0x1000,
                 half_sc=0, freq_word=0, ta_target=0, ta_rate=1, lengths=None, levels=None):
        self.name = name
        self.seed = seed
        self.text = text
        self.descriptors = descriptors
        self.count = count
        self.configs = configs or {}
        self.short_table = short_table
        self.amplitude = amplitude
        self.half_sc = half_sc
        self.freq_word = freq_word
        self.ta_target = ta_target
        self.ta_rate = ta_rate
        self.lengths = lengths or {}
        self.levels = levels or {}


def zc_config(group, shift, length):
    root, n_zc, ratio = zc_parameters(group, length)
    return ref_seq_word(group, shift, root), ref_zc_word(n_zc, ratio)


def cases():
    workload = [data(1, 270, long=1)] + [data(1, 270)] * 13
    workload[3] = reference(1, 270, 0)
    slots = [
        data(10, 50, long=1), data(200, 50), reference(10, 50, 0), data(0, 48), data(225, 48), BLANK_WORD,
        data(100, 48), data(40, 7), data(173, 100), reference(0, 48, 1, comb=2, offset=2), data(0, 100),
        data(272, 1), data(3, 270), data(0, 270),
    ]
    dmrs = [data(100, 4)] + [reference(60, n_rb, (n_rb + 1) % 2, comb=1, offset=n_rb % 2) for n_rb in range(1, 6)]
    dmrs += [reference(200, 3, 0), reference(20, 4, 1, comb=1, offset=1), reference(20, 4, 1, comb=2, offset=3)]
    return [
        Case("workload", 101, [
            "One slot of 14 symbols at 270 resource blocks (3240 subcarriers, START_RB 1).",
            "Symbol 0 has the long prefix, symbol 3 is a DMRS symbol (Zadoff-Chu, M = 3240).",
            "Full-rate QAM input, strobes at the nominal period.",
        ], workload, 14, configs={0: zc_config(11, 2, 3240)}),
        Case("small", 102, [
            "Data symbols of 12 and 36 subcarriers at both ends and across the centre of the grid.",
            "Symbols 0 and 1 are 12 points (DIF, DIT), symbols 2 and 3 are 36 points (DIF, DIT).",
        ], [data(0, 1), data(272, 1), data(135, 3), data(135, 3)], 4),
        Case("sizes", 103, [
            "Data symbols of 2916 and 3072 subcarriers, each computed as DIF and then DIT.",
            "Symbol 3 is driven at 0.5 of full scale RMS so that stages saturate.",
        ], [data(15, 243), data(15, 243), data(8, 256), data(17, 256)], 4, levels={3: 0.5}),
        Case("dmrs_short", 104, [
            "One data symbol, then DMRS every second subcarrier at 1 to 5 resource blocks (M = 6, 12, 18, 24, 30),",
            "DMRS on every subcarrier at 3 resource blocks (Zadoff-Chu, M = 36) and SRS at 4 resource blocks",
            "every second (M = 24) and every fourth (M = 12) subcarrier. The short-sequence table is random.",
        ], dmrs, 9, configs={0: zc_config(5, 3, 36), 1: zc_config(22, 7, 36)}, short_table=True),
        Case("slots", 105, [
            "Fifteen symbols: slot 0 of descriptor bank 0 and symbol 0 of the next slot from the same bank.",
            "Allocations change from symbol to symbol (N changes restart DIF), with a DMRS, an SRS every",
            "fourth subcarrier, a blank symbol and an invalid data allocation (N_RB 7, sent as zeros, ALLOC_ERR).",
        ], slots, 15, configs={0: zc_config(3, 0, 600), 1: zc_config(17, 5, 144)}),
        Case("ta", 106, [
            "Timing advance target -3 at one step every 2 symbols: symbols 0, 2 and 4 have a 289-sample prefix.",
        ], [data(50, 25)] * 6, 6, ta_target=-3, ta_rate=2),
        Case("rotator", 107, [
            "HALF_SC set and FREQ_WORD 0x00A1B2C3, with timing advance target +2 at one step per symbol",
            "(symbols 0 and 1 have a 287-sample prefix). Symbol 1 is a DMRS symbol (M = 1200) at REF_AMPL",
            "0xB000, so that its elements, the IFFT stages and the rotator saturate.",
        ], [data(86, 100), reference(86, 100, 0), data(86, 100)], 3, configs={0: zc_config(9, 4, 1200)},
            amplitude=0xB000, half_sc=1, freq_word=0x00A1B2C3, ta_target=2, ta_rate=1),
        Case("qam_length", 108, [
            "Three data symbols of 144 subcarriers: symbol 0 ends early (qam_last on beat 100, the rest is zero),",
            "symbol 1 has no qam_last on beat 144 and five further beats up to the next qam_last are discarded,",
            "symbol 2 is normal. LEN_ERR is set.",
        ], [data(20, 12)] * 3, 3, lengths={0: 100, 1: 149}),
    ]


def qam_beats(case, block):
    rng = np.random.default_rng(case.seed)
    beats = []
    jobs = []
    for index in range(case.count):
        descriptor = block.descriptor(index)
        extra = 0
        if descriptor.kind == DATA:
            size = descriptor.length
            count = case.lengths.get(index, size)
            re, im = qam64(rng, count, case.levels.get(index, LEVEL))
            for position in range(count):
                beats.append((int(position == count - 1), int(re[position]), int(im[position])))
            extra = max(0, count - size)
        jobs.append(Job(descriptor, extra_beats=extra))
    return beats, jobs


def csr_writes(case):
    writes = [(TWIDDLE_BASE + index, word) for index, word in enumerate(entry_words())]
    if case.short_table:
        rng = np.random.default_rng(case.seed + 1000)
        codes = rng.integers(0, 4, SHORT_CODES)
        writes += [(SHORT_BASE + index, word) for index, word in enumerate(short_table_words(codes))]
    for config, (seq, zc) in sorted(case.configs.items()):
        writes += [(ref_seq_address(0, config), seq), (ref_zc_address(0, config), zc)]
    for symbol, word in enumerate(case.descriptors):
        writes.append((desc_address(0, symbol), word))
    writes += [(REF_AMPL, case.amplitude), (FREQ_WORD, case.freq_word)]
    writes += [(TA_TARGET, case.ta_target & 0x7F), (TA_RATE, case.ta_rate)]
    writes.append((CTRL, 1 | (case.half_sc << 1)))
    return writes


def build(case):
    block = Block()
    writes = csr_writes(case)
    for address, value in writes:
        block.write(address, value)
    beats, jobs = qam_beats(case, block)
    result = block.run(case.count, beats)
    if result.leftover:
        raise ValueError("%s: %d QAM beats left over" % (case.name, result.leftover))
    for job, count in zip(jobs, result.counts()):
        job.samples = count
    lead = earliest_first_strobe(jobs)
    steady = steady_first_strobe(jobs, lead)
    timing = {
        "lead": lead,
        "steady": steady,
        "busy_lead": largest_busy(Schedule(jobs, lead)),
        "busy_steady": largest_busy(Schedule(jobs, steady)),
    }
    return writes, beats, result, timing


def largest_busy(schedule):
    return max(schedule.busy(k) for k in range(len(schedule.jobs) - 1))


def steady_first_strobe(jobs, lead):
    """earliest first strobe at which period 0 is no busier than the later ones"""
    def settled(first):
        schedule = Schedule(jobs, first)
        return schedule.busy(0) <= max(schedule.busy(k) for k in range(1, len(jobs) - 1))
    low = lead
    high = lead + 2 * SYMBOL_CYCLES
    while low < high:
        middle = (low + high) // 2
        if settled(middle):
            high = middle
        else:
            low = middle + 1
    return low


def describe(case, result, timing):
    flags = [name for bit, name in enumerate(FLAGS) if result.status >> bit & 1]
    lines = ["Generated by %s from model/vectors.py; do not edit." % COMMAND, ""]
    lines += case.text
    lines += [
        "",
        "Symbols sent: %d, DFE samples: %d." % (len(result.symbols), sum(result.counts())),
        "Earliest first strobe at full input rate: %d cycles after RUN is set in the core domain," % timing["lead"],
        "where the largest busy count of one symbol period is %d (model schedule)." % timing["busy_lead"],
        "From a first strobe at %d cycles period 0 is no busier than the others, largest %d." % (
            timing["steady"], timing["busy_steady"]),
        "STATUS error flags after the case: %s." % (", ".join(flags) if flags else "none"),
        "TA_APPLIED after the case: %d." % result.applied,
    ]
    return lines


def write_case(folder, case):
    writes, beats, result, timing = build(case)
    os.makedirs(folder, exist_ok=True)
    dfe = result.dfe()
    counts = result.counts()
    files = {
        "csr.hex": ["%04x%08x" % (address, value & 0xFFFFFFFF) for address, value in writes],
        "qam.hex": ["%01x%04x%04x" % (last, q & 0xFFFF, i & 0xFFFF) for last, i, q in beats],
        "dfe.hex": ["%01x%04x%04x" % (first, q & 0xFFFF, i & 0xFFFF) for first, i, q in dfe],
        "sym.hex": ["%08x" % count for count in counts],
    }
    files["count.hex"] = ["%08x" % len(files[name]) for name in ("csr.hex", "qam.hex", "dfe.hex", "sym.hex")]
    files["case.txt"] = describe(case, result, timing)
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return result


def write_images(folder, case):
    block = Block()
    for address, value in csr_writes(case):
        block.write(address, value)
    beats, _ = qam_beats(case, block)
    result = block.run(case.count, beats, keep_images=True)
    os.makedirs(folder, exist_ok=True)
    for symbol in result.symbols:
        for name, image in (("spread", symbol.spread_image), ("ifft", symbol.ifft_image)):
            if image is None:
                continue
            path = os.path.join(folder, "%s_%s_%02d.hex" % (case.name, name, symbol.index))
            with open(path, "w") as handle:
                for bank in image.words():
                    handle.write("".join("%032x\n" % word for word in bank))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors")
    parser.add_argument("folder")
    parser.add_argument("--case", action="append")
    parser.add_argument("--images", action="store_true", help="write buffer images after each DFT and IFFT")
    args = parser.parse_args(argv)
    for case in cases():
        if args.case and case.name not in args.case:
            continue
        folder = os.path.join(args.folder, case.name)
        if args.images:
            write_images(folder, case)
            continue
        result = write_case(folder, case)
        print("%-11s %2d symbols %7d samples status 0x%02x"
              % (case.name, len(result.symbols), sum(result.counts()), result.status))
    return 0


if __name__ == "__main__":
    sys.exit(main())
