"""Counts the M6 tracks that cross the IFFT row free of the supply's shapes.

Reads the file that runs/probes/supply_shapes.tcl writes. The row band is the IFFT banks' height;
each span is a run of abutted IFFT banks or a channel between two runs. A track is free across a
span when no supply shape on M6 in the span comes within the layer's spacing (0.032 um) of a
minimum-width wire (0.032 um) on it. Prints, per span, the free tracks and those that the stacks'
pads, the bridges (0.288 um tall) and the other wires block.

    python3 runs/probes/m6_free_tracks.py SHAPES.txt
"""
import sys

TRACK_FIRST, TRACK_PITCH = 16, 64      # M6 track grid of the floorplan, database units
REACH = 16 + 32                        # half a minimum wire plus the spacing
BRIDGE = 288


def main(path):
    macros, shapes = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "macro":
                macros.append((fields[1], *map(int, fields[2:6])))
            elif fields[0] == "M6":
                shapes.append((*map(int, fields[1:5]), fields[5]))
    ifft = sorted((m for m in macros if "ifft_bank" in m[0]), key=lambda m: m[1])
    if not ifft:
        sys.exit("m6_free_tracks: no IFFT bank in " + path)
    low, high = ifft[0][2], ifft[0][4]
    spans, start, end = [], ifft[0][1], ifft[0][3]
    for macro in ifft[1:]:
        if macro[1] == end:
            end = macro[3]
        else:
            spans.append(("banks", start, end))
            spans.append(("channel", end, macro[1]))
            start, end = macro[1], macro[3]
    spans.append(("banks", start, end))
    tracks = [t for t in range(TRACK_FIRST, high, TRACK_PITCH) if t >= low]
    print(f"row band {low / 1000:.2f} to {high / 1000:.2f} um, {len(tracks)} M6 tracks")
    for kind, x0, x1 in spans:
        blocked = {"pad": set(), "bridge": set(), "other": set()}
        for sx0, sy0, sx1, sy1, what in shapes:
            if sx1 <= x0 or sx0 >= x1:
                continue
            if what == "via" or sy1 - sy0 == 54:
                cls = "pad"
            elif sy1 - sy0 == BRIDGE:
                cls = "bridge"
            else:
                cls = "other"
            for t in tracks:
                if sy1 > t - REACH and sy0 < t + REACH:
                    blocked[cls].add(t)
        union = blocked["pad"] | blocked["bridge"] | blocked["other"]
        bridges_only = blocked["bridge"] - blocked["pad"] - blocked["other"]
        print(f"{kind:8s} {x0 / 1000:7.2f} to {x1 / 1000:7.2f} um: free {len(tracks) - len(union):5d}"
              f" ({100 * (len(tracks) - len(union)) / len(tracks):.0f}%), blocked by pads {len(blocked['pad'])},"
              f" by bridges alone {len(bridges_only)}, by other wires {len(blocked['other'])}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
