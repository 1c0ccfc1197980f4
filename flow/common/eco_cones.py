#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of changed registers for an ECO
# ============================================================================
"""Write the fan-in cones of the named registers of a synthesized netlist as
a Tcl description that flow/pre_slice/eco.tcl copies into a routed database.

A cone runs back from a register's D pin to register and macro outputs,
tie cells included, and to input ports. Register and port names match
between the released netlist and the new one. Both netlists are simulated
on the same random values of those outputs and ports, and a net of the new
cone whose values equal those of a net of the released netlist is not
copied: the cone reads that net, which keeps its name in the routed
database. Only the rest of the cone is copied, under new names. Nets whose
values are almost constant are never taken as equal, and the equivalence
checks of sign-off prove the result.
"""

import argparse
import gzip
import random
import re
import sys

# Cells whose outputs end a cone
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_functions(liberty_files):
    """Output functions of the kit's cells, {cell: {pin: expression}}"""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    """Expression of !, *, + and parentheses as a function of pin values"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def term():
        token = take()
        if token == "!":
            inner = term()
            return lambda values, mask: mask ^ inner(values, mask)
        if token == "(":
            inner = sum_of_products()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return inner
        if token == "1":
            return lambda values, mask: mask
        if token == "0":
            return lambda values, mask: 0
        return lambda values, mask: values[token]

    def product():
        factors = [term()]
        while peek() == "*":
            take()
            factors.append(term())
        if len(factors) == 1:
            return factors[0]

        def evaluate(values, mask):
            result = mask
            for factor in factors:
                result &= factor(values, mask)
            return result
        return evaluate

    def sum_of_products():
        products = [product()]
        while peek() == "+":
            take()
            products.append(product())
        if len(products) == 1:
            return products[0]

        def evaluate(values, mask):
            result = 0
            for item in products:
                result |= item(values, mask)
            return result
        return evaluate

    function = sum_of_products()
    if position != len(tokens):
        raise ValueError(f"unread function {text}")
    return function


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Cells as {name: (master, {pin: net})} and the ports' directions."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit("eco_cones: the netlist has assign statements, which this script does not read")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                         flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "reg"):
            continue
        pins = {}
        connections = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+|\{[^}]*\})\s*\)", body)
        for pin, net in connections:
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                continue
            net = unescape(net)
            if re.fullmatch(r"\d+'[bh][01xz]+", net):
                sys.exit(f"eco_cones: constant {net} at {name}/{pin}: use tie cells")
            pins[pin] = net
        cells[unescape(name)] = (master, pins)
    return cells, ports


def drivers_of(cells, ports, directions):
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"eco_cones: no LEF view of {master}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"eco_cones: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in driver:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = (None, port)
    return driver


def matches(name, pattern):
    """Register names hold brackets, so only * is a wildcard"""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def sequential(master):
    return master.startswith(SEQUENTIAL)


class Simulation:
    """Values of a netlist's nets on random values of its register outputs
    and input ports, each net a word of one bit a pattern"""

    def __init__(self, cells, driver, directions, functions, width):
        self.cells = cells
        self.driver = driver
        self.directions = directions
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.compiled = {}

    def leaf_value(self, key):
        return random.Random(repr(key)).getrandbits(self.width)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        name, pin = self.driver[net]
        if name is None:
            result = self.leaf_value(("port", net))
        else:
            master, pins = self.cells[name]
            if sequential(master):
                result = self.leaf_value(("register", name, pin))
            else:
                key = (master, pin)
                if key not in self.compiled:
                    text = self.functions.get(master, {}).get(pin)
                    if text is None:
                        sys.exit(f"eco_cones: no function of {master}/{pin}")
                    self.compiled[key] = compile_function(text)
                inputs = {input_pin: self.value(input_net)
                          for input_pin, input_net in pins.items()
                          if self.directions[master][input_pin] == "INPUT"}
                result = self.compiled[key](inputs, self.mask)
        self.values[net] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--routed", required=True,
                        help="netlist of the routed database, whose nets the cones may read")
    parser.add_argument("--registers", required=True,
                        help="file of register names, one a line, where * is a wildcard")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    cells, ports = read_netlist(args.netlist)
    driver = drivers_of(cells, ports, directions)
    released_cells, released_ports = read_netlist(args.released)
    released_driver = drivers_of(released_cells, released_ports, directions)

    routed_nets = set()
    for net in re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", open(args.routed).read()):
        routed_nets.add(unescape(net))

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]

    # Changed registers
    roots = []
    for name, (master, pins) in sorted(cells.items()):
        if sequential(master) and any(matches(name, pattern) for pattern in patterns):
            if "D" not in pins:
                sys.exit(f"eco_cones: register {name} ({master}) has no D pin")
            roots.append((name, pins["D"]))
    for pattern in patterns:
        if not any(matches(name, pattern) for name, _ in roots):
            sys.exit(f"eco_cones: no register matches {pattern}")
    for name, (master, _) in cells.items():
        if sequential(master) and name not in released_cells:
            sys.exit(f"eco_cones: register {name} is not in the released netlist")

    # Values of every released net that the routed database still has
    sys.setrecursionlimit(100000)
    released = Simulation(released_cells, released_driver, directions, functions, args.patterns)
    changed = Simulation(cells, driver, directions, functions, args.patterns)
    rare = 16
    by_value = {}
    for net in sorted(released_driver):
        if net not in routed_nets:
            continue
        value = released.value(net)
        ones = bin(value).count("1")
        if rare <= ones <= args.patterns - rare:
            by_value.setdefault(value, net)

    # Walk back from the D pins, through the nets that have no equal
    cone = []
    copied = set()
    edges = {}
    stack = [net for _, net in roots]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net not in driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        equal = by_value.get(changed.value(net))
        if equal is not None:
            edges[net] = equal
            continue
        name, pin = driver[net]
        if name is None or sequential(cells[name][0]):
            sys.exit(f"eco_cones: {net} has no counterpart in the routed database")
        if name in copied:
            continue
        copied.add(name)
        cone.append(name)
        master, pins = cells[name]
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                stack.append(input_net)

    # New names
    internal = sorted(visited - set(edges))
    net_names = {net: f"{args.prefix}_net_{index}" for index, net in enumerate(internal)}
    cell_names = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(sorted(cone))}

    def target(net):
        return net_names[net] if net in net_names else f"@edge:{edges[net]}"

    with open(args.output, "w") as out:
        out.write(f"# Generated by flow/common/eco_cones.py from {args.netlist} and {args.released}\n")
        out.write(f"# {len(roots)} registers, {len(cone)} cells, {len(net_names)} nets, "
                  f"{len(set(edges.values()))} released nets\n\n")
        out.write("set eco_roots {\n")
        for name, net in roots:
            out.write(f"    {{{{{name}}} {{{target(net)}}}}}\n")
        out.write("}\n\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if net in net_names:
                    connections.append(f"{pin} {{{net_names[net]}}}")
                elif directions[master][pin] == "INPUT":
                    connections.append(f"{pin} {{{target(net)}}}")
            out.write(f"    {{{cell_names[name]} {master} {{{name}}} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(roots)} registers, {len(cone)} cells copied, {len(net_names)} new nets, "
          f"{len(set(edges.values()))} released nets read")


if __name__ == "__main__":
    main()
