"""Counts the signal nets that must cross the IFFT row's banks sideways.

Reads the file that runs/probes/net_pins.tcl writes. The regions are the channels between runs of
abutted IFFT banks and the strip west of the row, all below the row's top; a macro's pins count
as the macro, in no region. A net with cells in two or more regions and none above the row has
to cross every run of banks between its outermost regions: over them M6 is the only horizontal
layer, or it goes round the row. Prints the nets that cross each run of banks.

    python3 runs/probes/channel_crossings.py PINS.txt
"""
import collections
import sys

WEST_STRIP = 20000   # the strip west of the row that the count takes in, database units


def main(path):
    macros, nets = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "macro":
                macros.append((fields[1], *map(int, fields[2:6])))
            elif fields[0] == "net":
                nets.append(fields[1:])
    ifft = sorted((m for m in macros if "ifft_bank" in m[0]), key=lambda m: m[1])
    if not ifft:
        sys.exit("channel_crossings: no IFFT bank in " + path)
    top = ifft[0][4]
    regions = [("west", ifft[0][1] - WEST_STRIP, ifft[0][1])]
    runs = []
    start, end = ifft[0][1], ifft[0][3]
    for macro in ifft[1:]:
        if macro[1] == end:
            end = macro[3]
        else:
            runs.append((start, end))
            regions.append((f"channel {len(regions)}", end, macro[1]))
            start, end = macro[1], macro[3]
    runs.append((start, end))

    def region(x, y, master):
        if master.startswith("fakeram"):
            return "macro"
        if y > top:
            return "above"
        for index, (_, x0, x1) in enumerate(regions):
            if x0 <= x < x1:
                return index
        return "elsewhere"

    crossings = collections.Counter()
    crossing_nets = 0
    for fields in nets:
        seen = set()
        for pin in fields[1:]:
            if pin == "port":
                seen.add("port")
                continue
            x, y, master = pin.split(",", 2)
            seen.add(region(int(x), int(y), master))
        indices = sorted(r for r in seen if isinstance(r, int))
        if len(indices) < 2 or "above" in seen:
            continue
        crossing_nets += 1
        for index in range(indices[0], indices[-1]):
            crossings[index] += 1
    print(f"nets with cells in two or more regions and none above the row: {crossing_nets}")
    for index in range(len(regions) - 1):
        x0, x1 = runs[index]
        print(f"banks {x0 / 1000:7.2f} to {x1 / 1000:7.2f} um, between {regions[index][0]} and"
              f" {regions[index + 1][0]}: {crossings[index]} nets cross")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
