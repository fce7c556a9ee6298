#!/usr/bin/env python3
# Changes between two routed layouts, by cell, net and layer

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design import Design  # noqa: E402
from spare_eco import wiring  # noqa: E402

VIA_LAYER = re.compile(r"^VIA(\d)(\d)")


def net_shapes(design, net):
    shapes, vias = wiring(" ".join(design.lines[net.index:net.last + 1]))
    found = set(shapes)
    for layer, name, x, y in vias:
        match = VIA_LAYER.match(name)
        cut = "V%s" % match.group(1) if match else name
        found.add((cut, name, x, y))
    return found


def special_text(design):
    return "\n".join(design.lines[design.start_SPECIALNETS:design.end_SPECIALNETS + 1])


def main():
    parser = argparse.ArgumentParser(description="Count the cells, nets and layers that differ between two DEFs.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", action="store_true", help="name every changed cell and net")
    args = parser.parse_args()

    before = Design(args.before)
    after = Design(args.after)
    print("changes: %s to %s" % (args.before, args.after))

    # cells, fill included
    names = set(before.components) | set(after.components)
    added = sorted(name for name in names if name not in before.components)
    removed = sorted(name for name in names if name not in after.components)
    kept = [name for name in names if name in before.components and name in after.components]
    resized = sorted(name for name in kept if before.components[name].master != after.components[name].master)
    moved = sorted(name for name in kept if (before.components[name].x, before.components[name].y,
                                             before.components[name].orient) !=
                   (after.components[name].x, after.components[name].y, after.components[name].orient))
    print("changes: cells added %d, removed %d, resized %d, moved %d, of %d" %
          (len(added), len(removed), len(resized), len(moved), len(after.components)))

    # nets by pins and by wires
    nets_added = sorted(name for name in after.nets if name not in before.nets)
    nets_removed = sorted(name for name in before.nets if name not in after.nets)
    common = [name for name in after.nets if name in before.nets]
    reconnected = sorted(name for name in common if set(before.nets[name].pins) != set(after.nets[name].pins))
    layers = Counter()
    rerouted = []
    for name in sorted(set(common) | set(nets_added) | set(nets_removed)):
        old = net_shapes(before, before.nets[name]) if name in before.nets else set()
        new = net_shapes(after, after.nets[name]) if name in after.nets else set()
        if old != new:
            rerouted.append(name)
            for shape in old ^ new:
                layers[shape[0]] += 1
    print("changes: nets added %d, removed %d, with changed pins %d, rerouted %d (%d of them new), of %d" %
          (len(nets_added), len(nets_removed), len(reconnected), len(rerouted), len(nets_added), len(after.nets)))
    order = sorted(layers, key=lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0]))
    print("changes: shapes changed by layer: %s" % (", ".join("%s %d" % (layer, layers[layer]) for layer in order)
                                                  or "none"))
    same_special = special_text(before).replace(before.path, "") == special_text(after).replace(after.path, "")
    print("changes: power nets %s" % ("unchanged" if same_special else "CHANGED"))
    if args.list:
        for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for name in names:
                component = after.components.get(name) or before.components.get(name)
                print("changes: cell %s %s (%s)" % (title, name, component.master))
        for title, names in (("added", nets_added), ("removed", nets_removed), ("with changed pins", reconnected),
                             ("rerouted", rerouted)):
            for name in names:
                print("changes: net %s %s" % (title, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
