#!/usr/bin/env python3
# Partition masters in the top's GDS

import argparse
import sys

import klayout.db as db


def say(text):
    print("check_gds: " + text, flush=True)


def signature(cell):
    """Shapes of each layer with their bounding box, and the instances of each child cell."""
    layout = cell.layout()
    shapes = {}
    for layer in layout.layer_indexes():
        found = cell.shapes(layer)
        if found.size():
            info = layout.get_info(layer)
            box = db.Region(found).bbox()
            shapes[(info.layer, info.datatype)] = (found.size(), box.left, box.bottom, box.right, box.top)
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def subtree(layout, top):
    """Every cell that a cell holds, itself included, by name."""
    cell = layout.cell(top)
    return {layout.cell(index).name: layout.cell(index) for index in [cell.cell_index()] + list(cell.called_cells())}


def main():
    parser = argparse.ArgumentParser(description="Hold each partition master in the top's GDS to the partition's own GDS")
    parser.add_argument("--gds", required=True, help="the top's GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", required=True, metavar="NAME=GDS", help="a partition and its own GDS")
    args = parser.parse_args()

    top_layout = db.Layout()
    top_layout.read(args.gds)
    if not top_layout.has_cell(args.top):
        say("FAIL: %s holds no cell %s" % (args.gds, args.top))
        return 1
    top = top_layout.cell(args.top)
    say("read %s, %d cells" % (args.gds, top_layout.cells()))
    faults = []
    _, placed = signature(top)
    for item in args.block:
        name, _, path = item.partition("=")
        block_layout = db.Layout()
        block_layout.read(path)
        if not block_layout.has_cell(name):
            faults.append("%s holds no cell %s" % (path, name))
            continue
        if not placed.get(name):
            faults.append("%s places no %s" % (args.top, name))
            continue
        theirs = subtree(block_layout, name)
        ours = subtree(top_layout, name)
        differ = []
        for cell_name, cell in sorted(theirs.items()):
            if cell_name not in ours:
                differ.append("%s is missing" % cell_name)
            elif signature(ours[cell_name]) != signature(cell):
                differ.append("%s differs" % cell_name)
        extra = sorted(set(ours) - set(theirs))
        if differ or extra:
            faults.append("%s in %s against %s: %s" % (name, args.gds, path, ", ".join((differ + ["%s is extra" % cell for cell in extra])[:5])))
            continue
        shapes = sum(count for count, *_ in signature(theirs[name])[0].values())
        say("%s: %d placed, %d cells with the same shapes and instances as %s (%d shapes in the master itself)" % (
            name, placed[name], len(theirs), path, shapes))

    for fault in faults:
        say("FAIL " + fault)
    if faults:
        return 1
    say("PASS: %s holds every partition master as its own GDS draws it" % args.gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
