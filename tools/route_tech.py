#!/usr/bin/env python3
"""Write a run-time copy of the seven-metal technology LEF without the V9 and Pad layers.

The detailed router stops in track assignment when the V9 cut, which has no via of its
own once M8 and M9 are gone, stands between M7 and Pad. Nothing of the block lies on
either layer, so the router alone reads this copy.
"""

import re
import sys

DROPPED = ("V9", "Pad")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: route_tech.py TECH_LEF OUT_LEF")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    for name in DROPPED:
        pattern = re.compile(r"^LAYER %s\s*$.*?^END %s\s*$\n?" % (name, name), re.S | re.M)
        text, count = pattern.subn("", text)
        if count != 1:
            raise SystemExit("route_tech: %s has %d LAYER %s blocks, expected 1" % (sys.argv[1], count, name))
        if re.search(r"\b%s\b" % name, text):
            raise SystemExit("route_tech: %s is still named after its layer block is gone" % name)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
