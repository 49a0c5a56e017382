#!/usr/bin/env python3
"""Draw a placed database as a PNG: cell density in grey, macros in blue with their pin edge in yellow, pins in red.

Run with openroad -python.
"""

import argparse
import os
import struct
import sys
import zlib

import odb

BACKGROUND = (255, 255, 255)
CORE = (236, 240, 244)
MACRO = (70, 100, 160)
MACRO_EDGE = (30, 45, 90)
PIN_SIDE = (200, 180, 60)
PIN = (210, 40, 40)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = max(1, round(die.dy() * scale))

    def to_pixels(x0, y0, x1, y1):
        left = int((x0 - die.xMin()) * scale)
        right = max(left + 1, int((x1 - die.xMin()) * scale + 0.5))
        top = int((die.yMax() - y1) * scale)
        bottom = max(top + 1, int((die.yMax() - y0) * scale + 0.5))
        return max(0, left), min(width, right), max(0, top), min(height, bottom)

    # cell area in bins of about 2 um, as a share of the bin
    bin_size = max(1, round(2.0 * block.getDbUnitsPerMicron()))
    columns = die.dx() // bin_size + 1
    rows = die.dy() // bin_size + 1
    density = [0.0] * (columns * rows)
    macros = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            macros.append(box)
            continue
        if not inst.isPlaced():
            continue
        column = ((box.xMin() + box.xMax()) // 2 - die.xMin()) // bin_size
        row = ((box.yMin() + box.yMax()) // 2 - die.yMin()) // bin_size
        density[row * columns + column] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / bin_size ** 2

    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left, right, top, bottom = to_pixels(x0, y0, x1, y1)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    core = block.getCoreArea()
    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), CORE)
    for index, value in enumerate(density):
        if value > 0:
            level = int(max(30, 225 - 195 * min(1.0, value)))
            row, column = divmod(index, columns)
            x0 = die.xMin() + column * bin_size
            y0 = die.yMin() + row * bin_size
            fill(x0, y0, x0 + bin_size, y0 + bin_size, (level, level, level))
    edge = 2 / scale
    for box in macros:
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO_EDGE)
        fill(box.xMin() + edge, box.yMin() + edge, box.xMax() - edge, box.yMax() - edge, MACRO)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        # the signal pin edge of the macro, found from its pins
        xs = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = iterm.getBBox()
            xs.append((pin_box.xMin() + pin_box.xMax()) / 2)
        if xs:
            west = sum(xs) / len(xs) < (box.xMin() + box.xMax()) / 2
            x0 = box.xMin() if west else box.xMax() - 3 * edge
            fill(x0, box.yMin(), x0 + 3 * edge, box.yMax(), PIN_SIDE)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                cx, cy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
                fill(cx - 2 * edge, cy - 2 * edge, cx + 2 * edge, cy + 2 * edge, PIN)

    write_png(args.png, width, height, pixels)
    if not os.path.getsize(args.png):
        print("layout_image: no image written", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    # openroad -python turns every SystemExit, even 0, into a failure, so the code leaves by os._exit
    code = main()
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)
