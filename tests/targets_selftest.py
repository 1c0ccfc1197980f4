#!/usr/bin/env python3
# ============================================================================
# targets_selftest.py : every target script fails once on a bad input
# ============================================================================
"""Each script is run on the case files, where it must pass, and then on a
copy altered in one place, where it must fail with the exit status given:
1 for a figure over its limit, 2 for an input that cannot be read."""

import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts" / "targets"
CASES = ROOT / "tests" / "cases" / "targets"
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [str(KIT / name) for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                     "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                     "fakeram_256x64.lef")] + [str(CASES / "pre_slice.lef")]


# ----------------------------------------------------------------------------
# Alterations
# ----------------------------------------------------------------------------
def replace(name, old, new, count=1):
    """Edit of one case file: the first COUNT matches of OLD become NEW."""
    def edit(folder):
        path = folder / name
        text = path.read_text()
        if old not in text:
            raise SystemExit(f"selftest: {old!r} is not in {name}")
        path.write_text(text.replace(old, new, count))
    return edit


def retime(name, pin, late):
    """Edit of one arrivals case: the late arrival of PIN becomes LATE."""
    def edit(folder):
        path = folder / name
        lines = path.read_text().splitlines()
        hits = [index for index, line in enumerate(lines) if line.startswith(pin + "\t")]
        if len(hits) != 1:
            raise SystemExit(f"selftest: {pin} is not once in {name}")
        fields = lines[hits[0]].split("\t")
        fields[6] = f"{late:.2f}"
        lines[hits[0]] = "\t".join(fields)
        path.write_text("\n".join(lines) + "\n")
    return edit


def rename_cells(count):
    """Edit of the slice DEF: COUNT more cells carry hold buffer names."""
    def edit(folder):
        path = folder / "slice.def"
        text = path.read_text()
        for number in range(count):
            text = text.replace(f"- _{number:05d}_ ", f"- hold{100 + number} ", 1)
        path.write_text(text)
    return edit


def move_rows(folder):
    """Edit of the top DEF: rows 1 to 3 of slices move 4 um up."""
    path = folder / "top.def"
    def shift(match):
        return f"- u_slice_{match.group(1)} pre_slice + PLACED ( {match.group(2)} {int(match.group(3)) + 4000} )"
    text = re.sub(r"- u_slice_([2-7]) pre_slice \+ PLACED \( (\d+) (\d+) \)", shift, path.read_text())
    path.write_text(text)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# script, arguments (case files by name), alteration, expected status
CASES_RUN = [
    ("insertion", ["--slice", "slice_ss.tsv", "--top", "top_ss.tsv"],
     retime("top_ss.tsv", "u_spine.u_mid.eg_head[0]$_DFF_P_/CLK", 640.0), 1),
    ("slice_skew", ["slice_ss.tsv", "slice_ff.tsv"],
     replace("slice_ss.tsv", "\t170.0\t", "\t17O.0\t"), 2),
    ("tap_spread", ["top_ss.tsv", "top_ff.tsv"],
     retime("top_ff.tsv", "u_slice_5/clk", 232.0), 1),
    ("level_skew", ["--top", "top_ss.tsv", "top_ff.tsv", "--slice", "slice_ss.tsv", "slice_ff.tsv"],
     retime("top_ff.tsv", "u_spine.u_foot.op_head[0]$_DFFE_PP_/CLK", 420.0), 1),
    ("bank_skew", ["--top", "top_ss.tsv", "--slice", "slice_ss.tsv"],
     retime("top_ss.tsv", "u_spine.u_row_1.skid_q[0]$_DFFE_PP_/CLK", 548.0), 1),
    ("hold_buffers", ["--def", "slice.def", "--lef", *LEFS, "--level", "slice"],
     rename_cells(2), 1),
    ("slvt_share", ["--def", "slice.def", "--lef", *LEFS, "--level", "slice"],
     replace("slice.def", "BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL", 6), 1),
    ("slice_outline", ["--def", "slice.def", "--lef", *LEFS],
     replace("slice.def", "ROW ROW_", "# ROW_", 2), 2),
    ("channels", ["--def", "top.def", "--lef", *LEFS],
     move_rows, 1),
    ("ir_sum", ["--top", "ir_top", "--slice", "ir_slice"],
     replace("ir_slice/VSS.log", "Worstcase IR drop", "Worst IR drop"), 2),
]


def run(script, arguments, folder):
    command = [sys.executable, str(SCRIPTS / f"{script}.py")]
    command += [str(folder / argument) if (folder / argument).exists() and not argument.startswith("/")
                else argument for argument in arguments]
    result = subprocess.run(command, capture_output=True, text=True)
    last = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, last[-1] if last else ""


def main():
    failures = 0
    for script, arguments, alter, expected in CASES_RUN:
        with tempfile.TemporaryDirectory() as temporary:
            folder = pathlib.Path(temporary) / "cases"
            shutil.copytree(CASES, folder)
            good, good_line = run(script, arguments, folder)
            alter(folder)
            bad, bad_line = run(script, arguments, folder)
        passed = good == 0 and bad == expected
        failures += not passed
        print(f"{'ok  ' if passed else 'MISS'} {script:14s} case {good}, altered {bad} (wants {expected}): {bad_line}")
        if good != 0:
            print(f"     case: {good_line}")

    # The table counts a target without a result line as a failure
    with tempfile.TemporaryDirectory() as temporary:
        result = subprocess.run([sys.executable, str(SCRIPTS / "table.py"), f"{temporary}/missing.result"],
                                capture_output=True, text=True)
    passed = result.returncode == 1 and "not measured" in result.stdout
    failures += not passed
    print(f"{'ok  ' if passed else 'MISS'} {'table':14s} missing result line, status {result.returncode}")

    print(f"{len(CASES_RUN) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
