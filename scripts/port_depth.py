#!/usr/bin/env python3
# ============================================================================
# port_depth.py : logic depth at the top's functional ports
# ============================================================================

import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Limits by port group
# ----------------------------------------------------------------------------

GROUPS = [
    ("op_*",          ["op_valid", "op_code", "op_tag", "op_slot", "op_offset", "op_size", "op_wdata"], 0),
    ("in_*",          ["in_data", "in_bytes"], 0),
    ("in_valid, in_sop, in_eop", ["in_valid", "in_sop", "in_eop"], 3),
    ("eg_ready",      ["eg_ready"], 3),
    ("ring_in_*",     ["ring_in_valid", "ring_in_data"], 0),
]

# Clocks, resets and test controls are outside the rule
EXCLUDED = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}

OUTPUT_LIMIT = 0

# ----------------------------------------------------------------------------
# Cell families of the kit
# ----------------------------------------------------------------------------

# Output pins by family. Every other pin of a cell is an input.
OUTPUT_PINS = {
    "FA": {"CON", "SN"},
    "HA": {"CON", "SN"},
    "DFFHQN": {"QN"},
    "DFFHQ": {"Q"},
    "DFFLQN": {"QN"},
    "DFFASRHQN": {"QN"},
    "SDFHQN": {"QN"},
    "SDFH": {"QN"},
    "DHLx": {"Q"},
    "ICG": {"GCLK"},
    "TIEHI": {"H"},
    "TIELO": {"L"},
}
COMBINATIONAL_OUTPUT = {"Y"}
REGISTER_FAMILIES = {"DFFHQN", "DFFHQ", "DFFLQN", "DFFASRHQN", "SDFHQN", "SDFH", "DHLx", "ICG"}
COMBINATIONAL_FAMILIES = {
    "INV", "BUF", "HB1", "HB2", "HB3", "HB4", "AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5",
    "NAND2", "NAND3", "NAND4", "NAND5", "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "FA", "HA",
    "AO21", "AO22", "AO32", "AO33", "AO211", "AO221", "AO222", "AO322", "AO331", "AO332", "AO333",
    "AOI21", "AOI22", "AOI31", "AOI32", "AOI33", "AOI211", "AOI221", "AOI222", "AOI311", "AOI321",
    "AOI322", "AOI331", "AOI332", "AOI333",
    "OA21", "OA22", "OA31", "OA33", "OA211", "OA221", "OA222", "OA331", "OA332", "OA333",
    "OAI21", "OAI22", "OAI31", "OAI32", "OAI33", "OAI211", "OAI221", "OAI222", "OAI311", "OAI321",
    "OAI322", "OAI331", "OAI332", "OAI333",
}
CELL_NAME = re.compile(r"^([A-Z]+[0-9]*?)(x[0-9p]+)?(f)?_ASAP7_75t_[A-Z]+$")
BLACK_BOXES = {"pre_slice"}


def family_of(cell):
    if cell.startswith("DHLx"):
        return "DHLx"
    match = CELL_NAME.match(cell)
    if not match:
        return None
    name = match.group(1)
    if name in COMBINATIONAL_FAMILIES or name in REGISTER_FAMILIES or name in OUTPUT_PINS:
        return name
    return None


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
        fail("the netlist must hold exactly one module, the flat top")

    widths = {}
    directions = {}
    for kind, width, names in re.findall(r"^\s*(input|output|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                         text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                widths[name] = (high, low)
            if kind != "wire":
                directions[name] = kind

    def bits(expression):
        result = []
        for token in re.findall(r"\\\S+|[A-Za-z_][\w$.]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bh][0-9a-fA-FxzXZ]+",
                                expression):
            if re.match(r"\d+'", token):
                continue
            match = re.match(r"^(.*?)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", token)
            if token.startswith("\\"):
                result.append(token)
            elif match and match.group(3) is not None:
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                result.extend(f"{match.group(1)}[{index}]" for index in range(high, low - step, -step))
            elif match:
                result.append(f"{match.group(1)}[{match.group(2)}]")
            elif token in widths:
                high, low = widths[token]
                step = 1 if high >= low else -1
                result.extend(f"{token}[{index}]" for index in range(high, low - step, -step))
            else:
                result.append(token)
        return result

    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, flags=re.M):
        left_bits, right_bits = bits(left), bits(right)
        if len(left_bits) != len(right_bits):
            fail(f"unparsed assign {left} = {right}")
        for target, source in zip(left_bits, right_bits):
            aliases[target] = source

    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", flags=re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, flags=re.S):
            pins[pin] = [aliases.get(net, net) for net in bits(expression)]
        if not pins:
            fail(f"unparsed instance {name} of {cell}")
        instances.append((cell, name, pins))
    if not instances:
        fail("no instances found")
    return directions, widths, instances


# ----------------------------------------------------------------------------
# Depth from ports and to ports
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        print("usage: port_depth.py NETLIST")
        sys.exit(1)
    directions, widths, instances = read_netlist(sys.argv[1])

    sinks = defaultdict(list)
    driver = {}
    unknown = set()
    for cell, name, pins in instances:
        if cell in BLACK_BOXES:
            for pin, nets in pins.items():
                for net in nets:
                    sinks[net].append(("slice", name, None))
            continue
        family = family_of(cell)
        if family is None:
            unknown.add(cell)
            continue
        outputs = OUTPUT_PINS.get(family, COMBINATIONAL_OUTPUT)
        register = family in REGISTER_FAMILIES
        out_nets = [net for pin in outputs if pin in pins for net in pins[pin]]
        for pin, nets in pins.items():
            if pin in outputs:
                for net in nets:
                    driver[net] = ("register" if register or family.startswith("TIE") else "cell", name, cell, pins)
            else:
                for net in nets:
                    sinks[net].append(("register" if register else "cell", name, out_nets))
    if unknown:
        fail(f"cells of unknown family: {', '.join(sorted(unknown))}")

    def port_bits(port):
        if port in widths:
            high, low = widths[port]
            step = 1 if high >= low else -1
            return [f"{port}[{index}]" for index in range(high, low - step, -step)]
        return [port]

    forward = {}
    next_hop = {}

    def depth_from(net, trail):
        if net in forward:
            return forward[net]
        if net in trail:
            fail(f"combinational loop through {net}")
        trail.add(net)
        worst = (0, "register")
        if not sinks[net]:
            worst = (0, "nothing")
        for kind, name, out_nets in sinks[net]:
            if kind == "slice":
                candidate = (0, f"slice pin of {name}")
            elif kind == "register":
                candidate = (0, "register")
            else:
                candidate = (1, "register")
                hop = (name, None)
                for out_net in out_nets:
                    below = depth_from(out_net, trail)
                    if 1 + below[0] > candidate[0]:
                        candidate = (1 + below[0], below[1])
                        hop = (name, out_net)
            if candidate[1].startswith("slice") or candidate[0] > worst[0]:
                worst = candidate
                next_hop[net] = hop if kind == "cell" else None
        if directions.get(net.split("[")[0]) == "output":
            fail(f"{net} reaches an output without a register")
        trail.discard(net)
        forward[net] = worst
        return worst

    backward = {}

    # The kit's flops in use have a QN output only, so the inverter on QN
    # counts as the register's true output
    def register_qn(net):
        entry = driver.get(net)
        return entry is not None and entry[0] == "register" and family_of(entry[2]) in REGISTER_FAMILIES

    def depth_to(net, trail):
        if net in backward:
            return backward[net]
        if net in trail:
            fail(f"combinational loop through {net}")
        trail.add(net)
        base = net.split("[")[0]
        if net not in driver:
            if directions.get(base) == "input":
                fail(f"{net} drives an output without a register")
            if any(kind == "slice" for kind, _, _ in sinks[net]):
                result = (0, "slice pin")
            else:
                fail(f"{net} has no driver")
        else:
            kind, name, cell, pins = driver[net]
            sources = [source for pin, nets in pins.items() if pin == "A" for source in nets]
            if kind == "register":
                result = (0, "register")
            elif family_of(cell) == "INV" and sources and register_qn(sources[0]):
                result = (0, "register")
            else:
                outputs = OUTPUT_PINS.get(family_of(cell), COMBINATIONAL_OUTPUT)
                result = (1, "register")
                for pin, nets in pins.items():
                    if pin in outputs:
                        continue
                    for source in nets:
                        above = depth_to(source, trail)
                        result = max(result, (1 + above[0], above[1]))
        trail.discard(net)
        backward[net] = result
        return result

    failed = False
    print(f"{'Group':<26} {'Depth':>5} {'Limit':>5}  Worst port")
    for label, ports, limit in GROUPS:
        worst = (-1, "", "")
        for port in ports:
            if port not in directions:
                fail(f"port {port} is not in the netlist")
            for net in port_bits(port):
                depth, end = depth_from(net, set())
                if end.startswith("slice"):
                    failed = True
                    print(f"{net} reaches {end} without a register")
                if depth > worst[0]:
                    worst = (depth, net, end)
        status = "ok" if worst[0] <= limit else "too deep"
        failed = failed or worst[0] > limit
        print(f"{label:<26} {worst[0]:>5} {limit:>5}  {worst[1]} ({status})")
        if worst[0] > limit:
            net = worst[1]
            while next_hop.get(net):
                cell, net = next_hop[net]
                print(f"    through {cell}")
                if net is None:
                    break

    worst = (-1, "")
    for port, direction in directions.items():
        if direction != "output" or port in EXCLUDED:
            continue
        for net in port_bits(port):
            depth, end = depth_to(net, set())
            if end.startswith("slice"):
                failed = True
                print(f"{net} is driven from a slice pin without a register")
            if depth > worst[0]:
                worst = (depth, net)
    status = "ok" if worst[0] <= OUTPUT_LIMIT else "too deep"
    failed = failed or worst[0] > OUTPUT_LIMIT
    print(f"{'outputs':<26} {worst[0]:>5} {OUTPUT_LIMIT:>5}  {worst[1]} ({status})")

    listed = {port for _, ports, _ in GROUPS for port in ports} | EXCLUDED
    for port, direction in directions.items():
        if direction == "input" and port not in listed:
            failed = True
            print(f"input {port} is in no group")

    print("PORT DEPTH FAIL" if failed else "PORT DEPTH PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
