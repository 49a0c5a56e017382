import argparse
import os
import sys

import numpy as np

from .accuracy import qam64
from .mapping import BLANK, DATA, REFERENCE, Descriptor
from .schedule import (LEAD_MARGIN_CYCLES, LEAD_MARGIN_FRACTION, SYMBOL_CYCLES, Job, Schedule,
                       earliest_first_strobe, with_margin)
from .sequences import SHORT_CODES, ref_seq_word, ref_zc_word, short_table_words, zc_parameters
from .twiddle import STORE_ENTRIES, STORE_SLOTS, TwiddleStore, entry_words
from .ultx_model import (BANK_BIT, CTRL, DESC_BASE, FREQ_WORD, REF_AMPL, SHORT_BASE, SLOT, TA_RATE, TA_TARGET,
                         TWIDDLE_BASE, Block, desc_address, ref_seq_address, ref_zc_address)

COMMAND = "python3 -m model.vectors tests/cases"
LEVEL = 0.2
FLAGS = ["LEN_ERR", "ALLOC_ERR", "MISS_ERR", "STROBE_ERR", "DFE_ERR", "TA_ERR", "TW_ERR"]


def data(start_rb, n_rb, long=0):
    return Descriptor.encode(DATA, start_rb, n_rb, long=long)


def reference(start_rb, n_rb, config, comb=0, offset=0, long=0):
    return Descriptor.encode(REFERENCE, start_rb, n_rb, long=long, ref=config, comb=comb, offset=offset)


BLANK_WORD = Descriptor.encode(BLANK)


class ReadLog(np.ndarray):
    """a twiddle table that marks every entry read from it; slices from 0 share the marks"""

    def __array_finalize__(self, source):
        self.reads = None

    def __getitem__(self, key):
        if isinstance(key, slice):
            view = super().__getitem__(key)
            if key.start in (None, 0) and key.step in (None, 1):
                view.reads = self.reads
            return view
        if self.reads is not None:
            self.reads[np.asarray(key)] = True
        return np.asarray(super().__getitem__(key))


class LoggedStore(TwiddleStore):
    def __init__(self, words=None):
        self.reads = np.zeros(STORE_SLOTS, dtype=bool)
        super().__init__(words)

    def refresh(self):
        super().refresh()
        self.cos = self.cos.view(ReadLog)
        self.sin = self.sin.view(ReadLog)
        self.cos.reads = self.reads
        self.sin.reads = self.reads


class Case:
    def __init__(self, name, seed, text, descriptors, count, configs=None, short_table=False, amplitude=0x1000,
                 half_sc=0, freq_word=0, ta_target=0, ta_rate=1, lengths=None, levels=None, late=None,
                 steady=False, full_store=False):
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
        self.late = late or []
        self.steady = steady
        self.full_store = full_store


def zc_config(group, shift, length):
    root, n_zc, ratio = zc_parameters(group, length)
    return ref_seq_word(group, shift, root), ref_zc_word(n_zc, ratio)


def bank_writes(bank, descriptors, configs):
    writes = []
    for config, (seq, zc) in sorted(configs.items()):
        writes += [(ref_seq_address(bank, config), seq), (ref_zc_address(bank, config), zc)]
    for symbol, word in sorted(descriptors.items()):
        writes.append((desc_address(bank, symbol), word))
    return writes


def cases():
    workload = [data(1, 270, long=1)] + [data(1, 270)] * 13
    workload[3] = reference(1, 270, 0)
    slots = [
        data(10, 50, long=1), data(200, 50), reference(10, 50, 0), data(0, 48), data(225, 48), BLANK_WORD,
        data(100, 48), data(40, 7), data(173, 100), reference(0, 48, 1, comb=2, offset=2), data(0, 100),
        data(272, 1), data(3, 180), reference(200, 48, 1, comb=2, offset=1),
    ]
    # bank 1 differs in both symbols and in the configuration that the SRS names, so the SRS and
    # the data symbol that follow each other at the slot boundary show the bank each latched
    next_slot = {0: data(30, 225, long=1), 13: reference(120, 48, 1, comb=2, offset=3)}
    slot_switch = [(2, address, word) for address, word in bank_writes(1, next_slot, {1: zc_config(8, 2, 144)})]
    slot_switch.append((11, CTRL, 1 | BANK_BIT))
    dmrs = [reference(60, n_rb, (n_rb + 1) % 2, comb=1, offset=n_rb % 2) for n_rb in range(1, 6)]
    dmrs += [reference(200, 3, 0), reference(20, 4, 1, comb=2, offset=3)]
    return [
        Case("workload", 101, [
            "One slot of 14 symbols at 270 resource blocks (3240 subcarriers, START_RB 1).",
            "Symbol 0 has the long prefix, symbol 3 is a DMRS symbol (Zadoff-Chu, M = 3240).",
            "Full-rate QAM input, strobes at the nominal period. The first strobe comes late enough that",
            "period 0 is no busier than the busiest later one (the DMRS period), so CYC_MAX is the steady state's.",
            "The whole twiddle store is loaded, in address order, ahead of the other registers.",
        ], workload, 14, configs={0: zc_config(11, 2, 3240)}, steady=True, full_store=True),
        Case("small", 102, [
            "Data symbols of 12 and 36 subcarriers at both ends and across the centre of the grid.",
            "Symbols 0 and 1 are 12 points (DIF, DIT), symbols 2 and 3 are 36 points (DIF, DIT).",
        ], [data(0, 1), data(272, 1), data(135, 3), data(135, 3)], 4),
        Case("sizes", 103, [
            "Data symbols of 2916 and 3072 subcarriers, each computed as DIF and then DIT.",
            "Symbol 3 is driven at 0.5 of full scale RMS so that stages saturate. TA_TARGET is -100 at RUN,",
            "which loads TA_APPLIED with -64, and every symbol's step toward it is refused (TA_ERR).",
        ], [data(15, 243), data(15, 243), data(8, 256), data(17, 256)], 4, levels={3: 0.5}, ta_target=-100),
        Case("dmrs_short", 104, [
            "DMRS every second subcarrier at 1 to 5 resource blocks (M = 6, 12, 18, 24, 30), DMRS on every",
            "subcarrier at 3 resource blocks (Zadoff-Chu, M = 36) and SRS every fourth subcarrier at 4 resource",
            "blocks (M = 12). The short-sequence table is random. No symbol takes QAM input.",
        ], dmrs, 7, configs={0: zc_config(5, 3, 36), 1: zc_config(22, 7, 36)}, short_table=True),
        Case("slots", 105, [
            "Slot 0 from descriptor bank 0 and symbol 0 of slot 1 from bank 1 (15 symbols).",
            "Allocations change from symbol to symbol (N changes restart DIF), with a DMRS, an SRS every",
            "fourth subcarrier, a blank symbol and an invalid data allocation (N_RB 7, sent as zeros, ALLOC_ERR).",
            "Slot 0 ends with an SRS in symbol 13 (48 resource blocks, every fourth subcarrier, reference",
            "configuration 1) and slot 1 starts with data at 225 resource blocks and the long prefix.",
            "After strobe 2 the late writes fill bank 1 with another SRS in symbol 13, the data symbol in",
            "symbol 0 and another configuration 1. CTRL.BANK is set to 1 after strobe 11, by a write that",
            "ends just inside its window before strobe 12, so symbol 13 is sent from bank 0 and symbol 0 of",
            "slot 1 from bank 1.",
        ], slots, 15, configs={0: zc_config(3, 0, 600), 1: zc_config(17, 5, 144)}, late=slot_switch),
        Case("ta", 106, [
            "Timing advance near the upper end, one step per symbol: TA_TARGET is 62 at RUN, so TA_APPLIED",
            "starts at 62. After strobe 0 the target becomes 100: symbol 1 steps to 63, the step of symbol 2",
            "is refused (TA_ERR). After strobe 2 the target becomes -100 and symbol 3 steps back to 62.",
        ], [data(50, 25)] * 4, 4, ta_target=62, ta_rate=1, late=[(0, TA_TARGET, 100), (2, TA_TARGET, -100 & 0xFF)]),
        Case("ta_low", 109, [
            "Timing advance near the lower end, at most one step every 2 symbols: TA_TARGET is -63 at RUN.",
            "After strobe 0 the target becomes -128: symbol 1 steps to -64, symbol 2 waits, the step of",
            "symbol 3 is refused (TA_ERR). After strobe 3 the target becomes 127: symbol 4, the first after",
            "the change, steps to -63.",
        ], [data(200, 25)] * 5, 5, ta_target=-63, ta_rate=2, late=[(0, TA_TARGET, 0x80), (3, TA_TARGET, 0x7F)]),
        Case("rotator", 107, [
            "HALF_SC set and FREQ_WORD 0x00A1B2C3. TA_TARGET is 2 at RUN, which loads TA_APPLIED with it, so",
            "symbol 0 has a 288-sample prefix. The target becomes 3 after strobe 0 and 2 after strobe 1, so",
            "symbol 1 has a 287-sample and symbol 2 a 289-sample prefix. Symbol 1 is a DMRS symbol (M = 1200)",
            "at REF_AMPL 0xB000, so that its elements, the IFFT stages and the rotator saturate.",
        ], [data(86, 100), reference(86, 100, 0), data(86, 100)], 3, configs={0: zc_config(9, 4, 1200)},
            amplitude=0xB000, half_sc=1, freq_word=0x00A1B2C3, ta_target=2, ta_rate=1,
            late=[(0, TA_TARGET, 3), (1, TA_TARGET, 2)]),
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
    for index, (_, word, _) in enumerate(block.latched(case.count, case.late)):
        descriptor = Descriptor(word)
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


def csr_writes(case, entries=None):
    words = entry_words()
    if entries is None:
        entries = range(len(words))
    writes = [(TWIDDLE_BASE + index, words[index]) for index in entries]
    if case.short_table:
        rng = np.random.default_rng(case.seed + 1000)
        codes = rng.integers(0, 4, SHORT_CODES)
        writes += [(SHORT_BASE + index, word) for index, word in enumerate(short_table_words(codes))]
    for config, (seq, zc) in sorted(case.configs.items()):
        writes += [(ref_seq_address(0, config), seq), (ref_zc_address(0, config), zc)]
    for symbol, word in enumerate(case.descriptors):
        writes.append((desc_address(0, symbol), word))
    writes += [(REF_AMPL, case.amplitude), (FREQ_WORD, case.freq_word)]
    writes += [(TA_TARGET, case.ta_target & 0xFF), (TA_RATE, case.ta_rate)]
    writes.append((CTRL, 1 | (case.half_sc << 1)))
    return writes


def check_bank_rules(case, block):
    """late descriptor writes follow the software rules of the descriptor banks"""
    latches = block.latched(case.count, case.late)
    bank = (block.registers[CTRL] >> 2) & 1
    for strobe, address, value in case.late:
        if address == CTRL and (value >> 2) & 1 != bank:
            if strobe % SLOT != SLOT - 3:
                raise ValueError("%s: bank switch after strobe %d, outside period 11 of a slot" % (case.name, strobe))
            bank = (value >> 2) & 1
        elif DESC_BASE <= address < DESC_BASE + 64:
            written = (address - DESC_BASE) // 32
            # symbols k <= strobe + 2 have latched by then, and symbol k is sent until strobe k + 1
            unsent = [k for k, latch in enumerate(latches) if latch[0] == written and strobe < k + 1 <= strobe + 3]
            if written == bank or unsent:
                raise ValueError("%s: write to bank %d after strobe %d while it is in use" % (case.name, written, strobe))


def logged_block(writes):
    block = Block()
    block.store = LoggedStore()
    for address, value in writes:
        block.write(address, value)
    return block


def entries_read(case):
    """twiddle entries that the case's transforms and reference sequences read from a full store"""
    block = logged_block(csr_writes(case))
    beats, _ = qam_beats(case, block)
    block.run(case.count, beats, case.late)
    return [int(index) for index in np.flatnonzero(block.store.reads)]


def build(case):
    entries = None if case.full_store else entries_read(case)
    writes = csr_writes(case, entries)
    block = logged_block(writes)
    check_bank_rules(case, block)
    beats, jobs = qam_beats(case, block)
    result = block.run(case.count, beats, case.late)
    if result.leftover:
        raise ValueError("%s: %d QAM beats left over" % (case.name, result.leftover))
    loaded = np.zeros(STORE_SLOTS, dtype=bool)
    loaded[[address - TWIDDLE_BASE for address, _ in writes if TWIDDLE_BASE <= address < TWIDDLE_BASE + STORE_SLOTS]] = True
    if (block.store.reads & ~loaded).any():
        raise ValueError("%s: twiddle entry %d is read but not loaded"
                         % (case.name, np.flatnonzero(block.store.reads & ~loaded)[0]))
    for job, count in zip(jobs, result.counts()):
        job.samples = count
    lead = earliest_first_strobe(jobs)
    steady = steady_first_strobe(jobs, lead)
    timing = {
        "model_lead": lead,
        "model_steady": steady,
        "lead": with_margin(lead),
        "steady": with_margin(steady),
    }
    timing["busy_lead"] = largest_busy(Schedule(jobs, timing["lead"]))
    timing["busy_steady"] = largest_busy(Schedule(jobs, timing["steady"]))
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


def describe(case, result, timing, twiddles):
    flags = [name for bit, name in enumerate(FLAGS) if result.status >> bit & 1]
    first = timing["steady"] if case.steady else timing["lead"]
    busy = timing["busy_steady"] if case.steady else timing["busy_lead"]
    lines = ["Generated by %s from model/vectors.py; do not edit." % COMMAND, ""]
    lines += case.text
    lines += [
        "",
        "Symbols sent: %d, DFE samples: %d." % (len(result.symbols), sum(result.counts())),
        "First strobe: at least %d cycles after RUN is set in the core domain (full-rate input)," % first,
        "where the largest busy count of one symbol period is %d (model schedule)." % busy,
    ]
    if case.steady:
        lines.append("The earliest first strobe is %d cycles after RUN, with a largest busy count of %d." % (
            timing["lead"], timing["busy_lead"]))
    else:
        lines.append("From a first strobe at %d cycles period 0 is no busier than the others, largest %d." % (
            timing["steady"], timing["busy_steady"]))
    lines.append("Each figure is the model schedule's plus %d%% and %d cycles (earliest %d, steady %d before the margin)."
                 % (round(100 * LEAD_MARGIN_FRACTION), LEAD_MARGIN_CYCLES, timing["model_lead"], timing["model_steady"]))
    lines += [
        "Prefix lengths: %s." % " ".join(str(symbol.prefix) for symbol in result.symbols),
        "TA_APPLIED in each symbol: %s." % " ".join(str(symbol.applied) for symbol in result.symbols),
        "Late writes: %d, refused timing-advance steps at symbols: %s." % (
            len(case.late), " ".join(str(k) for k in result.refused) or "none"),
        "Twiddle entries loaded: %d of %d%s." % (twiddles, STORE_ENTRIES, "" if case.full_store else ", those that the case reads"),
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
    if case.late:
        files["late.hex"] = ["%02x%04x%08x" % (strobe, address, value & 0xFFFFFFFF)
                             for strobe, address, value in case.late]
    names = ("csr.hex", "qam.hex", "dfe.hex", "sym.hex") + (("late.hex",) if case.late else ())
    files["count.hex"] = ["%08x" % len(files[name]) for name in names]
    twiddles = sum(1 for address, _ in writes if TWIDDLE_BASE <= address < TWIDDLE_BASE + STORE_SLOTS)
    files["case.txt"] = describe(case, result, timing, twiddles)
    stale = os.path.join(folder, "late.hex")
    if not case.late and os.path.exists(stale):
        os.remove(stale)
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return result


def write_images(folder, case):
    block = Block()
    for address, value in csr_writes(case):
        block.write(address, value)
    beats, _ = qam_beats(case, block)
    result = block.run(case.count, beats, case.late, keep_images=True)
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
