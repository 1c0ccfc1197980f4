#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : image of a placed slice with new cells marked
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF's cells, the matching ones in red.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mark", default="eco_", help="instance name prefix to mark")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "macro", "marked"], 1)}
    top.shapes(layers["die"]).insert(kdb.Box(*die))

    placed = re.compile(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    counts = {"cell": 0, "macro": 0, "marked": 0}
    for entry in components.split(";"):
        match = placed.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = (int(round(size * units)) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "marked" if name.startswith(args.mark) else "macro" if master.startswith("fakeram") else "cell"
        top.shapes(layers[kind]).insert(kdb.Box(int(x), int(y), int(x) + width, int(y) + height))
        counts[kind] += 1
    if counts["marked"] == 0:
        print(f"FAIL no instance named {args.mark}*")
        return 1

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": 0xffffff, "cell": 0xc8c8c8, "macro": 0xa0b8e0, "marked": 0xe00000}
    for kind, colour in colours.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = 0x000000 if kind == "die" else colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"{counts['marked']} marked of {counts['cell'] + counts['marked']} cells, picture {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
