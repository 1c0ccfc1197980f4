#!/usr/bin/env python3
# ============================================================================
# slice_skew.py : clk skew over the sinks of the slice
# ============================================================================

import common

LIMIT = 80.0


def main():
    parser = common.parser("Spread of late clk arrivals over every register and SRAM of the slice.")
    parser.add_argument("arrivals", nargs="+", help="arrivals of the slice, one file a corner")
    arguments = parser.parse_args()

    worst = None
    for path in arguments.arrivals:
        arrivals = common.read_arrivals(path)
        sinks = common.of_kind(arrivals, "register", "macro")
        earliest = min(sinks, key=lambda sink: sink.late)
        latest = max(sinks, key=lambda sink: sink.late)
        skew = latest.late - earliest.late
        print(f"{arrivals.corner:3s} skew {skew:6.1f}  {earliest.late:6.1f} at {earliest.pin}"
              f"  {latest.late:6.1f} at {latest.pin}")
        if worst is None or skew > worst[0]:
            worst = (skew, arrivals.corner)

    skew, corner = worst
    return common.finish(arguments, "skew in the slice", f"{LIMIT:.0f} ps",
                         f"{skew:.1f} ps at {corner.upper()}", common.judge(skew, LIMIT))


if __name__ == "__main__":
    common.run(main)
