#!/usr/bin/env python3
"""Every macro clock pin of a flat gate-level netlist is driven from a clock port through buffers and inverters only."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, result, run
import netlist

PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
LIBERTY = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}]*);")


def read_lef(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("LEF %s is missing" % path)
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = cells.setdefault(words[1], {"class": None, "pins": {}})
                    name = words[1]
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    cell["class"] = words[1]
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and len(words) > 1:
                    cell["pins"][pin] = words[1].lower()
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:] == [name]:
                    cell = None
    if not cells:
        raise CheckError("no cell in %s" % ", ".join(paths))
    return cells


def read_clock_pins(paths):
    clock_pins = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("Liberty %s is missing" % path)
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        stack = []
        for match in LIBERTY.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
            elif match.group(3):
                if not stack:
                    raise CheckError("%s: unbalanced braces" % path)
                stack.pop()
            elif match.group(4) == "clock" and match.group(5).strip().strip('"') == "true":
                cells = [name for kind, name in stack if kind == "cell"]
                if not cells or stack[-1][0] != "pin":
                    raise CheckError("%s: a clock attribute outside a cell pin" % path)
                clock_pins.setdefault(cells[-1], set()).add(stack[-1][1])
        if stack:
            raise CheckError("%s ends inside group %s" % (path, stack[-1][0]))
    return clock_pins


def platform_files(path):
    if not os.path.isfile(path):
        raise CheckError("%s is missing (make tech writes it)" % path)
    with open(path) as handle:
        summary = json.load(handle)
    return summary["cell_lefs"] + summary["macro_lefs"], summary["macro_libs"]


class Drivers:
    def __init__(self, top, modules, cells):
        self.top = top
        self.drivers = {}
        for inst in top.instances:
            if inst.cell in modules:
                raise CheckError("instance %s of module %s: the netlist is not flat" % (inst.name, inst.cell))
            if inst.cell not in cells:
                raise CheckError("no LEF for cell %s (instance %s)" % (inst.cell, inst.name))
            for pin, expression in inst.pins.items():
                if cells[inst.cell]["pins"].get(pin) == "output":
                    for bit in netlist.expression_bits(top, expression):
                        self.add(bit, ("pin", inst, pin))
        for port, kind in top.directions.items():
            if kind == "input":
                for bit in top.bits(port):
                    self.add(bit, ("port", bit))
        for left, right in top.assigns:
            left, right = netlist.expression_bits(top, left), netlist.expression_bits(top, right)
            if len(left) != len(right):
                raise CheckError("assign of %d bits to %d bits in %s" % (len(right), len(left), top.name))
            for target, source in zip(left, right):
                self.add(target, ("alias", source))

    def add(self, bit, driver):
        if bit in self.drivers:
            raise CheckError("net %s has more than one driver" % bit)
        self.drivers[bit] = driver

    def trace(self, bit):
        # returns the source, the buffers and inverters passed and how many of them invert
        passed = []
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                raise CheckError("the net %s lies on a loop of buffers" % bit)
            seen.add(bit)
            if bit.startswith("1'b"):
                return "constant %s" % bit, passed, inversions
            driver = self.drivers.get(bit)
            if driver is None:
                return "undriven net %s" % bit, passed, inversions
            if driver[0] == "alias":
                bit = driver[1]
                continue
            if driver[0] == "port":
                return "port %s" % bit, passed, inversions
            inst = driver[1]
            if not PASS_THROUGH.match(inst.cell) or "A" not in inst.pins:
                return "pin %s of %s (%s)" % (driver[2], inst.name, inst.cell), passed, inversions
            passed.append(inst.name)
            inversions += bool(INVERTING.match(inst.cell))
            bits = netlist.expression_bits(self.top, inst.pins["A"])
            if len(bits) != 1:
                raise CheckError("pin A of %s is not connected to one net" % inst.name)
            bit = bits[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--clock", action="append", help="clock port that may reach a macro (default core_clk and reg_clk)")
    parser.add_argument("--platform", default="build/tech/platform.json", help="LEF and Liberty list written by make tech")
    parser.add_argument("--lef", action="append", help="cell and macro LEF, instead of the platform's")
    parser.add_argument("--liberty", action="append", help="macro Liberty, instead of the platform's")
    args = parser.parse_args()
    clocks = args.clock or ["core_clk", "reg_clk"]

    lefs, libs = (args.lef, args.liberty) if args.lef and args.liberty else platform_files(args.platform)
    cells = read_lef(lefs)
    clock_pins = read_clock_pins(libs)
    modules = netlist.read(args.netlist)
    top = netlist.top_module(modules, args.top)
    for clock in clocks:
        if top.directions.get(clock) != "input":
            raise CheckError("%s is not an input port of %s" % (clock, top.name))
    drivers = Drivers(top, modules, cells)

    macros = [inst for inst in top.instances if cells[inst.cell]["class"] == "BLOCK"]
    if not macros:
        return [result(False, "%s has no macro instance" % top.name)]
    results = []
    for inst in sorted(macros, key=lambda inst: inst.name):
        pins = sorted(clock_pins.get(inst.cell, ()))
        if not pins:
            results.append(result(False, "%s (%s): no clock pin in the Liberty" % (inst.name, inst.cell)))
            continue
        for pin in pins:
            bits = netlist.expression_bits(top, inst.pins.get(pin, []))
            if len(bits) != 1:
                results.append(result(False, "%s/%s is not connected to one net" % (inst.name, pin)))
                continue
            source, passed, inversions = drivers.trace(bits[0])
            text = "%s/%s from %s through %d buffers and inverters" % (inst.name, pin, source, len(passed))
            if source not in ["port %s" % clock for clock in clocks]:
                results.append(result(False, text + ", not from %s" % " or ".join(clocks)))
            elif inversions % 2:
                results.append(result(False, text + ", %d of them inverting" % inversions))
            else:
                results.append(result(True, text))
    return results


if __name__ == "__main__":
    run(main)
