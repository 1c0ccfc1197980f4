#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed slice against its floorplan and scan targets
# ============================================================================
"""Hold a placed DEF of the slice and the flow's settings to the floorplan.

Exit status 1 lists every failure; 0 means that all selected checks passed.
"""

import argparse
import collections
import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 3.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
PIN_EDGE = "east"
PIN_LAYERS = {"M4", "M6"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SRAM_ORIENTATION = "FN"
CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "ring_clk"}
SCAN_SETTING = "clk 4 0 ring_clk 1 4"
CHECKS = ("settings", "utilization", "keepouts", "pins", "macros", "chains", "layers")

Box = collections.namedtuple("Box", "x0 y0 x1 y1")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    """Variables of a make include, with $(NAME) expanded where known."""
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    expand = lambda text: re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), text)
    return {name: expand(value) for name, value in values.items()}


def read_lef(paths):
    """Size of each macro and the direction of its pins."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self._read(pathlib.Path(path).read_text())

    def _read(self, text):
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = Box(*(self.um(value) for value in match.groups()))
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((self.um(x), self.um(y), self.um(x + count_x * step_x), self.um(y + count_y * step_y)))
        for section, reader in (("COMPONENTS", self._component), ("PINS", self._pin),
                                ("NETS", self._net), ("SPECIALNETS", self._special)):
            match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
            if match:
                for statement in match.group(1).split(";"):
                    if statement.strip().startswith("-"):
                        reader(statement.split())
        match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
        if match:
            for found in re.finditer(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
                self.blockages.append(Box(*(self.um(value) for value in found.groups())))

    def um(self, value):
        return int(value) / self.units

    def _component(self, words):
        name, master = unescape(words[1]), words[2]
        location, orientation = None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (self.um(words[index + 2]), self.um(words[index + 3]))
                orientation = words[index + 5]
        self.components[name] = (master, location, orientation)

    def _pin(self, words):
        name = unescape(words[1])
        layers, shapes, location = [], [], None
        for index, word in enumerate(words):
            if word == "LAYER":
                layers.append(words[index + 1])
                values = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                shapes.append(values)
            elif word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        boxes = []
        if location:
            for x0, y0, x1, y1 in shapes:
                boxes.append(Box(self.um(location[0] + x0), self.um(location[1] + y0),
                                 self.um(location[0] + x1), self.um(location[1] + y1)))
        self.pins[name] = (use, layers, boxes)

    def _net(self, words):
        name = unescape(words[1])
        connections = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        self.nets[name] = connections

    def _special(self, words):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                self.special_layers.add(words[index + 1])


def overlaps(a, b):
    return a.x0 < b.x1 and b.x0 < a.x1 and a.y0 < b.y1 and b.y0 < a.y1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self, design, settings, sizes, directions, pin_order):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.directions = directions
        self.pin_order = pin_order
        self.failures = []
        self.notes = []
        self.core = Box(min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                        max(row[2] for row in design.rows), max(row[3] for row in design.rows)) \
            if design.rows else design.die
        self.sram = settings.get("SRAM_NAME", "fakeram_256x64")
        self.srams = sorted(name for name, (master, _, _) in design.components.items() if master == self.sram)

    def fail(self, check, text):
        self.failures.append(f"{check}: {text}")

    def box(self, name):
        master, (x, y), orientation = self.design.components[name]
        width, height = self.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return Box(x, y, x + width, y + height)

    def settings_check(self):
        expected = {
            "CORE_UTILIZATION": str(int(UTILIZATION)),
            "CORE_ASPECT_RATIO": str(ASPECT),
            "MAX_ROUTING_LAYER": ROUTING_LAYERS[-1],
            "SCAN_CHAINS": SCAN_SETTING,
        }
        for name, value in expected.items():
            if " ".join(self.settings.get(name, "").split()) != value:
                self.fail("settings", f"{name} is '{self.settings.get(name)}', the target is '{value}'")
        if set(self.settings.get("PIN_LAYERS", "").split()) != PIN_LAYERS:
            self.fail("settings", f"PIN_LAYERS is '{self.settings.get('PIN_LAYERS')}', the target is M4 and M6")
        if self.settings.get("MIN_ROUTING_LAYER") not in ROUTING_LAYERS:
            self.fail("settings", f"MIN_ROUTING_LAYER {self.settings.get('MIN_ROUTING_LAYER')} lies outside M1 to M6")

    def utilization_check(self):
        area = 0.0
        for master, _, _ in self.design.components.values():
            width, height = self.sizes.get(master, (0.0, 0.0))
            area += width * height
        core = (self.core.x1 - self.core.x0) * (self.core.y1 - self.core.y0)
        utilization = 100.0 * area / core
        self.notes.append(f"utilization {utilization:.1f}% of a {self.core.x1 - self.core.x0:.2f} x "
                          f"{self.core.y1 - self.core.y0:.2f} um core")
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            self.fail("utilization", f"{utilization:.1f}% lies outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}%")
        aspect = (self.core.y1 - self.core.y0) / (self.core.x1 - self.core.x0)
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
            self.fail("utilization", f"core aspect {aspect:.2f} is not {ASPECT} (height over width)")

    def keepouts_check(self):
        halo = float(self.settings.get("SRAM_HALO", "0"))
        zones = []
        for name in self.srams:
            box = self.box(name)
            zone = Box(max(box.x0 - halo, self.core.x0), max(box.y0 - halo, self.core.y0),
                       min(box.x1 + halo, self.core.x1), min(box.y1 + halo, self.core.y1))
            zones.append((name, zone))
            if not any(abs(b.x0 - zone.x0) < 1e-3 and abs(b.y0 - zone.y0) < 1e-3 and
                       abs(b.x1 - zone.x1) < 1e-3 and abs(b.y1 - zone.y1) < 1e-3 for b in self.design.blockages):
                self.fail("keepouts", f"{name} has no placement keep-out of {halo} um around it")
        for cell, (master, location, _) in self.design.components.items():
            if master == self.sram or location is None or master not in self.sizes:
                continue
            box = self.box(cell)
            for name, zone in zones:
                if overlaps(box, zone):
                    self.fail("keepouts", f"{cell} lies in the keep-out of {name}")

    def pins_check(self):
        placed = []
        for name, (use, layers, boxes) in self.design.pins.items():
            if use in ("POWER", "GROUND"):
                continue
            if not boxes:
                self.fail("pins", f"{name} is not placed")
                continue
            for layer in layers:
                if layer not in PIN_LAYERS:
                    self.fail("pins", f"{name} is on {layer}, not on M4 or M6")
            box = boxes[0]
            edges = {"east": abs(box.x1 - self.design.die.x1) < 1e-3, "west": abs(box.x0 - self.design.die.x0) < 1e-3,
                     "north": abs(box.y1 - self.design.die.y1) < 1e-3, "south": abs(box.y0 - self.design.die.y0) < 1e-3}
            sides = [edge for edge, touches in edges.items() if touches]
            if sides != [PIN_EDGE]:
                self.fail("pins", f"{name} is on the {' and '.join(sides) or 'inside'} edge, not the {PIN_EDGE} edge only")
                continue
            placed.append(((box.y0 + box.y1) / 2, name))
        names = [name for _, name in placed]
        missing = sorted(set(self.pin_order) - set(names) - {n for n, v in self.design.pins.items() if v[2]})
        extra = sorted(set(names) - set(self.pin_order))
        if missing:
            self.fail("pins", f"{len(missing)} pins of the order file are missing, such as {missing[0]}")
        if extra:
            self.fail("pins", f"{len(extra)} pins are not in the order file, such as {extra[0]}")
        order = {name: index for index, name in enumerate(self.pin_order)}
        ranked = [name for _, name in sorted(placed) if name in order]
        for lower, upper in zip(ranked, ranked[1:]):
            if order[lower] > order[upper]:
                self.fail("pins", f"{upper} lies north of {lower} against the pin order")

    def macros_check(self):
        if len(self.srams) != 4:
            self.fail("macros", f"{len(self.srams)} SRAMs, not four")
            return
        boxes = {name: self.box(name) for name in self.srams}
        for name in self.srams:
            orientation = self.design.components[name][2]
            if orientation != SRAM_ORIENTATION:
                self.fail("macros", f"{name} is {orientation}, not {SRAM_ORIENTATION} (pins toward the spine)")
        columns = sorted({round(box.x0, 3) for box in boxes.values()})
        rows = sorted({round(box.y0, 3) for box in boxes.values()})
        if len(columns) != 2 or len(rows) != 2:
            self.fail("macros", "the SRAMs do not form a 2 x 2 block")
            return
        if abs(columns[0] - self.core.x0) > 1e-3:
            self.fail("macros", "the far SRAM column does not stand at the west edge of the core")
        width = next(iter(boxes.values())).x1 - columns[0]
        channel = columns[1] - columns[0] - width
        target = float(self.settings.get("SRAM_CHANNEL", "12"))
        if abs(channel - target) > 1.0:
            self.fail("macros", f"the channel between the SRAM columns is {channel:.2f} um, not {target} um")
        top = max(box.y1 for box in boxes.values())
        middle = (rows[0] + top) / 2
        core_middle = (self.core.y0 + self.core.y1) / 2
        if abs(middle - core_middle) > 1.0:
            self.fail("macros", f"the SRAM block is {middle - core_middle:+.2f} um off the core's middle")

    def clock_root(self, net, drivers):
        for _ in range(64):
            connections = self.design.nets.get(net, [])
            for instance, pin in connections:
                if instance == "PIN":
                    return pin
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            master = self.design.components[instance][0]
            if master.startswith("ICG"):
                follow = "CLK"
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                follow = "A"
            else:
                return None
            net = self.net_of.get((instance, follow))
        return None

    def scan_loads(self, net):
        """Scan inputs that a net reaches, through buffers, and the nets on the way."""
        loads, nets, pending = [], set(), [net]
        while pending:
            net = pending.pop()
            nets.add(net)
            for instance, pin in self.design.nets.get(net, []):
                if pin == "SI":
                    loads.append(instance)
                elif instance != "PIN" and pin == "A" and re.match(r"(BUF|HB)", self.design.components[instance][0]):
                    output = self.net_of.get((instance, "Y"))
                    if output is not None and output not in nets:
                        pending.append(output)
        return loads, nets

    def chains_check(self):
        self.net_of = {}
        drivers = {}
        for net, connections in self.design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance != "PIN":
                    master = self.design.components.get(instance, ("", None, None))[0]
                    if self.directions.get((master, pin)) == "OUTPUT":
                        drivers[net] = (instance, pin)
        pin_nets = {pin: net for net, connections in self.design.nets.items()
                    for instance, pin in connections if instance == "PIN"}
        scan_flops = {name for name, (master, _, _) in self.design.components.items() if master.startswith("SDFH")}
        chained = set()
        for index, clock in CHAINS.items():
            net = pin_nets.get(f"scan_in[{index}]")
            end = pin_nets.get(f"scan_out[{index}]")
            flops, roots = [], set()
            reached_end = False
            while net is not None:
                loads, nets = self.scan_loads(net)
                if end in nets:
                    reached_end = True
                    break
                if len(loads) != 1:
                    break
                flops.append(loads[0])
                roots.add(self.clock_root(self.net_of.get((loads[0], "CLK")), drivers))
                net = self.net_of.get((loads[0], "QN"))
            if not reached_end or not flops:
                self.fail("chains", f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
                continue
            if roots != {clock}:
                self.fail("chains", f"chain {index} is clocked by {sorted(map(str, roots))}, not {clock} alone")
            if "sync_stage" in flops[-1]:
                self.fail("chains", f"chain {index} ends on the synchronizer stage {flops[-1]}")
            chained.update(flops)
            self.notes.append(f"chain {index} on {clock}: {len(flops)} flops")
        unchained = scan_flops - chained
        if unchained:
            self.fail("chains", f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")

    def layers_check(self):
        for layer in sorted(self.design.special_layers):
            if layer.startswith("M") and layer not in ROUTING_LAYERS:
                self.fail("layers", f"supply wiring on {layer}, above M6")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--config", required=True, type=pathlib.Path, help="the flow's settings (make include)")
    parser.add_argument("--pin-order", required=True, type=pathlib.Path)
    parser.add_argument("--lef", nargs="*", default=[], type=pathlib.Path, help="cell and macro LEF files")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated subset of " + ", ".join(CHECKS))
    args = parser.parse_args()

    selected = args.checks.split(",")
    unknown = set(selected) - set(CHECKS)
    if unknown:
        parser.error(f"unknown checks: {', '.join(sorted(unknown))}")

    pin_order = [line.strip() for line in args.pin_order.read_text().splitlines()
                 if line.strip() and not line.strip().startswith("#")]
    sizes, directions = read_lef(args.lef)
    checker = Checker(Def(args.def_file), read_settings(args.config), sizes, directions, pin_order)
    for check in selected:
        getattr(checker, f"{check}_check")()

    for note in checker.notes:
        print(note)
    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"{len(selected)} checks, {len(checker.failures)} failures")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
