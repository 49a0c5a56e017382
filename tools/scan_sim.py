#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain of a chain description, with Icarus."""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, result, run
import netlist
import simlib

PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError("chain description %s is missing" % path)
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 3:
                raise CheckError("%s line %d has no flops" % (path, number))
            chains.append({"scan_in": words[0], "scan_out": words[1], "flops": words[2:]})
    if not chains:
        raise CheckError("%s describes no chain" % path)
    return chains


class Tracer:
    def __init__(self, top, directions):
        self.top = top
        self.instances = {inst.name: inst for inst in top.instances}
        self.drivers = {}
        for inst in top.instances:
            pins = directions.get(inst.cell)
            if pins is None:
                raise CheckError("no model for cell %s (instance %s)" % (inst.cell, inst.name))
            for pin, expression in inst.pins.items():
                if pins.get(pin) == "output":
                    for bit in netlist.expression_bits(top, expression):
                        self.drivers[bit] = ("pin", inst, pin)
        for port, kind in top.directions.items():
            if kind == "input":
                for bit in top.bits(port):
                    self.drivers[bit] = ("port", bit)
        for left, right in top.assigns:
            left, right = netlist.expression_bits(top, left), netlist.expression_bits(top, right)
            if len(left) != len(right):
                raise CheckError("assign of %d bits to %d bits in %s" % (len(right), len(left), top.name))
            for target, source in zip(left, right):
                self.drivers[target] = ("alias", source)

    def pin_bit(self, inst, pin):
        bits = netlist.expression_bits(self.top, inst.pins.get(pin, []))
        if len(bits) != 1:
            raise CheckError("pin %s of %s is not connected to one net" % (pin, inst.name))
        return bits[0]

    def trace(self, bit):
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                raise CheckError("the net %s lies on a loop of buffers" % bit)
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", bit), inversions
            if driver[0] == "alias":
                bit = driver[1]
                continue
            if driver[0] == "port":
                return ("port", bit), inversions
            inst = driver[1]
            if not PASS_THROUGH.match(inst.cell):
                return ("pin", inst.name, driver[2]), inversions
            inversions += bool(INVERTING.match(inst.cell))
            bit = self.pin_bit(inst, "A")


def structure(chain, tracer):
    top = tracer.top
    for port, kind in ((chain["scan_in"], "input"), (chain["scan_out"], "output")):
        base = port.split("[")[0]
        if top.directions.get(base) != kind or port not in top.bits(base):
            return None, "%s is not an %s port of %s" % (port, kind, top.name)
    expected = ("port", chain["scan_in"])
    parity = 0
    flops = chain["flops"]
    for position, name in enumerate(flops + [None]):
        if name is None:
            source, inversions = tracer.trace(chain["scan_out"])
            where = chain["scan_out"]
        else:
            inst = tracer.instances.get(name)
            if inst is None:
                return None, "flop %d (%s) is not an instance of %s" % (position, name, top.name)
            if "SI" not in inst.pins:
                return None, "flop %d (%s) is a %s, which has no SI pin" % (position, name, inst.cell)
            source, inversions = tracer.trace(tracer.pin_bit(inst, "SI"))
            where = "SI of %s" % name
        if source[0] == "pin" and expected[0] == "flop" and source[1] == expected[1] and source[2] in ("Q", "QN"):
            parity += inversions + (source[2] == "QN")
        elif source[0] == "port" and expected[0] == "port" and source[1] == expected[1]:
            parity += inversions
        else:
            wanted = "port %s" % expected[1] if expected[0] == "port" else "the output of %s" % expected[1]
            if source[0] == "pin":
                found = "pin %s of %s" % (source[2], source[1])
            else:
                found = "%s %s" % ("port" if source[0] == "port" else "undriven net", source[1])
            return None, "%s comes from %s, not from %s" % (where, found, wanted)
        expected = ("flop", name)
    return parity % 2, None


def testbench(top, chains, clocks, settings, cycles, period):
    inputs = [port for port in top.ports if top.directions.get(port) == "input"]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in top.ports:
        kind = "reg" if top.directions.get(port) == "input" else "wire"
        width = "[%d:%d] " % top.ranges[port] if port in top.ranges else ""
        lines.append("  %s %s%s;" % (kind, width, port))
    lines.append("  reg [%d:0] stimulus [0:%d];" % (len(chains) - 1, cycles - 1))
    lines.append("  integer cycle;")
    lines.append("")
    lines.append("  %s dut (%s);" % (top.name, ", ".join(".%s(%s)" % (port, port) for port in top.ports)))
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    for port in inputs:
        lines.append("    %s = %s;" % (port, settings.get(port, "'0")))
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    for index, chain in enumerate(chains):
        lines.append("      %s = stimulus[cycle][%d];" % (chain["scan_in"], index))
    lines.append("      #%.3f;" % (period / 2))
    lines.append('      $display("shift %%0d %s", cycle, %s);' % (
        "%b" * len(chains), ", ".join(chain["scan_out"] for chain in chains)))
    lines += ["      %s = 1'b1;" % clock for clock in clocks]
    lines.append("      #%.3f;" % (period / 2))
    lines += ["      %s = 1'b0;" % clock for clock in clocks]
    lines.append("    end")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--chains", required=True, help="chain description: scan_in scan_out flop ... per line")
    parser.add_argument("--top")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--clock", action="append", help="clock port (default: every input ending in clk)")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--period-ns", type=float, default=5.0)
    parser.add_argument("--extra-bits", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    top = netlist.top_module(modules, args.top)
    chains = read_chains(args.chains)
    os.makedirs(args.work, exist_ok=True)
    models = simlib.kit_models(args.work) + simlib.own_models(args.work)
    directions = simlib.pin_directions(models)
    for name, module in modules.items():
        directions[name] = dict(module.directions)
    tracer = Tracer(top, directions)

    # chain structure and inversion parity
    results = []
    for chain in chains:
        chain["parity"], problem = structure(chain, tracer)
        if problem:
            results.append(result(False, "chain %s -> %s: %s" % (chain["scan_in"], chain["scan_out"], problem)))
    chained = [name for chain in chains for name in chain["flops"]]
    scan_flops = [inst.name for inst in top.instances if "SI" in directions.get(inst.cell, {})]
    repeated = len(chained) - len(set(chained))
    outside = sorted(set(scan_flops) - set(chained))
    text = "scan flops: %d in %d chains, %d in no chain, %d listed twice" % (len(set(chained)), len(chains), len(outside), repeated)
    if outside:
        text += " (%s)" % ", ".join(outside[:5])
    results.append(result(not outside and not repeated, text))
    if not all(results):
        return results

    # stimulus, one column per chain
    generator = random.Random(args.seed)
    for chain in chains:
        chain["pattern"] = [generator.randint(0, 1) for _ in range(len(chain["flops"]) + args.extra_bits)]
    cycles = max(len(chain["flops"]) + len(chain["pattern"]) for chain in chains)
    with open(os.path.join(args.work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            bits = [chain["pattern"][cycle] if cycle < len(chain["pattern"]) else 0 for chain in chains]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    clocks = args.clock or [port for port in top.ports if top.directions.get(port) == "input" and port.endswith("clk")]
    for port in clocks + [args.scan_enable, args.test_mode]:
        if top.directions.get(port) != "input":
            raise CheckError("%s has no input %s" % (top.name, port))
    if not clocks:
        raise CheckError("no clock ports in %s" % top.name)
    settings = {clock: "1'b0" for clock in clocks}
    settings[args.scan_enable] = "1'b1"
    settings[args.test_mode] = "1'b1"
    for port in top.ports:
        if port.endswith("rst_n"):
            settings[port] = "1'b1"
    with open(os.path.join(args.work, "scan_shift_tb.v"), "w") as handle:
        handle.write(testbench(top, chains, clocks, settings, cycles, args.period_ns))

    # simulation
    compile_command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v"]
    compile_command += [os.path.abspath(path) for path in args.netlist + models]
    try:
        build = subprocess.run(compile_command, cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
        if build.returncode != 0:
            raise CheckError("iverilog failed: %s" % build.stderr.strip()[-2000:])
        simulation = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=args.work, capture_output=True, text=True,
                                    timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(error)
    with open(os.path.join(args.work, "scan_shift.log"), "w") as handle:
        handle.write(simulation.stdout + simulation.stderr)
    samples = {}
    for line in simulation.stdout.splitlines():
        match = re.match(r"^shift (\d+) ([01xzXZ]+)$", line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
    if "shift done" not in simulation.stdout or len(samples) != cycles:
        raise CheckError("the simulation stopped after %d of %d cycles (see %s)" % (
            len(samples), cycles, os.path.join(args.work, "scan_shift.log")))

    # every pattern bit must leave scan_out exactly one chain length after it entered
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        name = "chain %s -> %s" % (chain["scan_in"], chain["scan_out"])
        mismatch = None
        for bit, value in enumerate(chain["pattern"]):
            expected = str(value ^ chain["parity"])
            seen = samples[bit + length][index]
            if seen != expected:
                mismatch = "bit %d of the pattern left as %s, expected %s" % (bit, seen, expected)
                break
        text = "%s: %d flops, %s, %d bits shifted through" % (
            name, length, "inverting" if chain["parity"] else "not inverting", len(chain["pattern"]))
        results.append(result(mismatch is None, text if mismatch is None else "%s: %d flops, %s" % (name, length, mismatch)))
    return results


if __name__ == "__main__":
    run(main)
