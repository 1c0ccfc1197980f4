#!/usr/bin/env python3
# ============================================================================
# top_unchanged.py : top GDS equal to a release outside a block
# ============================================================================

import argparse
import collections
import pathlib
import sys

import klayout.db as kdb


def shape_digest(layout, cell):
    digest = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            if shape.is_text():
                text = f"text {shape.text_string} {shape.text_trans}"
                digest[(info.layer, info.datatype, text)] += 1
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                digest[(info.layer, info.datatype, str(shape.polygon))] += 1
            else:
                digest[(info.layer, info.datatype, f"other {shape}")] += 1
    return digest


def instance_digest(layout, cell):
    digest = collections.Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        digest[(name, str(instance.cplx_trans), instance.size())] += 1
    return digest


def same_geometry(released, released_cell, changed, changed_cell):
    # Merged per layer, since the stream merge can place a cell's shapes twice
    # where the block brings its own copy of a kit cell
    layers = {(released.get_info(index).layer, released.get_info(index).datatype) for index in released.layer_indexes()}
    layers |= {(changed.get_info(index).layer, changed.get_info(index).datatype) for index in changed.layer_indexes()}
    for layer, datatype in layers:
        index_released = released.find_layer(layer, datatype)
        index_changed = changed.find_layer(layer, datatype)
        region_released = kdb.Region() if index_released is None else kdb.Region(released_cell.begin_shapes_rec(index_released))
        region_changed = kdb.Region() if index_changed is None else kdb.Region(changed_cell.begin_shapes_rec(index_changed))
        if not (region_released ^ region_changed).is_empty():
            return False
    return True


def report(label, released, changed):
    missing = released - changed
    added = changed - released
    if not missing and not added:
        print(f"PASS {label}: {sum(released.values())} equal")
        return 0
    print(f"FAIL {label}: {sum(missing.values())} only in the release, {sum(added.values())} only in the change")
    for key in list(missing)[:5]:
        print(f"  release only: {key}")
    for key in list(added)[:5]:
        print(f"  change only:  {key}")
    return 1


def load(path):
    if not path.is_file():
        print(f"FAIL no file {path}")
        sys.exit(1)
    layout = kdb.Layout()
    layout.read(str(path))
    return layout


def main():
    parser = argparse.ArgumentParser(description="Fail unless the top cell and every cell it places, but the block, are unchanged.")
    parser.add_argument("--released", type=pathlib.Path, required=True)
    parser.add_argument("--changed", type=pathlib.Path, required=True)
    parser.add_argument("--top", default="galatea_pre")
    parser.add_argument("--block", default="pre_slice")
    args = parser.parse_args()

    released = load(args.released)
    changed = load(args.changed)
    failed = 0

    # Top cell's own shapes and placements
    top_released = released.cell(args.top)
    top_changed = changed.cell(args.top)
    if top_released is None or top_changed is None:
        print(f"FAIL no top cell {args.top}")
        return 1
    failed += report("top cell shapes", shape_digest(released, top_released), shape_digest(changed, top_changed))
    failed += report("top cell placements", instance_digest(released, top_released),
                     instance_digest(changed, top_changed))

    # Block outline
    block_released = released.cell(args.block)
    block_changed = changed.cell(args.block)
    if block_released is None or block_changed is None:
        print(f"FAIL no block cell {args.block}")
        return 1
    box_released = str(block_released.bbox())
    box_changed = str(block_changed.bbox())
    if box_released == box_changed:
        print(f"PASS block outline: {box_changed}")
    else:
        print(f"FAIL block outline: {box_released} in the release, {box_changed} in the change")
        failed += 1

    # Every other cell that the top places
    names = sorted({released.cell(instance.cell_index).name for instance in top_released.each_inst()} - {args.block})
    differ = []
    for name in names:
        cell = changed.cell(name)
        if cell is None or not same_geometry(released, released.cell(name), changed, cell):
            differ.append(name)
    if differ:
        print(f"FAIL placed cells: {len(differ)} of {len(names)} differ, first {differ[0]}")
        failed += 1
    else:
        print(f"PASS placed cells: {len(names)} equal")

    print("top unchanged outside the block" if not failed else "top changed outside the block")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
