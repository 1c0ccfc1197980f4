#!/usr/bin/env python3
# ============================================================================
# bank_skew.py : row bank registers against their slices' port registers
# ============================================================================
"""Each row bank's registers that exchange data with the row's slices, plain
and gated apart, are compared by mean late arrival at SS with the port
registers of those slices, each at its tap's arrival plus its own."""

import common

LIMIT = 15.0
ROWS = 4


def main():
    parser = common.parser("Offset between each row bank and the port registers of its two slices at SS.")
    parser.add_argument("--top", required=True, help="arrivals of the top at SS")
    parser.add_argument("--slice", required=True, help="arrivals of the slice at SS")
    arguments = parser.parse_args()

    top = common.read_arrivals(arguments.top, "ss")
    block = common.read_arrivals(arguments.slice, "ss")
    ports = [sink.late for sink in common.of_kind(block, "register", "macro") if "ports" in sink.peers]
    if not ports:
        raise common.InputError(f"{arguments.slice}: no port register")
    inside = common.mean(ports)
    taps = {common.slice_number(sink.pin): sink.late for sink in common.of_kind(top, "tap")}
    registers = common.of_kind(top, "register")
    print(f"slice port registers {len(ports)}, mean {inside:.1f} from the slice pin")
    print(f"{'group':14s} {'registers':>9s} {'mean':>7s} {'slices':>7s} {'offset':>7s} {'worst pair':>10s}")

    offsets = []
    for row in range(ROWS):
        row_slices = [f"u_slice_{2 * row}", f"u_slice_{2 * row + 1}"]
        missing = [name for name in row_slices if common.slice_number(name) not in taps]
        if missing:
            raise common.InputError(f"{arguments.top}: no tap of {', '.join(missing)}")
        slice_mean = common.mean([taps[common.slice_number(name)] for name in row_slices]) + inside
        slice_times = [taps[common.slice_number(name)] + time for name in row_slices for time in ports]
        for gated in (False, True):
            group = f"bank_{row}" + ("_gates" if gated else "")
            times = [sink.late for sink in registers
                     if sink.group == f"bank_{row}" and sink.gated == gated
                     and any(peer in row_slices for peer in sink.peers)]
            if not times:
                raise common.InputError(f"{arguments.top}: no register of {group} talks to its slices")
            offset = common.mean(times) - slice_mean
            pair = max(max(times) - min(slice_times), max(slice_times) - min(times))
            offsets.append((abs(offset), group))
            print(f"{group:14s} {len(times):9d} {common.mean(times):7.1f} {slice_mean:7.1f} {offset:+7.1f} {pair:10.1f}")

    within = sum(1 for offset, _ in offsets if offset <= LIMIT)
    worst, group = max(offsets)
    return common.finish(arguments, "row bank to slice port registers, SS", f"{LIMIT:.0f} ps",
                         f"{within} of {len(offsets)} groups within, worst {worst:.1f} ps ({group})",
                         common.judge(worst, LIMIT))


if __name__ == "__main__":
    common.run(main)
