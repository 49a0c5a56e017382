#!/usr/bin/env python3
"""Share of the M6 and M7 tracks taken by the power straps, and shapes above M7, in an odb."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, read_block, restart_in_openroad, result, run


def union_area(bands):
    edges = sorted({y for band in bands for y in (band[1], band[3])})
    area = 0
    for low, high in zip(edges, edges[1:]):
        spans = sorted((band[0], band[2]) for band in bands if band[1] <= low and band[3] >= high)
        covered = 0
        end = None
        for start, stop in spans:
            if end is None or start > end:
                covered += stop - start
                end = stop
            elif stop > end:
                covered += stop - end
                end = stop
        area += covered * (high - low)
    return area


def strap_share(layer, supplies, core):
    # each strap blocks its width plus the spacing for that width and half a minimum wire on each side
    horizontal = layer.getDirection() == "HORIZONTAL"
    if not horizontal:
        core = (core[1], core[0], core[3], core[2])
    half_wire = layer.getWidth() / 2
    bands = []
    widths = set()
    for net in supplies:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
                    continue
                x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                if not horizontal:
                    x0, y0, x1, y1 = y0, x0, y1, x1
                width, length = y1 - y0, x1 - x0
                keep = layer.getSpacing(width, length) + half_wire
                band = (max(x0, core[0]), max(y0 - keep, core[1]), min(x1, core[2]), min(y1 + keep, core[3]))
                if band[0] < band[2] and band[1] < band[3]:
                    bands.append(band)
                    widths.add(width)
    return union_area(bands), len(bands), widths


def shapes_above(block, top):
    import odb

    ceiling = top.getNumber()
    counts = {"special": 0, "signal": 0, "pin": 0, "fill": 0}
    layers = set()

    def above(layer):
        if layer is not None and layer.getNumber() > ceiling:
            layers.add(layer.getName())
            return True
        return False

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    hit = above(via.getTopLayer())
                else:
                    hit = above(box.getTechLayer())
                counts["special"] += hit
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                counts["signal"] += above(via.getTopLayer())
            elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
                counts["signal"] += above(decoder.getLayer())
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                counts["pin"] += above(box.getTechLayer())
    for fill in block.getFills():
        counts["fill"] += above(fill.getTechLayer())
    return counts, layers


def main():
    restart_in_openroad()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--limit", action="append", default=[], metavar="LAYER=SHARE",
                        help="largest share of a layer's tracks (default M6=0.20 and M7=0.30)")
    parser.add_argument("--top-layer", default="M7")
    args = parser.parse_args()
    limits = {"M6": 0.20, "M7": 0.30}
    for item in args.limit:
        name, _, value = item.partition("=")
        limits[name] = float(value)

    database, block = read_block(args.odb)
    tech = database.getTech()
    top = tech.findLayer(args.top_layer)
    if top is None:
        raise CheckError("the technology has no layer %s" % args.top_layer)
    area = block.getCoreArea()
    core = (area.xMin(), area.yMin(), area.xMax(), area.yMax())
    if core[2] <= core[0] or core[3] <= core[1]:
        raise CheckError("%s has no core area" % args.odb)
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        raise CheckError("%s has no supply nets" % args.odb)

    results = []
    micron = block.getDbUnitsPerMicron()
    for name, limit in sorted(limits.items()):
        layer = tech.findLayer(name)
        if layer is None or layer.getType() != "ROUTING":
            raise CheckError("the technology has no routing layer %s" % name)
        blocked, straps, widths = strap_share(layer, supplies, core)
        if layer.getDirection() == "HORIZONTAL":
            tracks = (core[3] - core[1]) / layer.getPitch()
        else:
            tracks = (core[2] - core[0]) / layer.getPitch()
        share = blocked / ((core[2] - core[0]) * (core[3] - core[1]))
        text = "%s straps: %.2f%% of %d tracks over the core, limit %.2f%% (%d straps, %s um wide)" % (
            name, 100 * share, tracks, 100 * limit, straps, ", ".join("%.3f" % (w / micron) for w in sorted(widths)) or "none")
        results.append(result(straps > 0 and share <= limit, text))

    counts, layers = shapes_above(block, top)
    text = "shapes above %s: special %d, signal %d, pin %d, fill %d" % (
        args.top_layer, counts["special"], counts["signal"], counts["pin"], counts["fill"])
    if layers:
        text += " on %s" % ", ".join(sorted(layers))
    results.append(result(not layers, text))
    return results


if __name__ == "__main__":
    run(main)
