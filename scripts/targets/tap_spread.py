#!/usr/bin/env python3
# ============================================================================
# tap_spread.py : spread of the H-tree taps at the slice clk pins
# ============================================================================

import common

LIMIT = 20.0
TAPS = 8


def main():
    parser = common.parser("Spread of early and late clk arrivals over the eight slice clock pins.")
    parser.add_argument("arrivals", nargs="+", help="arrivals of the top, one file a corner")
    arguments = parser.parse_args()

    spreads = []
    for path in arguments.arrivals:
        arrivals = common.read_arrivals(path)
        taps = common.of_kind(arrivals, "tap")
        if len(taps) != TAPS:
            raise common.InputError(f"{path}: {len(taps)} taps, not {TAPS}")
        for edge in ("early", "late"):
            times = [getattr(tap, edge) for tap in taps]
            spread = max(times) - min(times)
            spreads.append((spread, f"{arrivals.corner.upper()} {edge}"))
            print(f"{arrivals.corner:3s} {edge:5s} {min(times):7.1f} to {max(times):7.1f}  spread {spread:5.1f}")

    spread, where = max(spreads)
    return common.finish(arguments, "H-tree tap spread, SS and FF", f"{LIMIT:.0f} ps",
                         f"{spread:.1f} ps ({where})", common.judge(spread, LIMIT))


if __name__ == "__main__":
    common.run(main)
