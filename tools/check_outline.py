#!/usr/bin/env python3
"""Aspect ratio of the core and die, and utilization of the core, in a floorplanned odb."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, physical_only, read_block, restart_in_openroad, result, run


def main():
    restart_in_openroad()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--aspect", type=float, default=1.5, help="width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.02, help="relative")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--utilization-tolerance", type=float, default=0.02, help="absolute")
    args = parser.parse_args()

    database, block = read_block(args.odb)
    micron = block.getDbUnitsPerMicron()
    results = []
    for name, area in (("core", block.getCoreArea()), ("die", block.getDieArea())):
        width, height = area.dx() / micron, area.dy() / micron
        if width <= 0 or height <= 0:
            raise CheckError("%s has no %s area" % (args.odb, name))
        ratio = width / height
        ok = abs(ratio / args.aspect - 1) <= args.aspect_tolerance
        results.append(result(ok, "%s outline: %.3f x %.3f um, width / height %.3f, limit %.2f within %.0f%%" % (
            name, width, height, ratio, args.aspect, 100 * args.aspect_tolerance)))

    cells = macros = 0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += master.getArea()
        elif not physical_only(master):
            cells += master.getArea()
            count += 1
    if count == 0:
        raise CheckError("%s has no standard cells" % args.odb)
    core = block.getCoreArea().area()
    utilization = (cells + macros) / core
    ok = abs(utilization - args.utilization) <= args.utilization_tolerance
    results.append(result(ok, "utilization: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), limit %.0f%% within %.0f points" % (
        100 * utilization, cells / micron ** 2, macros / micron ** 2, core / micron ** 2,
        100 * args.utilization, 100 * args.utilization_tolerance)))
    return results


if __name__ == "__main__":
    run(main)
