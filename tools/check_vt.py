#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of an odb or a Verilog netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, physical_only, read_block, restart_in_openroad, result, run
import netlist

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def odb_counts(path):
    restart_in_openroad()
    database, block = read_block(path)
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or physical_only(master):
            continue
        counts[master.getName()] = counts.get(master.getName(), 0) + 1
    return counts


def netlist_counts(paths, top):
    modules = netlist.read(paths)
    counts = netlist.cell_counts(modules, netlist.top_module(modules, top))
    macros = {cell: number for cell, number in counts.items() if not STANDARD.search(cell)}
    if macros:
        print("not standard cells: %s" % ", ".join("%s x%d" % item for item in sorted(macros.items())))
    return {cell: number for cell, number in counts.items() if STANDARD.search(cell) and not PHYSICAL.match(cell)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="+", help="one odb, or the Verilog files of a netlist")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--limit", type=float, default=0.25)
    args = parser.parse_args()

    if len(args.design) == 1 and args.design[0].endswith(".odb"):
        counts = odb_counts(args.design[0])
    else:
        counts = netlist_counts(args.design, args.top)
    cells = sum(counts.values())
    if cells == 0:
        raise CheckError("no standard cells in %s" % " ".join(args.design))

    flavours = {}
    for cell, number in counts.items():
        match = STANDARD.search(cell)
        flavour = match.group(1) if match else "other"
        flavours[flavour] = flavours.get(flavour, 0) + number
    slvt = sum(number for cell, number in counts.items() if "_SL" in cell)
    share = slvt / cells
    mix = ", ".join("%s %d" % item for item in sorted(flavours.items()))
    return [result(share <= args.limit, "SLVT share: %.2f%% of %d standard cells, limit %.2f%% (%s)" % (
        100 * share, cells, 100 * args.limit, mix))]


if __name__ == "__main__":
    run(main)
