#!/usr/bin/env python3
# ============================================================================
# slice_outline.py : slice utilization and aspect against the outline
# ============================================================================
"""Utilization is the standard cell and SRAM area over the core, which is the
extent of the rows. Fillers, decaps and taps are left out. The figures are
reported against the planned outline, not judged."""

import common

UTILIZATION = 53.0
CORE = (90.0, 144.0)


def main():
    parser = common.parser("Utilization and aspect ratio of the slice core.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the slice")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    arguments = parser.parse_args()

    layout = common.read_def(arguments.def_file, common.read_lefs(arguments.lef))
    if not layout.rows:
        raise common.InputError(f"{arguments.def_file}: no ROW")
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[2] for row in layout.rows)
    y1 = max(row[3] for row in layout.rows)
    width, height = x1 - x0, y1 - y0
    cells = common.cell_area(layout.components)
    blocks = sum(c.master.width * c.master.height for c in layout.components if c.master.kind == "block")
    utilization = 100 * (cells + blocks) / (width * height)
    aspect = height / width
    planned = CORE[1] / CORE[0]

    print(f"core            {width:7.2f} x {height:7.2f} um   planned {CORE[0]:.0f} x {CORE[1]:.0f} um")
    print(f"aspect          {aspect:7.3f}               planned {planned:.3f}")
    print(f"cell area       {cells:9.1f} um2")
    print(f"SRAM area       {blocks:9.1f} um2")
    print(f"utilization     {utilization:7.1f}%              planned {UTILIZATION:.0f}%")
    return common.finish(arguments, "slice utilization and aspect", f"{UTILIZATION:.0f}%, {planned:.2f}",
                         f"{utilization:.1f}%, {width:.1f} x {height:.1f} um ({aspect:.2f})", common.REPORT)


if __name__ == "__main__":
    common.run(main)
