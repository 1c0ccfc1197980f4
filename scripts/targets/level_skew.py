#!/usr/bin/env python3
# ============================================================================
# level_skew.py : clk skew between top registers and slice registers
# ============================================================================

import common

LIMIT = 100.0


def corner_skew(top, block):
    """Worst pair of a top register and a slice register, each slice
    register at its tap's arrival plus its own arrival in the slice."""
    registers = [sink.late for sink in common.of_kind(top, "register", "macro")]
    inside = [sink.late for sink in common.of_kind(block, "register", "macro")]
    taps = [sink.late for sink in common.of_kind(top, "tap")]
    slice_early = min(taps) + min(inside)
    slice_late = max(taps) + max(inside)
    skew = max(max(registers) - slice_early, slice_late - min(registers))
    print(f"{top.corner:3s} top {min(registers):7.1f} to {max(registers):7.1f}"
          f"  slices {slice_early:7.1f} to {slice_late:7.1f}  between levels {skew:6.1f}")
    return skew


def main():
    parser = common.parser("Skew between the top's clk registers and the slices' registers.")
    parser.add_argument("--top", nargs=2, required=True, metavar=("SS", "FF"), help="arrivals of the top")
    parser.add_argument("--slice", nargs=2, required=True, metavar=("SS", "FF"), help="arrivals of the slice")
    arguments = parser.parse_args()

    skews = []
    for corner, top_path, slice_path in zip(("ss", "ff"), arguments.top, arguments.slice):
        top = common.read_arrivals(top_path, corner)
        block = common.read_arrivals(slice_path, corner)
        skews.append((corner_skew(top, block), corner.upper()))

    skew, corner = max(skews)
    return common.finish(arguments, "skew between levels", f"{LIMIT:.0f} ps",
                         f"{skew:.1f} ps at {corner}", common.judge(skew, LIMIT))


if __name__ == "__main__":
    common.run(main)
