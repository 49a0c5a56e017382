#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the seven-metal layer map and the kit's cell layouts."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as kdb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_GDS = "gds/asap7sc7p5t_28_%s_220121a.gds"
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# the kit ships no layout for the SRAMs, so each stays an empty cell that sign-off reads as a black box
MACROS = ("fakeram_256x128", "fakeram_256x64")

# the DEF is written in LEF units (1000 a micron) and read on the kit's 0.25 nm grid, which is exact
HARMLESS_WARNINGS = [re.compile(r"DEF UNITS does not match reader DBU")]


class StreamError(Exception):
    pass


def flavour_of(name):
    match = FLAVOUR.search(name)
    return match.group(1) if match else None


def require(path, what):
    if not os.path.isfile(path):
        raise StreamError("%s %s is missing" % (what, path))
    return path


def component_count(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise StreamError("%s has no COMPONENTS section" % path)


def read_logged(layout, path, options):
    # the reader prints its warnings on stdout and gives no other way to see them
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile() as log:
        os.dup2(log.fileno(), 1)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        log.seek(0)
        text = log.read().decode(errors="replace")
    sys.stdout.write(text)
    return text.splitlines()


def occurrences(layout, top):
    count = {top.cell_index(): 1}
    for index in top.each_child_cell():
        count.setdefault(index, 0)
    for parent in layout.each_cell_top_down():
        if parent not in count or not count[parent]:
            continue
        for inst in layout.cell(parent).each_inst():
            child = inst.cell_index
            count[child] = count.get(child, 0) + count[parent] * inst.size()
    return count


def stream(args):
    def_path = require(os.path.abspath(args.def_file), "DEF")
    tech_path = require(args.tech, "KLayout technology")
    check_stack = require(os.path.join(ROOT, "tools", "check_stack.py"), "stack check")
    kit_map = require(os.path.join(args.kit, "KLayout", "asap7.lyt"), "kit layer map")
    output = os.path.abspath(args.gds)
    if os.path.exists(output):
        os.remove(output)

    tech = kdb.Technology()
    tech.load(tech_path)
    options = tech.load_layout_options
    config = options.lefdef_config

    # LEF paths count from the DEF's folder, and a LEF that is not found there costs the vias
    # with only a warning, so every path is resolved and checked here
    lefs = []
    for lef in config.lef_files:
        lefs.append(require(os.path.normpath(os.path.join(os.path.dirname(def_path), lef)), "LEF"))
    config.lef_files = lefs

    # the reader would also take any other LEF lying beside the DEF, such as a block abstract
    config.read_lef_with_def = False

    # placement blockages and regions are no mask shapes and have no place in the layer map
    config.produce_placement_blockages = False
    config.produce_regions = False

    # routing, vias and pins from the DEF
    layout = kdb.Layout()
    warnings = [line for line in read_logged(layout, def_path, options) if line.startswith("Warning")]
    problems = [line for line in warnings if not any(pattern.search(line) for pattern in HARMLESS_WARNINGS)]
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise StreamError("the DEF gives %d top cells" % len(tops))
    top = tops[0]
    layer_map = config.layer_map
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layer_map.is_mapped(kdb.LayerInfo(info.name)) and any(
                not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            problems.append("layer %s is not in the seven-metal layer map of %s" % (info.name, tech_path))

    # cell layouts from the kit, for the flavours that are placed
    masters = [layout.cell(index) for index in top.each_child_cell()]
    flavours = sorted({flavour_of(cell.name) for cell in masters} - {None})
    for cell in masters:
        if not cell.name.startswith("VIA_"):
            cell.clear()
    for flavour in flavours:
        layout.read(require(os.path.join(args.kit, CELL_GDS % flavour), "cell GDS"))
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if unused:
        layout.delete_cells(unused)

    # macros are written as empty cells, never as references to a missing structure
    black_boxes = []
    for cell in masters:
        if cell.name in MACROS:
            cell.ghost_cell = False
            black_boxes.append(cell.name)
        elif cell.is_empty():
            problems.append("cell %s has no layout" % cell.name)

    # the reader drops unplaced components without a word
    count = occurrences(layout, top)
    placed = sum(count[cell.cell_index()] for cell in masters if not cell.name.startswith("VIA_"))
    components = component_count(def_path)
    if placed != components:
        problems.append("the DEF has %d components and %d are placed in the layout" % (components, placed))
    if problems:
        raise StreamError("\n".join(problems))

    os.makedirs(os.path.dirname(output), exist_ok=True)
    save = tech.save_layout_options
    save.format = "GDS2"
    # no time stamps, so that an unchanged DEF gives an identical file
    save.gds2_write_timestamps = False
    layout.write(output, save)

    # instances and shapes of the written file, counted flat
    lines = ["design %s from %s" % (top.name, args.def_file),
             "dbu %g um, %d cells" % (layout.dbu, len(list(layout.each_cell())))]
    for flavour in flavours:
        instances = sum(count[cell.cell_index()] for cell in masters if flavour_of(cell.name) == flavour)
        lines.append("%s cells: %d instances from %s" % (flavour, instances, CELL_GDS % flavour))
    for name in black_boxes:
        lines.append("%s: %d instances, empty cell" % (name, count[layout.cell(name).cell_index()]))
    lines.append("layer shapes")
    for index in sorted(layout.layer_indexes(), key=lambda item: (layout.get_info(item).layer, layout.get_info(item).datatype)):
        info = layout.get_info(index)
        shapes = sum(layout.cell(cell).shapes(index).size() * number for cell, number in count.items())
        if shapes:
            lines.append("%d/%d %s %d" % (info.layer, info.datatype, info.name or "-", shapes))

    run = subprocess.run([sys.executable, check_stack, output, "--layer-map", kit_map],
                         capture_output=True, text=True)
    lines += run.stdout.splitlines()
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    if run.returncode != 0:
        os.remove(output)
        raise StreamError("the stack check failed on %s:\n%s" % (output, (run.stdout + run.stderr).strip()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("--tech", default="build/tech/klayout/asap7_7m.lyt")
    parser.add_argument("--kit", default=KIT)
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        stream(args)
    except (StreamError, RuntimeError, OSError) as error:
        print("gds: FAIL", file=sys.stderr)
        print(error, file=sys.stderr)
        return 1
    print("gds: %s written" % args.gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
