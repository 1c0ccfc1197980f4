#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffer share of the standard cell area
# ============================================================================
"""Hold buffers are the cells that hold repair inserts, named hold<N>.
Fillers, decaps, taps and blocks are left out of the standard cell area."""

import re

import common

LIMITS = {"slice": 8.0, "top": 10.0}
HOLD_NAME = re.compile(r"hold\d+$")


def main():
    parser = common.parser("Share of the standard cell area taken by hold buffers.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--level", choices=sorted(LIMITS), required=True)
    arguments = parser.parse_args()

    layout = common.read_def(arguments.def_file, common.read_lefs(arguments.lef))
    total = common.cell_area(layout.components)
    if total == 0:
        raise common.InputError(f"{arguments.def_file}: no standard cell")
    buffers = [c for c in layout.components if c.master.kind == "cell" and HOLD_NAME.match(c.name)]
    held = common.cell_area(buffers)
    share = 100 * held / total
    print(f"standard cell area   {total:10.1f} um2")
    print(f"hold buffers         {len(buffers):10d}")
    print(f"hold buffer area     {held:10.1f} um2")

    limit = LIMITS[arguments.level]
    return common.finish(arguments, f"hold buffer area, {arguments.level}", f"{limit:.0f}%",
                         f"{share:.2f}% ({len(buffers)} buffers)", common.judge(share, limit))


if __name__ == "__main__":
    common.run(main)
