#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : cell counts of a gate netlist by kind and Vt
# ============================================================================

import argparse
import collections
import pathlib
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
VT_SUFFIX = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}


def kind(cell):
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if "_ASAP7_" not in cell:
        return "macro"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist.")
    parser.add_argument("netlist", type=pathlib.Path)
    args = parser.parse_args()

    cells = collections.Counter()
    for match in INSTANCE.finditer(args.netlist.read_text()):
        if match.group(1) not in KEYWORDS:
            cells[match.group(1)] += 1

    kinds = collections.Counter()
    flavours = collections.Counter()
    for cell, count in cells.items():
        kinds[kind(cell)] += count
        for suffix, name in VT_SUFFIX.items():
            if cell.endswith(suffix):
                flavours[name] += count

    standard = sum(count for name, count in kinds.items() if name not in ("macro", "physical"))
    counted = standard - kinds["buffer"] - kinds["tie"]
    print(f"cells                  {standard}")
    print(f"cells without buffers  {counted}")
    for name in ("logic", "register", "clock gate", "buffer", "tie", "macro"):
        print(f"  {name:<20} {kinds[name]}")
    for name in ("RVT", "LVT", "SLVT"):
        share = 100.0 * flavours[name] / standard if standard else 0.0
        print(f"  {name:<20} {flavours[name]} ({share:.1f}%)")


if __name__ == "__main__":
    main()
