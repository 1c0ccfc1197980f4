#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells at one level
# ============================================================================
"""The share is judged by cell count, as the limit is stated in cells, and
the area share is printed beside it. Fillers, decaps, taps and blocks are
left out. The threshold voltage is read from the ASAP7 name suffix."""

import collections
import re

import common

LIMIT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = common.parser("Share of SLVT standard cells, by count and by area.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--level", required=True, help="name of the level, for the table")
    arguments = parser.parse_args()

    layout = common.read_def(arguments.def_file, common.read_lefs(arguments.lef))
    counts, areas = collections.Counter(), collections.Counter()
    for component in layout.components:
        if component.master.kind != "cell":
            continue
        match = FLAVOUR.search(component.master.name)
        if not match:
            raise common.InputError(f"{component.master.name}: no threshold voltage in the name")
        counts[match.group(1)] += 1
        areas[match.group(1)] += component.master.width * component.master.height
    if not counts:
        raise common.InputError(f"{arguments.def_file}: no standard cell")

    total, total_area = sum(counts.values()), sum(areas.values())
    for flavour in ("R", "L", "SL"):
        print(f"{flavour:3s} {counts[flavour]:8d} {100 * counts[flavour] / total:6.2f}%"
              f" {areas[flavour]:10.1f} um2 {100 * areas[flavour] / total_area:6.2f}%")
    share = 100 * counts["SL"] / total
    area_share = 100 * areas["SL"] / total_area
    return common.finish(arguments, f"SLVT share of cells, {arguments.level}", f"{LIMIT:.0f}%",
                         f"{share:.2f}% of cells ({area_share:.2f}% of area)", common.judge(share, LIMIT))


if __name__ == "__main__":
    common.run(main)
