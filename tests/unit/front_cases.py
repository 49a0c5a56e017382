#!/usr/bin/env python3
"""Writes the command script, QAM beats and expected memory images for ultx_front_tb from the reference model."""
import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model.layout import ALLOWED_RB, ifft_plan, plan_for  # noqa: E402
from model.mapping import DATA, REFERENCE, Descriptor, place  # noqa: E402
from model.sequences import (decode_reference, ref_seq_word, ref_zc_word, reference_sequence,  # noqa: E402
                             short_table_words, zc_parameters)
from model.twiddle import TwiddleStore, entry_words, store_image  # noqa: E402


class Script:
    def __init__(self, folder, seed):
        self.folder = folder
        self.random = random.Random(seed)
        self.commands = []
        self.beats = []
        self.spread = [self.random.getrandbits(32) for _ in range(4096)]
        self.counts = {"spread_init": 0, "spread": 0, "ifft": 0}
        self.amplitude = 0x2D41
        self.length_errors = 0
        self.allocation_errors = 0
        os.makedirs(folder, exist_ok=True)

    def emit(self, *fields):
        self.commands.append(" ".join(str(f) for f in fields))

    def write_hex(self, name, values, digits):
        with open(os.path.join(self.folder, name), "w") as f:
            for value in values:
                f.write("%0*x\n" % (digits, value))

    def numbered(self, kind, values):
        number = self.counts[kind]
        self.counts[kind] += 1
        self.write_hex("%s_%d.hex" % (kind, number), words_of(values), 32)
        return number

    def init_spread(self):
        self.spread = [self.random.getrandbits(32) for _ in range(4096)]
        self.emit("INITSP", self.numbered("spread_init", self.spread))

    def check_spread(self):
        self.emit("CHKSP", self.numbered("spread", self.spread))

    def check_ifft(self, set_index, flat):
        self.emit("CHKIF", set_index, self.numbered("ifft", flat))

    def amplitude_is(self, value):
        self.amplitude = value
        self.emit("AMPL", value)

    def beats_of(self, n_rb, gap_max=3, early_at=None, extra=0):
        """one symbol's beats; returns the samples that the spreading buffer receives"""
        size = 12 * n_rb
        count = early_at if early_at is not None else size
        values = []
        for position in range(count):
            i = self.random.randrange(-32768, 32768)
            q = self.random.randrange(-32768, 32768)
            last = 1 if position == count - 1 and extra == 0 else 0
            self.beats.append((self.random.randint(0, gap_max), last, i, q))
            values.append(pack(i, q))
        for position in range(extra):
            last = 1 if position == extra - 1 else 0
            self.beats.append((self.random.randint(0, gap_max), last, self.random.randrange(65536) - 32768, 0))
        return values + [0] * (size - len(values))

    def write_input(self, n_rb, dit, values):
        for index, value in zip(memory_index(12 * n_rb, ruritanian=not dit), values):
            self.spread[index] = value

    def readout(self, n_rb, source_dit):
        samples = [self.spread[index] for index in memory_index(12 * n_rb, ruritanian=source_dit)]
        return (np.array([signed16(s) for s in samples], dtype=np.int64),
                np.array([signed16(s >> 16) for s in samples], dtype=np.int64))

    def input_symbol(self, n_rb, dit, **beat_options):
        values = self.beats_of(n_rb, **beat_options)
        self.emit("IN", n_rb, dit, 0)
        self.emit("WAITIN")
        self.write_input(n_rb, dit, values)

    def map_data(self, descriptor_word, set_index, source_dit):
        n_rb = (descriptor_word >> 12) & 0x1FF
        self.emit("MAP", "%08x" % descriptor_word, "0", "0", set_index, source_dit, n_rb)

    def data_case(self, n_rb, dit, start_rb, set_index):
        self.input_symbol(n_rb, dit)
        self.check_spread()
        descriptor_word = Descriptor.encode(DATA, start_rb, n_rb)
        source_dit = 0 if dit else 1
        self.map_data(descriptor_word, set_index, source_dit)
        self.emit("WAITMAP")
        self.check_ifft(set_index, ifft_image(Descriptor(descriptor_word), *self.readout(n_rb, source_dit)))

    def follow_case(self, n_rb, dit, start_rb, gap_max):
        """symbol A is read out while symbol B is written behind the readout"""
        self.input_symbol(n_rb, dit, gap_max=gap_max)
        descriptor_word = Descriptor.encode(DATA, start_rb, n_rb)
        source_dit = 0 if dit else 1
        expected = ifft_image(Descriptor(descriptor_word), *self.readout(n_rb, source_dit))
        values = self.beats_of(n_rb, gap_max=gap_max)
        self.map_data(descriptor_word, 1, source_dit)
        self.emit("IN", n_rb, dit, 1)
        self.emit("WAITMAP")
        self.emit("WAITIN")
        self.check_ifft(1, expected)
        self.write_input(n_rb, dit, values)
        self.check_spread()
        self.map_data(descriptor_word, 0, source_dit)
        self.emit("WAITMAP")
        self.check_ifft(0, ifft_image(Descriptor(descriptor_word), *self.readout(n_rb, source_dit)))

    def reference_case(self, n_rb, comb, offset, start_rb, group, shift, base, set_index, store, table):
        descriptor_word = Descriptor.encode(REFERENCE, start_rb, n_rb, comb=comb, offset=offset)
        descriptor = Descriptor(descriptor_word)
        length = descriptor.length
        root, n_zc, ratio = zc_parameters(group, length, base) if length >= 36 else (0, 0, 0)
        seq = ref_seq_word(group, shift, root)
        zc = ref_zc_word(n_zc, ratio)
        self.emit("MAP", "%08x" % descriptor_word, "%08x" % zc, "%08x" % seq, set_index, 0, 0)
        self.emit("WAITMAP")
        values = reference_sequence(decode_reference(seq, zc), length, self.amplitude, store.cos[:512],
                                    store.sin[:512], table)
        self.check_ifft(set_index, ifft_image(descriptor, *values))

    def zero_case(self, descriptor_word, set_index, invalid):
        self.allocation_errors += 1 if invalid else 0
        self.map_data(descriptor_word, set_index, 0)
        self.emit("WAITMAP")
        self.emit("ALLOCERR", self.allocation_errors)
        self.check_ifft(set_index, [0] * 4096)

    def finish(self):
        self.emit("END")
        with open(os.path.join(self.folder, "commands.txt"), "w") as f:
            f.write("\n".join(self.commands) + "\n")
        with open(os.path.join(self.folder, "beat_count.txt"), "w") as f:
            f.write("%d\n" % len(self.beats))
        self.write_hex("beats.hex", [(g << 33) | (last << 32) | pack(i, q) for g, last, i, q in self.beats], 11)


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def words_of(flat):
    """4096 samples in memory order (bank, address, lane) to 1024 words of 128 bits"""
    return [sum((flat[4 * w + lane] & 0xFFFFFFFF) << (32 * lane) for lane in range(4)) for w in range(1024)]


def memory_index(size, ruritanian):
    plan = plan_for(size)
    return plan.memory_index[plan.sample_locations("ruritanian" if ruritanian else "crt")]


def ifft_image(descriptor, re, im):
    bins_re, bins_im = place(descriptor, re, im)
    plan = ifft_plan()
    memory = plan.memory_index[plan.input_locations("dif")]
    flat = [0] * 4096
    for b in range(4096):
        flat[memory[b]] = pack(int(bins_re[b]), int(bins_im[b]))
    return flat


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--all-sizes", action="store_true")
    args = parser.parse_args()
    script = Script(args.folder, args.seed)
    pick = script.random

    # boot tables
    words = entry_words()
    store = TwiddleStore(words)
    image = store_image(words + [0] * (1024 - len(words)))
    script.write_hex("twiddle.hex", [int(image[m, w]) for m in range(2) for w in range(256)], 16)
    table = short_table_words([pick.randrange(4) for _ in range(1800)])
    script.write_hex("table.hex", table, 8)
    script.emit("TAB")
    script.amplitude_is(0x2D41)

    # data symbols through both maps, placed anywhere on the grid
    script.init_spread()
    sizes = ALLOWED_RB if args.all_sizes else (1, 2, 5, 9, 27, 75, 125, 243, 256, 270)
    for k, n_rb in enumerate(sizes):
        script.data_case(n_rb, k % 2, pick.randint(0, 273 - n_rb), k % 2)
        script.data_case(n_rb, 1 - k % 2, 273 - n_rb, 1 - k % 2)

    # input behind the readout, at full rate and throttled
    for n_rb, dit, gap_max in ((270, 1, 0), (270, 0, 0), (5, 1, 0), (243, 0, 2), (256, 1, 0), (125, 0, 0)):
        script.follow_case(n_rb, dit, pick.randint(0, 273 - n_rb), gap_max)

    # early and late qam_last
    script.input_symbol(10, 1, early_at=37)
    script.length_errors += 1
    script.emit("LENERR", script.length_errors)
    script.check_spread()
    script.input_symbol(10, 0, extra=5)
    script.length_errors += 1
    script.check_spread()
    script.input_symbol(3, 1)
    script.emit("LENERR", script.length_errors)
    script.check_spread()
    script.input_symbol(1, 0, early_at=1)
    script.length_errors += 1
    script.emit("LENERR", script.length_errors)
    script.check_spread()

    # reference sequences: (n_rb, comb, offset, start_rb) for the table forms, length 30 and Zadoff-Chu
    cases = ((1, 1, 0, 0), (1, 0, 0, 10), (3, 1, 1, 100), (2, 0, 0, 271), (5, 1, 1, 40), (10, 2, 3, 0),
             (3, 0, 0, 0), (4, 1, 0, 130), (25, 0, 0, 60), (100, 1, 1, 20), (273, 0, 0, 0), (270, 1, 1, 3),
             (272, 2, 3, 1), (90, 2, 2, 183), (86, 0, 0, 187), (175, 0, 0, 40))
    for k, (n_rb, comb, offset, start_rb) in enumerate(cases):
        script.reference_case(n_rb, comb, offset, start_rb, pick.randrange(30), pick.randrange(12),
                              pick.randrange(2), k % 2, store, table)

    # saturating amplitudes, and register reads of the table while a table-form sequence is generated
    script.amplitude_is(0xFFFF)
    script.reference_case(2, 0, 0, 17, 3, 11, 0, 1, store, table)
    script.reference_case(45, 1, 1, 200, 29, 0, 0, 0, store, table)
    script.amplitude_is(0x8000)
    script.emit("READER", 1)
    for n_rb, comb in ((1, 1), (1, 0), (6, 2), (8, 2)):
        script.reference_case(n_rb, comb, 0, 100, pick.randrange(30), pick.randrange(12), 0, 1, store, table)
    script.emit("READER", 0)
    script.amplitude_is(0x2D41)

    # blank, reserved and invalid allocations
    script.zero_case(Descriptor.encode("blank", 5, 10), 0, False)
    script.zero_case(3 | (5 << 3) | (10 << 12), 1, False)
    for k, word in enumerate((Descriptor.encode(DATA, 0, 7), Descriptor.encode(DATA, 200, 75),
                              Descriptor.encode(DATA, 0, 0), Descriptor.encode(REFERENCE, 0, 3, comb=2),
                              Descriptor.encode(REFERENCE, 0, 4, comb=3),
                              Descriptor.encode(REFERENCE, 0, 4, comb=1, offset=2),
                              Descriptor.encode(REFERENCE, 270, 4))):
        script.zero_case(word, k % 2, True)

    # RUN cleared while a readout and the input behind it are under way, then a clean symbol
    script.input_symbol(270, 1)
    script.map_data(Descriptor.encode(DATA, 0, 270), 0, 0)
    script.emit("IN", 270, 1, 1)
    script.beats_of(270, gap_max=0)
    script.emit("IDLE", 700)
    script.emit("ABORT", len(script.beats))
    script.init_spread()
    script.input_symbol(216, 0)
    script.check_spread()
    descriptor_word = Descriptor.encode(DATA, 57, 216)
    script.map_data(descriptor_word, 1, 1)
    script.emit("WAITMAP")
    script.check_ifft(1, ifft_image(Descriptor(descriptor_word), *script.readout(216, 1)))
    script.emit("ALLOCERR", script.allocation_errors)
    script.emit("LENERR", script.length_errors)
    script.finish()
    print("%d commands, %d beats" % (len(script.commands), len(script.beats)))


if __name__ == "__main__":
    main()
