#!/usr/bin/env python3
"""Four-state Icarus simulation of the RTL from unknown registers and closed clock gates through a reset."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, result, run
import simlib

CONTROL = ["qam_ready", "dfe_valid", "dfe_first", "csr_ack"]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += text[index] == "("
        depth -= text[index] == ")"
        if depth == 0:
            return index + 1
    raise CheckError("unbalanced parentheses")


def top_ports(paths, top):
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        match = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
        if not match:
            continue
        position = match.end()
        while True:
            rest = text[position:].lstrip()
            position = len(text) - len(rest)
            if rest.startswith("import"):
                position = text.index(";", position) + 1
            elif rest.startswith("#"):
                position = balanced(text, text.index("(", position))
            else:
                break
        if not text[position:].startswith("("):
            raise CheckError("module %s in %s has no port list" % (top, path))
        body = text[position + 1:balanced(text, position) - 1]
        ports = {}
        direction = None
        depth = 0
        item = ""
        for character in body + ",":
            if character == "," and depth == 0:
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if not words or direction is None:
                    raise CheckError("cannot read the port '%s' of %s" % (item.strip(), top))
                ports[words[-1]] = direction
                item = ""
                continue
            depth += character in "([{"
            depth -= character in ")]}"
            item += character
        return ports
    raise CheckError("no file defines module %s" % top)


def testbench(top, ports, clocks, resets, outputs, reset_ns, check_ns, step_ns):
    lines = ["`timescale 1ns/1ps", "module xprop_tb;"]
    for index, (port, period) in enumerate(clocks):
        lines.append("  reg clock_%d = 1'b0;" % index)
        lines.append("  always #%.4f clock_%d = ~clock_%d;" % (period / 2, index, index))
    lines.append("  integer sample;")
    for output in outputs:
        lines.append("  reg seen_%s = 1'b0;" % output)
    lines.append("")
    lines.append("  initial begin")
    for index, (port, period) in enumerate(clocks):
        lines.append("    force %s.%s = clock_%d;" % (top, port, index))
    for port, active in resets:
        lines.append("    force %s.%s = 1'b%d;" % (top, port, active))
    driven = {port for port, _ in clocks} | {port for port, _ in resets}
    for port, direction in ports.items():
        if direction == "input" and port not in driven:
            lines.append("    force %s.%s = '0;" % (top, port))
    lines.append("    #%.4f;" % reset_ns)
    for port, active in resets:
        lines.append("    force %s.%s = 1'b%d;" % (top, port, 1 - active))
    lines.append("    for (sample = 0; sample <= %d; sample = sample + 1) begin" % round(check_ns / step_ns))
    for output in outputs:
        lines.append("      if ($isunknown(%s.%s) && !seen_%s) begin" % (top, output, output))
        lines.append('        $display("unknown %s %%0.3f", $realtime);' % output)
        lines.append("        seen_%s = 1'b1;" % output)
        lines.append("      end")
    lines.append("      #%.4f;" % step_ns)
    lines.append("    end")
    lines.append('    $display("xprop done %0.3f", $realtime);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--outputs", nargs="+", default=CONTROL)
    parser.add_argument("--work", default="build/checks/xprop")
    parser.add_argument("--reset-cycles", type=int, default=8, help="cycles of the slowest clock in reset")
    parser.add_argument("--check-cycles", type=int, default=64, help="cycles of the slowest clock checked after reset")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        raise CheckError("%s is missing" % args.design)
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        top = design["top"]
        sources = design["files"]
        clocks = [(clock["port"], clock["period_ns"]) for clock in design["clocks"]]
        resets = [(reset["port"], 0 if reset["active"] == "low" else 1)
                  for reset in [design["reset"]] + design.get("more_resets", [])]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError("%s cannot be read: %s" % (args.design, error))
    root = os.path.dirname(os.path.abspath(args.design))
    files = [os.path.join(root, path) for path in sources]
    missing = [path for path in sources if not os.path.isfile(os.path.join(root, path))]
    if missing:
        raise CheckError("missing RTL: %s" % ", ".join(missing))
    ports = top_ports(files, top)
    if not clocks:
        raise CheckError("%s names no clock" % args.design)
    for port, _ in clocks + resets:
        if ports.get(port) != "input":
            raise CheckError("%s has no input %s" % (top, port))
    for output in args.outputs:
        if ports.get(output) != "output":
            raise CheckError("%s has no output %s" % (top, output))

    # release the resets away from every clock edge
    slowest = max(period for _, period in clocks)
    fastest = min(period for _, period in clocks)
    reset_ns = args.reset_cycles * slowest + fastest / 8
    while any(abs(reset_ns / (period / 2) - round(reset_ns / (period / 2))) * period / 2 < 0.02 for _, period in clocks):
        reset_ns += 0.05
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "xprop_tb.sv"), "w") as handle:
        handle.write(testbench(top, ports, clocks, resets, args.outputs, reset_ns,
                               args.check_cycles * slowest, fastest / 2))
    models = simlib.own_models(args.work)

    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", "xprop.vvp", "-s", top, "-s", "xprop_tb"]
    command += ["-I%s" % os.path.join(root, path) for path in design.get("inc", [])]
    command += ["xprop_tb.sv"] + [os.path.abspath(path) for path in files + models]
    try:
        build = subprocess.run(command, cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
        if build.returncode != 0:
            raise CheckError("iverilog failed: %s" % build.stderr.strip()[-2000:])
        simulation = subprocess.run(["vvp", "-n", "xprop.vvp"], cwd=args.work, capture_output=True, text=True,
                                    timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(error)
    with open(os.path.join(args.work, "xprop.log"), "w") as handle:
        handle.write(simulation.stdout + simulation.stderr)
    done = re.search(r"^xprop done ([0-9.]+)$", simulation.stdout, re.M)
    if not done:
        raise CheckError("the simulation did not finish (see %s)" % os.path.join(args.work, "xprop.log"))
    unknown = dict(re.findall(r"^unknown (\S+) ([0-9.]+)$", simulation.stdout, re.M))

    results = []
    for output in args.outputs:
        if output in unknown:
            text = "%s: unknown at %s ns, %.3f ns after the reset release" % (output, unknown[output], float(unknown[output]) - reset_ns)
        else:
            text = "%s: known from the reset release at %.3f ns to %s ns" % (output, reset_ns, done.group(1))
        results.append(result(output not in unknown, text))
    return results


if __name__ == "__main__":
    run(main)
