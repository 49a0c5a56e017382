import sys
from collections import deque
from functools import lru_cache

import numpy as np

from .engine import MAPPER_LATENCY, dft_cycles, ifft_cycles
from .layout import ALLOWED_RB, plan_for
from .mapping import DATA, Descriptor, word_sources
from .output import LONG_PREFIX, PREFIX

SAMPLE_PERIOD = 9
SYMBOL_CYCLES = SAMPLE_PERIOD * (PREFIX + 4096)

# the IFFT must end this many cycles before the strobe so that the output FIFO holds the first samples
OUTPUT_LEAD = 16

# the RMW write of a beat lands two cycles after its read
RMW_GAP = 2
INPUT_DEPTH = 2


class Job:
    """one symbol of a burst as the schedule sees it"""

    def __init__(self, descriptor, extra_beats=0):
        self.descriptor = descriptor
        self.kind = descriptor.kind
        self.size = descriptor.length if self.kind == DATA else 0
        self.samples = (LONG_PREFIX if descriptor.long else PREFIX) + 4096
        self.extra_beats = extra_beats
        self.mode = None


def mapper_reads(descriptor):
    return mapper_reads_of(descriptor.word)


@lru_cache(maxsize=None)
def mapper_reads_of(word_code):
    """per IFFT word its source indices, and the cycle offset of every read"""
    sources = word_sources(Descriptor(word_code))
    valid = sources >= 0
    per_word = valid.sum(axis=1)
    span = np.maximum(1, per_word)
    start = np.concatenate([[0], np.cumsum(span)[:-1]])
    rank = np.cumsum(valid, axis=1) - 1
    offsets = start[:, None] + rank
    return sources, valid, offsets, int(span.sum()) + MAPPER_LATENCY


def input_run(size, bank, word, ready_at, mapper_bank, mapper_start, offer_start, interval, extra_beats=0):
    """cycle simulation of the QAM input stage; returns (completion, last accept, conflicts)"""
    pending = deque()
    inflight = deque()
    accepted = 0
    written = 0
    conflicts = 0
    last_accept = offer_start
    cycle = offer_start
    limit = len(mapper_bank)
    while written < size:
        index = cycle - mapper_start
        mapper = mapper_bank[index] if 0 <= index < limit else -1
        write_bank = -1
        met = False
        if inflight and inflight[0][1] <= cycle:
            n = inflight[0][0]
            if bank[n] == mapper:
                met = True
            else:
                inflight.popleft()
                written += 1
                write_bank = bank[n]
        if pending:
            n = pending[0]
            if ready_at[n] <= cycle and all(word[m] != word[n] for m, _ in inflight):
                if bank[n] == mapper:
                    met = True
                elif bank[n] != write_bank:
                    pending.popleft()
                    inflight.append((n, cycle + RMW_GAP))
        if accepted < size and len(pending) < INPUT_DEPTH and offer_start + int(accepted * interval) <= cycle:
            pending.append(accepted)
            accepted += 1
            last_accept = cycle
        conflicts += met
        cycle += 1
    return cycle + extra_beats, last_accept + extra_beats, conflicts


@lru_cache(maxsize=None)
def trailing_input(before_word, before_mode, word_code, mode, offset, interval, extra):
    """input of a data symbol relative to the mapper start of the data symbol before it, or to its own
    first offer when there is none to trail"""
    plan = plan_for(Descriptor(word_code).length)
    locations = plan.input_locations(mode)
    bank = plan.bank[locations].tolist()
    word = (plan.memory_index[locations] // 4).tolist()
    if before_word is None:
        return input_run(plan.size, bank, word, [0] * plan.size, [], 0, 0, interval, extra)
    sources, valid, offsets, cycles = mapper_reads(Descriptor(before_word))
    read_locations = plan.output_locations(before_mode)
    if not np.array_equal(read_locations, locations):
        raise AssertionError("readout and input do not walk the same locations")
    read_time = np.zeros(plan.size, dtype=np.int64)
    read_time[sources[valid]] = offsets[valid]
    read_bank = np.full(cycles - MAPPER_LATENCY, -1, dtype=np.int64)
    read_bank[offsets[valid]] = plan.bank[read_locations[sources[valid]]]
    return input_run(plan.size, bank, word, (read_time + 1).tolist(), read_bank.tolist(), 0, offset, interval, extra)


class Schedule:
    def __init__(self, jobs, first_strobe, interval=1.0):
        self.jobs = jobs
        self.first_strobe = first_strobe
        self.interval = interval
        self.strobes = [first_strobe]
        for job in jobs[:-1]:
            self.strobes.append(self.strobes[-1] + SAMPLE_PERIOD * job.samples)
        self.run()

    def run(self):
        engine_free = 0
        mapper_free = 0
        previous = None
        latch = 0
        count = len(self.jobs)
        self.map_span = [None] * count
        self.ifft_span = [None] * count
        self.dft_span = [None] * count
        self.input_done = [None] * count
        self.last_accept = [None] * count
        self.conflicts = [0] * count
        self.missed = []
        self.read_end = [None] * count
        reads = {}
        for k, job in enumerate(self.jobs):
            if job.kind == DATA:
                same = previous is not None and self.jobs[previous].size == job.size
                job.mode = "dit" if same and self.jobs[previous].mode == "dif" else "dif"
                offer = latch + 1
                if same:
                    before = self.jobs[previous]
                    base = reads[previous]
                    done, last, conflicts = trailing_input(before.descriptor.word, before.mode, job.descriptor.word,
                                                           job.mode, offer - base, self.interval, job.extra_beats)
                else:
                    if previous is not None:
                        offer = max(offer, self.read_end[previous] + 1)
                    base = offer
                    done, last, conflicts = trailing_input(None, None, job.descriptor.word, job.mode, 0,
                                                           self.interval, job.extra_beats)
                done += base
                last += base
                self.input_done[k] = done
                self.last_accept[k] = last
                self.conflicts[k] = conflicts
                start = max(engine_free, done)
                self.dft_span[k] = (start, start + dft_cycles(job.size))
                engine_free = self.dft_span[k][1]
            release = self.strobes[k - 1] if k >= 2 else 0
            map_start = max(release, mapper_free, self.dft_span[k][1] if job.kind == DATA else 0)
            sources, valid, offsets, cycles = mapper_reads(job.descriptor)
            self.map_span[k] = (map_start, map_start + cycles)
            mapper_free = self.map_span[k][1]
            if job.kind == DATA:
                reads[k] = map_start
                self.read_end[k] = map_start + int(offsets[valid].max())
                previous = k
                latch = map_start
            start = max(engine_free, self.map_span[k][1])
            self.ifft_span[k] = (start, start + ifft_cycles())
            engine_free = self.ifft_span[k][1]
            if self.ifft_span[k][1] + OUTPUT_LEAD > self.strobes[k]:
                self.missed.append(k)

    def busy(self, k):
        """cycles of period k (strobe k to strobe k + 1) in which the engine or the mapper works"""
        begin = self.strobes[k]
        end = begin + SAMPLE_PERIOD * self.jobs[k].samples
        active = np.zeros(end - begin, dtype=bool)
        for spans in (self.map_span, self.ifft_span, self.dft_span):
            for span in spans:
                if span is None:
                    continue
                low = max(span[0], begin) - begin
                high = min(span[1], end) - begin
                if high > low:
                    active[low:high] = True
        return int(active.sum())


def earliest_first_strobe(jobs, interval=1.0):
    low = 0
    high = 1 << 20
    while low < high:
        middle = (low + high) // 2
        if Schedule(jobs, middle, interval).missed:
            low = middle + 1
        else:
            high = middle
    return low


def data_jobs(n_rb, count=6, start_rb=0):
    descriptor = Descriptor(Descriptor.encode(DATA, start_rb, n_rb))
    return [Job(descriptor) for _ in range(count)]


def input_tail():
    done, last, _ = input_run(4, [0, 1, 2, 3], [0, 1, 2, 3], [0] * 4, [], 0, 0, 1.0)
    return done - last


def allocation_row(n_rb, start_rb=0):
    size = 12 * n_rb
    jobs = data_jobs(n_rb, start_rb=start_rb)
    lead = earliest_first_strobe(jobs)
    steady = Schedule(jobs, lead + SYMBOL_CYCLES)
    k = 2
    mapping = steady.map_span[k][1] - steady.map_span[k][0]
    transform = steady.ifft_span[k][1] - steady.ifft_span[k][0]
    spreading = dft_cycles(size)
    busy = steady.busy(k)
    window = SYMBOL_CYCLES - spreading - input_tail() - (steady.map_span[k + 1][0] + 1 - steady.strobes[k])
    return {
        "n_rb": n_rb, "size": size, "dft": spreading, "map": mapping, "ifft": transform, "busy": busy,
        "window": window, "interval": window / size, "lead": lead, "conflicts": steady.conflicts[k + 2],
        "input_done": steady.input_done[k + 2] - steady.strobes[k],
    }


def table(rows):
    lines = ["n_rb  size   dft   map  ifft  busy  window  cycles/beat   lead  conflicts"]
    for row in rows:
        lines.append("%4d  %4d  %5d %5d %5d %5d  %6d  %11.2f  %5d  %9d" % (
            row["n_rb"], row["size"], row["dft"], row["map"], row["ifft"], row["busy"], row["window"],
            row["interval"], row["lead"], row["conflicts"]))
    return lines


def main():
    rows = [allocation_row(n_rb) for n_rb in ALLOWED_RB]
    for line in table(rows):
        print(line)
    worst = max(rows, key=lambda row: row["busy"])
    print("largest busy total %d of %d cycles at %d subcarriers" % (worst["busy"], SYMBOL_CYCLES, worst["size"]))
    return 0 if worst["busy"] < SYMBOL_CYCLES else 1


if __name__ == "__main__":
    sys.exit(main())
