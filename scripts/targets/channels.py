#!/usr/bin/env python3
# ============================================================================
# channels.py : plain channels between the slice rows of the top
# ============================================================================
"""Slice 2k is the left slice of row k and slice 2k+1 the right one. A
channel is the gap between the top edge of one row and the bottom edge of
the next, the narrower of the two sides."""

import common

LIMIT = 10.0
SLICES = 8


def main():
    parser = common.parser("Height of the channels between the rows of slices.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF, the slice's too")
    parser.add_argument("--master", default="pre_slice", help="master of the slices")
    arguments = parser.parse_args()

    layout = common.read_def(arguments.def_file, common.read_lefs(arguments.lef))
    slices = {common.slice_number(c.name): c for c in layout.components if c.master.name == arguments.master}
    if sorted(slices) != list(range(SLICES)):
        raise common.InputError(f"{arguments.def_file}: slices {sorted(slices)}, not 0 to {SLICES - 1}")
    for component in slices.values():
        if component.orientation not in ("N", "S", "FN", "FS"):
            raise common.InputError(f"{component.name}: orientation {component.orientation} turns the slice")

    rows = SLICES // 2
    channels = []
    for row in range(rows - 1):
        gaps = []
        for side in (0, 1):
            lower, upper = slices[2 * row + side], slices[2 * row + 2 + side]
            gaps.append(upper.y - (lower.y + lower.master.height))
        channel = min(gaps)
        channels.append(channel)
        print(f"rows {row} and {row + 1}   left {gaps[0]:7.3f} um   right {gaps[1]:7.3f} um")
    if min(channels) < 0:
        return common.finish(arguments, "channels between slice rows", f"{LIMIT:.0f} um",
                             f"rows overlap by {-min(channels):.3f} um", common.FAIL)

    widest = max(channels)
    return common.finish(arguments, "channels between slice rows", f"{LIMIT:.0f} um",
                         f"{min(channels):.2f} to {widest:.2f} um", common.judge(widest, LIMIT))


if __name__ == "__main__":
    common.run(main)
