#!/usr/bin/env python3
# ============================================================================
# slice_utilization.py : slice utilization rows of the README targets
# ============================================================================

import argparse
import pathlib
import re
import sys

from common import TableError

SCRIPT = "scripts/doc_tables/slice_utilization.py"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


def master_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in lef.read_text().splitlines():
            macro = MACRO.match(line)
            if macro:
                name = macro.group(1)
                continue
            size = SIZE.match(line)
            if size and name:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                name = None
    if not sizes:
        raise TableError("the LEFs hold no macro size")
    return sizes


def utilization(def_file, sizes):
    units = None
    rows = []
    cells = 0.0
    sram = 0.0
    count = 0
    in_components = False
    with def_file.open() as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                row = ROW.match(line)
                if not row:
                    raise TableError(f"{def_file}: row not understood: {line}")
                x, y, across, up, step_x, step_y = (int(value) for value in row.groups())
                rows.append((x, y, across, up, step_x, step_y))
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                component = COMPONENT.match(line)
                if not component:
                    continue
                master = component.group(2)
                if master not in sizes:
                    raise TableError(f"{def_file}: no LEF gives the size of {master}")
                if master.startswith(PHYSICAL):
                    continue
                width, height = sizes[master]
                if "_ASAP7_" in master:
                    cells += width * height
                else:
                    sram += width * height
                count += 1
    if units is None or not rows or count == 0:
        raise TableError(f"{def_file}: units, rows or components missing")
    x0 = min(row[0] for row in rows) / units
    y0 = min(row[1] for row in rows) / units
    x1 = max(row[0] + row[2] * row[4] for row in rows) / units
    top = max(row[1] for row in rows)
    # The top row's height is taken as the least pitch between rows
    starts = sorted({row[1] for row in rows})
    heights = sorted(b - a for a, b in zip(starts, starts[1:]))
    if not heights:
        raise TableError(f"{def_file}: a single row gives no row height")
    y1 = (top + heights[0]) / units
    core = (x1 - x0) * (y1 - y0)
    return {"cells": cells, "sram": sram, "count": count, "width": x1 - x0, "height": y1 - y0,
            "utilization": 100.0 * (cells + sram) / core}


def replace_row(path, key, row):
    document = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(document) if line.strip().startswith(f'"{key}",')]
    if len(hits) != 1:
        raise TableError(f"{path} must hold exactly one row '{key}'")
    indent = document[hits[0]][:len(document[hits[0]]) - len(document[hits[0]].lstrip())]
    document[hits[0]] = indent + row + "\n"
    path.write_text("".join(document))


def main():
    parser = argparse.ArgumentParser(description="Write the slice utilization rows of the README.")
    parser.add_argument("--floorplan", type=pathlib.Path, required=True, help="floorplan DEF of the slice")
    parser.add_argument("--final", type=pathlib.Path, required=True, help="final DEF of the slice")
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--readme", type=pathlib.Path, required=True)
    args = parser.parse_args()

    sizes = master_sizes(args.lef)
    stages = (("slice utilization, floorplan", "53%", args.floorplan, "synthesized netlist with scan flops"),
              ("slice utilization, routed", "53%", args.final, "after routing"))
    for key, limit, def_file, what in stages:
        figures = utilization(def_file, sizes)
        measured = (f"{figures['utilization']:.1f}% ({what}, core {figures['width']:.1f} x "
                    f"{figures['height']:.1f} um)")
        row = f'"{key}", "{limit}", "{measured}", "{args.run}, {SCRIPT}"'
        replace_row(args.readme, key, row)
        print(f"{SCRIPT}: {key} {figures['utilization']:.2f}%, {figures['count']} cells, "
              f"{figures['cells']:.1f} um2 of cells and {figures['sram']:.1f} um2 of SRAM in "
              f"{figures['width']:.2f} x {figures['height']:.2f} um ({def_file})")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError, ValueError) as error:
        print(f"slice_utilization.py: {error}", file=sys.stderr)
        sys.exit(1)
