#!/usr/bin/env python3
# ============================================================================
# table.py : table of the target results of one level
# ============================================================================
"""A target without a result line was not measured, because its script
stopped, and it counts as a failure."""

import pathlib
import sys

COLUMNS = ("Target", "Limit", "Measured", "Verdict", "Run")


def main():
    if len(sys.argv) < 2:
        print("usage: table.py RESULT...", file=sys.stderr)
        return 2
    rows, failed = [], 0
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        fields = path.read_text().rstrip("\n").split("\t") if path.is_file() else []
        if len(fields) != len(COLUMNS):
            fields = [path.stem, "", "not measured: the script stopped (see its log)", "error", ""]
        if fields[3] not in ("pass", "report"):
            failed += 1
        rows.append(fields)

    widths = [max(len(row[index]) for row in rows + [COLUMNS]) for index in range(len(COLUMNS))]
    rule = "  ".join("-" * width for width in widths)
    print(rule)
    for row in [COLUMNS, None] + rows:
        print(rule if row is None else "  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"{len(rows) - failed} of {len(rows)} targets met or reported")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
