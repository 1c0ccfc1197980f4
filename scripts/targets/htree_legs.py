#!/usr/bin/env python3
# ============================================================================
# htree_legs.py : routed layers and lengths of the H-tree legs
# ============================================================================
"""A leg is the net that an H-tree buffer (htree_trunk_*, htree_pair_*,
htree_row_*, htree_tap_*, htree_legs_*, htree_foot_leg_*, htree_mid_leg_*)
drives. Wire that runs up or down the spine must lie on M7 and wire that
runs across it on M6, but for the ways into pins, and the legs of one level
must be of equal length. A leg shorter than 20 um is the stub from a buffer into the
pin that it drives, which keeps to no layer. The level of a leg is its kind and stage, so the eight tap
legs form one level and the two pair legs another."""

import collections
import re

import common

LIMIT_SHARE = 0.95
LIMIT_MATCH = 2.0
STUB = 20.0
VERTICAL, HORIZONTAL = "M7", "M6"
LEG = re.compile(r"^clk_(trunk|pair|row|tap|legs|foot_leg|mid_leg)_(?:(\d+)_)?(\d+)$")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+)(?: TAPER| TAPERRULE \S+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)")


def read_legs(path):
    text = common.read_text(path)
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise common.InputError(f"{path}: no NETS section")
    legs = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        match = LEG.match(name)
        if not match:
            continue
        layers = collections.Counter()
        for segment in SEGMENT.finditer(block):
            layer, x1, y1, x2, y2 = segment.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            length = (abs(x2 - x1) + abs(y2 - y1)) / 1000.0
            layers[layer] += length
            wanted = VERTICAL if x1 == x2 else HORIZONTAL
            layers["on layer"] += length if layer == wanted else 0.0
        if not layers:
            raise common.InputError(f"{path}: leg {name} has no routed wire")
        level = f"{match.group(1)}_{match.group(3)}"
        legs[name] = (level, layers)
    if not legs:
        raise common.InputError(f"{path}: no H-tree legs")
    return legs


def main():
    parser = common.parser("Layers and lengths of the routed H-tree legs.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    arguments = parser.parse_args()

    legs = read_legs(arguments.def_file)
    print(f"{'leg':18s} {'level':12s} {'length':>8s} {'on layer':>9s}  layers")
    worst_share, worst_leg = 1.0, ""
    levels = collections.defaultdict(list)
    for name, (level, layers) in sorted(legs.items()):
        on_layer = layers.pop("on layer")
        length = sum(layers.values())
        share = on_layer / length
        if length >= STUB and share < worst_share:
            worst_share, worst_leg = share, name
        levels[level].append(length)
        spread = " ".join(f"{key} {value:.1f}" for key, value in sorted(layers.items()))
        print(f"{name:18s} {level:12s} {length:8.1f} {100 * share:8.1f}%  {spread}")

    worst_spread, worst_level = 0.0, ""
    for level, lengths in sorted(levels.items()):
        if len(lengths) > 1:
            spread = max(lengths) - min(lengths)
            print(f"level {level:12s} {len(lengths)} legs, {min(lengths):.1f} to {max(lengths):.1f} um")
            if spread > worst_spread:
                worst_spread, worst_level = spread, level

    measured = (f"{100 * worst_share:.1f}% on its layer at worst ({worst_leg}), "
                f"levels within {worst_spread:.1f} um ({worst_level})")
    verdict = common.PASS if worst_share >= LIMIT_SHARE and worst_spread <= LIMIT_MATCH else common.FAIL
    limit = f"{100 * LIMIT_SHARE:.0f}% on layer, {LIMIT_MATCH:.0f} um"
    return common.finish(arguments, "H-tree legs on their layers, equal length", limit, measured, verdict)


if __name__ == "__main__":
    common.run(main)
