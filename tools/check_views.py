#!/usr/bin/env python3
"""Check that the hand-off views of the block agree with each other and with the routed DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, result, run

TOP = "ultx"
VIEWS = ["ultx.lef", "ultx_ss.lib", "ultx_ff.lib", "ultx.v", "ultx_ss.spef", "ultx_ff.spef", "ultx.gds",
         "ultx_gds.map", "ultx_pins.csv", "ultx_func.sdc", "ultx_shift.sdc"]


def expand(name, bounds):
    if not bounds:
        return [name]
    return ["%s[%d]" % (name, bit) for bit in range(min(bounds), max(bounds) + 1)]


def die_of_def(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                if not units:
                    raise CheckError("%s gives DIEAREA before UNITS" % path)
                return tuple(int(value) / units for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    raise CheckError("%s has no rectangular DIEAREA" % path)


def read_lef(path):
    size = None
    ports = {}
    pin = layer = None
    uses = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not any(re.match(r"\s*MACRO %s$" % TOP, line) for line in lines):
        raise CheckError("%s has no MACRO %s" % (path, TOP))
    obstruction_layers = set()
    in_obs = False
    for line in lines:
        stripped = line.strip()
        match = re.match(r"SIZE (\S+) BY (\S+) ;$", stripped)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            continue
        if stripped == "OBS":
            in_obs = True
            continue
        if in_obs:
            if stripped == "END":
                in_obs = False
                continue
            match = re.match(r"LAYER (\S+) ;$", stripped)
            if match:
                obstruction_layers.add(match.group(1))
            elif not re.match(r"RECT(\s+-?[\d.]+){4}\s*;$", stripped):
                raise CheckError("%s: obstruction line not understood: %s" % (path, stripped))
            continue
        match = re.match(r"PIN (\S+)$", stripped)
        if match:
            pin = match.group(1)
            ports[pin] = set()
            continue
        if pin is None:
            continue
        if stripped == "END %s" % pin:
            pin = None
            continue
        match = re.match(r"USE (\S+) ;$", stripped)
        if match:
            uses[pin] = match.group(1)
        match = re.match(r"LAYER (\S+) ;$", stripped)
        if match:
            ports[pin].add(match.group(1))
    if size is None:
        raise CheckError("%s has no SIZE" % path)
    if not ports:
        raise CheckError("%s has no pins" % path)
    supplies = {name for name, use in uses.items() if use in ("POWER", "GROUND")}
    return size, ports, supplies, obstruction_layers


def read_liberty(path):
    """Signal pins, supply pins and the clock pins' latency arcs of the top cell."""
    signals, supplies, clocks = set(), set(), {}
    buses = {}
    types = {}
    stack = []
    current_type = None
    with open(path) as handle:
        text = handle.read()
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', stripped)
        if match:
            stack.append(match.groups())
            if match.group(1) == "type":
                current_type = match.group(2)
                types[current_type] = {}
            continue
        if stripped == "}":
            if not stack:
                raise CheckError("%s:%d closes a group that is not open" % (path, number))
            stack.pop()
            continue
        if "{" in stripped or "}" in stripped:
            raise CheckError("%s:%d is not understood: %s" % (path, number, stripped))
        kinds = [kind for kind, _ in stack]
        names = [name for _, name in stack]
        if kinds[-1:] == ["type"]:
            match = re.match(r"(bit_from|bit_to)\s*:\s*(\d+)\s*;", stripped)
            if match:
                types[current_type][match.group(1)] = int(match.group(2))
            continue
        if kinds[:2] != ["library", "cell"] or names[1] != TOP:
            continue
        if len(stack) == 3 and kinds[2] == "pin":
            signals.add(names[2])
        elif len(stack) == 3 and kinds[2] == "pg_pin":
            supplies.add(names[2])
        elif len(stack) == 3 and kinds[2] == "bus":
            match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", stripped)
            if match:
                buses[names[2]] = match.group(1)
        elif len(stack) == 4 and kinds[2] == "bus" and kinds[3] == "pin":
            signals.add(names[3])
        pin = names[3] if len(stack) >= 4 and kinds[2] == "bus" else names[2] if len(stack) >= 3 else None
        if pin is None:
            continue
        if re.match(r"clock\s*:\s*true\s*;", stripped):
            clocks.setdefault(pin, set())
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if match and match.group(1).endswith("clock_tree_path"):
            clocks.setdefault(pin, set()).add(match.group(1))
    if stack:
        raise CheckError("%s ends inside a group" % path)
    if not signals:
        raise CheckError("%s has no cell %s with pins" % (path, TOP))
    for bus, kind in buses.items():
        if kind not in types or set(types[kind]) != {"bit_from", "bit_to"}:
            raise CheckError("%s: bus %s has no type with its bits" % (path, bus))
        bits = expand(bus, (types[kind]["bit_from"], types[kind]["bit_to"]))
        signals.update(bits)
    return signals, supplies, clocks


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Ports and nets of the top module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;(.*?)\bendmodule" % TOP, text, flags=re.S)
    if not match:
        raise CheckError("%s has no module %s" % (path, TOP))
    header = {verilog_name(name) for name in match.group(1).replace(",", " ").split()}
    ports, nets = set(), set()
    declared = set()
    declaration = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+(?:\s*,\s*\S+)*)$")
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word not in ("input", "output", "inout", "wire"):
            if word in ("assign", "reg", "tri", "supply0", "supply1", "parameter", "defparam"):
                raise CheckError("%s: statement not understood in a gate netlist: %s" % (path, statement[:80]))
            continue
        parsed = declaration.match(statement)
        if not parsed:
            raise CheckError("%s: declaration not understood: %s" % (path, statement[:80]))
        kind, high, low, names = parsed.groups()
        bounds = (int(high), int(low)) if high is not None else None
        for name in names.split(","):
            name = verilog_name(name.strip())
            bits = expand(name, bounds)
            nets.update(bits)
            if kind != "wire":
                declared.add(name)
                ports.update(bits)
    if declared != header:
        raise CheckError("%s: the port list and the port declarations of %s differ" % (path, TOP))
    return ports, nets


def read_spef(path):
    names = {}
    nets = []
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if not line.strip():
                    continue
                match = re.match(r"\*(\d+) (\S+)$", line.rstrip("\n"))
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                section = None
            if line.startswith("*D_NET"):
                match = re.match(r"\*D_NET (\S+) \S+$", line.rstrip("\n"))
                if not match:
                    raise CheckError("%s:%d is not understood: %s" % (path, number, line.strip()))
                name = match.group(1)
                if name.startswith("*"):
                    if name[1:] not in names:
                        raise CheckError("%s:%d names map entry %s, which the map lacks" % (path, number, name))
                    name = names[name[1:]]
                nets.append(re.sub(r"\\(.)", r"\1", name))
    if not nets:
        raise CheckError("%s has no D_NET" % path)
    return nets


def read_gds(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise CheckError("%s has %d top cells" % (path, len(tops)))
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


def close(first, second):
    return all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    folder = args.folder
    results = []
    for name in VIEWS:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or not os.path.getsize(path):
            raise CheckError("view %s is missing or empty" % path)

    die = die_of_def(args.def_path)
    size, lef_pins, lef_supplies, obstruction_layers = read_lef(os.path.join(folder, "ultx.lef"))
    results.append(result(die[:2] == (0, 0) and close(size, (die[2] - die[0], die[3] - die[1])),
                          "LEF size %g by %g um, die of the DEF %g %g %g %g um" % (size + die)))

    # supply pins on M7, obstructions on M1 to M7
    metals = {"M%d" % level for level in range(1, 8)}
    off_top = {name: layers for name, layers in lef_pins.items() if name in lef_supplies and layers != {"M7"}}
    results.append(result(bool(lef_supplies) and not off_top,
                          "LEF supply pins %s on M7%s" % (" ".join(sorted(lef_supplies)) or "none",
                                                          "".join(", %s on %s" % (name, " ".join(sorted(layers)))
                                                                  for name, layers in sorted(off_top.items())))))
    results.append(result(obstruction_layers == metals,
                          "LEF obstructions on %s" % " ".join(sorted(obstruction_layers))))

    # port sets
    lef_signals = set(lef_pins) - lef_supplies
    netlist_ports, netlist_nets = read_netlist(os.path.join(folder, "ultx.v"))
    port_sets = {"LEF": lef_signals}
    for corner in ("ss", "ff"):
        label = "Liberty %s" % corner.upper()
        signals, supplies, clocks = read_liberty(os.path.join(folder, "ultx_%s.lib" % corner))
        port_sets[label] = signals
        results.append(result(supplies == lef_supplies, "%s supply pins %s, the LEF's %s"
                              % (label, " ".join(sorted(supplies)) or "none", " ".join(sorted(lef_supplies)))))
        for clock, arcs in sorted(clocks.items()):
            results.append(result(arcs == {"min_clock_tree_path", "max_clock_tree_path"},
                                  "%s clock pin %s with %s" % (label, clock, " ".join(sorted(arcs)) or "no latency")))
        if not clocks:
            results.append(result(False, "%s has no clock pin" % label))
    for label, ports in port_sets.items():
        extra = sorted(ports - netlist_ports)
        missing = sorted(netlist_ports - ports)
        text = "%s ports: %d, the netlist's %d" % (label, len(ports), len(netlist_ports))
        if extra:
            text += ", not in the netlist: %s" % " ".join(extra[:5])
        if missing:
            text += ", missing: %s" % " ".join(missing[:5])
        results.append(result(not extra and not missing, text))

    # parasitics against the netlist
    for corner in ("ss", "ff"):
        nets = read_spef(os.path.join(folder, "ultx_%s.spef" % corner))
        unknown = [net for net in nets if net not in netlist_nets]
        text = "SPEF %s nets: %d, of the netlist's %d, %d not in it" % (corner.upper(), len(nets), len(netlist_nets), len(unknown))
        if unknown:
            text += " (%s)" % " ".join(unknown[:5])
        results.append(result(not unknown, text))

    # constraints read alone
    for mode in ("func", "shift"):
        with open(os.path.join(folder, "ultx_%s.sdc" % mode)) as handle:
            text = handle.read()
        helper = re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", text, flags=re.M)
        results.append(result(not helper, "ultx_%s.sdc %s" % (mode, "uses the sign-off's arrival helper" if helper
                                                                     else "stands without the sign-off's arrival helper")))

    name, box = read_gds(os.path.join(folder, "ultx.gds"))
    results.append(result(name == TOP and close(box, die), "GDS top cell %s, box %g %g %g %g um" % ((name,) + box)))
    return results


if __name__ == "__main__":
    try:
        run(main)
    except (ValueError, UnicodeDecodeError, ImportError, RuntimeError) as error:
        result(False, "cannot run: %s" % error)
        sys.exit(1)
