#!/usr/bin/env python3
"""Count the shapes on M8, M9, V7 and V8 in every cell of a GDS."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, result, run

REMOVED = ("M8", "M9", "V7", "V8")

# the seven-metal map has these layers taken out, so their numbers come from the kit's own map
KIT_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt")


def removed_layer_numbers(path):
    if not os.path.isfile(path):
        raise CheckError("layer map %s is missing" % path)
    numbers = {}
    for node in ElementTree.parse(path).getroot().iter("layer-map"):
        for entry in re.findall(r"'([^']*)'", node.text or ""):
            name, _, source = entry.partition(":")
            layer = name.strip().split(".")[0]
            match = re.match(r"\s*(\d+)/\d+\s*$", source)
            if layer in REMOVED and match:
                numbers.setdefault(layer, set()).add(int(match.group(1)))
    missing = [layer for layer in REMOVED if layer not in numbers]
    if missing:
        raise CheckError("layer map %s has no entry for %s" % (path, ", ".join(missing)))
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=KIT_MAP, help="KLayout technology file with the full stack's layer map")
    args = parser.parse_args()

    numbers = removed_layer_numbers(args.layer_map)
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("this Python has no klayout module (use $PYTHON_EXE)")
    if not os.path.isfile(args.gds):
        raise CheckError("%s is missing" % args.gds)
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise CheckError("%s cannot be read: %s" % (args.gds, error))

    # every cell is counted once, placed or not, so nothing hides in a child
    total = 0
    found = {layer: {} for layer in REMOVED}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            total += count
            for layer in REMOVED:
                if count and info.layer in numbers[layer]:
                    found[layer][cell.name] = found[layer].get(cell.name, 0) + count
    if total == 0:
        raise CheckError("%s holds no shapes" % args.gds)

    results = []
    for layer in REMOVED:
        source = ", ".join("%d/*" % number for number in sorted(numbers[layer]))
        shapes = sum(found[layer].values())
        cells = sorted(found[layer], key=lambda name: -found[layer][name])
        text = "%s (%s): %d shapes" % (layer, source, shapes)
        if shapes:
            text += " in %d cells (%s)" % (len(cells), ", ".join(cells[:5]))
        results.append(result(shapes == 0, text))
    print("%d cells and %d shapes read from %s" % (layout.cells(), total, args.gds))
    return results


if __name__ == "__main__":
    run(main)
