#!/usr/bin/env python3
"""Cells and area of each unit of the design, from Yosys's hierarchical stat -json."""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")


def base_name(module):
    return module.lstrip("\\").split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="stat -json -hierarchy output")
    parser.add_argument("--top", default="ultx")
    parser.add_argument("--rst", action="store_true", help="write a reStructuredText table")
    args = parser.parse_args()

    with open(args.stat) as handle:
        text = handle.read()
    # tee -o also catches the log lines around the JSON
    start = text.index("{")
    stat = json.loads(text[start:text.rindex("}") + 1])
    modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}
    if args.top not in modules:
        print("synth_cells: no module %s in %s" % (args.top, args.stat), file=sys.stderr)
        return 1

    def entries(data):
        # leaf cells carry their number as local_count, submodules as count
        found = [(cell.lstrip("\\"), int(figures["local_count"]), float(figures["local_area"]))
                 for cell, figures in data["num_cells_by_type"].items()]
        found += [(cell.lstrip("\\"), int(figures["count"]), 0.0)
                  for cell, figures in data.get("num_submodules_by_type", {}).items()]
        return found

    def cells_of(name):
        data = modules[name]
        count, area, flops, macros = 0, 0.0, 0, 0
        for cell, number, cell_area in entries(data):
            if cell in modules:
                sub = cells_of(cell)
                count, area = count + number * sub[0], area + number * sub[1]
                flops, macros = flops + number * sub[2], macros + number * sub[3]
            elif cell.startswith("fakeram"):
                macros += number
            else:
                count += number
                area += cell_area
                if SEQUENTIAL.match(cell):
                    flops += number
        return count, area, flops, macros

    rows = {}
    top = modules[args.top]
    local = [0, 0.0, 0, 0]
    for cell, number, cell_area in entries(top):
        if cell in modules:
            unit = base_name(cell)
            row = rows.setdefault(unit, [0, 0, 0.0, 0, 0])
            sub = cells_of(cell)
            row[0] += number
            for index in range(4):
                row[index + 1] += number * sub[index]
        elif cell.startswith("fakeram"):
            local[3] += number
        else:
            local[0] += number
            local[1] += cell_area
            local[2] += number if SEQUENTIAL.match(cell) else 0
    rows[args.top + " (top level)"] = [1, local[0], local[1], local[2], local[3]]

    ordered = sorted(rows.items(), key=lambda item: -item[1][1])
    total = [sum(row[index] for _, row in ordered) for index in range(1, 5)]
    header = ("Unit", "Copies", "Cells", "Area (um2)", "Flops", "Macros")
    lines = [(unit, str(row[0]), str(row[1]), "%.1f" % row[2], str(row[3]), str(row[4])) for unit, row in ordered]
    lines.append(("total", "", str(total[0]), "%.1f" % total[1], str(total[2]), str(total[3])))
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for line in [header] + lines:
            print("   * - " + "\n     - ".join(item if item else " " for item in line))
    else:
        widths = [max(len(line[index]) for line in [header] + lines) for index in range(len(header))]
        for line in [header] + lines:
            print("  ".join(item.rjust(width) if index else item.ljust(width)
                            for index, (item, width) in enumerate(zip(line, widths))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
