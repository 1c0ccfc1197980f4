#!/usr/bin/env python3
# ============================================================================
# scan_shift_top.py : flush test through the top's scan chains
# ============================================================================
"""Shift a pseudo-random sequence through the nine scan chains of the top,
with the slice netlist in every slice, and check that each scan output
repeats its input after the length that the two chain reports give."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift_sim as flush  # noqa: E402

ROOT = flush.ROOT
SLICES = 8
RING_CHAIN = 8
SLICE_CLOCK_CHAINS = (0, 1, 2, 3)
SLICE_RING_CHAIN = 4


def read_top_chains(path):
    """{chain: (clock, flops, slice, pin)} from the top's chain report."""
    chains = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        raise SystemExit(f"{path}:1: not a chain report of the top")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        chain = int(fields[0])
        if chain in chains:
            raise SystemExit(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = (fields[1], int(fields[2]), fields[3], fields[4])
    if sorted(chains) != list(range(RING_CHAIN + 1)):
        raise SystemExit(f"{path}: chains {sorted(chains)}, expected 0 to {RING_CHAIN}")
    return chains


def slice_route(chain):
    """Slice chains that the RTL links behind the spine segment of a chain."""
    if chain == RING_CHAIN:
        return [(index, SLICE_RING_CHAIN) for index in range(SLICES)]
    return [(chain, slice_chain) for slice_chain in SLICE_CLOCK_CHAINS]


def chain_lengths(top_chains, slice_chains):
    """{chain: (clock, length)}: the spine segment and the slice chains behind it."""
    lengths = {}
    for chain, (clock, flops, entry, pin) in sorted(top_chains.items()):
        route = slice_route(chain)
        first_slice, first_chain = route[0]
        if entry != f"u_slice_{first_slice}" or pin != f"scan_in[{first_chain}]":
            raise SystemExit(f"chain {chain} enters {entry} {pin}, expected u_slice_{first_slice} "
                             f"scan_in[{first_chain}]")
        length = flops
        for _, slice_chain in route:
            slice_clock, slice_length = slice_chains[slice_chain]
            if slice_clock != clock:
                raise SystemExit(f"chain {chain} on {clock} runs into slice chain {slice_chain} on {slice_clock}")
            length += slice_length
        lengths[chain] = (clock, length)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--slice-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top-chains", required=True, type=pathlib.Path)
    parser.add_argument("--slice-chains", required=True, type=pathlib.Path)
    parser.add_argument("--models", nargs="*", default=[str(ROOT / "tb" / "models" / "fakeram_256x64.sv")])
    parser.add_argument("--work", default=ROOT / "build" / "scan_shift_top", type=pathlib.Path)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--timeout", default=900, type=int)
    arguments = parser.parse_args()

    for path in (arguments.top_netlist, arguments.slice_netlist, *map(pathlib.Path, arguments.models)):
        if not path.is_file():
            raise SystemExit(f"{path}: no such file")
    chains = chain_lengths(read_top_chains(arguments.top_chains), flush.read_chains(arguments.slice_chains))
    for chain, (clock, length) in sorted(chains.items()):
        print(f"chain {chain} on {clock}: {length} flops expected")

    arguments.work.mkdir(parents=True, exist_ok=True)
    cells = flush.write_cell_models(arguments.work)
    pattern_length = max(length for _, length in chains.values()) + flush.MARGIN
    bench, patterns = flush.write_bench(arguments.work, "galatea_pre", chains, pattern_length, arguments.seed)

    sources = [bench, arguments.top_netlist, arguments.slice_netlist, cells, *arguments.models]
    output = flush.simulate(arguments.work, sources, arguments.timeout)
    if output is None:
        print(f"0 passed, {len(chains)} failed")
        return 1
    failures = flush.judge(output, chains, patterns)
    print(f"{len(chains) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
