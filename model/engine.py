from .layout import ifft_plan, plan_for

# a group's last write is issued PIPELINE - 1 cycles after its first read
PIPELINE = 12

# the mapper's last IFFT word is written this many cycles after its last read
MAPPER_LATENCY = 2


def group_period(radix, lane_stage):
    if lane_stage:
        return 4
    return 8 if radix in (4, 5) else 4


def access_cycles(radix, lane_stage):
    return 2 if radix == 5 and not lane_stage else 1


def stage_plan(plan, mode):
    """(digit, radix, lane stage, groups, period) per stage, in engine order"""
    stages = []
    for digit in plan.stage_order(mode):
        radix = plan.radices[digit]
        lane_stage = digit == 0
        groups = plan.size // 4 if lane_stage else plan.size // (4 * radix)
        stages.append((digit, radix, lane_stage, groups, group_period(radix, lane_stage)))
    return stages


def stage_cycles(groups, period):
    return (groups - 1) * period + PIPELINE


def transform_cycles(plan, mode):
    return sum(stage_cycles(groups, period) for _, _, _, groups, period in stage_plan(plan, mode))


def dft_cycles(size):
    return transform_cycles(plan_for(size), "dif")


def ifft_cycles():
    return transform_cycles(ifft_plan(), "dif")


