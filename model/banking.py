import sys

import numpy as np

from .engine import PIPELINE, access_cycles, stage_plan
from .layout import ALLOWED_RB, BANKS, LANES, WORDS, ifft_plan, plan_for


class BankingError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise BankingError(message)


def check_memory_map(plan):
    require(plan.bank.min() >= 0 and plan.bank.max() < BANKS, "bank out of range")
    require(plan.address.min() >= 0 and plan.address.max() < WORDS, "address %d out of range" % plan.address.max())
    require(plan.lane.min() >= 0 and plan.lane.max() < LANES, "lane out of range")
    require(len(np.unique(plan.memory_index)) == plan.size, "two locations share a bank, address and lane")
    for mode in ("dif", "dit"):
        for locations in (plan.input_locations(mode), plan.output_locations(mode)):
            permutation = np.array_equal(np.sort(locations), np.arange(plan.size))
            require(permutation, "%s index map is not a permutation" % mode)


def word_groups(plan, digit):
    """member words of every group of a stage, as location arrays [group, member, lane]"""
    lane_stride = plan.strides[0]
    base = plan.groups(digit)
    if digit == 0:
        words = base[:, None] + np.arange(LANES)[None, :] * lane_stride
        return words[:, None, :]
    base = base[(base // lane_stride) % LANES == 0]
    radix = plan.radices[digit]
    members = base[:, None] + np.arange(radix)[None, :] * plan.strides[digit]
    return members[:, :, None] + np.arange(LANES)[None, None, :] * lane_stride


def check_stage(plan, digit, radix, lane_stage, period, start):
    """cycle and bank of every access of the stage, and its group count"""
    groups = word_groups(plan, digit)
    bank = plan.bank[groups]
    address = plan.address[groups]
    require(np.all(bank == bank[:, :, :1]) and np.all(address == address[:, :, :1]), "a word's lanes are split")
    bank = bank[:, :, 0]
    count = len(groups)
    cycles = []
    banks = []
    if lane_stage:
        require(groups.shape[1] == 1, "lane stage group is not one word")
        reads = np.zeros((count, 1), dtype=np.int64)
    else:
        repeat = np.zeros_like(bank)
        for member in range(radix):
            repeat[:, member] = (bank[:, :member] == bank[:, member:member + 1]).sum(axis=1)
        cycles_needed = repeat.max() + 1
        message = "radix-%d group needs %d bank cycles" % (radix, cycles_needed)
        require(cycles_needed <= access_cycles(radix, False), message)
        if radix == 5:
            require(np.all(repeat.sum(axis=1) == 1), "radix-5 group does not take exactly one second cycle")
        reads = repeat
    first = start + np.arange(count)[:, None] * period
    cycles.append((first + reads).ravel())
    banks.append(bank.ravel())
    writes = access_cycles(radix, lane_stage)
    cycles.append((first + PIPELINE - writes + reads).ravel())
    banks.append(bank.ravel())
    return np.concatenate(cycles), np.concatenate(banks), count


def twiddle_words(plan, digit):
    """largest number of twiddle-store words one group needs, and whether lanes share them"""
    groups = word_groups(plan, digit)
    radix = plan.radices[digit]
    factor, length, mu = plan.stage_twiddle(digit, groups[:, 0, :])
    shared = bool(np.all(mu == mu[:, :1])) if digit != 0 else True
    step = factor.table // length
    exponents = (np.arange(1, radix)[None, :] * mu[:, :1] * step) % factor.table
    if factor.table == 4096:
        offset = exponents & 511
        index = np.where((exponents >> 9) & 1, 512 - offset, offset)
        index = np.where(index == 512, -1, index)
    else:
        half = np.where(exponents > factor.table // 2, factor.table - exponents, exponents)
        index = {729: 512, 125: 877}[factor.table] + half
    index = np.where(exponents == 0, -1, index)
    most = 0
    for row in index:
        most = max(most, len({entry // 2 for entry in row if entry >= 0}))
    return most, shared


def check_plan(plan):
    check_memory_map(plan)
    summary = {}
    for mode in ("dif", "dit"):
        start = 0
        all_cycles = []
        all_banks = []
        second_cycles = 0
        stall = 0
        for digit, radix, lane_stage, groups, period in stage_plan(plan, mode):
            cycles, banks, count = check_stage(plan, digit, radix, lane_stage, period, start)
            require(count == groups, "group count")
            all_cycles.append(cycles)
            all_banks.append(banks)
            if radix == 5 and not lane_stage:
                second_cycles += count
            words, shared = twiddle_words(plan, digit)
            require(shared, "lanes of a group need different twiddles")
            stall += max(0, words - period) * count
            start += (groups - 1) * period + PIPELINE
        cycles = np.concatenate(all_cycles)
        banks = np.concatenate(all_banks)
        key = cycles * BANKS + banks
        require(len(np.unique(key)) == len(key), "%s schedule puts two accesses on one bank in one cycle" % mode)
        summary[mode] = (start, second_cycles, stall)
    return summary


def describe(plan):
    return ".".join(str(r) for r in plan.radices)


def main():
    failed = 0
    plans = [plan_for(12 * n) for n in ALLOWED_RB] + [ifft_plan()]
    for plan in plans:
        try:
            summary = check_plan(plan)
            words = plan.size // LANES
            used = int(plan.address.max()) + 1
            stalls = summary["dif"][2] + summary["dit"][2]
            print("%-5d digits %-15s words %4d addresses %3d dif %5d cycles dit %5d cycles radix-5 second cycles %3d "
                  "twiddle stalls %d ok" % (plan.size, describe(plan), words, used, summary["dif"][0], summary["dit"][0],
                                            summary["dif"][1], stalls))
        except BankingError as error:
            failed += 1
            print("%-5d digits %-15s FAIL %s" % (plan.size, describe(plan), error))
    print("banking: %d sizes checked, %d failed" % (len(plans), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
