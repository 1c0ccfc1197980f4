#!/usr/bin/env python3
# ============================================================================
# top_unchanged_selftest.py : the top comparison refuses changed layouts
# ============================================================================
"""Damage copies of the released top GDS, one slice moved by 54 nm and one
kit cell given an extra shape, and expect the comparison to fail on each."""

import pathlib
import subprocess
import sys

import klayout.db as kdb

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
RELEASED = ROOT / "build" / "galatea_pre" / "final" / "galatea_pre.gds"


def moved_slice(layout):
    top = layout.cell("galatea_pre")
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == "pre_slice":
            instance.transform(kdb.Trans(54, 0))
            return


def extra_shape(layout):
    cell = layout.cell("INVx1_ASAP7_75t_R")
    cell.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 72, 72))


def main():
    work = ROOT / "build" / "top_unchanged_selftest"
    work.mkdir(parents=True, exist_ok=True)
    passed = 0
    faults = [("moved_slice", moved_slice, "FAIL top cell placements"),
              ("extra_shape", extra_shape, "FAIL placed cells")]
    for name, damage, expected in faults:
        layout = kdb.Layout()
        layout.read(str(RELEASED))
        damage(layout)
        damaged = work / f"{name}.gds"
        layout.write(str(damaged))
        command = [sys.executable, str(ROOT / "scripts" / "top_unchanged.py"),
                   "--released", str(RELEASED), "--changed", str(damaged)]
        result = subprocess.run(command, capture_output=True, text=True)
        caught = result.returncode == 1 and any(line.startswith(expected) for line in result.stdout.splitlines())
        print(f"{'PASS' if caught else 'FAIL'} {name}: exit {result.returncode}, expected '{expected}'")
        passed += caught
    print(f"{passed} passed, {len(faults) - passed} failed")
    return 0 if passed == len(faults) else 1


if __name__ == "__main__":
    sys.exit(main())
