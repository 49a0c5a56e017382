"""Counts the nets that cross the IFFT row and how many of them the global route sends round it.

Reads the pins that runs/probes/net_pins.tcl writes and the guides that runs/probes/grt_probe.tcl
writes from the same database. A crossing net has cells in two or more of the row's regions (as
in runs/probes/channel_crossings.py, below the row's top and none above it). Its guide length is
the sum over its guide boxes of the longer side less one gcell, and it counts as detoured where
that is more than twice its pins' half-perimeter plus 20 um. Prints both counts, the detoured
nets' guide length and the ten longest detours.

    python3 runs/probes/guide_detours.py PINS.txt GUIDES.guide
"""
import sys

from channel_crossings import WEST_STRIP

GCELL_UM = 0.57
DBU = 1000


def read_pins(path):
    macros, nets = [], {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "macro":
                macros.append((fields[1], *map(int, fields[2:6])))
            elif fields[0] == "net":
                nets[fields[1]] = fields[2:]
            else:
                sys.exit(f"guide_detours: unparsed line in {path}: {line.strip()}")
    return macros, nets


def read_guides(path):
    guides = {}
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    index = 0
    while index < len(lines):
        name = lines[index]
        if lines[index + 1] != "(":
            sys.exit(f"guide_detours: expected '(' after {name} in {path}")
        index += 2
        total = 0.0
        while lines[index] != ")":
            fields = lines[index].split()
            if len(fields) != 5:
                sys.exit(f"guide_detours: unparsed guide line in {path}: {lines[index]}")
            x0, y0, x1, y1 = (int(value) / DBU for value in fields[:4])
            total += max(x1 - x0, y1 - y0) - GCELL_UM
            index += 1
        guides[name] = total
        index += 1
    return guides


def main(pins_path, guide_path):
    macros, nets = read_pins(pins_path)
    guides = read_guides(guide_path)
    ifft = sorted((m for m in macros if "ifft_bank" in m[0]), key=lambda m: m[1])
    if not ifft:
        sys.exit("guide_detours: no IFFT bank in " + pins_path)
    top = ifft[0][4]
    regions = [(ifft[0][1] - WEST_STRIP, ifft[0][1])]
    end = ifft[0][3]
    for macro in ifft[1:]:
        if macro[1] != end:
            regions.append((end, macro[1]))
        end = macro[3]

    def region(x, y, master):
        if master.startswith("fakeram"):
            return "macro"
        if y > top:
            return "above"
        for index, (x0, x1) in enumerate(regions):
            if x0 <= x < x1:
                return index
        return "elsewhere"

    crossing, detoured, detoured_length, worst = 0, 0, 0.0, []
    for name, pins in nets.items():
        seen, xs, ys = set(), [], []
        for pin in pins:
            if pin == "port":
                seen.add("port")
                continue
            x, y, master = pin.split(",", 2)
            xs.append(int(x) / DBU)
            ys.append(int(y) / DBU)
            seen.add(region(int(x), int(y), master))
        if len([r for r in seen if isinstance(r, int)]) < 2 or "above" in seen:
            continue
        crossing += 1
        if name not in guides:
            sys.exit(f"guide_detours: crossing net {name} has no guide")
        span = (max(xs) - min(xs)) + (max(ys) - min(ys))
        if guides[name] > 2 * span + 20:
            detoured += 1
            detoured_length += guides[name]
            worst.append((guides[name], span, name))
    print(f"crossing nets: {crossing}")
    print(f"detoured (guide over 2 x half-perimeter + 20 um): {detoured}, {detoured_length:.0f} um of guide")
    for length, span, name in sorted(worst, reverse=True)[:10]:
        print(f"  {name}: pins {span:.1f} um apart, guide {length:.1f} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
