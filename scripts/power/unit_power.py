#!/usr/bin/env python3
# ============================================================================
# unit_power.py : power of a level by unit and cell group
# ============================================================================
"""Split the per-instance power table of a level by unit and cell group."""

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Cell groups
# ----------------------------------------------------------------------------

GROUPS = ("macro", "gate", "clock", "sequential", "combinational")
MACRO_CELLS = ("fakeram", "pre_slice")
GATE_CELLS = ("ICG",)
SEQUENTIAL_CELLS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
PHYSICAL_CELLS = ("FILLER", "TAP", "DECAP")
CLOCK_NAMES = ("clkbuf", "clkinv")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d)")

# Outputs of the standard cells. Macros are never traced through.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
BUFFER_INPUT = "A"
BUFFER_OUTPUT = "Y"

ENDPOINTS = ("macro", "gate", "sequential")
MAX_LEVELS = 12
TOLERANCE = 1e-3

PORTS = "ports"
UNASSIGNED = "unassigned"
UNMATCHED = "unmatched"

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


class InputError(Exception):
    pass


def group_of(cell):
    if cell.startswith(PHYSICAL_CELLS):
        return "physical"
    if cell.startswith(MACRO_CELLS):
        return "macro"
    if cell.startswith(GATE_CELLS):
        return "gate"
    if cell.startswith(SEQUENTIAL_CELLS):
        return "sequential"
    return "combinational"


def is_clock_pin(pin):
    pin = pin.lower()
    return pin == "clk" or pin.endswith("_clk")


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:=#])|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ranges = {}
        self.output_ports = set()
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.tokens = []
        self.position = 0
        self.read()

    # Tokens

    def read(self):
        text = COMMENT.sub(" ", self.path.read_text())
        for match in TOKEN.finditer(text):
            escaped, word, number, mark, other = match.groups()
            if other:
                raise InputError(f"{self.path}: unexpected character {other!r}")
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif word is not None:
                self.tokens.append(("id", word))
            elif number is not None:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("mark", mark))
        self.tokens.append(("end", None))
        while self.peek()[0] != "end":
            self.statement()
        if self.module is None:
            raise InputError(f"{self.path}: no module")
        self.resolve()

    def peek(self):
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise InputError(f"{self.path}: expected {value or kind}, found {token[1]!r} "
                             f"(token {self.position})")
        self.position += 1
        return token[1]

    def skip_to(self, mark):
        while self.peek() != ("mark", mark):
            if self.peek()[0] == "end":
                raise InputError(f"{self.path}: missing {mark!r}")
            self.position += 1
        self.position += 1

    # Statements

    def statement(self):
        word = self.take("id")
        if word == "module":
            if self.module is not None:
                raise InputError(f"{self.path}: more than one module, the netlist must be flat")
            self.module = self.take("id")
            self.skip_to(";")
        elif word == "endmodule":
            pass
        elif word in DECLARATIONS:
            self.declaration(word)
        elif word == "assign":
            self.assignment()
        else:
            self.instance(word)

    def declaration(self, kind):
        if self.peek() in (("id", "wire"), ("id", "reg"), ("id", "signed")):
            self.take()
        bits = None
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take("number"))
            self.take("mark", ":")
            low = int(self.take("number"))
            self.take("mark", "]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.take("id")
            if bits is not None:
                self.ranges[name] = bits
            if kind in ("output", "inout"):
                names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                self.output_ports.update(names)
            if self.take("mark") == ";":
                break

    def assignment(self):
        left = self.expression()
        self.take("mark", "=")
        right = self.expression()
        self.take("mark", ";")
        if len(left) != len(right):
            raise InputError(f"{self.path}: assign of unequal widths near token {self.position}")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.alias.setdefault(target, []).append(source)

    def instance(self, cell):
        if self.peek() == ("mark", "#"):
            self.take()
            self.take("mark", "(")
            depth = 1
            while depth:
                mark = self.take()
                depth += {"(": 1, ")": -1}.get(mark, 0)
        name = self.take("id")
        if name in self.cells:
            raise InputError(f"{self.path}: instance {name} appears twice")
        self.take("mark", "(")
        connections = []
        while self.peek() != ("mark", ")"):
            if self.take("mark") != ".":
                raise InputError(f"{self.path}: {name} has an unnamed connection")
            pin = self.take("id")
            self.take("mark", "(")
            nets = self.expression() if self.peek() != ("mark", ")") else []
            self.take("mark", ")")
            connections.append((pin, [net for net in nets if net is not None]))
            if self.peek() == ("mark", ","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        self.cells[name] = cell
        self.pins[name] = connections

    def expression(self):
        kind, value = self.peek()
        if (kind, value) == ("mark", "{"):
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take("mark") == "}":
                    return nets
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value[0] != "'" else 1
            return [None] * width
        name = self.take("id")
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take("number"))
            low = high
            if self.peek() == ("mark", ":"):
                self.take()
                low = int(self.take("number"))
            self.take("mark", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            return [f"{name}[{bit}]" for bit in reversed(self.ranges[name])]
        return [name]

    # Connectivity

    def resolve(self):
        parent = {}

        def root(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for target, sources in self.alias.items():
            for source in sources:
                parent[root(source)] = root(target)

        ports = set()
        for port in self.output_ports:
            ports.add(root(port))
        self.output_ports = ports

        self.net_pins = collections.defaultdict(list)
        for name, connections in self.pins.items():
            resolved = []
            for pin, nets in connections:
                nets = [root(net) for net in nets]
                resolved.append((pin, nets))
                for net in nets:
                    self.net_pins[net].append((name, pin))
            self.pins[name] = resolved
        del self.tokens


# ----------------------------------------------------------------------------
# Power table reader
# ----------------------------------------------------------------------------

def read_table(path):
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise InputError(f"{path}: header is {header}, expected {list(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: value out of range in {line.rstrip()!r}")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
    return rows


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_by_name(name, group, depth, module):
    scope = name.split(".")[:-1]
    if scope:
        return ".".join(scope[:depth])
    return name if group == "macro" else module


class Splitter:
    def __init__(self, netlist, cells, depth):
        self.netlist = netlist
        self.cells = cells
        self.depth = depth
        self.groups = {name: group_of(cell) for name, cell in cells.items()}
        self.clock_by_name = 0
        self.clock_by_net = 0
        self.find_clock_cells()
        self.units = {}
        self.how = {}
        self.tied = set()
        for name, group in self.groups.items():
            if group == "physical":
                continue
            # Logic of a module kept in synthesis carries its scope and needs no trace
            if group in ENDPOINTS or "." in name:
                self.units[name] = unit_by_name(name, group, depth, netlist.module)
                self.how[name] = "name"
            elif name not in netlist.cells:
                self.units[name] = UNMATCHED
                self.how[name] = "none"
        for name, group in self.groups.items():
            if group != "physical" and name not in self.units:
                self.units[name] = self.trace(name)
                self.how[name] = "trace"

    def find_clock_cells(self):
        for name in self.groups:
            if self.groups[name] == "combinational" and name.startswith(CLOCK_NAMES):
                self.groups[name] = "clock"
                self.clock_by_name += 1

        # Walk back from clock pins through buffers and inverters
        pending = []
        for name, connections in self.netlist.pins.items():
            if self.groups.get(name) in ENDPOINTS:
                pending.extend(net for pin, nets in connections if is_clock_pin(pin) for net in nets)
        seen = set(pending)
        while pending:
            net = pending.pop()
            for name, pin in self.netlist.net_pins[net]:
                if pin != BUFFER_OUTPUT or not BUFFER_CELL.match(self.cells.get(name, "")):
                    continue
                if self.groups[name] == "combinational":
                    self.groups[name] = "clock"
                    self.clock_by_net += 1
                for source, nets in self.netlist.pins[name]:
                    if source == BUFFER_INPUT:
                        pending.extend(net for net in nets if net not in seen)
                        seen.update(nets)

    def outputs(self, name):
        return [net for pin, nets in self.netlist.pins[name] if pin in OUTPUT_PINS for net in nets]

    def trace(self, start):
        frontier = [start]
        seen = {start}
        reached_port = False
        for _ in range(MAX_LEVELS):
            votes = collections.Counter()
            following = []
            for name in frontier:
                for net in self.outputs(name):
                    reached_port |= net in self.netlist.output_ports
                    for sink, _pin in self.netlist.net_pins[net]:
                        if sink in seen:
                            continue
                        seen.add(sink)
                        group = self.groups.get(sink)
                        if group in ENDPOINTS:
                            votes[unit_by_name(sink, group, self.depth, self.netlist.module)] += 1
                        elif group in ("clock", "combinational"):
                            following.append(sink)
            if votes:
                ranked = sorted(votes, key=lambda unit: (-votes[unit], unit))
                if len(ranked) > 1 and votes[ranked[0]] == votes[ranked[1]]:
                    self.tied.add(start)
                return ranked[0]
            if not following:
                break
            frontier = following
        return PORTS if reached_port else UNASSIGNED


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:.2f}"


def build_rows(table, groups, units):
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, _internal, _switching, leakage, total) in table.items():
        group = groups[name]
        if group == "physical":
            continue
        row = sums[units.get(name, UNMATCHED)]
        row[group] += total
        row["leakage"] += leakage
        row["total"] += total
    special = (PORTS, UNASSIGNED, UNMATCHED)
    order = sorted(unit for unit in sums if unit not in special)
    order += [unit for unit in special if unit in sums]
    columns = GROUPS + ("leakage", "total")
    rows = [[unit] + [sums[unit][column] for column in columns] for unit in order]
    rows.append(["total"] + [sum(row[index] for row in rows) for index in range(1, len(columns) + 1)])
    return rows


HEADER = ("Unit", "Macro", "Gate", "Clock", "Sequential", "Combinational", "Leakage", "Total")


def print_table(rows, title):
    print(f".. csv-table:: {title}")
    print("   :header: " + ", ".join(f'"{name}"' for name in HEADER))
    print("   :widths: 24, 9, 9, 9, 10, 13, 9, 9")
    print()
    for row in rows:
        print(f'   "{row[0]}", ' + ", ".join(milliwatts(value) for value in row[1:]))
    print()


def write_csv(rows, path):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(HEADER)
        for row in rows:
            writer.writerow([row[0]] + [milliwatts(value) for value in row[1:]])


def parse_macro_power(items):
    powers = {}
    for item in items:
        cell, _, value = item.partition("=")
        try:
            powers[cell] = float(value) * 1e-3
        except ValueError:
            raise InputError(f"--macro-power {item}: expected CELL=MILLIWATTS") from None
    return powers


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="final Verilog netlist of the level")
    parser.add_argument("--table", required=True, type=pathlib.Path, help="per-instance power table (TSV)")
    parser.add_argument("--depth", type=int, default=1, help="name components that make a unit (2 at the top)")
    parser.add_argument("--csv", type=pathlib.Path, help="write the table as CSV here as well")
    parser.add_argument("--macro-power", action="append", default=[], metavar="CELL=MW",
                        help="power per instance that the sign-off total holds for a macro and the table does not")
    arguments = parser.parse_args()

    failures = []
    try:
        for path in (arguments.netlist, arguments.table):
            if not path.is_file():
                raise InputError(f"{path}: no such file")
        extra_power = parse_macro_power(arguments.macro_power)
        table = read_table(arguments.table)
        netlist = Netlist(arguments.netlist)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    # Names of the table against the netlist
    cells = {name: row[0] for name, row in table.items()}
    physical = {name for name, cell in cells.items() if group_of(cell) == "physical"}
    missing = set(cells) - set(netlist.cells) - physical
    absent = {name for name, cell in netlist.cells.items()
              if name not in cells and group_of(cell) != "physical"}
    if missing:
        failures.append(f"{len(missing)} instances of the table are not in the netlist: {sample(missing)}")
    if absent:
        failures.append(f"{len(absent)} instances of the netlist are not in the table: {sample(absent)}")
    for name in absent:
        cells[name] = netlist.cells[name]
    differing = {name for name in cells if name in netlist.cells and cells[name] != netlist.cells[name]}

    splitter = Splitter(netlist, cells, arguments.depth)
    rows = build_rows(table, splitter.groups, splitter.units)
    print_table(rows, f"Power of {netlist.module} by unit (mW)")
    if arguments.csv:
        write_csv(rows, arguments.csv)

    # Notes
    def power(names):
        return sum(table[name][4] for name in names if name in table)

    traced = [name for name, how in splitter.how.items() if how == "trace"]
    by_result = collections.defaultdict(list)
    for name in traced:
        result = splitter.units[name]
        by_result[result if result in (PORTS, UNASSIGNED) else "unit"].append(name)
    named_logic = [name for name, how in splitter.how.items()
                   if how == "name" and splitter.groups[name] in ("clock", "combinational")]
    table_total = sum(row[4] for row in table.values())
    physical_total = power(physical)
    rows_total = rows[-1][-1]

    print(f"Instances: {len(table)} in the table, {len(physical)} of them physical "
          f"({milliwatts(physical_total)} mW, left out), {len(netlist.cells)} in the netlist.")
    print(f"Clock cells: {splitter.clock_by_name} by name and {splitter.clock_by_net} more "
          f"found as buffers or inverters on clock nets.")
    if named_logic:
        print(f"By name: {len(named_logic)} clock and combinational cells ({milliwatts(power(named_logic))} mW) "
              f"carry their unit in their name.")
    print(f"By tracing: {len(traced)} cells ({milliwatts(power(traced))} mW), "
          f"{len(by_result['unit'])} ({milliwatts(power(by_result['unit']))} mW) to a unit, "
          f"{len(by_result[PORTS])} ({milliwatts(power(by_result[PORTS]))} mW) to ports only, "
          f"{len(by_result[UNASSIGNED])} ({milliwatts(power(by_result[UNASSIGNED]))} mW) unassigned.")
    if splitter.tied:
        print(f"Ties: {len(splitter.tied)} traced cells ({milliwatts(power(splitter.tied))} mW) reach "
              f"equal numbers of flip-flops, gates or macros in two or more units and go to the first by name.")
    if differing:
        print(f"Cells that differ between the table and the netlist: {len(differing)} "
              f"({sample(differing, 3)}), grouped by the table's cell.")

    macro_cells = collections.defaultdict(list)
    for name, cell in cells.items():
        if splitter.groups[name] == "macro" and name in table:
            macro_cells[cell].append(table[name][4])
    adjusted = rows_total
    for cell in sorted(macro_cells):
        values = macro_cells[cell]
        line = (f"Macro {cell}: {len(values)} instance{'s' if len(values) > 1 else ''}, {milliwatts(sum(values) / len(values))} mW each "
                f"on average in the table.")
        if cell in extra_power:
            adjusted += extra_power[cell] * len(values)
            line += (f" The sign-off total holds {milliwatts(extra_power[cell])} mW for each, "
                     f"which is not in the table and not added above.")
        print(line)
    if adjusted != rows_total:
        print(f"Total with that macro power: {milliwatts(adjusted)} mW.")

    expected = table_total - physical_total
    if abs(rows_total - expected) > TOLERANCE * abs(expected):
        failures.append(f"rows sum to {milliwatts(rows_total)} mW, the table to {milliwatts(expected)} mW "
                        f"without physical cells")
    else:
        print(f"Rows sum to {milliwatts(rows_total)} mW, the table to {milliwatts(table_total)} mW "
              f"({milliwatts(expected)} mW without physical cells).")

    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
