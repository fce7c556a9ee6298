# Routed nets of a DEF

import re

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRE = re.compile(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)")
OTHER = re.compile(r"\+\s*(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]+")
RECT = re.compile(r"\b(?:RECT|VIRTUAL)\s*\([^)]*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def plain(name):
    return name.replace("\\", "")


class Routing:
    """Connections and wire length by layer of every net of one DEF."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.connections = {}
        self.lengths = {}
        self.axes = {}
        self.net_of = {}
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if units:
            self.units = float(units.group(1))
        start = re.search(r"^NETS \d+ ;", text, re.M)
        if not start:
            raise ValueError("%s has no NETS section" % self.path)
        end = text.index("\nEND NETS", start.end())
        for record in text[start.end():end].split("\n    - ")[1:]:
            self.add(record)

    def add(self, record):
        name, _, rest = record.partition(" ")
        name = plain(name)
        head, plus, wiring = rest.partition("+")
        connections = [(plain(instance), plain(pin)) for instance, pin in CONNECTION.findall(head)]
        self.connections[name] = connections
        for connection in connections:
            self.net_of[connection] = name
        lengths = {}
        axes = {}
        marks = list(WIRE.finditer(wiring))
        for index, mark in enumerate(marks):
            stop = marks[index + 1].start() if index + 1 < len(marks) else len(wiring)
            body = wiring[mark.end():stop]
            other = OTHER.search(body)
            if other:
                body = body[:other.start()]
            layer = mark.group(1)
            points = POINT.findall(RECT.sub(" ", body))
            across = along = 0.0
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    across += abs(x - previous[0])
                    along += abs(y - previous[1])
                else:
                    x, y = float(x), float(y)
                previous = (x, y)
            lengths[layer] = lengths.get(layer, 0.0) + (across + along) / self.units
            split = axes.setdefault(layer, [0.0, 0.0])
            split[0] += across / self.units
            split[1] += along / self.units
        self.lengths[name] = lengths
        self.axes[name] = axes

    def net(self, instance, pin):
        return self.net_of.get((instance, pin))

    def ports(self, net):
        return [pin for instance, pin in self.connections.get(net, []) if instance == "PIN"]

    def cells(self, net):
        return [(instance, pin) for instance, pin in self.connections.get(net, []) if instance != "PIN"]


def add_lengths(total, lengths):
    for layer, length in lengths.items():
        total[layer] = total.get(layer, 0.0) + length
    return total


def describe_layers(lengths):
    """Layers that carry at least 5 % of the wire length, by share, as 'M5 80 %, M4 20 %'."""
    whole = sum(lengths.values())
    if whole <= 0:
        return "none"
    shares = sorted(((length / whole, layer) for layer, length in lengths.items() if length > 0), reverse=True)
    words = ["%s %d %%" % (layer, round(100 * share)) for share, layer in shares if share >= 0.05]
    return ", ".join(words) if words else shares[0][1]
