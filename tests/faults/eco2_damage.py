#!/usr/bin/env python3
# Damaged copies of release 1.5's ECO files

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_join import instances, rewire  # noqa: E402

PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STAGE = re.compile(r"^(BUF|INV|HB)")


def say(text):
    print("eco2_damage: " + text, flush=True)


def unescape(name):
    return name.replace("\\", "")


def write_in_place(path, text):
    # A fault's copy can hold links to the original files, which must stay as they are.
    if os.path.islink(path):
        os.remove(path)
    with open(path, "w") as handle:
        handle.write(text)


def used_flop(used):
    flops = [entry for entry in used["used"] if entry["master"].startswith("SDFH")]
    if not flops:
        raise RuntimeError("the list of used spares holds no flop")
    return flops[0]


# Nets of a DEF, each as the span of its lines

class NetList:
    def __init__(self, text):
        self.lines = text.split("\n")
        self.spans = {}
        start = self.lines.index(next(line for line in self.lines if re.match(r"^NETS \d+ ;", line)))
        current = None
        for index in range(start + 1, len(self.lines)):
            line = self.lines[index]
            if line.startswith("END NETS"):
                break
            match = re.match(r"^\s+- (\S+)", line)
            if match:
                current = unescape(match.group(1))
                self.spans[current] = [index, index]
            elif current is not None:
                self.spans[current][1] = index

    def net_of(self, instance, pin):
        for net, (first, last) in self.spans.items():
            for line in self.lines[first:last + 1]:
                if "+ ROUTED" in line or line.lstrip().startswith("NEW "):
                    break
                for found, found_pin in PIN_PAIR.findall(line):
                    if unescape(found) == instance and found_pin == pin:
                        return net
        return None

    def move(self, instance, pin, target):
        source = self.net_of(instance, pin)
        if source is None or target not in self.spans:
            raise RuntimeError("cannot move %s %s to %s" % (instance, pin, target))
        first, last = self.spans[source]
        raw = None
        for index in range(first, last + 1):
            line = self.lines[index]
            for match in PIN_PAIR.finditer(line):
                if unescape(match.group(1)) == instance and match.group(2) == pin:
                    raw = match.group(1)
                    self.lines[index] = line[:match.start()] + line[match.end():].lstrip()
                    break
            if raw is not None:
                break
        self.add(raw, pin, target)
        return source

    def add(self, instance, pin, target):
        first = self.spans[target][0]
        head = self.lines[first]
        match = re.match(r"^(\s+- \S+ )", head)
        self.lines[first] = match.group(1) + "( %s %s ) " % (instance, pin) + head[match.end():]

    def text(self):
        return "\n".join(self.lines)


# Damages

def unlisted_spare(paths):
    with open(paths["used"]) as handle:
        used = json.load(handle)
    flop = used_flop(used)
    used["used"] = [entry for entry in used["used"] if entry is not flop]
    write_in_place(paths["used"], json.dumps(used, indent=1) + "\n")
    say("%s dropped from %s" % (flop["name"], paths["used"]))


def spare_left_tied(paths):
    with open(paths["used"]) as handle:
        flop = used_flop(json.load(handle))
    low = "spare_%s_low" % flop["name"].split("_")[1]
    with open(paths["def"]) as handle:
        nets = NetList(handle.read())
    source = nets.move(flop["name"], "SI", low)
    write_in_place(paths["def"], nets.text())
    say("%s SI moved from %s back to %s in %s" % (flop["name"], source, low, paths["def"]))


def next_flops(cells, net):
    """The flops whose SI the net reaches, through buffers and inverters."""
    loads = {}
    for other, (match, other_pins) in cells.items():
        for pin, load in other_pins.items():
            loads.setdefault(load, []).append((other, match.group(1), pin))
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for other, master, pin in loads.get(net, []):
            if master.startswith("SDFH") and pin == "SI":
                found.append(other)
            elif STAGE.match(master) and pin == "A" and "Y" in cells[other][1]:
                frontier.append(cells[other][1]["Y"])
    return found


def flop_off_chain(paths):
    with open(paths["used"]) as handle:
        flop = used_flop(json.load(handle))
    name = flop["name"]
    low = "spare_%s_low" % name.split("_")[1]

    # the netlist: the spare's SI back on its tie net and the next flop's SI on the spare's old SI net
    with open(paths["netlist"]) as handle:
        text = handle.read()
    cells = instances(text)
    if name not in cells:
        raise RuntimeError("%s holds no instance %s" % (paths["netlist"], name))
    pins = cells[name][1]
    following = next_flops(cells, pins["QN"])
    if len(following) != 1:
        raise RuntimeError("%s QN feeds %d scan inputs, not one" % (name, len(following)))
    text = rewire(text, following[0], {"SI": pins["SI"]})
    text = rewire(text, name, {"SI": low})
    write_in_place(paths["netlist"], text)
    say("%s left off its chain in %s, %s takes %s again" % (name, paths["netlist"], following[0], pins["SI"]))

    # the DEF, the same way
    with open(paths["def"]) as handle:
        nets = NetList(handle.read())
    link = nets.move(name, "SI", low)
    nets.move(unescape(following[0]), "SI", link)
    write_in_place(paths["def"], nets.text())
    say("the same in %s" % paths["def"])


DAMAGE = {
    "unlisted_spare": unlisted_spare,
    "spare_left_tied": spare_left_tied,
    "flop_off_chain": flop_off_chain,
}


def main():
    parser = argparse.ArgumentParser(description="Damage release 1.5's ECO files in place, in a copy of the build")
    parser.add_argument("damage", choices=sorted(DAMAGE))
    parser.add_argument("--folder", default=os.path.join("build", "keady_ppht_eco2"))
    parser.add_argument("--def", dest="definition", help="the DEF, by default FOLDER/6_final.def")
    parser.add_argument("--used", help="the list of used spares, by default FOLDER/spares_used.json")
    parser.add_argument("--netlist", help="the netlist, by default FOLDER/6_final.v")
    args = parser.parse_args()
    paths = {
        "def": args.definition or os.path.join(args.folder, "6_final.def"),
        "used": args.used or os.path.join(args.folder, "spares_used.json"),
        "netlist": args.netlist or os.path.join(args.folder, "6_final.v"),
    }
    DAMAGE[args.damage](paths)
    return 0


if __name__ == "__main__":
    sys.exit(main())
