#!/usr/bin/env python3
# ============================================================================
# access_table.py : access probe print to reStructuredText tables
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Expected print
# ----------------------------------------------------------------------------
SLICES = 8
LANES = 4
TRACKER_ENTRIES = 7
CLASSES = ("load", "store", "adjust", "other")

WINDOW_LINE = re.compile(r"ACCESS slice (\d+) window (\d+) (\d+) (\d+)")
COUNT_LINE = re.compile(r"ACCESS slice (\d+) ([a-z_]+(?:\.\d+)?) (\d+) (\d+)")

# bank, label, entries, load condition; a used label follows an every-edge bank
BANKS = [
    ("Realigner held row ``held_q``", "realign_held", 0,
     "``landing_q && !land_flush_q``"),
    ("Realigner output tokens ``out_q[i]``", "realign_out", 3,
     "``push && i == out_count_q - pop || pop``"),
    ("Tracker entry fields (slot, lanes, span, first, end)", "tracker_fields", TRACKER_ENTRIES,
     "``issue_store && free_onehot[e]``"),
    ("Tracker entry data ``data_q[e]``", "tracker_data", TRACKER_ENTRIES,
     "``merge_pending_q && merge_valid && merge_index_q == e``"),
    ("Tracker entry valid ``valid_q[e]``", "tracker_valid", TRACKER_ENTRIES,
     "``!reset_n_q || store_take && free_onehot[e] || entry_freeing[e]``"),
    ("Tracker entry age ``age_q[e]``", "tracker_age", TRACKER_ENTRIES,
     "every edge"),
    ("LSU read register (+2) ``read_*_q``", "lsu_read", 0,
     "every edge"),
    ("   value used", "lsu_read_used", 0,
     "``check_valid``"),
    ("LSU result register (+3) ``pipe_*``", "lsu_result", 0,
     "every edge"),
    ("   value used", "lsu_result_used", 0,
     "``read_valid_q``"),
    ("LSU merge register (+3) ``result_*_q``", "lsu_merge", 0,
     "every edge"),
    ("   value used", "lsu_merge_used", 0,
     "``read_store_q``"),
    ("Op queue entries ``entry_q[e]``", "queue_entry", 8,
     "``arrive_onehot[e]``"),
    ("Op queue issue register ``issue_q``", "queue_issue", 0,
     "every edge"),
    ("   value used", "queue_issue_used", 0,
     "``issue``"),
    ("Response queue entries ``entry_q[i]``", "response_entry", 6,
     "``pipe_valid && i == base || side_valid && i == base + pipe_valid || pop``"),
    ("Pointer slot state ``state_q[s]``", "pointer_state", 4,
     "``!reset_n_q``, fill, ready or done of s, or ``apply`` of a TRANSMIT or DROP to s"),
    ("Pointer slot values ``meta_q``, ``data_q``, ``end_q``", "pointer_values", 4,
     "``!reset_n_q``, ready of s without fill, or ``apply`` of an adjust to s "
     "without fill, ready or done"),
    ("Pointer slot ``free_pending_q[s]``", "pointer_free", 4,
     "``!reset_n_q``, ``apply`` of a DROP to s, done of s, or ``report`` of s"),
    ("Ingress FIFO entries ``g_entry[e].entry_q``", "ingress_entry", 8,
     "``ig_valid && write_pointer_q == e`` (gate enable)"),
]


def fail(message):
    print(f"access_table: {message}", file=sys.stderr)
    sys.exit(1)


def expected_labels():
    labels = ["cycles"]
    for lane in range(LANES):
        for name in ("ce", "ingress", "egress", "op", "op_touched", "store", "ce_touched", "shared"):
            labels.append(f"lane_{name}.{lane}")
    for name in CLASSES:
        labels += [f"op_arrive_{name}", f"op_issue_{name}"]
    labels += ["op_arrive_rejected", "op_issue_squashed"]
    for lanes in (1, 2):
        labels += [f"op_read_load_lanes.{lanes}", f"op_read_store_lanes.{lanes}"]
    for _, label, entries, _ in BANKS:
        if entries:
            labels += [f"{label}.{index}" for index in range(entries)]
        else:
            labels.append(label)
    return labels


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def read_log(path, status):
    if status != 0:
        fail(f"the run exited with status {status}")
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if any("BENCH FAIL" in line for line in lines):
        fail("the bench reports BENCH FAIL")
    if "BENCH PASS" not in lines:
        fail("the bench did not print BENCH PASS")

    windows = {}
    counts = {slice_id: {} for slice_id in range(SLICES)}
    for number, line in enumerate(lines, 1):
        if not line.startswith("ACCESS"):
            continue
        match = WINDOW_LINE.fullmatch(line)
        if match:
            slice_id = int(match.group(1))
            if slice_id >= SLICES:
                fail(f"line {number}: slice {slice_id} out of range")
            windows[slice_id] = tuple(int(value) for value in match.group(2, 3, 4))
            continue
        match = COUNT_LINE.fullmatch(line)
        if not match:
            fail(f"line {number}: cannot parse '{line}'")
        slice_id = int(match.group(1))
        if slice_id >= SLICES:
            fail(f"line {number}: slice {slice_id} out of range")
        counts[slice_id][match.group(2)] = (int(match.group(3)), int(match.group(4)))

    if len(windows) != SLICES:
        fail(f"window lines for {len(windows)} of {SLICES} slices")
    if len(set(windows.values())) != 1:
        fail("the slices disagree on the window")
    first, last, edges = windows[0]
    if first == 0 or last < first:
        fail(f"no traffic window (first edge {first}, last edge {last})")

    for slice_id in range(SLICES):
        missing = [label for label in expected_labels() if label not in counts[slice_id]]
        if missing:
            fail(f"slice {slice_id} lacks {len(missing)} counters, first {missing[0]}")
        run_cycles, window_cycles = counts[slice_id]["cycles"]
        if run_cycles != edges or window_cycles != last - first + 1:
            fail(f"slice {slice_id} cycle counts disagree with its window line")
    return (first, last, edges), counts


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(title, header, rows, widths=None):
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{cell}"' for cell in header)]
    if widths:
        lines.append("   :widths: " + ", ".join(str(width) for width in widths))
    lines.append("")
    for row in rows:
        lines.append("   " + ", ".join(f'"{cell}"' for cell in row))
    lines.append("")
    return "\n".join(lines)


def percent(count, cycles):
    return f"{100.0 * count / cycles:.1f}" if cycles else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, default=0, help="exit status of the run")
    arguments = parser.parse_args()

    (first, last, edges), counts = read_log(arguments.log, arguments.status)
    phases = (("Window", 1), ("Run", 0))
    cycles = {phase: counts[0]["cycles"][column] for phase, column in phases}

    def total(label, column, slices=range(SLICES)):
        return sum(counts[slice_id][label][column] for slice_id in slices)

    out = []

    # cycles
    out.append(table(
        "Clock edges of the run and of the traffic window",
        ["Span", "First edge", "Last edge", "Edges"],
        [["Run", 1, edges, edges], ["Window", first, last, last - first + 1]]))

    # lane duty by requester, summed
    for phase, column in phases:
        rows = []
        for lane in list(range(LANES)) + ["all"]:
            lanes = range(LANES) if lane == "all" else [lane]

            def lane_sum(name):
                return sum(total(f"lane_{name}.{index}", column) for index in lanes)

            span = SLICES * cycles[phase] * len(lanes)
            rows.append([lane, lane_sum("ingress"), lane_sum("egress"), lane_sum("op"),
                         lane_sum("op_touched"), lane_sum("store"), lane_sum("shared"),
                         lane_sum("ce"), percent(lane_sum("ce"), span),
                         lane_sum("ce_touched"), percent(lane_sum("ce_touched"), span)])
        out.append(table(
            f"{phase}: lane cycles with ce by requester, summed over the slices",
            ["Lane", "Ingress write", "Egress read", "Op read", "Op read touching", "Store write",
             "Shared", "ce today", "Duty today (%)", "ce touched only", "Duty touched only (%)"], rows))

    # lane duty per slice
    for phase, column in phases:
        rows = []
        for slice_id in range(SLICES):
            row = [slice_id]
            for lane in range(LANES):
                today = counts[slice_id][f"lane_ce.{lane}"][column]
                touched = counts[slice_id][f"lane_ce_touched.{lane}"][column]
                row.append(f"{percent(today, cycles[phase])} / {percent(touched, cycles[phase])}")
            rows.append(row)
        out.append(table(
            f"{phase}: lane duty per slice in %, ce today / ce on touched lanes only",
            ["Slice"] + [f"Lane {lane}" for lane in range(LANES)], rows))

    # ops by class
    rows = []
    for name in CLASSES:
        rows.append([name.capitalize()] + [total(f"op_{step}_{name}", column)
                                           for step in ("arrive", "issue") for _, column in phases])
    rows.append(["Rejected", total("op_arrive_rejected", 1), total("op_arrive_rejected", 0), "", ""])
    rows.append(["Squashed", "", "", total("op_issue_squashed", 1), total("op_issue_squashed", 0)])
    out.append(table(
        "Ops by class, summed over the slices",
        ["Class", "Arrived, window", "Arrived, run", "Issued, window", "Issued, run"], rows))

    # lanes touched per load and store read
    rows = []
    for slice_id in list(range(SLICES)) + ["all", "all, run"]:
        slices = [slice_id] if isinstance(slice_id, int) else range(SLICES)
        column = 0 if slice_id == "all, run" else 1
        row = [slice_id] + [total(f"op_arrive_{name}", column, slices) for name in CLASSES]
        for name in ("load", "store"):
            row += [total(f"op_read_{name}_lanes.{lanes}", column, slices) for lanes in (1, 2)]
        rows.append(row)
    out.append(table(
        "Window: ops per slice and their buffer reads by lanes touched",
        ["Slice", "Load", "Store", "Adjust", "Other",
         "Load reads, 1 lane", "Load reads, 2 lanes", "Store reads, 1 lane", "Store reads, 2 lanes"],
        rows))

    # register bank load duty
    rows = []
    for bank, label, entries, condition in BANKS:
        labels = [f"{label}.{index}" for index in range(entries)] if entries else [label]

        def share(names, column, slices=range(SLICES), summed=False):
            span = len(slices) * cycles["Window" if column else "Run"] * (1 if summed else len(names))
            return percent(sum(total(name, column, slices) for name in names), span)

        def spread(names):
            values = [share(names, 1, [slice_id]) for slice_id in range(SLICES)]
            return f"{min(values, key=float)} to {max(values, key=float)}"

        rows.append([bank, condition, "" if label.endswith("_used") else len(labels), share(labels, 1),
                     share(labels, 1, summed=True), share(labels, 0), spread(labels)])
        if label.startswith("tracker"):
            for index, name in enumerate(labels):
                rows.append([f"   entry {index}", "", "", share([name], 1), "", share([name], 0), spread([name])])
    out.append(table(
        "Register bank load duty in % of cycles, over the eight slices",
        ["Bank", "Load condition", "Entries", "Window, per entry", "Window, entries summed",
         "Run, per entry", "Slices, window per entry"], rows))

    print("\n".join(out))


if __name__ == "__main__":
    main()
