#!/usr/bin/env python3
"""Cells and area of each unit of the design, from Yosys's hierarchical stat -json."""

import argparse
import json
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
FIELDS = ("cells", "area", "flops", "gates", "macros")


def base_name(module):
    return module.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="stat -json -hierarchy output")
    parser.add_argument("--top", default="ultx")
    parser.add_argument("--depth", type=int, default=2, help="levels of units below the top")
    parser.add_argument("--rst", action="store_true", help="write a reStructuredText table")
    args = parser.parse_args()

    with open(args.stat) as handle:
        text = handle.read()
    # tee -o also catches the log lines around the JSON
    stat = json.loads(text[text.index("{"):text.rindex("}") + 1])
    modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}
    if args.top not in modules:
        print("synth_cells: no module %s in %s" % (args.top, args.stat), file=sys.stderr)
        return 1

    def entries(name):
        # leaf cells carry their number as local_count, submodules as count
        data = modules[name]
        found = [(cell.lstrip("\\"), int(figures["local_count"]), float(figures["local_area"]))
                 for cell, figures in data["num_cells_by_type"].items()]
        found += [(cell.lstrip("\\"), int(figures["count"]), 0.0)
                  for cell, figures in data.get("num_submodules_by_type", {}).items()]
        return found

    def own(name):
        figures = dict.fromkeys(FIELDS, 0)
        for cell, number, area in entries(name):
            if cell in modules:
                continue
            if cell.startswith("fakeram"):
                figures["macros"] += number
                continue
            figures["cells"] += number
            figures["area"] += area
            figures["flops"] += number if FLOP.match(cell) else 0
            figures["gates"] += number if GATE.match(cell) else 0
        return figures

    def total(name):
        figures = own(name)
        for cell, number, _ in entries(name):
            if cell in modules:
                sub = total(cell)
                for field in FIELDS:
                    figures[field] += number * sub[field]
        return figures

    rows = []

    def add_children(name, depth):
        grouped = {}
        for cell, number, _ in entries(name):
            if cell not in modules:
                continue
            row = grouped.setdefault(base_name(cell), dict.fromkeys(FIELDS, 0))
            row["copies"] = row.get("copies", 0) + number
            row.setdefault("instances", []).append(cell)
            sub = total(cell)
            for field in FIELDS:
                row[field] += number * sub[field]
        for unit, row in sorted(grouped.items(), key=lambda item: -item[1]["cells"]):
            if not row["cells"] and not row["macros"]:
                continue
            rows.append((depth, unit, row))
            if depth < args.depth:
                for instance in row["instances"][:1]:
                    add_children(instance, depth + 1)

    top_own = own(args.top)
    top_own["copies"] = 1
    add_children(args.top, 1)
    rows.append((1, args.top + " (top level)", top_own))
    whole = total(args.top)
    whole["copies"] = ""

    header = ("Unit", "Copies", "Cells", "Area (um2)", "Flops", "Clock gates", "Macros")

    def line(depth, unit, row):
        # a nested unit's figures are those of one copy of its parent, and are inside the parent's row
        label = ("  " * (depth - 1) + "- " if depth > 1 and not args.rst else "") + unit
        if args.rst and depth > 1:
            label = "%s (in %s)" % (unit, parents[depth - 1])
        return (label, str(row["copies"]), str(row["cells"]), "%.1f" % row["area"], str(row["flops"]),
                str(row["gates"]), str(row["macros"]))

    parents = {}
    lines = []
    for depth, unit, row in rows:
        parents[depth] = unit
        lines.append(line(depth, unit, row))
    lines.append(line(1, "total", whole))
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for item in [header] + lines:
            print("   * - " + "\n     - ".join(field if field else " " for field in item))
    else:
        widths = [max(len(item[index]) for item in [header] + lines) for index in range(len(header))]
        for item in [header] + lines:
            print("  ".join(field.rjust(width) if index else field.ljust(width)
                            for index, (field, width) in enumerate(zip(item, widths))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
