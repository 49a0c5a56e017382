#!/usr/bin/env python3
"""Cut the pin shapes out of a bloated block abstract and keep its obstructions on the block's metal layers."""

import argparse
import re
import sys

import klayout.db as kdb

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


class AbstractError(Exception):
    pass


def box(match, units):
    left, bottom, right, top = (round(float(value) * units) for value in match.groups())
    return kdb.Box(left, bottom, right, top)


def micron(value, units):
    return ("%.4f" % (value / units)).rstrip("0").rstrip(".")


def cut(lines, metals, supply_layer):
    units = size = None
    for line in lines:
        match = re.match(r"^\s*DATABASE MICRONS\s+(\d+)\s*;", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = match.groups()
    if not units or not size:
        raise AbstractError("no DATABASE MICRONS or SIZE line")
    die = kdb.Box(0, 0, round(float(size[0]) * units), round(float(size[1]) * units))

    # pins, with their use and shapes by layer
    pins = {}
    uses = {}
    directions = {}
    obstruction = {}
    obs_start = obs_end = None
    pin = layer = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if obs_start is not None and obs_end is None:
            if stripped == "END":
                obs_end = number
                continue
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                obstruction.setdefault(layer, kdb.Region())
                continue
            match = RECT.match(line)
            if match and layer:
                obstruction[layer].insert(box(match, units))
                continue
            raise AbstractError("line %d of the obstructions is not understood: %s" % (number + 1, stripped))
        if stripped == "OBS":
            obs_start = number
            layer = None
            continue
        match = re.match(r"^PIN\s+(\S+)$", stripped)
        if match:
            pin = match.group(1)
            pins[pin] = {}
            continue
        if pin is None:
            continue
        if stripped == "END %s" % pin:
            pin = layer = None
            continue
        match = re.match(r"^(USE|DIRECTION)\s+(\S+)\s*;$", stripped)
        if match:
            (uses if match.group(1) == "USE" else directions)[pin] = match.group(2)
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            if not layer:
                raise AbstractError("pin %s has a shape before its layer" % pin)
            pins[pin].setdefault(layer, []).append(box(match, units))
    if obs_start is None or obs_end is None:
        raise AbstractError("no OBS section")

    # supply pins on the top layer only
    for use in ("POWER", "GROUND"):
        names = [name for name, kind in uses.items() if kind == use]
        if not names:
            raise AbstractError("no pin of use %s" % use)
        for name in names:
            layers = set(pins[name])
            if layers != {supply_layer}:
                raise AbstractError("supply pin %s has shapes on %s, not on %s alone"
                                    % (name, " ".join(sorted(layers)) or "no layer", supply_layer))

    # the whole outline less the pins, on the metal layers alone
    # the tool's bloated rectangle stops short of the outline's lower edge, so the outline is used
    missing = [layer for layer in metals if layer not in obstruction]
    if missing:
        raise AbstractError("no obstruction on %s" % " ".join(missing))
    text = ["  OBS"]
    dropped = []
    for layer in obstruction:
        if layer not in metals:
            dropped.append(layer)
            continue
        holes = kdb.Region()
        for shapes in pins.values():
            for shape in shapes.get(layer, []):
                holes.insert(shape)
        if not obstruction[layer].bbox().inside(die):
            raise AbstractError("the obstruction on %s reaches outside the outline" % layer)
        remaining = kdb.Region(die) - holes
        text.append("    LAYER %s ;" % layer)
        for polygon in remaining.each_merged():
            for part in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                if not part.is_box():
                    raise AbstractError("layer %s leaves a shape that is not a rectangle" % layer)
                shape = part.bbox()
                text.append("     RECT  %s %s %s %s ;" % tuple(
                    micron(value, units) for value in (shape.left, shape.bottom, shape.right, shape.top)))
    text.append("  END")
    for name, shapes in pins.items():
        for layer in shapes:
            if layer not in metals:
                raise AbstractError("pin %s has a shape on %s, outside the block's layers" % (name, layer))

    # signal pins with their edge and centre
    table = []
    for name, shapes in pins.items():
        if uses.get(name) in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1 or len(next(iter(shapes.values()))) != 1:
            raise AbstractError("signal pin %s has more than one shape" % name)
        layer, (shape,) = next(iter(shapes.items()))
        edges = [edge for edge, touches in (("west", shape.left == die.left), ("east", shape.right == die.right),
                                            ("south", shape.bottom == die.bottom), ("north", shape.top == die.top))
                 if touches]
        if len(edges) != 1:
            raise AbstractError("signal pin %s is not on one edge of the outline" % name)
        centre = shape.center()
        table.append((name, directions.get(name, "").lower(), edges[0], layer,
                      micron(centre.x, units), micron(centre.y, units)))
    return lines[:obs_start] + text + lines[obs_end + 1:], dropped, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", metavar="LEF")
    parser.add_argument("target", metavar="OUT")
    parser.add_argument("--metals", default="M1 M2 M3 M4 M5 M6 M7")
    parser.add_argument("--supply-layer", default="M7")
    parser.add_argument("--pins", help="table of the signal pins to write")
    args = parser.parse_args()
    try:
        with open(args.source) as handle:
            lines = handle.read().splitlines()
        result, dropped, table = cut(lines, args.metals.split(), args.supply_layer)
    except (AbstractError, OSError, ValueError) as error:
        print("abstract: FAIL %s: %s" % (args.source, error), file=sys.stderr)
        return 1
    with open(args.target, "w") as handle:
        handle.write("# generated by flow/scripts/abstract.py from the abstract of final.odb\n")
        handle.write("\n".join(result) + "\n")
    if args.pins:
        with open(args.pins, "w") as handle:
            handle.write("# generated by flow/scripts/abstract.py from the abstract of final.odb, centres in um\n")
            handle.write("pin,direction,edge,layer,x,y\n")
            for row in table:
                handle.write(",".join(row) + "\n")
    print("abstract: %s written, obstructions on %s, dropped %s"
          % (args.target, " ".join(args.metals.split()), " ".join(dropped) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
