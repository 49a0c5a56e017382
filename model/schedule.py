import sys
from functools import lru_cache

import numpy as np

from .engine import stage_plan
from .layout import ALLOWED_RB, ifft_plan, plan_for
from .mapping import DATA, REFERENCE, Descriptor
from .output import LONG_PREFIX, PREFIX

SAMPLE_PERIOD = 9
SYMBOL_CYCLES = SAMPLE_PERIOD * (PREFIX + 4096)

# transform: cycles from a stage's last group start to the next stage's first, per group class and
# direction, and the cycles around the stages from the start decision to done
STAGE_GAP = {
    ("dif", 0): 16, ("dif", 1): 20, ("dif", 2): 22,
    ("dit", 0): 19, ("dit", 1): 22, ("dit", 2): 24,
}
TRANSFORM_TAIL = 10

# mapper: cycles from the start decision to done
DATA_MAPPING_TAIL = 22
# 1031 cycles, one more taken for the two-stage word map
ZERO_MAPPING = 1032
# the first spread-buffer read of a data mapping, after the start decision
MAPPER_FIRST_READ = 18
# sequence generator: sweep start, first element, pipeline and queue depth
MAPPER_SWEEP = 5
SEQUENCE_FIRST = 8
SEQUENCE_PIPELINE = 9
SEQUENCE_QUEUE = 8
MAPPER_DRAIN = 3

# input stage: start after the decision that latches the symbol, first index-map word, queue
INPUT_START = 2
INPUT_WORD = 4
INPUT_QUEUE = 4

# the IFFT must be done this many cycles before the strobe so that the output queue holds the first
# sample; a buffer set is released this many cycles before the strobe that ends its symbol
OUTPUT_LEAD = 16
RELEASE_EARLY = 0

# The core takes a strobe a few tens of cycles after the testbench drives it, because RUN crosses from
# the register clock and the strobe passes a synchronizer, and the output releases a buffer set some
# cycles before its own strobe. A period's busy count is therefore the largest over placements of the
# period up to this many cycles either side of the strobe.
STROBE_SKEW = 64

# figures written into the cases: the model's lead plus this margin
LEAD_MARGIN_FRACTION = 0.02
LEAD_MARGIN_CYCLES = 500


def with_margin(cycles):
    return int(np.ceil(cycles * (1 + LEAD_MARGIN_FRACTION))) + LEAD_MARGIN_CYCLES


def group_class(radix, lane_stage):
    if radix == 5:
        return 2
    return 1 if radix == 4 and not lane_stage else 0


def transform_cycles(plan, mode):
    """start decision to done"""
    total = TRANSFORM_TAIL
    for _, radix, lane_stage, groups, period in stage_plan(plan, mode):
        total += (groups - 1) * period + STAGE_GAP[(mode, group_class(radix, lane_stage))]
    return total


@lru_cache(maxsize=None)
def dft_cycles(size, mode="dif"):
    return transform_cycles(plan_for(size), mode)


@lru_cache(maxsize=None)
def ifft_cycles():
    return transform_cycles(ifft_plan(), "dif")


def data_steps(size):
    """per mapper step the samples it reads, t, t + 1024, ... below size"""
    return [list(range(step, size, 1024))[:4] for step in range(1024)]


@lru_cache(maxsize=None)
def reference_mapping(length, comb):
    """cycles of a reference mapping, the sweep waiting on the sequence generator"""
    stride = 1024 >> comb
    spacing = 1 << comb
    extra = (length - 1) >> (10 - comb)
    first = SEQUENCE_FIRST + extra * stride
    issue = []
    pops = []
    cycle = MAPPER_SWEEP
    for step in range(1024):
        if step % spacing or step // spacing >= length:
            cycle += 1
            continue
        for element in range(step // spacing, length, stride)[:4]:
            index = len(pops)
            while len(issue) <= index:
                known = len(issue)
                when = first if known == 0 else issue[-1] + 1
                if known >= SEQUENCE_QUEUE:
                    when = max(when, pops[known - SEQUENCE_QUEUE] + 1)
                issue.append(when)
            taken = max(cycle, issue[index] + SEQUENCE_PIPELINE)
            pops.append(taken)
            cycle = taken + 1
    return cycle - 1 + MAPPER_DRAIN


def mapping_cycles(descriptor):
    if descriptor.kind == DATA:
        return max(descriptor.length, 1024) + DATA_MAPPING_TAIL
    if descriptor.kind == REFERENCE:
        return reference_mapping(descriptor.length, descriptor.comb)
    return ZERO_MAPPING


class Job:
    """one symbol of a burst as the schedule sees it"""

    def __init__(self, descriptor, extra_beats=0):
        self.descriptor = descriptor
        self.kind = descriptor.kind
        self.size = descriptor.length if self.kind == DATA else 0
        self.samples = (LONG_PREFIX if descriptor.long else PREFIX) + 4096
        self.extra_beats = extra_beats
        self.mode = None


@lru_cache(maxsize=None)
def mapper_reads(size, mode):
    """bank of every mapper read cycle after the start decision, and the cycle from which each of the
    first 1024 samples counts as read"""
    plan = plan_for(size)
    banks = plan.bank[plan.output_locations(mode)]
    read_bank = []
    counted = []
    for samples in data_steps(size):
        if not samples:
            read_bank.append(-1)
            continue
        for sample in samples:
            read_bank.append(int(banks[sample]))
        counted.append(MAPPER_FIRST_READ + len(read_bank))
    return tuple(read_bank), tuple(counted)


def input_run(bank, ready_at, mapper_bank, mapper_offset, interval=1.0):
    """cycle simulation of the QAM input stage from in_start; returns (in_done, last accept, conflicts)"""
    size = len(bank)
    free, read, wait, write = 0, 1, 2, 3
    taking = 1
    ready = 0
    queue = 0
    captured = 0
    accepted = 0
    last_accept = 0
    writing = False
    slots = [free, free]
    slot_sample = [0, 0]
    oldest = 0
    following = 0
    taken = 0
    conflicts = 0
    cycle = 0
    while True:
        offered = accepted < size and int(accepted * interval) <= cycle
        accept = offered and ready and taking
        taking_next = 0 if accept and accepted == size - 1 else taking
        take = (writing and cycle >= INPUT_WORD and slots[following] == free and queue > 0
                and ready_at(taken) <= cycle)
        queue_next = queue + captured - int(take)

        target = oldest
        access = True
        storing = slots[oldest] == write
        if not storing and slots[oldest] != read:
            target = 1 - oldest
            access = slots[target] == read
        mapper = mapper_bank[cycle - mapper_offset] if 0 <= cycle - mapper_offset < len(mapper_bank) else -1
        grant = access and bank[slot_sample[target]] != mapper
        conflicts += access and not grant

        state = list(slots)
        if take:
            state[following] = read
            slot_sample[following] = taken
            following = 1 - following
            taken += 1
        for k in range(2):
            if slots[k] == wait:
                state[k] = write
        if grant:
            if storing:
                state[target] = free
                oldest = 1 - oldest
                if slot_sample[target] == size - 1:
                    return cycle + 1, last_accept, conflicts
            else:
                state[target] = wait
        slots = state
        if accept:
            accepted += 1
            last_accept = cycle
        ready = taking_next and queue_next <= INPUT_QUEUE - 2
        captured = int(accept)
        queue = queue_next
        taking = taking_next
        writing = True
        cycle += 1


@lru_cache(maxsize=None)
def free_input(size, mode, interval):
    plan = plan_for(size)
    bank = plan.bank[plan.input_locations(mode)].tolist()
    return input_run(bank, lambda n: 0, (), 0, interval)


@lru_cache(maxsize=None)
def trailing_input(size, before_mode, mode, interval):
    """input of a data symbol behind the mapper's readout of the symbol before it, from in_start"""
    plan = plan_for(size)
    locations = plan.input_locations(mode)
    if not np.array_equal(plan.output_locations(before_mode), locations):
        raise AssertionError("readout and input do not walk the same locations")
    bank = plan.bank[locations].tolist()
    read_bank, counted = mapper_reads(size, before_mode)
    done = max(size, 1024) + DATA_MAPPING_TAIL - INPUT_START

    def ready_at(n):
        return counted[n] - INPUT_START if n < len(counted) else done

    return input_run(bank, ready_at, read_bank, MAPPER_FIRST_READ - INPUT_START, interval)


class Schedule:
    """the symbol sequencer: mapping of j, IFFT of j and the DFT of j + 1 one after another"""

    def __init__(self, jobs, first_strobe, interval=1.0):
        self.jobs = jobs
        self.first_strobe = first_strobe
        self.interval = interval
        self.strobes = [first_strobe]
        for job in jobs[:-1]:
            self.strobes.append(self.strobes[-1] + SAMPLE_PERIOD * job.samples)
        self.run()

    def set_modes(self):
        previous = None
        for job in self.jobs:
            if job.kind != DATA:
                continue
            same = previous is not None and previous.size == job.size
            job.mode = "dit" if same and previous.mode == "dif" else "dif"
            previous = job

    def start_input(self, k, start, mapping=None):
        job = self.jobs[k]
        self.input_start[k] = start
        if mapping is None:
            done, last, conflicts = free_input(job.size, job.mode, self.interval)
        else:
            before = self.jobs[mapping]
            done, last, conflicts = trailing_input(job.size, before.mode, job.mode, self.interval)
        self.input_done[k] = start + done + job.extra_beats
        self.last_accept[k] = start + last + job.extra_beats
        self.conflicts[k] = conflicts

    def run(self):
        self.set_modes()
        count = len(self.jobs)
        self.map_span = [None] * count
        self.ifft_span = [None] * count
        self.dft_span = [None] * count
        self.input_start = [None] * count
        self.input_done = [None] * count
        self.last_accept = [None] * count
        self.conflicts = [0] * count
        self.missed = []
        ready = 1
        if self.jobs[0].kind == DATA:
            self.start_input(0, INPUT_START)
        for k, job in enumerate(self.jobs):
            if job.kind == DATA:
                start = max(ready, self.input_done[k])
                self.dft_span[k] = (start, start + dft_cycles(job.size, job.mode))
                ready = self.dft_span[k][1]
            if k >= 2:
                ready = max(ready, self.strobes[k - 1] - RELEASE_EARLY + 1)
            mapped = ready + mapping_cycles(job.descriptor)
            self.map_span[k] = (ready, mapped)
            if k + 1 < count and self.jobs[k + 1].kind == DATA:
                following = self.jobs[k + 1]
                if job.kind == DATA and job.size == following.size:
                    self.start_input(k + 1, ready + INPUT_START, mapping=k)
                elif job.kind == DATA:
                    self.start_input(k + 1, mapped + INPUT_START)
                else:
                    self.start_input(k + 1, ready + INPUT_START)
            self.ifft_span[k] = (mapped, mapped + ifft_cycles())
            if self.ifft_span[k][1] + OUTPUT_LEAD > self.strobes[k]:
                self.missed.append(k)
            ready = self.ifft_span[k][1] + 1

    def busy(self, k):
        """cycles of period k (strobe k to strobe k + 1) in which the engine or the mapper works, the
        largest over every placement of the period up to STROBE_SKEW cycles either side of the strobe"""
        length = SAMPLE_PERIOD * self.jobs[k].samples
        begin = self.strobes[k] - STROBE_SKEW
        end = self.strobes[k] + length + STROBE_SKEW
        active = np.zeros(end - begin, dtype=bool)
        for spans in (self.map_span, self.ifft_span, self.dft_span):
            for span in spans:
                if span is None:
                    continue
                low = max(span[0], begin) - begin
                high = min(span[1] + 1, end) - begin
                if high > low:
                    active[low:high] = True
        total = np.concatenate([[0], np.cumsum(active)])
        return int((total[length:] - total[:2 * STROBE_SKEW + 1]).max())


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
    done, last, _ = input_run([0, 1, 2, 3], lambda n: 0, (), 0)
    return done - last


def allocation_row(n_rb, start_rb=0):
    size = 12 * n_rb
    jobs = data_jobs(n_rb, start_rb=start_rb)
    lead = earliest_first_strobe(jobs)
    steady = Schedule(jobs, lead + SYMBOL_CYCLES)
    k = 2
    mapping = steady.map_span[k][1] - steady.map_span[k][0]
    transform = steady.ifft_span[k][1] - steady.ifft_span[k][0]
    spreading = max(dft_cycles(size, "dif"), dft_cycles(size, "dit"))
    busy = max(steady.busy(k), steady.busy(k + 1))
    # symbol k + 2 is input from the mapping of k + 1 on, and its DFT must end by the release of its set
    deadline = steady.strobes[k + 1] - RELEASE_EARLY
    window = deadline - spreading - input_tail() - steady.input_start[k + 2]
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
    reference = reference_mapping(3240, 0) + ifft_cycles() + dft_cycles(3240, "dit")
    print("largest with a reference symbol of 3240 elements: %d cycles" % reference)
    return 0 if max(worst["busy"], reference) < SYMBOL_CYCLES else 1


if __name__ == "__main__":
    sys.exit(main())
