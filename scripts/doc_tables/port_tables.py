#!/usr/bin/env python3
# ============================================================================
# port_tables.py : slice port budgets and in-context slack tables
# ============================================================================

import argparse
import csv
import pathlib
import re
import sys

from common import TableError, replace_block, simple_table, slack

SCRIPT = "scripts/doc_tables/port_tables.py"
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GROUP_NAMES = {
    "reset": "reset",
    "ingress": "ingress",
    "op": "op",
    "response": "response",
    "egress": "egress",
    "slot_report": "slot reports",
    "scan_clk": "scan 0 to 3",
    "ring": "control ring",
    "scan_ring": "scan 4",
}
SDC_VARIABLE = re.compile(r"^set\s+(\w+)\s+(.+)$")
SDC_DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(min|max)\s+(\S+)\s+(.+)$")
GET_PORTS = re.compile(r"^\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]$")
MEAN_ARRIVAL = re.compile(r"^\[at_mean_arrival\s+(\w+)\]$")


def pin_names(path):
    names = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    if not names:
        raise TableError(f"{path} lists no pin")
    return names


def matcher(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def expand(patterns, pins):
    matched = []
    for pattern in patterns:
        regex = matcher(pattern)
        found = [pin for pin in pins if regex.match(pin)]
        if not found:
            raise TableError(f"port pattern {pattern} matches no slice pin")
        matched.extend(found)
    return matched


def sdc_budgets(path, pins):
    """Budget of every port bit: {(direction, pin): {"clock", "min", "max"}}."""
    values = {}
    port_sets = {}
    clocks = {}
    budgets = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        variable = SDC_VARIABLE.match(line)
        if variable:
            name, value = variable.groups()
            ports = GET_PORTS.match(value)
            arrival = MEAN_ARRIVAL.match(value)
            if ports:
                port_sets[name] = (ports.group(1) or ports.group(2)).split()
            elif arrival:
                clocks[name] = arrival.group(1)
            elif re.fullmatch(r"-?[0-9.]+", value):
                values[name] = float(value)
            continue
        delay = SDC_DELAY.match(line)
        if not delay:
            if line.startswith(("set_input_delay", "set_output_delay")):
                raise TableError(f"{path}:{number}: delay line not understood: {line}")
            continue
        direction, clock_variable, bound, amount, target = delay.groups()
        if clock_variable not in clocks:
            raise TableError(f"{path}:{number}: ${clock_variable} is no clock arrival")
        if amount.startswith("$"):
            if amount[1:] not in values:
                raise TableError(f"{path}:{number}: {amount} has no value")
            amount = values[amount[1:]]
        else:
            amount = float(amount)
        if target.startswith("$"):
            if target[1:] not in port_sets:
                raise TableError(f"{path}:{number}: {target} is no port set")
            patterns = port_sets[target[1:]]
        else:
            ports = GET_PORTS.match(target)
            if not ports:
                raise TableError(f"{path}:{number}: target not understood: {target}")
            patterns = (ports.group(1) or ports.group(2)).split()
        for pin in expand(patterns, pins):
            entry = budgets.setdefault((direction, pin), {})
            entry["clock"] = clocks[clock_variable]
            entry[bound] = amount
    return budgets


def read_slack(path):
    rows = {}
    header = []
    columns = None
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            header.append(line[1:].strip())
            continue
        cells = line.split("\t")
        if columns is None:
            columns = cells
            continue
        if len(cells) != len(columns):
            raise TableError(f"{path}: row of {len(cells)} cells under {len(columns)} columns: {line}")
        row = dict(zip(columns, cells))
        for kind in ("setup", "hold"):
            if row[kind] != "none":
                float(row[kind])
        rows[(row["instance"], row["group"], row["direction"])] = row
    if not rows:
        raise TableError(f"{path} holds no slack row")
    return header, rows


def budget_of(budgets, direction, pins, mode, label):
    found = set()
    for pin in pins:
        entry = budgets[mode].get((direction, pin))
        if entry is None or "min" not in entry or "max" not in entry:
            raise TableError(f"{mode} constraints give {direction} {pin} ({label}) no -min and -max delay")
        found.add((entry["clock"], entry["min"], entry["max"]))
    if len(found) != 1:
        raise TableError(f"{label} has several {mode} budgets: {sorted(found)}")
    return found.pop()


def budget_text(budget):
    clock, low, high = budget
    return f"{high:.0f}" if low == 0 else f"{low:.0f} to {high:.0f}"


def bank_of(instance):
    number = int(re.fullmatch(r"u_slice_(\d+)", instance).group(1))
    return number, f"R{number // 2}", "left" if number % 2 == 0 else "right"


def main():
    parser = argparse.ArgumentParser(description="Write the slice port budget and slack tables.")
    parser.add_argument("--sdc", nargs=2, type=pathlib.Path, required=True, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--pins", type=pathlib.Path, required=True)
    parser.add_argument("--slack-dir", type=pathlib.Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--integration", type=pathlib.Path, required=True)
    parser.add_argument("--plan", type=pathlib.Path, required=True)
    parser.add_argument("--csv", type=pathlib.Path, required=True)
    parser.add_argument("--section", required=True, help="number of the section in the integration notes")
    args = parser.parse_args()

    pins = pin_names(args.pins)
    budgets = {mode: sdc_budgets(sdc, pins) for mode, sdc in zip(MODES, args.sdc)}

    sessions = {}
    sources = []
    for mode in MODES:
        for corner in CORNERS:
            header, rows = read_slack(args.slack_dir / f"{mode}_{corner}_ports.tsv")
            sessions[(mode, corner)] = rows
            sources.extend(" ".join(line.split()) for line in header[1:] if " ".join(line.split()) not in sources)
    keys = list(sessions[("func", "ss")])
    for session, rows in sessions.items():
        if list(rows) != keys:
            raise TableError(f"session {session} lists other instances or groups than func ss")

    # Budgets and slack of every row
    records = []
    for key in keys:
        instance, group, direction = key
        row = sessions[("func", "ss")][key]
        label = f"{GROUP_NAMES[group]} {'in' if direction == 'input' else 'out'}"
        group_pins = expand(row["patterns"].split(), pins)
        if len(group_pins) != int(row["pins"]):
            raise TableError(f"{instance} {label}: {row['pins']} pins timed, {len(group_pins)} in the pin order")
        record = {"instance": instance, "group": group, "label": label, "direction": direction,
                  "pins": len(group_pins), "patterns": row["patterns"]}
        for mode in MODES:
            record[mode] = budget_of(budgets, direction, group_pins, mode, label)
            for corner in CORNERS:
                timed = sessions[(mode, corner)][key]
                record[(mode, corner)] = (timed["setup"], timed["hold"])
        records.append(record)
    covered = set()
    for record in records:
        if record["instance"] == keys[0][0]:
            covered.update((record["direction"], pin) for pin in expand(record["patterns"].split(), pins))
    for mode in MODES:
        for direction, pin in budgets[mode]:
            if (direction, pin) not in covered:
                raise TableError(f"{mode} budget of {direction} {pin} has no timed port group")

    note = (f"The tables of this section were generated by ``{SCRIPT}`` from the slice's "
            f"constraints of both modes and the flat timing sessions of {args.run} "
            f"({'; '.join(sources)}).")
    slack_header = [["Group", "Pins", "Clock", "Budget", "Budget", "func", "func", "func", "func",
                     "shift", "shift", "shift", "shift"],
                    ["", "", "", "func", "shift", "SS setup", "SS hold", "FF setup", "FF hold",
                     "SS setup", "SS hold", "FF setup", "FF hold"]]

    def slack_cells(selected):
        cells = []
        for mode in MODES:
            for corner in CORNERS:
                for index in (0, 1):
                    values = [record[(mode, corner)][index] for record in selected]
                    numbers = [float(value) for value in values if value != "none"]
                    cells.append(slack(f"{min(numbers)}") if numbers else "no path")
        return cells

    # Worst over the eight copies
    labels = list(dict.fromkeys(record["label"] for record in records))
    instances = list(dict.fromkeys(record["instance"] for record in records))
    summary = []
    for label in labels:
        selected = [record for record in records if record["label"] == label]
        first = selected[0]
        summary.append([label, first["pins"], first["func"][0], budget_text(first["func"]),
                        budget_text(first["shift"])] + slack_cells(selected))
    heading = f"{args.section}.1 Worst over the eight copies"
    parts = [note, "", heading, "-" * len(heading), "",
             "The table below gives the worst slack of each port group over the eight slice copies, in ps. "
             "A budget is the outside share of the cycle for the group's -max input or output delay, "
             "counted from the mean clock arrival at the port registers, and every -min delay is 0 "
             "unless a range is shown. The clock column names the functional clock, and in shift mode "
             "both clocks run at 10 ns. No path means that the pins are tied or unused in that mode.",
             "", simple_table(slack_header, summary)]

    for number, instance in enumerate(instances, 1):
        index, bank, side = bank_of(instance)
        rows = []
        for record in records:
            if record["instance"] != instance:
                continue
            rows.append([record["label"], record["pins"], record["func"][0], budget_text(record["func"]),
                         budget_text(record["shift"])] + slack_cells([record]))
        title = f"{args.section}.{number + 1} ``{instance}``"
        parts += ["", title, "-" * len(title), "",
                  f"``{instance}`` is the {side} slice of row {index // 2} and faces row bank {bank}. "
                  f"Its port groups have the budgets and slack below, in ps.",
                  "", simple_table(slack_header, rows)]
    replace_block(args.integration, "slice-ports", "\n".join(parts))

    # Budgets alone, for the plan
    budget_rows = []
    for label in labels:
        first = next(record for record in records if record["label"] == label)
        budget_rows.append([label, first["pins"], first["func"][0], f"{first['func'][1]:.0f}",
                            f"{first['func'][2]:.0f}", f"{first['shift'][1]:.0f}", f"{first['shift'][2]:.0f}"])
    budget_header = [["Group", "Pins", "Clock", "func", "func", "shift", "shift"],
                     ["", "", "", "min", "max", "min", "max"]]
    plan_text = "\n".join([
        f"The table below was generated by ``{SCRIPT}`` from the slice's constraints of both modes. "
        "It gives each port group's input or output delay in ps, the share of the period that lies "
        "outside the slice.", "", simple_table(budget_header, budget_rows)])
    replace_block(args.plan, "slice-budgets", plan_text)

    # Hand-off table
    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with args.csv.open("w", newline="") as stream:
        stream.write(f"# generated by {SCRIPT} from {args.run}; times in ps\n")
        writer = csv.writer(stream)
        writer.writerow(["instance", "row_bank", "group", "direction", "pins", "ports", "mode", "clock",
                         "budget_min", "budget_max", "ss_setup", "ss_hold", "ff_setup", "ff_hold"])
        for record in records:
            bank = bank_of(record["instance"])[1]
            for mode in MODES:
                clock, low, high = record[mode]
                writer.writerow([record["instance"], bank, GROUP_NAMES[record["group"]], record["direction"],
                                 record["pins"], record["patterns"], mode, clock, f"{low:.0f}", f"{high:.0f}",
                                 *record[(mode, "ss")], *record[(mode, "ff")]])
    print(f"{SCRIPT}: {len(records)} port groups of {len(instances)} slices written to "
          f"{args.integration}, {args.plan} and {args.csv}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError, KeyError, ValueError) as error:
        print(f"port_tables.py: {error}", file=sys.stderr)
        sys.exit(1)
