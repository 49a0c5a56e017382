#!/usr/bin/env python3
"""Hold the floorplan, the placed design and the flow settings to the floorplan and scan targets.

Run with openroad -python. Each database may be an .odb or a .def.
"""

import argparse
import json
import os
import re
import sys

import odb

ROUTING_LIMIT = ["M2", "M3", "M4", "M5", "M6", "M7"]
REMOVED = {"M8", "M9", "V7", "V8"}
EDGES = [("qam_*", "west"), ("dfe_*", "east"), ("csr_*", "north"), ("sym_strobe", "north"),
         ("core_clk", "north"), ("reg_clk", "north"), ("core_rst_n", "north"), ("reg_rst_n", "north"),
         ("scan_*", "north"), ("test_mode", "north")]
# orientation, pin side and address end of each macro, by group and bank
PLAN = {
    "spread_bank": {0: ("MY", "E", "top"), 1: ("R0", "W", "top"), 2: ("R180", "E", "bottom"), 3: ("MX", "W", "bottom")},
    "ifft_bank": dict([(bank, ("MY", "E", "top")) for bank in range(4)] + [(bank, ("R0", "W", "top")) for bank in range(4, 8)]),
    "twiddle": {0: ("R180", "E", "bottom"), 1: ("MX", "W", "bottom")},
}
EPSILON = 0.002
# macros move by up to one M4 pitch to put their pins on M4 tracks
TRACK_SLACK = 0.049


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print("%s %-24s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"^set\s+(\w+)(?:\((\w+)\))?\s+(\{[^}]*\}|\S+)$", text)
            if not match:
                raise SystemExit("check_floorplan: %s line %d is not a plain setting: %s" % (path, number, text))
            name, key, value = match.groups()
            value = value.strip("{}").split() if value.startswith("{") else value
            if key:
                settings.setdefault(name, {})[key] = value
            else:
                settings[name] = value
    return settings


def load(path, platform):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in [platform["tech_lef"]] + platform["cell_lefs"] + platform["macro_lefs"]:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def core_box(block):
    core = block.getCoreArea()
    return [microns(block, value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]


def box_of(block, inst):
    box = inst.getBBox()
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def is_physical(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def check_floorplan_size(report, block, settings):
    lx, ly, ux, uy = core_box(block)
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not is_physical(inst):
            cells += area
    utilization = (cells + macros) / ((ux - lx) * (uy - ly))
    target = float(settings["core_utilization"])
    report.check("utilization", abs(utilization - target) <= 0.01,
                 "%.2f%% at the floorplan (cells %.0f um2, macros %.0f um2), target %.0f%%" % (100 * utilization, cells, macros, 100 * target))
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    report.check("frozen outline", abs(ux - lx - frozen[0]) <= EPSILON and abs(uy - ly - frozen[1]) <= EPSILON,
                 "core %.3f x %.3f um, frozen at %.3f x %.3f um" % ((ux - lx, uy - ly) + frozen))
    aspect = (ux - lx) / (uy - ly)
    target = float(settings["core_aspect"])
    report.check("aspect", abs(aspect - target) <= 0.01 * target, "core %.2f x %.2f um, width over height %.3f" % (ux - lx, uy - ly, aspect))


def macro_groups(block):
    groups = {group: {} for group in PLAN}
    stray = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for group in PLAN:
            match = re.search(r"%s\\?\[?(\d+)" % group, inst.getName())
            if match:
                groups[group][int(match.group(1))] = inst
                break
        else:
            stray.append(inst.getName())
    return groups, stray


def pin_sides(block, inst):
    """Side of the macro that holds its signal pins, and the end that holds addr_in."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        return "rotated", "rotated"
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    xs, address = [], []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                x = (geometry.xMin() + geometry.xMax()) / 2
                y = (geometry.yMin() + geometry.yMax()) / 2
                xs.append(width - x if flip_x else x)
                if mterm.getName().startswith("addr_in"):
                    address.append(height - y if flip_y else y)
    side = "W" if all(x < width / 2 for x in xs) else ("E" if all(x > width / 2 for x in xs) else "mixed")
    end = "top" if all(y > height / 2 for y in address) else ("bottom" if all(y < height / 2 for y in address) else "mixed")
    return side, end


def check_macros(report, block, settings):
    lx, ly, ux, uy = core_box(block)
    groups, stray = macro_groups(block)
    counts = {group: sorted(found) for group, found in groups.items()}
    report.check("macro count", not stray and counts == {group: sorted(plan) for group, plan in PLAN.items()},
                 "found %s%s" % (", ".join("%s %s" % item for item in counts.items()), ", unmatched %s" % stray if stray else ""))
    wrong = []
    for group, plan in PLAN.items():
        for bank, (orient, side, end) in plan.items():
            inst = groups[group].get(bank)
            if inst is None:
                continue
            seen = pin_sides(block, inst)
            if inst.getOrient() != orient or seen != (side, end):
                wrong.append("%s%d %s pins %s address %s" % (group, bank, inst.getOrient(), seen[0], seen[1]))
    report.check("macro orientation", not wrong, "pins face the channels" if not wrong else "; ".join(wrong))
    if any(len(groups[group]) != len(PLAN[group]) for group in PLAN):
        return

    ifft = {bank: box_of(block, inst) for bank, inst in groups["ifft_bank"].items()}
    spread = {bank: box_of(block, inst) for bank, inst in groups["spread_bank"].items()}
    twiddle = {bank: box_of(block, inst) for bank, inst in groups["twiddle"].items()}
    channel = float(settings["ifft_channel"])
    band = float(settings["ifft_band"])
    base = ly + band
    problems = []
    for bank in range(4):
        if not (0 <= ifft[bank][1] - base < TRACK_SLACK and 0 <= ifft[bank + 4][1] - base < TRACK_SLACK):
            problems.append("IFFT pair %d stands %.3f um above the south edge, not %.2f" % (bank, ifft[bank][1] - ly, band))
        if abs(ifft[bank + 4][0] - ifft[bank][2] - channel) > EPSILON:
            problems.append("IFFT pair %d channel is %.3f um" % (bank, ifft[bank + 4][0] - ifft[bank][2]))
        if bank < 3 and abs(ifft[bank + 1][0] - ifft[bank + 4][2]) > EPSILON:
            problems.append("IFFT pairs %d and %d do not stand back to back" % (bank, bank + 1))
    if abs(ifft[7][2] - ux) > EPSILON:
        problems.append("the IFFT row ends %.3f um from the east edge" % (ux - ifft[7][2]))
    report.check("IFFT row", not problems, "; ".join(problems) or "four pairs with %.1f um channels, %.2f um above the south edge, ending at the east edge" % (channel, band))

    problems = []
    spread_channel = float(settings["spread_channel"])
    for west, east in ((2, 3), (0, 1)):
        if abs(spread[west][0] - lx) > EPSILON:
            problems.append("bank %d is off the west edge" % west)
        if abs(spread[east][0] - spread[west][2] - spread_channel) > EPSILON:
            problems.append("banks %d and %d face across %.3f um" % (west, east, spread[east][0] - spread[west][2]))
        if abs(spread[east][1] - spread[west][1]) > EPSILON:
            problems.append("banks %d and %d are not level" % (west, east))
    if not (0 <= spread[2][1] - ly < TRACK_SLACK):
        problems.append("the south pair is off the south edge")
    if not (0 <= uy - spread[0][3] < TRACK_SLACK):
        problems.append("the north pair is off the north edge")
    strip = spread[0][1] - spread[2][3]
    if strip < float(settings["spread_strip_min"]) - EPSILON:
        problems.append("strip %.2f um" % strip)
    clearance = ifft[0][0] - max(spread[1][2], spread[3][2])
    if clearance < float(settings["spread_clearance"]) - EPSILON:
        problems.append("%.2f um from the IFFT row" % clearance)
    report.check("spreading block", not problems, "; ".join(problems) or
                 "two facing pairs at the west edge, %.1f um channels, %.2f um strip, %.2f um clear of the IFFT row" % (
                     spread_channel, strip, clearance))

    problems = []
    gap = twiddle[1][0] - twiddle[0][2]
    centre = (twiddle[0][2] + twiddle[1][0]) / 2
    row_centre = (ifft[0][0] + ifft[7][2]) / 2
    if not (0 <= uy - twiddle[0][3] < TRACK_SLACK and 0 <= uy - twiddle[1][3] < TRACK_SLACK):
        problems.append("off the north edge")
    if abs(gap - float(settings["twiddle_channel"])) > EPSILON:
        problems.append("channel %.3f um" % gap)
    if abs(centre - row_centre) > EPSILON:
        problems.append("centred %.2f um from the middle of the IFFT row" % (centre - row_centre))
    report.check("twiddle pair", not problems, "; ".join(problems) or "north edge over the middle of the IFFT row")


def check_keepouts(report, block, settings):
    keepout = float(settings["macro_keepout"])
    macros = [box_of(block, inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = []
    for row in block.getRows():
        box = row.getBBox()
        rect = [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        for macro in macros:
            if (rect[0] < macro[2] + keepout - EPSILON and macro[0] - keepout + EPSILON < rect[2]
                    and rect[1] < macro[3] + keepout - EPSILON and macro[1] - keepout + EPSILON < rect[3]):
                intruders.append(row.getName())
                break
    row_ys = {row.getBBox().yMin() for row in block.getRows()}
    legal = all(inst.getMaster().isBlock() or inst.getLocation()[1] in row_ys for inst in block.getInsts())
    cells = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced() or not legal:
            continue
        rect = box_of(block, inst)
        for macro in macros:
            if (rect[0] < macro[2] + keepout - EPSILON and macro[0] - keepout + EPSILON < rect[2]
                    and rect[1] < macro[3] + keepout - EPSILON and macro[1] - keepout + EPSILON < rect[3]):
                cells.append(plain(inst.getName()))
                break
    report.check("keep-outs", not intruders and not cells,
                 "%d rows and %s within %.2f um of a macro%s" % (
                     len(intruders), "%d cells" % len(cells) if legal else "no cells checked (not legalized yet)", keepout,
                     ", for example %s" % cells[:3] if cells else ""))


def check_band(report, block, settings):
    """No row and no cell stands in the band under the IFFT row, west to one keep-out short of it."""
    lx, ly, ux, uy = core_box(block)
    groups, _ = macro_groups(block)
    if len(groups["ifft_bank"]) != len(PLAN["ifft_bank"]):
        report.check("band under IFFT row", False, "the IFFT row is incomplete")
        return
    boxes = [box_of(block, inst) for inst in groups["ifft_bank"].values()]
    band = [min(box[0] for box in boxes) - float(settings["macro_keepout"]), ly, ux, min(box[1] for box in boxes)]
    if band[3] - band[1] < float(settings["ifft_band"]) - EPSILON:
        report.check("band under IFFT row", False, "the band is %.3f um high, not %s" % (band[3] - band[1], settings["ifft_band"]))
        return

    def inside(rect):
        return rect[0] < band[2] - EPSILON and band[0] + EPSILON < rect[2] and rect[1] < band[3] - EPSILON and band[1] + EPSILON < rect[3]

    rows = [row.getName() for row in block.getRows()
            if inside([microns(block, value) for value in (row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(), row.getBBox().yMax())])]
    cells = [plain(inst.getName()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced() and inside(box_of(block, inst))]
    report.check("band under IFFT row", not rows and not cells,
                 "%d rows and %d cells in x %.2f to %.2f, y %.2f to %.2f um%s" % (
                     len(rows), len(cells), band[0], band[2], band[1], band[3], ", for example %s" % (rows + cells)[:3] if rows or cells else ""))


def check_pins(report, block, settings):
    tech = block.getDataBase().getTech()
    die = block.getDieArea()
    problems = []
    placed = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = next((side for pattern, side in EDGES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if edge is None:
            problems.append("%s has no planned edge" % name)
            continue
        pins = bterm.getBPins()
        if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
            problems.append("%s has %d pins" % (name, len(pins)))
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(), "north": box.yMax() == die.yMax()}[edge]
        if not on_edge:
            problems.append("%s is not on the %s edge" % (name, edge))
        if layer != settings["pin_layer"][edge]:
            problems.append("%s is on %s, not %s" % (name, layer, settings["pin_layer"][edge]))
        grid = block.findTrackGrid(tech.findLayer(layer))
        centre = (box.yMin() + box.yMax()) // 2 if edge != "north" else (box.xMin() + box.xMax()) // 2
        tracks = grid.getGridY() if edge != "north" else grid.getGridX()
        if centre not in set(tracks):
            problems.append("%s is off the %s tracks" % (name, layer))
        placed += 1
    report.check("pins", not problems, "; ".join(problems[:8]) or "%d pins on their edges and layers, on track" % placed)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", name):
            net = next((term.getNet() for term in inst.getITerms() if term.isInputSignal()), None)
        else:
            return None
    return None


def next_in_chain(net, scan_out):
    """The SI pins and scan_out port reached from a net, through buffers and inverters only."""
    found, reached, seen, queue = [], False, set(), [net]
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(bterm.getName() == scan_out for bterm in current.getBTerms()):
            reached = True
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif re.match(r"^(BUF|INV|HB)", master):
                queue.extend(term.getNet() for term in inst.getITerms() if term.isOutputSignal())
    return found, reached


def check_scan(report, block, settings, no_scan):
    plain_flops, scan_flops = [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan_flops.append(inst)
        elif re.match(r"^(DFF|ASYNC)", master) and plain(inst.getName()) not in no_scan:
            plain_flops.append(plain(inst.getName()))
    report.check("scan flops", not plain_flops and scan_flops,
                 "%d scan flops, %d plain flops outside the synchronizers%s" % (
                     len(scan_flops), len(plain_flops), " (%s)" % ", ".join(plain_flops[:3]) if plain_flops else ""))

    chains = int(settings["scan_chains"]["core_clk"]) + int(settings["scan_chains"]["reg_clk"])
    domains = ["core_clk"] * int(settings["scan_chains"]["core_clk"]) + ["reg_clk"] * int(settings["scan_chains"]["reg_clk"])
    chained = set()
    lengths = []
    problems = []
    for index in range(chains):
        port = block.findBTerm("scan_in[%d]" % index)
        net = port.getNet() if port else None
        count = 0
        reached = False
        while net is not None and count <= len(scan_flops):
            found, reached = next_in_chain(net, "scan_out[%d]" % index)
            if reached and not found:
                break
            if len(found) != 1:
                problems.append("chain %d branches or stops after %d flops" % (index, count))
                break
            inst = found[0]
            if inst.getId() in chained:
                problems.append("chain %d reaches %s twice" % (index, plain(inst.getName())))
                break
            chained.add(inst.getId())
            root = clock_root(inst.findITerm("CLK"))
            if root != domains[index]:
                problems.append("chain %d holds %s clocked from %s" % (index, plain(inst.getName()), root))
                break
            count += 1
            net = inst.findITerm("QN").getNet()
        if not reached:
            problems.append("chain %d does not reach scan_out[%d]" % (index, index))
        lengths.append(count)
    unchained = len(scan_flops) - len(chained)
    if unchained:
        problems.append("%d scan flops on no chain" % unchained)
    report.check("scan chains", not problems, "; ".join(problems[:6]) or "%d chains of %s flops" % (chains, "/".join(map(str, lengths))))


def check_layers(report, block, settings):
    tech = block.getDataBase().getTech()
    names = {layer.getName() for layer in tech.getLayers()}
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    problems = []
    if names & REMOVED:
        problems.append("the technology has %s" % sorted(names & REMOVED))
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings[key].partition("-")
        if low not in ROUTING_LIMIT or high not in ROUTING_LIMIT or ROUTING_LIMIT.index(low) > ROUTING_LIMIT.index(high):
            problems.append("%s is %s" % (key, settings[key]))
    if settings["signal_layers"] != "M2-M7":
        problems.append("signals route on %s" % settings["signal_layers"])
    wires = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    wires.add(layer.getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                wires.add(box.getTechLayer().getName())
    above = [layer for layer in wires if layer in routing and routing.index(layer) > routing.index("M7")]
    if above:
        problems.append("wires on %s" % above)
    report.check("routing layers", not problems, "; ".join(problems) or "signals on M2 to M7, supplies up to M7, no M8, M9, V7 or V8")


def check_strap_share(report, block, settings):
    tech = block.getDataBase().getTech()
    lx, ly, ux, uy = [block.getCoreArea().xMin(), block.getCoreArea().yMin(), block.getCoreArea().xMax(), block.getCoreArea().yMax()]
    for name in ("M6", "M7"):
        layer = tech.findLayer(name)
        horizontal = layer.getDirection() == "HORIZONTAL"
        grid = block.findTrackGrid(layer)
        tracks = [track for track in (grid.getGridY() if horizontal else grid.getGridX())
                  if (ly <= track <= uy if horizontal else lx <= track <= ux)]
        half = layer.getWidth() // 2
        taken = set()
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer() != layer:
                        continue
                    low, high = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
                    length = (box.xMax() - box.xMin()) if horizontal else (box.yMax() - box.yMin())
                    if length < (ux - lx if horizontal else uy - ly) / 10:
                        continue
                    spacing = layer.getSpacing(high - low)
                    for track in tracks:
                        if low - spacing - half < track < high + spacing + half:
                            taken.add(track)
        share = len(taken) / len(tracks)
        limit = float(settings["strap_share_limit"][name])
        report.check("%s strap share" % name, share <= limit, "%.1f%% of %d tracks over the core, limit %.0f%%" % (100 * share, len(tracks), 100 * limit))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default="build/tech/platform.json")
    parser.add_argument("--floorplan", required=True, help="database right after the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after global placement or later")
    parser.add_argument("--no-scan", required=True, help="flops that synthesis keeps out of the chains")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.platform) as handle:
        platform = json.load(handle)
    with open(args.no_scan) as handle:
        no_scan = {line.strip().split("/", 1)[1] for line in handle if "/" in line}
    report = Report()

    _, floorplan = load(args.floorplan, platform)
    check_floorplan_size(report, floorplan, settings)
    _, placed = load(args.placed, platform)
    check_macros(report, placed, settings)
    check_keepouts(report, placed, settings)
    check_band(report, placed, settings)
    check_pins(report, placed, settings)
    check_scan(report, placed, settings, no_scan)
    check_layers(report, placed, settings)
    check_strap_share(report, placed, settings)

    if report.failed:
        print("check_floorplan: %d checks failed" % report.failed)
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    # openroad -python turns every SystemExit, even 0, into a failure, so the code leaves by os._exit
    code = main()
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)
