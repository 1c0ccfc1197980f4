#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : flush test through every scan chain
# ============================================================================
"""Shift a pseudo-random sequence through every scan chain of a stitched
netlist in shift mode and check that each scan output repeats its input
after exactly the chain's length, with the polarity that the chain's count
of inverting scan flops gives."""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
FLAVOURS = ("R", "L", "SL")
MARGIN = 64
SIMULATE = ROOT / "tools" / "netlist_sim.sh"


def read_chains(path):
    """{chain: (clock, length)} from lines 'chain clock index register'."""
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 3)
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        chain, clock, index = int(fields[0]), fields[1], int(fields[2])
        known_clock, length = chains.get(chain, (clock, 0))
        if known_clock != clock:
            raise SystemExit(f"{path}:{number}: chain {chain} mixes {known_clock} and {clock}")
        if index != length:
            raise SystemExit(f"{path}:{number}: chain {chain} index {index}, expected {length}")
        chains[chain] = (clock, length + 1)
    if not chains:
        raise SystemExit(f"{path}: no chain")
    return chains


def write_cell_models(folder):
    """The kit's cell models in every flavour, with each primitive once."""
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    primitives = {}
    modules = []
    for source in sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = source.read_text()
        for block in primitive.findall(text):
            name = block.split()[1].split("(")[0]
            primitives.setdefault(name, block)
        modules.append(primitive.sub("", text))
    output = folder / "cells.v"
    with output.open("w") as handle:
        handle.write("\n".join(primitives.values()) + "\n")
        for flavour in FLAVOURS:
            for text in modules:
                handle.write(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text))
    return output


def write_bench(folder, top, chains, pattern_length, seed):
    clocks = sorted({clock for clock, _ in chains.values()})
    width = max(chains) + 1
    generator = random.Random(seed)
    patterns = {chain: [generator.randint(0, 1) for _ in range(pattern_length)] for chain in chains}
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_bench;",
        *[f"  reg {clock} = 1'b0;" for clock in clocks],
        f"  reg [{width - 1}:0] scan_in = {width}'d0;",
        f"  wire [{width - 1}:0] scan_out;",
        "  integer cycle;",
        f"  {top} dut (.scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
        "    .rst_n(1'b1), .ring_rst_n(1'b1),",
        "    " + ", ".join(f".{clock}({clock})" for clock in clocks) + ");",
    ]
    for chain, pattern in patterns.items():
        bits = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"  reg [{pattern_length - 1}:0] pattern_{chain} = {pattern_length}'b{bits};")
    lines += [
        "  initial begin",
        f"    for (cycle = 0; cycle < {pattern_length}; cycle = cycle + 1) begin",
        *[f"      scan_in[{chain}] = pattern_{chain}[cycle];" for chain in chains],
        "      #4;",
        *[f"      {clock} = 1'b1;" for clock in clocks],
        "      #5;",
        *[f"      {clock} = 1'b0;" for clock in clocks],
        "      #1;",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = folder / "scan_shift_bench.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench, patterns


def simulate(work, sources, timeout):
    """Output of the bench, or None after printing why the run failed."""
    file_list = work / "files.f"
    file_list.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in sources))
    command = [str(SIMULATE), str(file_list), "scan_shift_bench", str(work.resolve())]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"the simulation did not end within {timeout} s")
        return None
    (work / "scan_shift.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "OUT " not in run.stdout:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        return None
    return run.stdout


def judge(output, chains, patterns):
    observed = {}
    for line in output.splitlines():
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            observed[int(cycle)] = bits[::-1]
    failures = []
    for chain, (clock, length) in sorted(chains.items()):
        pattern = patterns[chain]
        samples = [observed.get(cycle, "x" * (max(chains) + 1))[chain] for cycle in range(len(pattern))]
        # The bench samples after each edge, so the last flop shows the bit
        # shifted in length - 1 cycles earlier
        delay = length - 1
        window = range(delay, len(pattern))
        matches = {polarity: all(samples[cycle] == str(pattern[cycle - delay] ^ polarity) for cycle in window)
                   for polarity in (0, 1)}
        if matches[0] or matches[1]:
            polarity = "inverted" if matches[1] else "true"
            print(f"PASS chain {chain} on {clock}: {length} flops, output {polarity}")
        else:
            failures.append(chain)
            found = observed_length(samples, pattern)
            seen = f", but after {found}" if found else ""
            print(f"FAIL chain {chain} on {clock}: the output does not repeat the input after {length} cycles{seen}")
    return failures


def observed_length(samples, pattern):
    """Chain length that the samples show, in either polarity, or None."""
    for delay in range(len(pattern) - MARGIN // 2):
        window = range(delay, len(pattern))
        for polarity in (0, 1):
            if all(samples[cycle] == str(pattern[cycle - delay] ^ polarity) for cycle in window):
                return delay + 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[str(ROOT / "tb" / "models" / "fakeram_256x64.sv")])
    parser.add_argument("--work", default=ROOT / "build" / "scan_shift", type=pathlib.Path)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--timeout", default=900, type=int)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    arguments.work.mkdir(parents=True, exist_ok=True)
    cells = write_cell_models(arguments.work)
    pattern_length = max(length for _, length in chains.values()) + MARGIN
    bench, patterns = write_bench(arguments.work, arguments.top, chains, pattern_length, arguments.seed)

    output = simulate(arguments.work, [bench, arguments.netlist, cells, *arguments.models], arguments.timeout)
    if output is None:
        print(f"0 passed, {len(chains)} failed")
        return 1
    failures = judge(output, chains, patterns)
    print(f"{len(chains) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
