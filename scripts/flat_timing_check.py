#!/usr/bin/env python3
# ============================================================================
# flat_timing_check.py : verdict on the flat timing reports
# ============================================================================

import argparse
import pathlib
import re
import sys

RUNS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]


def main():
    parser = argparse.ArgumentParser(description="Fail unless every flat timing report meets setup and hold.")
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()

    failed = 0
    for run in RUNS:
        path = args.folder / f"{run}.rpt"
        text = path.read_text() if path.is_file() else ""
        setup = re.search(r"^worst setup slack\s+(-?[\d.]+)$", text, re.M)
        hold = re.search(r"^worst hold slack\s+(-?[\d.]+)$", text, re.M)
        if not setup or not hold:
            print(f"FAIL {run}: no slack lines in {path}")
            failed += 1
            continue
        setup_ps = float(setup.group(1))
        hold_ps = float(hold.group(1))
        verdict = "PASS" if setup_ps >= 0 and hold_ps >= 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} flat timing {run}: setup {setup_ps:+.1f} ps, hold {hold_ps:+.1f} ps")

    print(f"{len(RUNS) - failed} of {len(RUNS)} flat timing runs met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
