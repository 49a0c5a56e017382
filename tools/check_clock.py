#!/usr/bin/env python3
"""Clock skew and insertion delay per clock and scene, from the report written by tools/check_clock.tcl."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, result, run

UNIT = re.compile(r"^ (\w+) ([0-9.]*)([a-zA-Z]*)$")
CLOCK = re.compile(r"^clock (\S+) period ([-0-9.eE+]+) propagated ([01]) registers (\d+)$")
SKEW = re.compile(r"^ *(-?[0-9.]+) (setup|hold) skew$")
SKEW_DETAIL = re.compile(r"^ *-?[0-9.]+ ((source|target) latency \S+ [\^v]|CRPR|clock uncertainty)$")
ARRIVAL = re.compile(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$")
SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "s": 1e12}


def parse(path):
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    scale = None
    scenes = {}
    scene = None
    section = None
    register = None
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    # the report may sit in a longer log, between its own start and end lines
    if "start of clock report" not in lines:
        raise CheckError("%s has no clock report" % path)
    first = lines.index("start of clock report") + 1
    for number, line in enumerate(lines[first:], first + 1):
        match = UNIT.match(line)
        if match and scene is None:
            if match.group(1) == "time":
                suffix = match.group(3)
                if suffix not in SCALE:
                    raise CheckError("line %d: unknown time unit %s" % (number, suffix))
                scale = float(match.group(2) or 1) * SCALE[suffix]
            continue
        if line.startswith("scene "):
            scene = scenes.setdefault(line.split()[1], {"clocks": {}, "skew": {}, "latency": {}})
            continue
        if scene is None or scale is None:
            raise CheckError("line %d comes before the units and the first scene: %s" % (number, line))
        match = CLOCK.match(line)
        if match:
            scene["clocks"][match.group(1)] = {"period": float(match.group(2)) * scale,
                                               "propagated": match.group(3) == "1", "registers": int(match.group(4))}
            continue
        if line.startswith("Clock "):
            section = line.split()[1]
            continue
        match = SKEW.match(line)
        if match and section:
            scene["skew"].setdefault(section, {})[match.group(2)] = abs(float(match.group(1))) * scale
            continue
        if line.startswith("register "):
            register = line.split(" ", 1)[1]
            continue
        match = ARRIVAL.match(line)
        if match and register:
            # the rising edge at the clock source, whichever edge reaches the pin
            if match.group(2) == "^":
                values = [float(value) for value in (match.group(4), match.group(6)) if value != "---"]
                if values:
                    latency = scene["latency"].setdefault(match.group(1), {})
                    latency[register] = max(values) * scale
            continue
        if line == "end of clock report":
            ended = True
            continue
        if SKEW_DETAIL.match(line) or line.strip() in ("", "No launch/capture paths found.") or set(line) == {"-"}:
            continue
        raise CheckError("line %d is not understood: %s" % (number, line))
    if not ended:
        raise CheckError("%s ends before the end of the report" % path)
    if not scenes:
        raise CheckError("%s has no scene" % path)
    return scenes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--skew-percent", type=float, default=5.0, help="largest skew as a share of the clock period")
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK=PS",
                        help="largest insertion delay of a clock (default core_clk=350)")
    args = parser.parse_args()
    insertion_limits = {}
    for item in args.insertion or ["core_clk=350"]:
        name, _, value = item.partition("=")
        insertion_limits[name] = float(value)

    scenes = parse(args.report)
    results = []
    for scene_name, scene in sorted(scenes.items()):
        for name in sorted(insertion_limits):
            if name not in scene["clocks"]:
                results.append(result(False, "%s at %s: the report has no such clock" % (name, scene_name)))
        for name, clock in sorted(scene["clocks"].items()):
            where = "%s at %s" % (name, scene_name)
            if clock["registers"] == 0 and name not in insertion_limits:
                print("SKIP %s: no registers" % where)
                continue
            if not clock["propagated"] or clock["registers"] == 0:
                results.append(result(False, "%s: %s" % (where, "no registers" if clock["propagated"] else "ideal clock")))
                continue

            skews = scene["skew"].get(name, {})
            limit = clock["period"] * args.skew_percent / 100
            if set(skews) != {"setup", "hold"}:
                results.append(result(False, "%s: no setup and hold skew in the report" % where))
            else:
                skew = max(skews.values())
                results.append(result(skew <= limit, "%s: skew %.1f ps (setup %.1f, hold %.1f), limit %.1f ps (%.1f%% of %.1f ps)" % (
                    where, skew, skews["setup"], skews["hold"], limit, args.skew_percent, clock["period"])))

            latency = scene["latency"].get(name, {})
            if len(latency) < clock["registers"]:
                results.append(result(False, "%s: latency of %d of %d registers in the report" % (where, len(latency), clock["registers"])))
                continue
            pin = max(latency, key=latency.get)
            text = "%s: insertion delay %.1f ps at %s, shortest %.1f ps, %d registers" % (
                where, latency[pin], pin, min(latency.values()), len(latency))
            if name in insertion_limits:
                results.append(result(latency[pin] <= insertion_limits[name], text + ", limit %.1f ps" % insertion_limits[name]))
            else:
                print("INFO %s" % text)
    return results


if __name__ == "__main__":
    run(main)
