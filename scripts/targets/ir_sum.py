#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of both levels added per rail
# ============================================================================
"""For each rail, the top's worst drop at a slice's supply pins is added to
the slice's own worst drop, which its sign-off run found with ideal supplies
at those pins. Drops are given in percent of the supply voltage."""

import csv
import io
import pathlib
import re

import common

LIMIT = 2.5
RAILS = {"VDD": "power", "VSS": "ground"}


def read_log(folder, net):
    text = common.read_text(pathlib.Path(folder) / f"{net}.log")
    if "IR report" not in text:
        raise common.InputError(f"{folder}/{net}.log: no IR report")
    figures = {}
    for key in ("Supply voltage", "Worstcase IR drop"):
        match = re.search(rf"^{key}\s*:\s*(\S+) V$", text, re.M)
        if not match:
            raise common.InputError(f"{folder}/{net}.log: no line '{key}'")
        figures[key] = float(match.group(1))
    return figures


def slice_pin_voltages(folder, net):
    """Worst voltage at each slice's pins of a net, from the top's node list."""
    path = pathlib.Path(folder) / f"{net}.voltage.csv"
    reader = csv.reader(io.StringIO(common.read_text(path)))
    header = next(reader, None)
    if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise common.InputError(f"{path}: unexpected columns {header}")
    worst = {}
    for number, row in enumerate(reader, start=2):
        if len(row) != 6:
            raise common.InputError(f"{path}:{number}: cannot read {row}")
        if not re.fullmatch(r"u_slice_\d+", row[0]):
            continue
        voltage = float(row[5])
        pick = min if RAILS[net] == "power" else max
        worst[row[0]] = pick(worst.get(row[0], voltage), voltage)
    if not worst:
        raise common.InputError(f"{path}: no supply pin of a slice")
    return worst


def main():
    parser = common.parser("Static IR drop of the top at the slices plus the slice's own, per rail.")
    parser.add_argument("--top", required=True, help="IR folder of the top's sign-off run")
    parser.add_argument("--slice", required=True, help="IR folder of the slice's sign-off run")
    parser.add_argument("--slices", type=int, default=8, help="slice instances expected at the top")
    arguments = parser.parse_args()

    supply = read_log(arguments.top, "VDD")["Supply voltage"]
    if supply <= 0:
        raise common.InputError(f"{arguments.top}/VDD.log: supply voltage {supply}")

    totals = []
    for net, kind in RAILS.items():
        top_log = read_log(arguments.top, net)
        inside = read_log(arguments.slice, net)["Worstcase IR drop"]
        voltages = slice_pin_voltages(arguments.top, net)
        if len(voltages) != arguments.slices:
            raise common.InputError(f"{arguments.top}/{net}.voltage.csv: {len(voltages)} slices, not {arguments.slices}")
        reference = supply if kind == "power" else 0.0
        at_pins = {name: abs(reference - voltage) for name, voltage in voltages.items()}
        name, drop = max(at_pins.items(), key=lambda item: item[1])
        total = 100 * (drop + inside) / supply
        totals.append((total, net))
        print(f"{net}  top worst {100 * top_log['Worstcase IR drop'] / supply:5.2f}%"
              f"  at slice pins {100 * drop / supply:5.2f}% ({name})"
              f"  slice {100 * inside / supply:5.2f}%  both {total:5.2f}%")

    total, net = max(totals)
    return common.finish(arguments, "IR drop of both levels, per rail", f"{LIMIT}%",
                         f"{total:.2f}% ({net})", common.judge(total, LIMIT))


if __name__ == "__main__":
    common.run(main)
