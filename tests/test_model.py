import os
import re
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import accuracy, banking, schedule, sequences, transform
from model.arith import FULL_SCALE
from model.layout import ALLOWED_RB, Plan, ifft_plan, plan_for
from model.mapping import DATA, INVALID, REFERENCE, Descriptor, bin_of, place
from model.output import OutputStage, TimingAdvance
from model.twiddle import TwiddleStore, entry_words, reference_entries, store_image
from model.ultx_model import MISS_ERR, Block, desc_address, ref_seq_address, ref_zc_address
from model import vectors
from model.vectors import Case, build, cases, check_bank_rules, csr_writes, data, entries_read, qam_beats, write_case

CASES = os.path.join(ROOT, "tests", "cases")
FILES = ("csr.hex", "qam.hex", "dfe.hex", "sym.hex", "count.hex", "case.txt")
LATE = "late.hex"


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
    dmrs = schedule.reference_mapping(3240, 0) + schedule.ifft_cycles() + schedule.dft_cycles(3240, "dit")
    assert dmrs <= 0.85 * schedule.SYMBOL_CYCLES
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


def test_transform_cycles_follow_the_stage_timing():
    figures = {12: (50, 56), 36: (106, 115), 2916: (8842, 8863), 3072: (10322, 10336), 3240: (10572, 10592)}
    for size, (dif, dit) in figures.items():
        assert (schedule.dft_cycles(size, "dif"), schedule.dft_cycles(size, "dit")) == (dif, dit)
    assert schedule.ifft_cycles() == 14418


def test_mapping_cycles():
    def descriptor(kind, n_rb, comb=0):
        return Descriptor(Descriptor.encode(kind, 0, n_rb, comb=comb))
    assert schedule.mapping_cycles(descriptor(DATA, 270)) == 3262
    assert schedule.mapping_cycles(descriptor(DATA, 25)) == 1046
    assert schedule.mapping_cycles(Descriptor(0)) == 1032
    # the sequence generator steps 3 x 1024 elements ahead, then gives 8 elements every 10 cycles
    assert schedule.reference_mapping(3276, 0) == 7185
    assert schedule.mapping_cycles(descriptor(REFERENCE, 270)) == 7139
    assert schedule.mapping_cycles(descriptor(REFERENCE, 4, comb=2)) < 1100


def test_input_rate_and_trailing_the_mapper():
    done, last, conflicts = schedule.free_input(3240, "dif", 1.0)
    assert 2 * 3240 <= done <= 2 * 3240 + 8 and conflicts == 0
    trailing, _, _ = schedule.trailing_input(3240, "dif", "dit", 1.0)
    mapped = schedule.mapping_cycles(Descriptor(Descriptor.encode(DATA, 0, 270))) - schedule.INPUT_START
    assert trailing >= mapped + 2 * (3240 - 1024)


def plain_busy(timed, k, offset):
    begin = timed.strobes[k] + offset
    end = begin + schedule.SAMPLE_PERIOD * timed.jobs[k].samples
    cycles = set()
    for spans in (timed.map_span, timed.ifft_span, timed.dft_span):
        for span in spans:
            if span:
                cycles.update(range(max(span[0], begin), min(span[1] + 1, end)))
    return len(cycles)


def test_busy_count_covers_a_shifted_strobe():
    jobs = schedule.data_jobs(270, count=4)
    jobs[2] = schedule.Job(Descriptor(Descriptor.encode(REFERENCE, 0, 270)))
    timed = schedule.Schedule(jobs, schedule.earliest_first_strobe(jobs))
    for k in range(3):
        plain = [plain_busy(timed, k, offset) for offset in (-schedule.STROBE_SKEW, -8, 0, 36, schedule.STROBE_SKEW)]
        assert max(plain) <= timed.busy(k) <= plain[2] + 2 * schedule.STROBE_SKEW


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


def steps(advance, targets, count):
    """prefix change per symbol, with targets[k] written after strobe k - 1"""
    taken = []
    for k in range(count):
        if k in targets:
            advance.retarget(targets[k])
        taken.append(advance.step(k))
    return taken


def test_timing_advance_loads_at_run_and_paces_steps():
    assert TimingAdvance(-3, 2).applied == -3
    assert TimingAdvance(-128, 1).applied == -64
    assert TimingAdvance(127, 1).applied == 63
    assert steps(TimingAdvance(-3, 2), {}, 4) == [0, 0, 0, 0]
    advance = TimingAdvance(0, 3)
    assert steps(advance, {1: -2}, 8) == [0, -1, 0, 0, -1, 0, 0, 0]
    assert advance.applied == -2


def test_timing_advance_refuses_steps_past_the_ends():
    advance = TimingAdvance(61, 1)
    assert steps(advance, {1: 100, 4: -100}, 6) == [0, 1, 1, 0, -1, -1]
    assert advance.refused == [3]
    advance = TimingAdvance(-63, 2)
    assert steps(advance, {1: -128}, 8) == [0, -1, 0, 0, 0, 0, 0, 0]
    assert advance.refused == [3, 5, 7]
    assert steps(TimingAdvance(-63, 2), {1: -128, 4: 127}, 7) == [0, -1, 0, 0, 1, 0, 1]


def test_missed_strobe_sends_zeros_and_drops_the_symbol():
    case = Case("missed", 7, [], [data(40, 5)] * 3, 3, freq_word=0x01234567)
    beats, _ = qam_beats(case, configured(case))
    plain = configured(case).run(3, beats)
    result = configured(case).run(3, beats, missed={1})
    assert plain.status == 0 and result.status == MISS_ERR
    assert result.counts() == [4384, 4384, 4384]
    dfe = result.dfe()
    assert dfe[4384] == (1, 0, 0) and all(line == (0, 0, 0) for line in dfe[4385:8768])
    assert dfe[:4384] == plain.dfe()[:4384] and dfe[8768:] == plain.dfe()[8768:]


# vectors

# vectors

def read_case(folder):
    contents = {}
    for name in FILES:
        path = os.path.join(folder, name)
        assert os.path.isfile(path), path
        with open(path) as handle:
            contents[name] = handle.read()
    path = os.path.join(folder, LATE)
    if os.path.isfile(path):
        with open(path) as handle:
            contents[LATE] = handle.read()
    assert sorted(os.listdir(folder)) == sorted(contents), folder
    return contents


@pytest.mark.parametrize("name", ["qam_length", "ta"])
def test_regenerated_case_matches_committed(tmp_path, name):
    case = next(c for c in cases() if c.name == name)
    write_case(str(tmp_path / case.name), case)
    assert read_case(str(tmp_path / case.name)) == read_case(os.path.join(CASES, case.name))


def configured(case):
    block = Block()
    for address, value in csr_writes(case):
        block.write(address, value)
    return block


def variant(case, late):
    return Case("bad", case.seed, [], case.descriptors, case.count, configs=case.configs, late=late)


def test_late_write_checks_fail_on_bad_cases():
    slots = next(c for c in cases() if c.name == "slots")
    block = configured(slots)
    check_bank_rules(slots, block)
    block.latched(slots.count, slots.late)
    early = [(10 if address == 0x1 else strobe, address, value) for strobe, address, value in slots.late]
    configured(slots).latched(slots.count, early)
    with pytest.raises(ValueError, match="outside period 11"):
        check_bank_rules(variant(slots, early), configured(slots))
    in_force = sorted(slots.late + [(5, 0x100 + 10, data(0, 75))], key=lambda write: write[0])
    configured(slots).latched(slots.count, in_force)
    with pytest.raises(ValueError, match="while it is in use"):
        check_bank_rules(variant(slots, in_force), configured(slots))
    with pytest.raises(ValueError, match="no defined timing"):
        configured(slots).latched(slots.count, [(3, 0x7, 0x1000)])


def test_bank_switch_takes_slot_one_from_bank_one():
    slots = next(c for c in cases() if c.name == "slots")
    block = configured(slots)
    latches = block.latched(slots.count, slots.late)
    assert [latch[0] for latch in latches] == [0] * 14 + [1]

    # the SRS that ends slot 0 and the data symbol that starts slot 1 each keep their own bank's words
    late = {address: value for _, address, value in slots.late}
    srs = Descriptor(slots.descriptors[13])
    assert srs.kind == REFERENCE and late[desc_address(1, 13)] != slots.descriptors[13]
    assert latches[13][1:] == (slots.descriptors[13], block.reference_words(srs))
    assert latches[13][2] != (late[ref_seq_address(1, srs.ref)], late[ref_zc_address(1, srs.ref)])
    first = Descriptor(latches[14][1])
    assert latches[14][1] == late[desc_address(1, 0)] and first.kind == DATA
    assert first.length not in (Descriptor(slots.descriptors[0]).length, Descriptor(slots.descriptors[12]).length)


def loaded_twiddles(folder):
    return [int(line[:4], 16) - 0x400 for line in hex_lines(folder, "csr.hex") if 0x400 <= int(line[:4], 16) < 0x800]


def test_cases_load_the_twiddles_they_read():
    for case in cases():
        loaded = loaded_twiddles(os.path.join(CASES, case.name))
        if case.full_store:
            assert loaded == list(range(940))
            continue
        assert loaded == entries_read(case)
        # every IFFT reads the whole W4096 octant
        assert set(range(512)) <= set(loaded) < set(range(940))


def test_missing_twiddle_fails_the_build(monkeypatch):
    case = next(c for c in cases() if c.name == "qam_length")
    needed = entries_read(case)
    monkeypatch.setattr(vectors, "entries_read", lambda c: [e for e in needed if e != needed[-1]])
    with pytest.raises(ValueError, match="read but not loaded"):
        build(case)


def test_case_compare_fails_on_changed_sample(tmp_path):
    case = next(c for c in cases() if c.name == "qam_length")
    folder = tmp_path / case.name
    write_case(str(folder), case)
    lines = (folder / "dfe.hex").read_text().splitlines()
    lines[500] = "%09x" % (int(lines[500], 16) ^ 1)
    (folder / "dfe.hex").write_text("\n".join(lines) + "\n")
    assert read_case(str(folder)) != read_case(os.path.join(CASES, case.name))


def assert_case_leads(text):
    """the first-strobe figures that the testbench reads carry the margin over the model schedule"""
    earliest, steady = [int(value) for value in re.findall(r"\(earliest (\d+), steady (\d+) before", text)[0]]
    first = int(re.search(r"^First strobe: at least (\d+) cycles", text, re.M).group(1))
    other = re.search(r"^(The earliest first strobe is|From a first strobe at) (\d+) cycles", text, re.M)
    figures = {first, int(other.group(2))}
    assert figures == {schedule.with_margin(earliest), schedule.with_margin(steady)}
    assert min(figures) >= 1.02 * earliest + 500


def test_case_lead_check_fails_without_margin():
    text = read_case(os.path.join(CASES, "sizes"))["case.txt"]
    bare = re.search(r"\(earliest (\d+),", text).group(1)
    changed = re.sub(r"^First strobe: at least \d+", "First strobe: at least " + bare, text, flags=re.M)
    with pytest.raises(AssertionError):
        assert_case_leads(changed)


def test_committed_cases_are_consistent():
    total = 0
    names = [c.name for c in cases()]
    assert sorted(os.listdir(CASES)) == sorted(names + ["README.rst"])
    for name in names:
        folder = os.path.join(CASES, name)
        contents = read_case(folder)
        total += sum(len(text) for text in contents.values())
        lines = {key: contents.get(key, "").split() for key in FILES + (LATE,) if key.endswith(".hex")}
        counts = [int(value, 16) for value in lines["count.hex"]]
        names = ("csr.hex", "qam.hex", "dfe.hex", "sym.hex") + ((LATE,) if LATE in contents else ())
        assert counts == [len(lines[key]) for key in names]
        # a case of reference symbols alone has no QAM beat
        data_symbols = sum(Descriptor(word).kind == DATA for word in next(c for c in cases() if c.name == name).descriptors)
        assert all(count > 0 for key, count in zip(names, counts) if key != "qam.hex")
        assert (counts[1] > 0) == (data_symbols > 0)
        assert all(len(line) == 14 for line in lines[LATE])
        assert [int(line[:2], 16) for line in lines[LATE]] == sorted(int(line[:2], 16) for line in lines[LATE])
        assert all(len(line) == 12 for line in lines["csr.hex"])
        assert lines["csr.hex"][-1].startswith("0001") and int(lines["csr.hex"][-1], 16) & 1
        assert all(len(line) == 9 and line[0] in "01" for line in lines["qam.hex"] + lines["dfe.hex"])
        symbol_counts = [int(value, 16) for value in lines["sym.hex"]]
        assert sum(symbol_counts) == len(lines["dfe.hex"])
        starts = np.cumsum([0] + symbol_counts[:-1])
        firsts = [index for index, line in enumerate(lines["dfe.hex"]) if line[0] == "1"]
        assert firsts == list(starts)
        assert contents["case.txt"].startswith("Generated by python3 -m model.vectors tests/cases")
        assert_case_leads(contents["case.txt"])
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
    late = []
    if os.path.isfile(os.path.join(folder, LATE)):
        late = [(int(line[:2], 16), int(line[2:6], 16), int(line[6:], 16)) for line in hex_lines(folder, LATE)]
    beats = [(int(line[0]), signed(int(line[5:], 16), 16), signed(int(line[1:5], 16), 16))
             for line in hex_lines(folder, "qam.hex")]
    counts = [int(line, 16) for line in hex_lines(folder, "sym.hex")]
    half_sc = registers[0x1] >> 1 & 1
    freq = registers.get(0x3, 0)

    # register contents after the late writes of strobes up to j, for j = -1 to the last strobe
    states = [dict(registers)]
    for strobe in range(len(counts)):
        state = dict(states[-1])
        state.update({address: value for when, address, value in late if when == strobe})
        states.append(state)

    target = signed(registers.get(0x4, 0) & 0xFF, 8)
    applied = min(max(target, -64), 63)
    next_try = 0
    position = 0
    sent = 0
    symbols = []
    for k, count in enumerate(counts):
        latched = states[max(k - 2, 0)]
        bank = latched[0x1] >> 2 & 1
        descriptor = Descriptor(latched.get(0x100 + 32 * bank + k % 14, 0))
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
            seq = latched.get(0x110 + 32 * bank + 2 * descriptor.ref, 0)
            zc = latched.get(0x111 + 32 * bank + 2 * descriptor.ref, 0)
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
            # the cyclic shift is exactly the specification's n_cs * n * 1398101 / 2^24, which drifts by
            # up to 0.004 rad from n_cs * n / 12 at the far end of a long sequence
            values = registers[0x7] * np.exp(2j * np.pi * (phase + shift * n * 1398101 / 2 ** 24))
        bins = np.zeros(4096, dtype=complex)
        bins[bin_of(descriptor.subcarriers())] = values
        body = np.fft.ifft(bins) * 64

        # timing advance as seen at the start of symbol k
        now = states[k]
        new_target = signed(now.get(0x4, 0) & 0xFF, 8)
        if new_target != target:
            target = new_target
            next_try = k
        step = 0
        if target != applied and k >= next_try:
            next_try = k + (now[0x5] & 15 or 1)
            direction = 1 if target > applied else -1
            if -64 <= applied + direction <= 63:
                applied += direction
                step = direction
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
