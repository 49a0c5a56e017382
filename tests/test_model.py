import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import accuracy, banking, schedule, sequences, transform
from model.arith import FULL_SCALE
from model.layout import ALLOWED_RB, Plan, ifft_plan, plan_for
from model.mapping import DATA, INVALID, REFERENCE, Descriptor, bin_of, place
from model.output import OutputStage
from model.twiddle import TwiddleStore, entry_words, reference_entries, store_image
from model.vectors import cases, write_case

CASES = os.path.join(ROOT, "tests", "cases")
FILES = ("csr.hex", "qam.hex", "dfe.hex", "sym.hex", "count.hex", "case.txt")


@pytest.fixture(scope="module")
def store():
    return TwiddleStore(entry_words())


# sizes and maps

def test_allocation_counts():
    assert len(ALLOWED_RB) == 53
    assert ALLOWED_RB[-1] == 270


def test_readout_and_next_input_walk_the_same_locations():
    for n_rb in ALLOWED_RB:
        plan = plan_for(12 * n_rb)
        assert np.array_equal(plan.output_locations("dif"), plan.input_locations("dit"))
        assert np.array_equal(plan.output_locations("dit"), plan.input_locations("dif"))


def test_samples_sharing_a_word_arrive_three_beats_apart():
    for n_rb in ALLOWED_RB:
        plan = plan_for(12 * n_rb)
        for mode in ("dif", "dit"):
            word = plan.memory_index[plan.input_locations(mode)] // 4
            order = np.argsort(word, kind="stable")
            same = word[order][1:] == word[order][:-1]
            assert np.diff(order)[same].min() >= 3


# banking

def test_banking_every_size_and_order():
    for plan in [plan_for(12 * n) for n in ALLOWED_RB] + [ifft_plan()]:
        summary = banking.check_plan(plan)
        assert summary["dif"][2] == 0 and summary["dit"][2] == 0


def test_two_segment_map_at_3240():
    plan = plan_for(3240)
    assert int(plan.address.max()) == 215
    assert banking.check_plan(plan)["dif"][1] == 162


def test_banking_check_fails_on_one_digit_map_at_3240():
    with pytest.raises(banking.BankingError):
        banking.check_plan(Plan(3240, single_segment=True))


def test_banking_check_fails_on_bank_clash():
    plan = Plan(1200)
    digits = plan.digit_matrix(np.arange(plan.size))
    plan.bank = digits[:, 1:-1].sum(axis=1) % 4
    plan.memory_index = (plan.bank * 256 + plan.address) * 4 + plan.lane
    banking.check_memory_map(plan)
    with pytest.raises(banking.BankingError):
        banking.check_plan(plan)


# twiddles

def test_twiddle_lookup_equals_direct_rounding(store):
    for table in (4096, 729, 125):
        exponent = np.arange(table)
        cos, sin = store.lookup(table, exponent)
        angle = 2 * np.pi * exponent / table
        assert np.array_equal(cos, np.floor(16384 * np.cos(angle) + 0.5))
        assert np.array_equal(sin, np.floor(16384 * np.sin(angle) + 0.5))


def test_twiddle_store_packing():
    words = entry_words()
    assert len(words) == 940
    image = store_image(words + [0] * 84)
    cos, sin = reference_entries()
    for index in (0, 1, 511, 512, 876, 877, 939):
        word = (int(image[index // 512, (index // 2) % 256]) >> (32 * (index % 2))) & 0xFFFFFFFF
        assert word == ((int(sin[index]) & 0xFFFF) << 16) | (int(cos[index]) & 0xFFFF)


# transform accuracy

def test_accuracy_bound_every_size(store):
    rows = accuracy.survey(store)
    assert len(rows) == 54
    for size, rms, peak in rows:
        assert rms <= accuracy.BOUND_RMS, size
        assert peak <= accuracy.BOUND_PEAK, size


def test_accuracy_check_fails_on_wrong_constant(store, monkeypatch):
    monkeypatch.setattr(transform, "C32", transform.C32 + 40)
    rms, peak = accuracy.dft_accuracy(36, store, np.random.default_rng(1))
    assert rms > accuracy.BOUND_RMS or peak > accuracy.BOUND_PEAK


def test_gain_per_stage(store):
    size = 3240
    re = np.zeros(size, dtype=np.int64)
    im = np.zeros(size, dtype=np.int64)
    re[0] = 12800
    out_re, out_im = transform.spread(re, im, "dif", store)
    assert np.all(np.abs(out_re - 100) <= 1) and np.all(np.abs(out_im) <= 1)


# schedule

def test_cycle_counts_and_windows():
    rows = [schedule.allocation_row(n_rb) for n_rb in ALLOWED_RB]
    largest = max(rows, key=lambda row: row["busy"])
    assert largest["size"] == 3240
    assert largest["busy"] <= 0.75 * schedule.SYMBOL_CYCLES
    for row in rows:
        assert row["window"] > 0 and row["lead"] < 2 * schedule.SYMBOL_CYCLES


def test_throttled_input_at_window_rate_meets_every_strobe():
    for n_rb in (1, 125, 256, 270):
        row = schedule.allocation_row(n_rb)
        jobs = schedule.data_jobs(n_rb, count=14)
        interval = row["window"] / row["size"]
        first = schedule.earliest_first_strobe(jobs, interval)
        timed = schedule.Schedule(jobs, first, interval)
        assert not timed.missed
        lateness = [timed.map_span[k][0] - timed.strobes[k - 1] for k in range(2, 14)]
        assert all(later <= earlier for earlier, later in zip(lateness, lateness[1:])), n_rb


def test_schedule_flags_a_late_strobe():
    jobs = schedule.data_jobs(270, count=3)
    first = schedule.earliest_first_strobe(jobs)
    assert schedule.Schedule(jobs, first - 1).missed


# reference sequences

def octant():
    cos, sin = reference_entries()
    return cos[:512], sin[:512]


def test_zc_parameters():
    assert sequences.zc_parameters(0, 36) == (1, 31, 541201)
    assert sequences.largest_prime_below(3240) == 3229
    for group in range(30):
        root, n_zc, ratio = sequences.zc_parameters(group, 600)
        assert root == int(np.floor(n_zc * (group + 1) / 31 + 0.5))
        assert abs(ratio - 2 ** 24 / n_zc) <= 0.5


def test_zadoff_chu_elements_and_autocorrelation():
    cos, sin = octant()
    amplitude = 8192
    for group, shift, length in ((0, 0, 36), (11, 2, 3240), (17, 5, 144)):
        root, n_zc, ratio = sequences.zc_parameters(group, length)
        config = {"group": group, "shift": shift, "root": root, "n_zc": n_zc, "ratio": ratio}
        re, im = sequences.reference_sequence(config, length, amplitude, cos, sin, [0] * 113)
        value = (re + 1j * im) / amplitude
        assert np.all(np.abs(np.abs(value) - 1) < 2e-3)
        n = np.arange(length)
        m = n % n_zc
        exact = np.exp(-1j * np.pi * root * m * (m + 1) / n_zc) * np.exp(2j * np.pi * shift * n / 12)
        assert np.max(np.abs(value - exact)) < 2e-3
        plain = dict(config, shift=0)
        re, im = sequences.reference_sequence(plain, n_zc, amplitude, cos, sin, [0] * 113)
        base = (re + 1j * im) / amplitude
        correlation = np.abs(np.fft.ifft(np.fft.fft(base) * np.conj(np.fft.fft(base)))) / n_zc
        assert correlation[0] > 0.99
        assert correlation[1:].max() < 0.01


def test_length_30_and_short_table():
    cos, sin = octant()
    rng = np.random.default_rng(4)
    codes = rng.integers(0, 4, sequences.SHORT_CODES)
    table = sequences.short_table_words(codes)
    for group, shift in ((0, 0), (29, 11), (13, 6)):
        config = {"group": group, "shift": shift, "root": 0, "n_zc": 0, "ratio": 0}
        n = np.arange(30)
        re, im = sequences.reference_sequence(config, 30, 16384, cos, sin, table)
        exact = np.exp(-1j * np.pi * (group + 1) * (n + 1) * (n + 2) / 31) * np.exp(2j * np.pi * shift * n / 12)
        assert np.max(np.abs((re + 1j * im) / 16384 - exact)) < 2e-3
        for length in sequences.SHORT_LENGTHS:
            n = np.arange(length)
            code = codes[sequences.SHORT_OFFSET[length] + group * length + n]
            re, im = sequences.reference_sequence(config, length, 16384, cos, sin, table)
            exact = np.exp(1j * np.pi * (2 * code - 3) / 4) * np.exp(2j * np.pi * shift * n / 12)
            assert np.max(np.abs((re + 1j * im) / 16384 - exact)) < 2e-3


# descriptor and mapping

def test_descriptor_fields_and_validity():
    word = Descriptor.encode(REFERENCE, 7, 4, long=1, ref=1, comb=2, offset=3)
    descriptor = Descriptor(word)
    assert (descriptor.start_rb, descriptor.n_rb, descriptor.long, descriptor.ref) == (7, 4, 1, 1)
    assert descriptor.kind == REFERENCE and descriptor.length == 12
    assert Descriptor(Descriptor.encode(DATA, 0, 7)).kind == INVALID
    assert Descriptor(Descriptor.encode(DATA, 4, 270)).kind == INVALID
    assert Descriptor(Descriptor.encode(DATA, 3, 270)).kind == DATA
    assert Descriptor(Descriptor.encode(REFERENCE, 0, 3, comb=2)).kind == INVALID
    assert Descriptor(Descriptor.encode(REFERENCE, 0, 4, comb=1, offset=2)).kind == INVALID


def test_placement():
    descriptor = Descriptor(Descriptor.encode(DATA, 136, 1))
    values = np.arange(1, 13)
    bins_re, _ = place(descriptor, values, values)
    assert bins_re[(12 * 136 - 1638) % 4096] == 1
    assert bins_re[(12 * 136 + 11 - 1638) % 4096] == 12
    assert np.count_nonzero(bins_re) == 12
    assert int(bin_of(1638)) == 0


# output stage

def test_prefix_rotator_and_timing_advance():
    rng = np.random.default_rng(9)
    re = rng.integers(-9000, 9000, 4096)
    im = rng.integers(-9000, 9000, 4096)
    plain = OutputStage(0, 0, 0, 1)
    out_re, out_im, prefix = plain.symbol(0, re, im, 0)
    assert prefix == 288 and np.array_equal(out_re[:288], re[-288:]) and np.array_equal(out_im[288:], im)
    shifted = OutputStage(1, 0, 0, 1)
    out_re, out_im, prefix = shifted.symbol(0, re, im, 1)
    assert prefix == 352 and out_re[352] == re[0] and out_im[352] == im[0]
    for m in (1, 2, 1000):
        expected = (re[m] + 1j * im[m]) * np.exp(1j * np.pi * m / 4096)
        assert abs(out_re[352 + m] + 1j * out_im[352 + m] - expected) <= abs(expected) * np.pi / 4096 + 2
    stage = OutputStage(0, 0, -3, 2)
    prefixes = [stage.symbol(k, re, im, 0)[2] for k in range(8)]
    assert prefixes == [289, 288, 289, 288, 289, 288, 288, 288]
    assert stage.timing.applied == -3


# vectors

def read_case(folder):
    contents = {}
    for name in FILES:
        path = os.path.join(folder, name)
        assert os.path.isfile(path), path
        with open(path) as handle:
            contents[name] = handle.read()
    return contents


def test_regenerated_case_matches_committed(tmp_path):
    case = next(c for c in cases() if c.name == "qam_length")
    write_case(str(tmp_path / case.name), case)
    assert read_case(str(tmp_path / case.name)) == read_case(os.path.join(CASES, case.name))


def test_case_compare_fails_on_changed_sample(tmp_path):
    case = next(c for c in cases() if c.name == "qam_length")
    folder = tmp_path / case.name
    write_case(str(folder), case)
    lines = (folder / "dfe.hex").read_text().splitlines()
    lines[500] = "%09x" % (int(lines[500], 16) ^ 1)
    (folder / "dfe.hex").write_text("\n".join(lines) + "\n")
    assert read_case(str(folder)) != read_case(os.path.join(CASES, case.name))


def test_committed_cases_are_consistent():
    total = 0
    names = [c.name for c in cases()]
    assert sorted(os.listdir(CASES)) == sorted(names + ["README.rst"])
    for name in names:
        folder = os.path.join(CASES, name)
        contents = read_case(folder)
        total += sum(len(text) for text in contents.values())
        lines = {key: contents[key].split() for key in FILES if key.endswith(".hex")}
        counts = [int(value, 16) for value in lines["count.hex"]]
        assert counts == [len(lines[key]) for key in ("csr.hex", "qam.hex", "dfe.hex", "sym.hex")]
        assert all(count > 0 for count in counts)
        assert all(len(line) == 12 for line in lines["csr.hex"])
        assert lines["csr.hex"][-1].startswith("0001") and int(lines["csr.hex"][-1], 16) & 1
        assert all(len(line) == 9 and line[0] in "01" for line in lines["qam.hex"] + lines["dfe.hex"])
        symbol_counts = [int(value, 16) for value in lines["sym.hex"]]
        assert sum(symbol_counts) == len(lines["dfe.hex"])
        starts = np.cumsum([0] + symbol_counts[:-1])
        firsts = [index for index, line in enumerate(lines["dfe.hex"]) if line[0] == "1"]
        assert firsts == list(starts)
        assert contents["case.txt"].startswith("Generated by python3 -m model.vectors tests/cases")
    assert total < 15 * 1024 * 1024


# vectors against a floating-point chain

# the first body sample collects the half-up rounding bias of every stage, up to 68 LSB at 3240

SATURATING = {("sizes", 3), ("rotator", 1)}


def hex_lines(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return handle.read().split()


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def float_symbols(folder):
    registers = {0x5: 1, 0x7: 0x2D41}
    for line in hex_lines(folder, "csr.hex"):
        registers[int(line[:4], 16)] = int(line[4:], 16)
    beats = [(int(line[0]), signed(int(line[5:], 16), 16), signed(int(line[1:5], 16), 16))
             for line in hex_lines(folder, "qam.hex")]
    counts = [int(line, 16) for line in hex_lines(folder, "sym.hex")]
    half_sc = registers[0x1] >> 1 & 1
    freq = registers.get(0x3, 0)
    target = signed(registers.get(0x4, 0) & 0x7F, 7)
    rate = registers[0x5] or 1
    applied = 0
    anchor = 0
    position = 0
    sent = 0
    symbols = []
    for k, count in enumerate(counts):
        descriptor = Descriptor(registers.get(0x100 + k % 14, 0))
        values = np.zeros(0)
        if descriptor.kind == DATA:
            size = descriptor.length
            taken = []
            while True:
                last, i, q = beats[position]
                position += 1
                if len(taken) < size:
                    taken.append(i + 1j * q)
                if last:
                    break
            x = np.array(taken + [0] * (size - len(taken)))
            values = np.fft.fft(x) / 2 ** plan_for(size).digits
        elif descriptor.kind == REFERENCE:
            seq = registers.get(0x110 + 2 * descriptor.ref, 0)
            zc = registers.get(0x111 + 2 * descriptor.ref, 0)
            group, shift, root = seq & 31, seq >> 5 & 15, seq >> 9 & 4095
            n_zc = zc & 4095
            length = descriptor.length
            n = np.arange(length)
            if length >= 36:
                m = n % n_zc
                phase = -root * m * (m + 1) / (2 * n_zc)
            elif length == 30:
                phase = -(group + 1) * (n + 1) * (n + 2) / 62
            else:
                base = {6: 0, 12: 180, 18: 540, 24: 1080}[length] + group * length
                words = [registers.get(0x800 + w, 0) for w in range(113)]
                code = np.array([words[(base + e) // 16] >> (2 * ((base + e) % 16)) & 3 for e in n])
                phase = (2 * code - 3) / 8
            values = registers[0x7] * np.exp(2j * np.pi * (phase + shift * n / 12))
        bins = np.zeros(4096, dtype=complex)
        bins[bin_of(descriptor.subcarriers())] = values
        body = np.fft.ifft(bins) * 64
        step = 0
        if target != applied and (k - anchor) % rate == 0:
            anchor = k
            step = 1 if target > applied else -1
            applied += step
        prefix = (352 if descriptor.long else 288) - step
        assert count == prefix + 4096
        index = np.arange(count)
        turns = (sent + index) * freq / 2 ** 32 + half_sc * (index - prefix) / 2 ** 13
        symbols.append(np.concatenate([body[-prefix:], body]) * np.exp(2j * np.pi * turns))
        sent += count
    assert position == len(beats)
    return symbols


@pytest.mark.parametrize("name", [c.name for c in cases()])
def test_case_matches_floating_point_chain(name):
    folder = os.path.join(CASES, name)
    lines = hex_lines(folder, "dfe.hex")
    got = np.array([signed(int(line[5:], 16), 16) + 1j * signed(int(line[1:5], 16), 16) for line in lines])
    start = 0
    for k, expected in enumerate(float_symbols(folder)):
        error = np.abs(got[start:start + len(expected)] - expected)
        start += len(expected)
        if (name, k) in SATURATING:
            continue
        assert np.sqrt(np.mean(error ** 2)) < 4 and error.max() < 80, (name, k, error.max())
