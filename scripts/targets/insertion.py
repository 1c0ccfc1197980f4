#!/usr/bin/env python3
# ============================================================================
# insertion.py : clk insertion delay to every sink at SS
# ============================================================================

import common

TOP_LIMIT = 595.0
SLICE_LIMIT = 230.0


def main():
    parser = common.parser("Latest clk arrival at SS over every sink of a level.")
    parser.add_argument("--slice", required=True, help="arrivals of the slice at SS")
    parser.add_argument("--top", help="arrivals of the top at SS; without it the slice is judged alone")
    arguments = parser.parse_args()

    block = common.read_arrivals(arguments.slice, "ss")
    block_sinks = common.of_kind(block, "register", "macro")
    block_latest = max(block_sinks, key=lambda sink: sink.late)
    print(f"slice sinks          {len(block_sinks):7d}")
    print(f"slice latest         {block_latest.late:7.1f}  {block_latest.pin}")

    if not arguments.top:
        return common.finish(arguments, "insertion, slice pin to registers, SS", f"{SLICE_LIMIT:.0f} ps",
                             f"{block_latest.late:.1f} ps", common.judge(block_latest.late, SLICE_LIMIT))

    # Slice registers count at their tap's arrival plus the slice's own path
    top = common.read_arrivals(arguments.top, "ss")
    registers = common.of_kind(top, "register", "macro")
    taps = common.of_kind(top, "tap")
    latest_register = max(registers, key=lambda sink: sink.late)
    latest_tap = max(taps, key=lambda sink: sink.late)
    through_slice = latest_tap.late + block_latest.late
    print(f"top registers        {len(registers):7d}")
    print(f"top latest           {latest_register.late:7.1f}  {latest_register.pin}")
    print(f"latest tap           {latest_tap.late:7.1f}  {latest_tap.pin}")
    print(f"through the slice    {through_slice:7.1f}")

    latest = max(latest_register.late, through_slice)
    where = latest_register.pin if latest == latest_register.late else f"{latest_tap.pin} + {block_latest.pin}"
    return common.finish(arguments, "insertion, clock pin to every sink, SS", f"{TOP_LIMIT:.0f} ps",
                         f"{latest:.1f} ps at {where}", common.judge(latest, TOP_LIMIT))


if __name__ == "__main__":
    common.run(main)
