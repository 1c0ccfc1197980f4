#!/usr/bin/env python3
# ============================================================================
# check_floorplan_selftest.py : the floorplan check refuses a misplaced pin
# ============================================================================
"""Run the floorplan check on a slice whose pin ig_data[37] was moved to the
north edge, and expect exactly that pin to be reported."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "slice_pin_north.def"
MOVED = "ig_data[37]"


def main():
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--def", str(CASE), "--checks", "pins",
               "--config", str(ROOT / "flow" / "pre_slice" / "config.mk"),
               "--pin-order", str(ROOT / "flow" / "common" / "slice_pin_order.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    expected = f"FAIL pins: {MOVED} is on the north edge, not the east edge only"

    passed = result.returncode == 1 and failures == [expected]
    print(result.stdout, end="")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
