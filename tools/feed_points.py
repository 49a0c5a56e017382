#!/usr/bin/env python3
"""Print the chip's supply feed points on the block's M7 straps as signoff [power] sources.

Run with openroad -python. VDD points stand on a square lattice from the core's lower-left
corner, VSS points on the same lattice moved by half a pitch in both directions, and each
point moves sideways onto the nearest M7 strap of its net. Points of the part tiles at the
core's top and right edges are kept.
"""

import argparse
import os
import sys

import odb


def straps(block, net_name, layer):
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer:
                found.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--pitch", type=float, default=30.0, help="feed pitch in um")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    pitch = round(args.pitch * scale)
    lines = []
    for net, shift in (("VDD", 0), ("VSS", pitch // 2)):
        candidates = straps(block, net, args.layer)
        if not candidates:
            print("feed_points: %s has no straps on %s" % (net, args.layer), file=sys.stderr)
            return 1
        points = []
        y = core.yMin() + shift
        while y <= core.yMax():
            x = core.xMin() + shift
            while x <= core.xMax():
                reach = [strap for strap in candidates if strap[2] <= y <= strap[3]]
                if reach:
                    nearest = min(reach, key=lambda strap: abs((strap[0] + strap[1]) / 2 - x))
                    points.append('["%s", %.3f, %.3f]' % (args.layer, (nearest[0] + nearest[1]) / 2 / scale, y / scale))
                x += pitch
            y += pitch
        lines.append("sources.%s = [%s]" % (net, ", ".join(points)))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    # openroad -python turns every SystemExit, even 0, into a failure, so the code leaves by os._exit
    code = main()
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)
