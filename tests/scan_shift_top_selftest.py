#!/usr/bin/env python3
# ============================================================================
# scan_shift_top_selftest.py : the top's flush test finds a broken chain
# ============================================================================
"""Feed slice 2's scan_in[3] from the net of its scan_in[2] in a copy of the
top netlist, so that chain 2 passes by the slice's chain 2, and expect chain
2, and only chain 2, to fail with its length short by that slice chain."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift_sim as flush  # noqa: E402
import scan_shift_top as top  # noqa: E402

BROKEN_SLICE = 2
SKIPPED_CHAIN = 2


def break_chain(text):
    """The netlist with scan_in[SKIPPED_CHAIN + 1] of the slice joined to scan_in[SKIPPED_CHAIN]."""
    instance = re.search(rf"^\s*pre_slice u_slice_{BROKEN_SLICE} \(.*?\);$", text, re.S | re.M)
    if instance is None:
        raise SystemExit(f"no instance u_slice_{BROKEN_SLICE} in the top netlist")
    pins = re.search(r"\.scan_in\(\{([^}]*)\}\)", instance[0])
    if pins is None:
        raise SystemExit(f"u_slice_{BROKEN_SLICE} has no scan_in bus")
    nets = [net.strip() for net in pins[1].split(",")]
    width = len(nets)
    nets[width - 1 - (SKIPPED_CHAIN + 1)] = nets[width - 1 - SKIPPED_CHAIN]
    broken = instance[0][:pins.start(1)] + ",\n    ".join(nets) + instance[0][pins.end(1):]
    return text[:instance.start()] + broken + text[instance.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--slice-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top-chains", required=True, type=pathlib.Path)
    parser.add_argument("--slice-chains", required=True, type=pathlib.Path)
    parser.add_argument("--work", default=ROOT / "build" / "scan_shift_top_selftest", type=pathlib.Path)
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    damaged = arguments.work / "galatea_pre_broken.v"
    damaged.write_text(break_chain(arguments.top_netlist.read_text()))

    slice_chains = flush.read_chains(arguments.slice_chains)
    lengths = top.chain_lengths(top.read_top_chains(arguments.top_chains), slice_chains)
    short = lengths[BROKEN_SLICE][1] - slice_chains[SKIPPED_CHAIN][1]

    command = [sys.executable, str(ROOT / "scripts" / "scan_shift_top.py"),
               "--top-netlist", str(damaged), "--slice-netlist", str(arguments.slice_netlist),
               "--top-chains", str(arguments.top_chains), "--slice-chains", str(arguments.slice_chains),
               "--work", str(arguments.work)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL chain")]
    passed = (result.returncode == 1 and len(failed) == 1 and failed[0].startswith(f"FAIL chain {BROKEN_SLICE} ")
              and failed[0].endswith(f"but after {short}"))
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
