# ============================================================================
# common.py : readers and result lines of the target scripts
# ============================================================================
"""A script that cannot read its input stops with exit status 2 and writes
no result, so the table shows it as not measured, never as passed."""

import argparse
import collections
import pathlib
import re
import sys

PASS, FAIL, REPORT = "pass", "fail", "report"
EXIT = {PASS: 0, REPORT: 0, FAIL: 1}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Command line and results
# ----------------------------------------------------------------------------
def parser(description):
    result = argparse.ArgumentParser(description=description)
    result.add_argument("--result", help="file for the one-line result of the table")
    result.add_argument("--run", default="", help="name of the run that made the inputs")
    return result


def finish(arguments, target, limit, measured, verdict):
    """Print the verdict, write the result line and return the exit status."""
    print(f"{verdict.upper()} {target}: {measured} (limit {limit})")
    if arguments.result:
        fields = [target, limit, measured, verdict, arguments.run]
        pathlib.Path(arguments.result).write_text("\t".join(fields) + "\n")
    return EXIT[verdict]


def run(main):
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)


def judge(value, limit):
    return PASS if value <= limit else FAIL


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    return path.read_text()


# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
Sink = collections.namedtuple("Sink", "pin kind group gated peers early late")
Arrivals = collections.namedtuple("Arrivals", "design corner sinks")
ARRIVAL_COLUMNS = ["pin", "kind", "group", "gated", "peers", "early", "late"]
KINDS = {"register", "macro", "tap"}


def read_arrivals(path, corner=None):
    """Sinks of clk as clock_arrivals.tcl writes them, each line checked."""
    lines = read_text(path).splitlines()
    if len(lines) < 3:
        raise InputError(f"{path}: no sinks")
    match = re.match(r"# design (\S+) corner (\S+) parasitics (\S+)$", lines[0])
    if not match:
        raise InputError(f"{path}:1: not an arrivals header")
    if lines[1].split("\t") != ARRIVAL_COLUMNS:
        raise InputError(f"{path}:2: columns are not {' '.join(ARRIVAL_COLUMNS)}")
    design, found_corner = match.group(1), match.group(2)
    if corner and found_corner.lower() != corner.lower():
        raise InputError(f"{path}: corner {found_corner}, not {corner}")

    sinks = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        try:
            pin, kind, group, gated, peers, early, late = fields
            if kind not in KINDS or gated not in ("0", "1"):
                raise ValueError
            sinks.append(Sink(pin, kind, group, gated == "1",
                              () if peers == "-" else tuple(peers.split(",")),
                              float(early), float(late)))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read {line!r}")
    return Arrivals(design, found_corner.lower(), sinks)


def of_kind(arrivals, *kinds):
    sinks = [sink for sink in arrivals.sinks if sink.kind in kinds]
    if not sinks:
        raise InputError(f"{arrivals.design} at {arrivals.corner}: no sink of kind {', '.join(kinds)}")
    return sinks


def slice_number(name):
    match = re.search(r"u_slice_(\d+)", name)
    if not match:
        raise InputError(f"{name}: no slice number")
    return int(match.group(1))


def mean(values):
    return sum(values) / len(values)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
Master = collections.namedtuple("Master", "name kind width height")
Component = collections.namedtuple("Component", "name master x y orientation")
Layout = collections.namedtuple("Layout", "die rows components")
Library = collections.namedtuple("Library", "masters sites")


def read_lefs(paths):
    """Class and size of every macro, the class reduced to block, filler,
    tap or cell, and the size of every site."""
    masters, sites = {}, {}
    for path in paths:
        name = kind = size = None
        site = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[:2] == ["END", site]:
                site = None
            elif words[0] == "MACRO":
                name, kind, size = words[1], None, None
            elif name and words[0] == "CLASS":
                classes = " ".join(words[1:]).rstrip(" ;").split()
                if classes[0] == "BLOCK":
                    kind = "block"
                elif "SPACER" in classes:
                    kind = "filler"
                elif "WELLTAP" in classes:
                    kind = "tap"
                else:
                    kind = "cell"
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                if kind is None or size is None:
                    raise InputError(f"{path}: macro {name} has no CLASS or SIZE")
                masters[name] = Master(name, kind, *size)
                name = None
    if not masters:
        raise InputError("no macro in the LEF files")
    return Library(masters, sites)


def read_def(path, library):
    """Die, rows and placed components of a DEF. Every component must be
    placed and its master known."""
    masters = library.masters
    units = die = None
    rows, components = [], []
    expected = None
    statement = ""
    section = None
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise InputError(f"{path}:{number}: DIEAREA is not one rectangle")
                die = values
            elif words[0] == "ROW":
                if units is None or words[2] not in library.sites:
                    raise InputError(f"{path}:{number}: row of unknown site or before UNITS")
                width, height = (units * size for size in library.sites[words[2]])
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                rows.append((x, y, x + count_x * width, y + count_y * height))
            elif words[0] == "COMPONENTS":
                expected, section = int(words[1]), "COMPONENTS"
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            section = "done"
            break
        statement += " " + line
        if not line.rstrip().endswith(";"):
            continue
        parts = statement.split()
        statement = ""
        if parts[0] != "-" or len(parts) < 3:
            raise InputError(f"{path}:{number}: cannot read component {' '.join(parts)!r}")
        name, master = parts[1].replace("\\", ""), parts[2]
        if master not in masters:
            raise InputError(f"{path}:{number}: master {master} is in no LEF given")
        for index, word in enumerate(parts):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = float(parts[index + 2]), float(parts[index + 3]), parts[index + 5]
                break
        else:
            raise InputError(f"{path}:{number}: component {name} is not placed")
        components.append(Component(name, masters[master], x, y, orientation))

    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if section != "done":
        raise InputError(f"{path}: no complete COMPONENTS section")
    if len(components) != expected:
        raise InputError(f"{path}: COMPONENTS says {expected}, {len(components)} read")
    scale = lambda box: tuple(value / units for value in box)
    return Layout(scale(die), [scale(row) for row in rows],
                  [c._replace(x=c.x / units, y=c.y / units) for c in components])


def cell_area(components):
    """Area of the standard cells, fillers, taps and blocks left out."""
    return sum(c.master.width * c.master.height for c in components if c.master.kind == "cell")
