#!/usr/bin/env python3
# Changes between two routed layouts
import argparse
import re
import sys

FILL = re.compile(r"^FILLER")


def read_def(path):
    """Components (name: master, place) and nets (name: pins, wiring) of a DEF file."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
                if match:
                    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                    components[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
            else:
                match = re.match(r"-\s+(\S+)\s+(.*);$", text)
                if match:
                    body = match.group(2)
                    split = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
                    pins = body[:split.start()] if split else body
                    wiring = body[split.start():] if split else ""
                    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.sub(r"\+.*", "", pins)))
                    nets[match.group(1)] = (pins, wiring)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Count the cells and nets that differ between two DEF files.")
    parser.add_argument("before", help="DEF of the layout before the change")
    parser.add_argument("after", help="DEF of the layout after the change")
    parser.add_argument("--list", action="store_true", help="name every changed cell and net")
    args = parser.parse_args()

    before_cells, before_nets = read_def(args.before)
    after_cells, after_nets = read_def(args.after)
    cells = {name for name in set(before_cells) | set(after_cells)
             if not FILL.match((after_cells.get(name) or before_cells.get(name))[0])}
    added = sorted(name for name in cells if name not in before_cells)
    removed = sorted(name for name in cells if name not in after_cells)
    kept = sorted(name for name in cells if name in before_cells and name in after_cells)
    resized = [name for name in kept if before_cells[name][0] != after_cells[name][0]]
    moved = [name for name in kept if before_cells[name][1] != after_cells[name][1]]
    fill_before = sum(1 for master, place in before_cells.values() if FILL.match(master))
    fill_after = sum(1 for master, place in after_cells.values() if FILL.match(master))

    nets_added = sorted(name for name in after_nets if name not in before_nets)
    nets_removed = sorted(name for name in before_nets if name not in after_nets)
    common = [name for name in after_nets if name in before_nets]
    reconnected = sorted(name for name in common if before_nets[name][0] != after_nets[name][0])
    rerouted = sorted(name for name in common if before_nets[name][1] != after_nets[name][1])

    print("changes: %s to %s" % (args.before, args.after))
    print("changes: cells added %d, removed %d, resized %d, moved %d (fill left out: %d before, %d after)"
          % (len(added), len(removed), len(resized), len(moved), fill_before, fill_after))
    print("changes: nets added %d, removed %d, with changed pins %d, rerouted %d (%d of them new), of %d"
          % (len(nets_added), len(nets_removed), len(reconnected), len(rerouted) + len(nets_added), len(nets_added),
             len(after_nets)))
    if args.list:
        for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for name in names:
                master = (after_cells.get(name) or before_cells.get(name))[0]
                print("changes: cell %s %s (%s)" % (title, name, master))
        for title, names in (("added", nets_added), ("removed", nets_removed), ("with changed pins", reconnected),
                             ("rerouted", rerouted)):
            for name in names:
                print("changes: net %s %s" % (title, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
