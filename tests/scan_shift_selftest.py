#!/usr/bin/env python3
# ============================================================================
# scan_shift_selftest.py : the flush test refuses a wrong chain length
# ============================================================================
"""Run the flush test with chain 0 listed one flop longer than it is, and
expect chain 0, and only chain 0, to fail."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLACE = ROOT / "build" / "pre_slice" / "place"


def main():
    work = ROOT / "build" / "scan_shift_selftest"
    work.mkdir(parents=True, exist_ok=True)
    lines = (PLACE / "scan_chains.txt").read_text().splitlines()
    last = max(int(line.split()[2]) for line in lines if line.startswith("0 "))
    damaged = work / "scan_chains_long.txt"
    damaged.write_text("\n".join(lines + [f"0 clk {last + 1} missing_flop"]) + "\n")
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift_sim.py"),
               "--netlist", str(PLACE / "pre_slice.v"), "--chains", str(damaged),
               "--top", "pre_slice", "--work", str(work)]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = [line.split()[2] for line in result.stdout.splitlines() if line.startswith("FAIL chain")]
    passed = result.returncode == 1 and failed == ["0"]
    print(result.stdout, end="")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
