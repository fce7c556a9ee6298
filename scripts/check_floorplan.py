#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

# Spare flops stand off the chains while their QN is open (doc/plan.rst, section Spare cells), and the
# spare check holds them. Once an ECO uses one, it is held to its chain as any other flop.
SPARE_FLOP = re.compile(r"^spare_c\d+_flop_\d+$")
SPARE_CELL = re.compile(r"^spare_c\d+_[a-z0-9]+_\d+$")

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["ppht_accum", "ppht_walker", "keady_ppht"]
DEFAULT_PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


class CheckError(Exception):
    pass


def progress(text):
    print("check: " + text, flush=True)


def unescape(name):
    return name.replace("\\", "")


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


# Turn points as OpenDB does for each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def transform_box(box, orient):
    turn = ORIENTATIONS[orient]
    x1, y1 = turn(box[0], box[1])
    x2, y2 = turn(box[2], box[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def shift_box(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Read LEF files

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def inputs(self):
        return sorted(name for name, pin in self.pins.items()
                      if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND"))

    def outputs(self):
        return sorted(name for name, pin in self.pins.items()
                      if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND"))


class Library:
    def __init__(self):
        self.masters = {}
        self.routing_layers = []
        self.cut_layers = []
        self.layer_order = []
        self.vias = {}
        self.sites = {}

    def read(self, path):
        if not os.path.isfile(path):
            raise CheckError("LEF %s is missing" % path)
        with open(path) as handle:
            text = handle.read()
        try:
            self.read_tokens(text)
        except (ValueError, IndexError) as error:
            raise CheckError("LEF %s could not be read (%s)" % (path, error))

    def read_tokens(self, text):
        text = re.sub(r'"[^"]*"', '""', text)
        text = re.sub(r"#[^\n]*", "", text)
        tokens = text.replace(";", " ; ").split()
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token in ("PROPERTYDEFINITIONS", "UNITS"):
                index = self.skip_to(tokens, index, ["END", token])
            elif token == "BEGINEXT":
                index = self.skip_to(tokens, index, ["ENDEXT"])
            elif token in ("VIARULE", "NONDEFAULTRULE"):
                index = self.skip_to(tokens, index + 2, ["END", tokens[index + 1]])
            elif token == "LAYER":
                index = self.read_layer(tokens, index + 1)
            elif token == "VIA":
                index = self.read_via(tokens, index + 1)
            elif token == "SITE":
                index = self.read_site(tokens, index + 1)
            elif token == "MACRO":
                index = self.read_macro(tokens, index + 1)
            else:
                index += 1

    @staticmethod
    def skip_to(tokens, index, pattern):
        width = len(pattern)
        while index < len(tokens):
            if tokens[index:index + width] == pattern:
                return index + width
            index += 1
        raise CheckError("LEF ends inside a block that closes with '%s'" % " ".join(pattern))

    def read_layer(self, tokens, index):
        name = tokens[index]
        end = self.skip_to(tokens, index + 1, ["END", name])
        body = tokens[index + 1:end]
        for position, token in enumerate(body[:-1]):
            if token == "TYPE":
                if body[position + 1] == "ROUTING":
                    self.routing_layers.append(name)
                    self.layer_order.append(name)
                elif body[position + 1] == "CUT":
                    self.cut_layers.append(name)
                    self.layer_order.append(name)
                break
        return end

    def read_via(self, tokens, index):
        name = tokens[index]
        end = self.skip_to(tokens, index + 1, ["END", name])
        body = tokens[index + 1:end]
        self.vias[name] = {body[position + 1] for position, token in enumerate(body[:-1]) if token == "LAYER"}
        return end

    def read_site(self, tokens, index):
        name = tokens[index]
        end = self.skip_to(tokens, index + 1, ["END", name])
        body = tokens[index + 1:end]
        for position, token in enumerate(body):
            if token == "SIZE":
                self.sites[name] = (float(body[position + 1]), float(body[position + 3]))
        return end

    def read_macro(self, tokens, index):
        name = tokens[index]
        master = Master(name)
        index += 1
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and tokens[index + 1] == name:
                self.masters[name] = master
                return index + 2
            if token == "CLASS":
                end = tokens.index(";", index)
                master.kind = " ".join(tokens[index + 1:end])
                index = end + 1
            elif token == "SIZE":
                master.width = float(tokens[index + 1])
                master.height = float(tokens[index + 3])
                index += 4
            elif token == "PIN":
                index = self.read_pin(tokens, index + 1, master)
            elif token == "OBS":
                index = tokens.index("END", index) + 1
            else:
                index += 1
        raise CheckError("LEF ends inside macro %s" % name)

    @staticmethod
    def read_pin(tokens, index, master):
        name = tokens[index]
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        layer = None
        index += 1
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and tokens[index + 1] == name:
                master.pins[name] = pin
                return index + 2
            if token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
                index += 2
            elif token == "USE":
                pin["use"] = tokens[index + 1]
                index += 2
            elif token == "LAYER":
                layer = tokens[index + 1]
                index += 2
            elif token in ("RECT", "POLYGON"):
                end = tokens.index(";", index)
                values = [float(value) for value in tokens[index + 1:end] if re.match(r"^-?[\d.]+$", value)]
                if token == "RECT" and tokens[index + 1] == "MASK":
                    values = values[1:]
                xs = values[0::2]
                ys = values[1::2]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end + 1
            else:
                index += 1
        raise CheckError("LEF ends inside pin %s of %s" % (name, master.name))

    def layer_rank(self, name):
        if name in self.routing_layers:
            return self.routing_layers.index(name)
        return None

    def layers_between(self, low, high):
        return set(self.layer_order[self.layer_order.index(low):self.layer_order.index(high) + 1])

    def master(self, name):
        if name not in self.masters:
            raise CheckError("master %s is in no LEF that was read" % name)
        return self.masters[name]


# Read one DEF

class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.name = ""
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_to_net = {}
        self.routing_layers = Counter()
        self.via_layers = Counter()
        self.unknown_vias = Counter()
        self.local_vias = {}
        self.blockages = []
        self.read()

    def read(self):
        if not os.path.isfile(self.path):
            raise CheckError("DEF %s is missing" % self.path)
        handlers = {
            "VIAS": self.add_via,
            "COMPONENTS": self.add_component,
            "PINS": self.add_pin,
            "BLOCKAGES": self.add_blockage,
            "SPECIALNETS": self.add_special_net,
            "NETS": self.add_net,
        }
        skipped = ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "NONDEFAULTRULES", "FILLS", "STYLES",
                   "SLOTS", "PINPROPERTIES", "BEGINEXT")
        header = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
                  "COMPONENTMASKSHIFT")
        section = None
        statement = []
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                try:
                    if section is None:
                        section = self.read_header(tokens, handlers, skipped, header)
                        continue
                    if tokens[0] in ("END", "ENDEXT") and (tokens[0] == "ENDEXT" or tokens[1:2] == [section]):
                        section = None
                        statement = []
                        continue
                    if section not in handlers:
                        continue
                    for token in tokens:
                        if token != ";":
                            statement.append(token)
                            continue
                        if not statement or statement[0] != "-":
                            raise ValueError("a statement does not start with '-'")
                        handlers[section](statement)
                        statement = []
                except (ValueError, IndexError, KeyError) as error:
                    raise CheckError("%s line %d could not be read (%s)" % (self.path, number, error))
        if self.die is None:
            raise CheckError("%s has no DIEAREA" % self.path)
        if not self.components:
            raise CheckError("%s has no COMPONENTS" % self.path)

    def read_header(self, tokens, handlers, skipped, header):
        keyword = tokens[0]
        if keyword == "DESIGN":
            self.name = tokens[1]
        elif keyword == "UNITS":
            self.dbu = int(tokens[3])
        elif keyword == "DIEAREA":
            numbers = [int(value) for value in tokens if re.match(r"^-?\d+$", value)]
            xs = numbers[0::2]
            ys = numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            self.add_row(tokens)
        elif keyword in handlers or keyword in skipped:
            return "BEGINEXT" if keyword == "BEGINEXT" else keyword
        elif keyword == "END" and tokens[1:2] == ["DESIGN"]:
            pass
        elif keyword not in header:
            raise ValueError("unknown statement %s" % keyword)
        return None

    def add_row(self, tokens):
        site = self.library.sites.get(tokens[2])
        if site is None:
            raise CheckError("row site %s is in no LEF" % tokens[2])
        x, y = int(tokens[3]), int(tokens[4])
        columns, lines = int(tokens[7]), int(tokens[9])
        step_x, step_y = int(tokens[11]), int(tokens[12])
        width = round(site[0] * self.dbu)
        height = round(site[1] * self.dbu)
        self.rows.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
        self.site = (width, height)

    # Rows beside a macro at the core edge are cut away, so the box of the rows can fall short of the core.
    # Take the margin at the south-west corner from the rows, assume the same margin at the north-east
    # corner, and round the far edges down to whole sites and rows as the floorplan does.
    def core(self):
        if not self.rows:
            raise CheckError("%s has no rows" % self.path)
        xs1, ys1, xs2, ys2 = zip(*self.rows)
        left, bottom = min(xs1), min(ys1)
        margin_x, margin_y = left - self.die[0], bottom - self.die[1]
        width, height = self.site
        right = left + (self.die[2] - margin_x - left) // width * width
        top = bottom + (self.die[3] - margin_y - bottom) // height * height
        return (left, bottom, max(right, max(xs2)), max(top, max(ys2)))

    def add_via(self, statement):
        name = statement[1]
        layers = set()
        for position, token in enumerate(statement[:-1]):
            if token == "LAYERS":
                layers.update(statement[position + 1:position + 4])
            elif token in ("RECT", "POLYGON"):
                layers.add(statement[position + 1])
        self.local_vias[name] = layers

    def add_component(self, statement):
        name, master_name = statement[1], statement[2]
        component = {"master": master_name, "box": None, "status": "UNPLACED", "orient": "N", "halo": None}
        for position, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER") and statement[position + 1:position + 2] == ["("]:
                component["status"] = token
                component["location"] = (int(statement[position + 2]), int(statement[position + 3]))
                component["orient"] = statement[position + 5]
            elif token == "HALO":
                values = [int(value) for value in statement[position + 1:position + 6] if re.match(r"^-?\d+$", value)]
                component["halo"] = values[:4]
        master = self.library.master(master_name)
        if "location" in component:
            size = (0, 0, round(master.width * self.dbu), round(master.height * self.dbu))
            turned = transform_box(size, component["orient"])
            x, y = component["location"]
            component["box"] = shift_box(turned, x - turned[0], y - turned[1])
        self.components[name] = component

    def add_pin(self, statement):
        name = statement[1]
        pin = {"net": name, "direction": "", "use": "SIGNAL", "ports": []}
        port = None
        position = 2
        while position < len(statement):
            token = statement[position]
            if token == "NET":
                pin["net"] = statement[position + 1]
            elif token == "DIRECTION":
                pin["direction"] = statement[position + 1]
            elif token == "USE":
                pin["use"] = statement[position + 1]
            elif token == "PORT" or (token in ("LAYER", "POLYGON") and port is None):
                port = {"shapes": [], "location": None, "orient": "N"}
                pin["ports"].append(port)
            if token == "LAYER":
                points = []
                scan = position + 2
                while len(points) < 2 and scan < len(statement) and statement[scan] != "+":
                    if statement[scan] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        scan += 2
                    elif statement[scan] == "(":
                        points.append((int(statement[scan + 1]), int(statement[scan + 2])))
                        scan += 4
                    else:
                        scan += 1
                if len(points) < 2:
                    raise CheckError("pin %s has a shape that could not be read" % name)
                (x1, y1), (x2, y2) = points
                port["shapes"].append((statement[position + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif token in ("PLACED", "FIXED", "COVER") and statement[position + 1:position + 2] == ["("]:
                if port is None:
                    port = {"shapes": [], "location": None, "orient": "N"}
                    pin["ports"].append(port)
                port["location"] = (int(statement[position + 2]), int(statement[position + 3]))
                port["orient"] = statement[position + 5]
            position += 1
        pin["boxes"] = []
        for entry in pin["ports"]:
            if entry["location"] is None:
                continue
            for layer, shape in entry["shapes"]:
                placed = shift_box(transform_box(shape, entry["orient"]), *entry["location"])
                pin["boxes"].append((layer, placed))
        self.pins[name] = pin

    def add_blockage(self, statement):
        if statement[1] != "PLACEMENT":
            return
        numbers = [int(value) for value in statement if re.match(r"^-?\d+$", value)]
        for start in range(0, len(numbers) - 3, 4):
            x1, y1, x2, y2 = numbers[start:start + 4]
            self.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def note_routing(self, tokens):
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "POLYGON") and position + 1 < len(tokens):
                following = tokens[position + 1]
                if self.library.layer_rank(following) is not None or following in self.library.cut_layers:
                    self.routing_layers[following] += 1
            elif token in self.local_vias:
                for layer in self.local_vias[token]:
                    self.via_layers[layer] += 1
            elif token in self.library.vias:
                for layer in self.library.vias[token]:
                    self.via_layers[layer] += 1
            elif token == "VIA" and position + 1 < len(tokens):
                name = tokens[position + 1]
                if name not in self.local_vias and name not in self.library.vias:
                    self.unknown_vias[name] += 1

    def add_special_net(self, statement):
        self.note_routing(statement)

    def add_net(self, statement):
        name = statement[1]
        connections = []
        position = 2
        while position < len(statement) and statement[position] != "+":
            if statement[position] == "(":
                close = statement.index(")", position)
                if close - position >= 3:
                    connections.append((statement[position + 1], statement[position + 2]))
                position = close + 1
            else:
                position += 1
        self.nets[name] = connections
        for connection in connections:
            self.pin_to_net[connection] = name
        if position < len(statement):
            self.note_routing(statement[position:])

    # Follow nets

    def net_of(self, instance, pin):
        return self.pin_to_net.get((instance, pin))

    def port_net(self, port):
        return self.pin_to_net.get(("PIN", port))

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.pins.get(pin, {}).get("direction") in ("INPUT", "INOUT"):
                    return (instance, pin)
                continue
            master = self.library.master(self.components[instance]["master"])
            if pin in master.pins and master.pins[pin]["direction"] in ("OUTPUT", "INOUT"):
                return (instance, pin)
        return None

    def loads(self, net):
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.pins.get(pin, {}).get("direction") == "OUTPUT":
                    found.append((instance, pin))
                continue
            master = self.library.master(self.components[instance]["master"])
            if pin in master.pins and master.pins[pin]["direction"] == "INPUT":
                found.append((instance, pin))
        return found

    def master_of(self, instance):
        return self.library.master(self.components[instance]["master"])


# Classify masters

def is_physical(master):
    return master.kind.startswith("CORE") and ("WELLTAP" in master.kind or "SPACER" in master.kind)


def is_macro(master):
    return master.kind.startswith("BLOCK")


def is_standard(master):
    return master.kind.startswith("CORE") and not is_physical(master)


def is_storage(master):
    return is_standard(master) and "CLK" in master.pins and "GCLK" not in master.pins


def is_scan_flop(master):
    return is_storage(master) and "SI" in master.pins and "SE" in master.pins


def is_clock_gate(master):
    return "GCLK" in master.pins and "CLK" in master.pins


def is_single_stage(master):
    return is_standard(master) and master.inputs() == ["A"] and master.outputs() == ["Y"]


def is_buffer(master):
    return is_single_stage(master) and re.match(r"^(BUF|HB)", master.name) is not None


def is_tie(master):
    return master.name.startswith("TIE")


# Print and count results

class Report:
    def __init__(self):
        self.lines = []

    def add(self, level, item, status, figure, target, details=()):
        self.lines.append((level, item, status, figure, target))
        print("%-6s %-12s %-22s %-34s target %s" % (status, level, item, figure, target), flush=True)
        for detail in details:
            print("         " + detail, flush=True)

    def count(self, status):
        return sum(1 for line in self.lines if line[2] == status)


# Find synchronizer instances in the RTL

def rtl_instances(module):
    names = set()
    pattern = re.compile(r"^\s*%s\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(" % re.escape(module), re.M)
    for folder, _, files in os.walk(os.path.join(REPOSITORY, "rtl")):
        for file_name in files:
            if file_name.endswith(".v") and file_name != module + ".v":
                with open(os.path.join(folder, file_name)) as handle:
                    names.update(pattern.findall(handle.read()))
    return names


def rtl_module_text(module):
    path = os.path.join(REPOSITORY, "rtl", "common", module + ".v")
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % os.path.relpath(path, REPOSITORY))
    with open(path) as handle:
        return handle.read()


def reset_synchronizer_pattern(module):
    registers = re.findall(r"^\s*reg\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", rtl_module_text(module), re.M)
    instances = rtl_instances(module)
    if not registers or not instances:
        raise CheckError("no instance or register of %s was found in rtl/" % module)
    return re.compile(r"(^|\.)(%s)\.(%s)(\$|\[|$)" % ("|".join(sorted(instances)), "|".join(registers)))


def first_stage_pattern(module):
    text = rtl_module_text(module)
    ports = re.findall(r"^\s*input\s+wire\s+(?:\[[^\]]*\]\s*)?(\w+)\s*,?", text, re.M)
    first = [register for register, source in re.findall(r"(\w+)\s*<=\s*(\w+)\s*;", text) if source in ports]
    instances = rtl_instances(module)
    if not first or not instances:
        raise CheckError("the first stage of %s could not be found in rtl/" % module)
    return re.compile(r"(^|\.)(%s)\.(%s)(\$|\[|$)" % ("|".join(sorted(instances)), "|".join(sorted(set(first)))))


# Parse the pin order table

def read_pin_order(path, heading):
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == heading and re.match(r"^[-=~^\"'`#*+]{3,}\s*$", lines[index + 1]):
            start = index + 2
            break
    if start is None:
        raise CheckError("%s has no section '%s'" % (path, heading))
    pins = []
    for index in range(start, len(lines)):
        line = lines[index]
        if index + 1 < len(lines) and line.strip() and re.match(r"^[-=~^\"'`#*+]{3,}\s*$", lines[index + 1]) \
                and not line.startswith(" "):
            break
        match = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
        if match:
            number = int(match.group(1))
            if number != len(pins) + 1:
                raise CheckError("entry %d of '%s' is out of sequence (line %d)" % (number, heading, index + 1))
            pins.append(match.group(2))
        elif pins and line.strip() and not line.startswith(" "):
            break
    if not pins:
        raise CheckError("section '%s' of %s lists no pins" % (heading, path))
    duplicates = [name for name, count in Counter(pins).items() if count > 1]
    if duplicates:
        raise CheckError("section '%s' names %s twice" % (heading, duplicates[0]))
    return pins


# Read the layer settings of the flow

def flow_layer_settings(level):
    folder = os.path.join(REPOSITORY, "flow", level)
    setup = os.path.join(folder, "setup.tcl")
    if not os.path.isfile(setup):
        raise CheckError("flow/%s/setup.tcl is missing" % level)
    settings = {}
    with open(setup) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w*layers?)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    if "signal_layers" not in settings:
        raise CheckError("flow/%s/setup.tcl sets no signal_layers" % level)
    scripts = {}
    for file_name in sorted(os.listdir(folder)):
        if not file_name.endswith(".tcl"):
            continue
        with open(os.path.join(folder, file_name)) as handle:
            code = "\n".join(line.split("#")[0] for line in handle)
        scripts[file_name] = sorted(set(re.findall(r"\bM\d+\b", code)), key=lambda name: int(name[1:]))
    return settings, scripts


def expand_layer_setting(value, library):
    names = []
    for first, last in re.findall(r"\b(M\d+)(?:-(M\d+))?\b", value):
        if last:
            low, high = library.layer_rank(first), library.layer_rank(last)
            if low is None or high is None:
                raise CheckError("layer range %s-%s names an unknown layer" % (first, last))
            names.extend(library.routing_layers[low:high + 1])
        else:
            names.append(first)
    return names


# Check one level

class LevelCheck:
    def __init__(self, level, options, targets, report, library):
        self.level = level
        self.options = options
        self.targets = targets
        self.report = report
        self.library = library
        self.design = None
        self.dbu = 1000

    def add(self, item, passed, figure, target, details=()):
        self.report.add(self.level, item, "PASS" if passed else "FAIL", figure, target, details)

    def fail(self, item, reason, target="-"):
        self.report.add(self.level, item, "FAIL", "not evaluated", target, [reason])

    def um(self, value):
        return value / self.dbu

    def steps(self):
        steps = [
            (["utilization"], self.check_utilization),
            (["outline"], self.check_outline),
            (["macro halo"], self.check_halo),
            (["macros in core"], self.check_core),
            (["macro overlap"], self.check_overlap),
            (["channels"], self.check_channels),
            (["macro orientation"], self.check_orientation),
            (["pin sides"], self.check_pin_sides),
            (["pin partners"], self.check_partners),
            (["pin order"], self.check_pin_order),
            (["partition stack"], self.check_stack),
            (["routing layers"], self.check_layers),
            (["scan flops"], self.check_scan_flops),
            (["scan chains", "scan domains", "scan chain ends"], self.check_chains),
            (["scan hookup"], self.check_hookup),
            (["scan enable"], self.check_scan_enable),
            (["SLVT share"], self.check_slvt),
        ]
        only_accum = {"pin partners"}
        only_top = {"outline", "pin order", "partition stack", "scan hookup"}
        kept = []
        for items, step in steps:
            if items[0] in only_accum and self.level != "ppht_accum":
                continue
            if items[0] in only_top and self.level != "keady_ppht":
                continue
            kept.append((items, step))
        return kept

    def run(self):
        try:
            self.load()
        except CheckError as error:
            for items, _ in self.steps():
                for item in items:
                    self.fail(item, str(error))
            return None
        for items, step in self.steps():
            try:
                step()
            except CheckError as error:
                for item in items:
                    self.fail(item, str(error))
            except (KeyError, ValueError, IndexError, TypeError) as error:
                for item in items:
                    self.fail(item, "could not be evaluated: %s %s" % (type(error).__name__, error))
        return self.design

    # Read the level

    def def_path(self):
        if self.options.def_path:
            return self.options.def_path
        return os.path.join(self.options.build, self.level, "3_place.def")

    def load(self):
        path = self.def_path()
        progress("%s: reading %s" % (self.level, path))
        for block in self.targets["partitions"].get(self.level, []):
            self.library.read(os.path.join(self.options.build, block, block + ".lef"))
        self.design = Design(path, self.library)
        self.dbu = self.design.dbu
        if self.design.name != self.level:
            raise CheckError("%s holds design %s, not %s" % (path, self.design.name, self.level))
        if not self.design.rows:
            raise CheckError("%s has no rows" % path)
        self.core = self.design.core()
        self.macros = sorted(name for name, component in self.design.components.items()
                             if is_macro(self.library.master(component["master"])))
        self.cells = [name for name, component in self.design.components.items()
                      if is_standard(self.library.master(component["master"]))]
        unplaced = [name for name in self.macros if self.design.components[name]["box"] is None]
        if unplaced:
            raise CheckError("%d macros are unplaced, such as %s" % (len(unplaced), unescape(unplaced[0])))
        self.unplaced = [name for name in self.cells if self.design.components[name]["box"] is None]
        progress("%s: %d standard cells, %d macros, %d nets" % (self.level, len(self.cells), len(self.macros),
                                                                 len(self.design.nets)))

    def box_um(self, box):
        return "(%.3f %.3f) (%.3f %.3f)" % tuple(self.um(value) for value in box)

    # Check utilization

    def utilization(self, design, without_spares=False):
        core = design.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0
        for name, component in design.components.items():
            if without_spares and SPARE_CELL.match(unescape(name)):
                continue
            master = self.library.master(component["master"])
            if is_standard(master) or is_macro(master):
                used += round(master.width * design.dbu) * round(master.height * design.dbu)
        return 100.0 * used / core_area, core_area / design.dbu ** 2

    def check_utilization(self):
        placed, core_area = self.utilization(self.design)
        target = self.targets["utilization"]
        if self.level not in target["levels"]:
            self.report.add(self.level, "utilization", "INFO", "%.1f %% placed" % placed, "none at this level",
                            ["core %.1f um2" % core_area])
            return
        floorplan_def = os.path.join(self.options.build, self.level, "2_floorplan.def")
        floorplan_log = os.path.join(self.options.build, self.level, "2_floorplan.log")
        if os.path.isfile(floorplan_def):
            progress("%s: reading %s" % (self.level, floorplan_def))
            start, _ = self.utilization(Design(floorplan_def, self.library))
            source = "2_floorplan.def"
        elif os.path.isfile(floorplan_log):
            with open(floorplan_log) as handle:
                found = re.findall(r"^floorplan: utilization ([\d.]+) %", handle.read(), re.M)
            if not found:
                raise CheckError("2_floorplan.log reports no utilization and 2_floorplan.def is missing")
            start = float(found[-1])
            source = "2_floorplan.log"
        else:
            raise CheckError("neither 2_floorplan.def nor 2_floorplan.log is in %s" %
                             os.path.join(self.options.build, self.level))
        goal = target["target_percent"]
        tolerance = target["tolerance_points"]
        self.add("utilization", abs(start - goal) <= tolerance, "%.1f %% at floorplan" % start,
                 "%.1f +- %.1f %%" % (goal, tolerance),
                 ["from %s, %.1f %% in the checked DEF, core %.1f um2" % (source, placed, core_area)])

    # Check the outline

    def check_outline(self):
        target = self.targets["outline"]
        die = self.design.die
        width = self.um(die[2] - die[0])
        height = self.um(die[3] - die[1])
        ratio = height / width
        error = 100.0 * abs(ratio - target["height_over_width"]) / target["height_over_width"]
        on_south = die[0] == 0 and die[1] == 0
        self.add("outline", error <= target["tolerance_percent"] and on_south and height > width,
                 "%.3f x %.3f um, h/w %.4f" % (width, height, ratio),
                 "h/w %.1f +- %.0f %%, portrait" % (target["height_over_width"], target["tolerance_percent"]),
                 ["die origin (%.3f %.3f)" % (self.um(die[0]), self.um(die[1]))])

    # Check macro placement

    def macro_box(self, name):
        return self.design.components[name]["box"]

    def placed_cells(self):
        if self.unplaced:
            raise CheckError("%d standard cells are unplaced, such as %s" %
                             (len(self.unplaced), unescape(self.unplaced[0])))
        return self.cells

    def check_halo(self):
        halo = round(self.targets["macro_halo_um"]["value"] * self.dbu)
        if not self.macros:
            raise CheckError("no macros were found")
        intruders = []
        cells = self.placed_cells()
        for macro in self.macros:
            box = self.macro_box(macro)
            zone = grow(box, halo)
            for cell in cells:
                other = self.design.components[cell]["box"]
                if overlaps(zone, other):
                    gap = max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3], 0)
                    intruders.append((macro, cell, gap))
        details = ["%s is %.3f um from %s" % (unescape(cell), self.um(gap), unescape(macro))
                   for macro, cell, gap in intruders[:5]]
        blocked = sum(1 for component in self.design.components.values() if component["halo"]) + len(self.design.blockages)
        details.append("%d macros, %d halo or placement blockage entries in the DEF" % (len(self.macros), blocked))
        figure = "%d cells inside" % len(intruders)
        self.add("macro halo", not intruders, figure, "no cell within %.2f um" % self.um(halo), details)

    # A core edge at most one row inside the die only keeps rails off the die's edge, and a macro may
    # stand across it up to the die.
    def macro_area(self):
        die = self.design.die
        row = self.design.site[1]
        area = list(self.core)
        for index in range(4):
            if abs(self.core[index] - die[index]) <= row:
                area[index] = die[index]
        return tuple(area)

    def check_core(self):
        area = self.macro_area()
        outside = [macro for macro in self.macros if not inside(self.macro_box(macro), area)]
        details = ["core %s, rebuilt from the rows" % self.box_um(self.core)]
        if area != tuple(self.core):
            details.append("macros may reach the die at an edge row: %s" % self.box_um(area))
        for macro in outside[:5]:
            box = self.macro_box(macro)
            beyond = {"west": area[0] - box[0], "south": area[1] - box[1],
                      "east": box[2] - area[2], "north": box[3] - area[3]}
            sides = ", ".join("%.3f um past the %s edge" % (self.um(value), side)
                              for side, value in beyond.items() if value > 0)
            details.append("%s at %s, %s" % (unescape(macro), self.box_um(box), sides))
        self.add("macros in core", not outside and bool(self.macros), "%d of %d outside" % (len(outside), len(self.macros)),
                 "none outside", details)

    def check_overlap(self):
        clashes = []
        for index, first in enumerate(self.macros):
            for second in self.macros[index + 1:]:
                if overlaps(self.macro_box(first), self.macro_box(second)):
                    clashes.append((first, second))
        cells = self.placed_cells()
        for macro in self.macros:
            box = self.macro_box(macro)
            for cell in cells:
                if overlaps(box, self.design.components[cell]["box"]):
                    clashes.append((macro, cell))
        details = ["%s overlaps %s" % (unescape(first), unescape(second)) for first, second in clashes[:5]]
        self.add("macro overlap", not clashes, "%d overlaps" % len(clashes), "none", details)

    # Measure channels between macros and from a macro to the core edge

    def neighbours(self, macro, side):
        box = self.macro_box(macro)
        gaps = {
            "east": lambda other: other[0] - box[2],
            "west": lambda other: box[0] - other[2],
            "north": lambda other: other[1] - box[3],
            "south": lambda other: box[1] - other[3],
        }
        span = (1, 3) if side in ("west", "east") else (0, 2)
        nearest = gaps[side]((self.core[2], self.core[3], self.core[0], self.core[1]))
        found = None
        for other in self.macros:
            facing = self.macro_box(other)
            if other == macro or facing[span[0]] >= box[span[1]] or box[span[0]] >= facing[span[1]]:
                continue
            gap = gaps[side](facing)
            if 0 <= gap <= nearest:
                nearest, found = gap, other
        return nearest, found

    def gap_region(self, macro, side, gap, other):
        box = self.macro_box(macro)
        if other is None:
            span = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
        else:
            facing = self.macro_box(other)
            if side in ("west", "east"):
                span = (max(box[1], facing[1]), min(box[3], facing[3]))
            else:
                span = (max(box[0], facing[0]), min(box[2], facing[2]))
        if side == "east":
            return (box[2], span[0], box[2] + gap, span[1])
        if side == "west":
            return (box[0] - gap, span[0], box[0], span[1])
        if side == "north":
            return (span[0], box[3], span[1], box[3] + gap)
        return (span[0], box[1] - gap, span[1], box[1])

    def channel_list(self):
        abutment = round(self.targets["abutment_max_um"]["value"] * self.dbu)
        cells = self.placed_cells()
        channels = {}
        for macro in self.macros:
            for side in ("west", "east", "south", "north"):
                gap, other = self.neighbours(macro, side)
                if gap <= abutment:
                    continue
                region = self.gap_region(macro, side, gap, other)
                if region in channels:
                    continue
                inside_count = sum(1 for cell in cells if overlaps(region, self.design.components[cell]["box"]))
                axis = "x" if side in ("west", "east") else "y"
                kind = "core edge" if other is None else "macro"
                channels[region] = {"axis": axis, "width": gap, "cells": inside_count, "kind": kind}
        return channels

    def check_channels(self):
        limit = self.targets["plain_channel_max_um"]["value"]
        channels = self.channel_list()
        groups = defaultdict(lambda: {"count": 0, "cells": 0})
        for region, channel in channels.items():
            if channel["axis"] == "x":
                key = ("x", region[0], region[2], channel["kind"])
            else:
                key = ("y", region[1], region[3], channel["kind"])
            groups[key]["count"] += 1
            groups[key]["cells"] += channel["cells"]
        details = []
        widest_plain = 0.0
        failed = []
        for key in sorted(groups):
            axis, start, end, kind = key
            width = self.um(end - start)
            plain = groups[key]["cells"] == 0
            label = "plain" if plain else "logic, %d cells" % groups[key]["cells"]
            details.append("%s %.3f to %.3f um, %.3f um wide, %s, %s, %d piece%s" %
                           (axis, self.um(start), self.um(end), width, "to the " + kind if kind == "core edge" else
                            "between macros", label, groups[key]["count"], "" if groups[key]["count"] == 1 else "s"))
            if plain:
                widest_plain = max(widest_plain, width)
                if width > limit + 1e-9:
                    failed.append(details[-1])
        self.add("channels", not failed, "widest plain %.3f um" % widest_plain, "plain channels <= %.1f um" % limit,
                 details)

    # Check where SRAM pins face

    def pin_side(self, macro):
        component = self.design.components[macro]
        master = self.library.master(component["master"])
        width, height = round(master.width * self.dbu), round(master.height * self.dbu)
        sides = Counter()
        for pin in master.pins.values():
            if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
                continue
            xs = [shape[1][0] for shape in pin["shapes"]] + [shape[1][2] for shape in pin["shapes"]]
            ys = [shape[1][1] for shape in pin["shapes"]] + [shape[1][3] for shape in pin["shapes"]]
            centre = ((min(xs) + max(xs)) / 2 * self.dbu, (min(ys) + max(ys)) / 2 * self.dbu)
            distance = {"west": centre[0], "east": width - centre[0], "south": centre[1], "north": height - centre[1]}
            local = min(distance, key=distance.get)
            sides[local] += 1
        if not sides:
            raise CheckError("master %s has no signal pin shapes" % master.name)
        local = sides.most_common(1)[0][0]
        vector = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}[local]
        turned = ORIENTATIONS[component["orient"]](*vector)
        placed = {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}[turned]
        return placed, len(sides)

    def check_orientation(self):
        clearance = self.targets["pin_side_clearance_um"]["value"]
        sram_macros = [macro for macro in self.macros
                       if self.design.components[macro]["master"] not in self.targets["partitions"].get(self.level, [])]
        if not sram_macros:
            raise CheckError("no SRAM macros were found")
        columns = defaultdict(list)
        failed = []
        for macro in sram_macros:
            box = self.macro_box(macro)
            side, side_count = self.pin_side(macro)
            gap, other = self.neighbours(macro, side)
            columns[(box[0], box[2])].append((box[1], macro, side, gap))
            if side_count > 1:
                failed.append("%s has pins on %d sides" % (unescape(macro), side_count))
            if self.um(gap) < clearance:
                what = "the core edge" if other is None else unescape(other)
                failed.append("%s faces %s with its %s pins at %.3f um" % (unescape(macro), what, side, self.um(gap)))
        details = []
        for key in sorted(columns):
            entries = sorted(columns[key])
            orients = ",".join(self.design.components[entry[1]]["orient"] for entry in entries)
            sides = sorted(set(entry[2] for entry in entries))
            gaps = ",".join("%.3f" % self.um(entry[3]) for entry in entries)
            details.append("column x %.3f to %.3f um: %d macros %s, pins face %s, clear %s um" %
                           (self.um(key[0]), self.um(key[1]), len(entries), orients, "/".join(sides), gaps))
        self.add("macro orientation", not failed, "%d pin sides blocked" % len(failed),
                 "pins face >= %.1f um" % clearance, failed[:5] + details)

    # Check the pins

    def signal_pins(self):
        return {name: pin for name, pin in self.design.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def pin_edge(self, pin):
        die = self.design.die
        edges = set()
        for _, box in pin["boxes"]:
            if box[0] <= die[0]:
                edges.add("west")
            if box[2] >= die[2]:
                edges.add("east")
            if box[1] <= die[1]:
                edges.add("south")
            if box[3] >= die[3]:
                edges.add("north")
        if len(edges) != 1:
            return "none" if not edges else "corner"
        return edges.pop()

    def pin_centre(self, pin):
        boxes = [box for _, box in pin["boxes"]]
        if not boxes:
            return None
        x1 = min(box[0] for box in boxes)
        x2 = max(box[2] for box in boxes)
        y1 = min(box[1] for box in boxes)
        y2 = max(box[3] for box in boxes)
        return ((x1 + x2) / 2.0, (y1 + y2) / 2.0)

    def expected_side(self, name):
        rules = self.targets["pin_sides"][self.level]
        for side, patterns in rules.items():
            if side == "reason":
                continue
            if any(re.match(pattern + "$", name) for pattern in patterns):
                return side
        return None

    def check_pin_sides(self):
        pins = self.signal_pins()
        if not pins:
            raise CheckError("the DEF has no signal pins")
        wrong = []
        tally = Counter()
        for name in sorted(pins, key=bit_key):
            want = self.expected_side(name)
            have = self.pin_edge(pins[name])
            tally[have] += 1
            if want is None:
                wrong.append("%s has no side in the targets" % name)
            elif want != have:
                centre = self.pin_centre(pins[name])
                where = "unplaced" if centre is None else "(%.3f %.3f)" % (self.um(centre[0]), self.um(centre[1]))
                wrong.append("%s is on the %s edge at %s, not on the %s" % (name, have, where, want))
        figure = ", ".join("%d %s" % (count, side) for side, count in sorted(tally.items()))
        self.add("pin sides", not wrong, figure, self.targets["pin_sides"][self.level]["reason"], wrong[:8])

    def check_partners(self):
        pins = self.signal_pins()
        rules = self.targets["pin_partners"]["rules"]
        pairs = []
        unpaired = []
        for name in sorted(pins, key=bit_key):
            if self.expected_side(name) != "north":
                continue
            partner = None
            for pattern, template in rules:
                if re.match(pattern + "$", name):
                    partner = re.sub(pattern + "$", template, name)
                    break
            if partner is None or partner not in pins:
                unpaired.append("%s has no south partner%s" % (name, "" if partner is None else " " + partner))
                continue
            pairs.append((name, partner))
        off = []
        for north, south in pairs:
            upper = self.pin_centre(pins[north])
            lower = self.pin_centre(pins[south])
            if upper is None or lower is None or upper[0] != lower[0]:
                off.append("%s at x %.3f um, %s at x %.3f um" % (north, self.um(upper[0]) if upper else -1, south,
                                                                self.um(lower[0]) if lower else -1))
        self.add("pin partners", not unpaired and not off and bool(pairs), "%d of %d pairs off" % (len(off), len(pairs)),
                 "north x = south partner x", unpaired[:5] + off[:8])

    def check_pin_order(self):
        target = self.targets["pin_order"]
        document = self.options.interface or os.path.join(REPOSITORY, target["document"])
        order = read_pin_order(document, target["heading"])
        pins = self.signal_pins()
        south = [name for name in pins if self.pin_edge(pins[name]) == "south"]
        placed = sorted(south, key=lambda name: self.pin_centre(pins[name])[0])
        details = ["%d pins in '%s', %d signal pins on the south edge" % (len(order), target["heading"], len(placed))]
        missing = [name for name in order if name not in pins]
        extra = [name for name in pins if name not in set(order)]
        details += ["%s is in the table but not in the DEF" % name for name in missing[:3]]
        details += ["%s is in the DEF but not in the table" % name for name in extra[:3]]
        on_south = [name for name in order if name in set(south)]
        mismatches = [(index, want, have) for index, (want, have) in enumerate(zip(on_south, placed)) if want != have]
        details += ["position %d from the west: %s where the table has %s" % (index + 1, have, want)
                    for index, want, have in mismatches[:4]]
        xs = [self.pin_centre(pins[name])[0] for name in placed]
        coincident = sum(1 for first, second in zip(xs, xs[1:]) if first == second)
        if coincident:
            details.append("%d pins share an x with their neighbour" % coincident)
        self.add("pin order", not missing and not extra and not mismatches and not coincident and len(placed) == len(order),
                 "%d of %d out of order" % (len(mismatches), len(order)), "west to east as the document", details)

    # Check the partitions at the top

    def check_stack(self):
        stack = self.targets["stack"]
        components = self.design.components
        details = []
        failed = []
        accum = stack["accum_instances"]
        for name in accum + [stack["walker_instance"]]:
            if name not in components:
                raise CheckError("partition instance %s is not in the DEF" % name)
            if components[name]["orient"] != stack["orientation"]:
                failed.append("%s is placed %s, not %s" % (name, components[name]["orient"], stack["orientation"]))
        master = self.library.master(components[accum[0]]["master"])
        rules = self.targets["pin_partners"]["rules"]
        pairs = []
        for name in master.pins:
            for pattern, template in rules:
                if re.match(pattern + "$", name):
                    pairs.append((name, re.sub(pattern + "$", template, name)))
                    break
        if not pairs:
            raise CheckError("the abstract of %s has no feedthrough pins" % master.name)

        def pin_x(instance, pin):
            shapes = master.pins[pin]["shapes"]
            local = (round(min(shape[1][0] for shape in shapes) * self.dbu), 0,
                     round(max(shape[1][2] for shape in shapes) * self.dbu), 0)
            component = components[instance]
            size = transform_box((0, 0, round(master.width * self.dbu), round(master.height * self.dbu)),
                                 component["orient"])
            box = transform_box(local, component["orient"])
            return component["location"][0] - size[0] + (box[0] + box[2]) / 2.0

        misses = 0
        for lower, upper in zip(accum, accum[1:]):
            below, above = components[lower]["box"], components[upper]["box"]
            if above[1] < below[3]:
                failed.append("%s does not stand above %s" % (upper, lower))
            for north, south in pairs:
                if south not in master.pins:
                    continue
                if pin_x(lower, north) != pin_x(upper, south):
                    misses += 1
                    if misses <= 4:
                        failed.append("%s/%s and %s/%s are %.3f um apart" %
                                      (lower, north, upper, south, self.um(abs(pin_x(lower, north) - pin_x(upper, south)))))
            details.append("%s at y %.3f um, %s at y %.3f um, gap %.3f um" %
                           (lower, self.um(below[1]), upper, self.um(above[1]), self.um(above[1] - below[3])))
        walker = components[stack["walker_instance"]]
        side, _ = self.pin_side(stack["walker_instance"])
        if side != stack["walker_pin_side"]:
            failed.append("%s has its pins on the %s" % (stack["walker_instance"], side))
        details.append("%s at %s, pins face %s" % (stack["walker_instance"], self.box_um(walker["box"]), side))
        self.add("partition stack", not failed, "%d of %d feedthrough pairs off" % (misses, len(pairs) * (len(accum) - 1)),
                 "stacked %s, pins meet" % stack["orientation"], failed[:8] + details)

    # Check routing layers

    def check_layers(self):
        low, high = self.targets["routing_layers"][self.level]
        within = self.library.layers_between(low, high)
        allowed = within & set(self.library.routing_layers)
        allowed_cuts = within & set(self.library.cut_layers)
        problems = []
        settings, scripts = flow_layer_settings(self.level)
        for name, value in settings.items():
            layers = expand_layer_setting(value, self.library)
            if not layers:
                problems.append("setup.tcl %s = %s names no layer" % (name, value))
            problems += ["setup.tcl %s = %s reaches %s" % (name, value, layer) for layer in layers if layer not in allowed]
        for file_name, layers in scripts.items():
            problems += ["flow/%s/%s names %s" % (self.level, file_name, layer) for layer in layers if layer not in allowed]
        wires = set(self.design.routing_layers)
        vias = set(self.design.via_layers)
        problems += ["DEF wires on %s" % layer for layer in sorted(wires) if layer not in allowed and layer not in allowed_cuts]
        problems += ["DEF vias reach %s" % layer for layer in sorted(vias) if layer not in allowed and layer not in allowed_cuts]
        problems += ["DEF via %s is defined nowhere" % name for name in sorted(self.design.unknown_vias)]
        pin_layers = Counter()
        for name, pin in self.design.pins.items():
            for layer, _ in pin["boxes"]:
                pin_layers[layer] += 1
                if layer not in allowed:
                    problems.append("pin %s on %s" % (name, layer))
        listed = [" ".join(sorted(names, key=lambda name: (len(name), name))) or "none"
                  for names in (wires, vias, pin_layers)]
        details = ["settings " + ", ".join("%s %s" % item for item in sorted(settings.items())),
                   "DEF wires %s, vias %s, pins %s" % tuple(listed)]
        self.add("routing layers", not problems, "%d beyond" % len(problems), "%s to %s" % (low, high),
                 problems[:8] + details)

    # Check scan

    def is_spare_flop(self, name):
        return SPARE_FLOP.match(unescape(name)) is not None and self.design.net_of(name, "QN") is None

    def storage_instances(self):
        return sorted(name for name in self.cells
                      if is_storage(self.design.master_of(name)) and not self.is_spare_flop(name))

    def spare_flops(self):
        return sorted(name for name in self.cells
                      if is_storage(self.design.master_of(name)) and self.is_spare_flop(name))

    def check_scan_flops(self):
        exempt = reset_synchronizer_pattern(self.targets["scan"]["reset_synchronizer_module"])
        storage = self.storage_instances()
        if not storage:
            raise CheckError("no flops were found")
        plain = [name for name in storage if not is_scan_flop(self.design.master_of(name))]
        allowed = [name for name in plain if exempt.search(unescape(name))]
        wrong = [name for name in plain if name not in set(allowed)]
        details = ["%d flops, %d scan flops, %d reset synchronizer flops kept" %
                   (len(storage), len(storage) - len(plain), len(allowed))]
        details.append("%d spare flops counted apart, off the chains with QN open" % len(self.spare_flops()))
        details += ["%s is a %s" % (unescape(name), self.design.components[name]["master"]) for name in wrong[:5]]
        self.add("scan flops", not wrong, "%d non-scan flops" % len(wrong), "only reset synchronizers", details)

    def forward(self, net, through_inverters=True):
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, depth = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in self.design.loads(current):
                if instance == "PIN":
                    found.append(("PIN", pin, depth))
                    continue
                master = self.design.master_of(instance)
                if (is_buffer(master) or (through_inverters and is_single_stage(master))) and pin == "A":
                    stack.append((self.design.net_of(instance, "Y"), depth + 1))
                else:
                    found.append((instance, pin, depth))
        return found

    def backward(self, net, accept):
        depth = 0
        seen = set()
        while net is not None and net not in seen and depth < 128:
            seen.add(net)
            source = self.design.driver(net)
            if source is None:
                return None, depth, "undriven net %s" % unescape(net)
            instance, pin = source
            if instance == "PIN":
                return ("PIN", pin), depth, None
            master = self.design.master_of(instance)
            step = accept(instance, master)
            if step is None:
                return (instance, pin), depth, None
            net = self.design.net_of(instance, step)
            depth += 1
        return None, depth, "loop or depth limit"

    def clock_root(self, flop):
        def accept(instance, master):
            if is_clock_gate(master):
                return "CLK"
            if is_single_stage(master):
                return "A"
            return None
        root, _, problem = self.backward(self.design.net_of(flop, "CLK"), accept)
        if root is None:
            return "(%s)" % problem
        if root[0] == "PIN":
            return root[1]
        return "%s/%s" % (unescape(root[0]), root[1])

    def chain_ports(self):
        chains = self.targets["scan"]["chains"][self.level]
        for chain in chains:
            for port in (chain["in"], chain["out"]):
                if port not in self.design.pins:
                    raise CheckError("scan port %s is not in the DEF" % port)
        return chains

    def trace_chain(self, chain):
        flops = []
        problems = []
        net = self.design.port_net(chain["in"])
        if net is None:
            return flops, ["%s has no net" % chain["in"]], False
        seen = set()
        while True:
            reached = self.forward(net)
            inputs = [entry for entry in reached if entry[0] != "PIN" and entry[1] == "SI"
                      and is_scan_flop(self.design.master_of(entry[0]))]
            ends = [entry for entry in reached if entry[0] == "PIN" and entry[1] == chain["out"]]
            if len(inputs) > 1:
                problems.append("chain %s forks after %s into %d SI pins" %
                                (chain["in"], unescape(flops[-1]) if flops else chain["in"], len(inputs)))
                break
            if inputs and ends:
                problems.append("chain %s reaches both %s and an SI pin after %s" %
                                (chain["in"], chain["out"], unescape(flops[-1]) if flops else chain["in"]))
                break
            if ends:
                return flops, problems, True
            if not inputs:
                if flops:
                    problems.append("chain %s breaks after %s (flop %d)" % (chain["in"], unescape(flops[-1]), len(flops)))
                break
            flop = inputs[0][0]
            if flop in seen:
                problems.append("chain %s loops at %s" % (chain["in"], unescape(flop)))
                break
            seen.add(flop)
            flops.append(flop)
            outputs = [pin for pin in ("QN", "Q") if self.design.net_of(flop, pin) is not None]
            if len(outputs) != 1:
                problems.append("%s drives %s" % (unescape(flop), " and ".join(outputs) if outputs else "nothing"))
                break
            net = self.design.net_of(flop, outputs[0])
        return flops, problems, False

    def check_chains(self):
        chains = self.chain_ports()
        first_stage = first_stage_pattern(self.targets["scan"]["synchronizer_module"])
        scan_flops = [name for name in self.storage_instances() if is_scan_flop(self.design.master_of(name))]
        traced = [(chain, self.trace_chain(chain)) for chain in chains]
        stitched = any(flops for _, (flops, _, _) in traced)
        if not stitched:
            status = "WAIVED" if self.options.before_stitch else "FAIL"
            reason = "allowed by --before-stitch" if self.options.before_stitch else "run after the chains are stitched"
            for item in ("scan chains", "scan domains", "scan chain ends"):
                self.report.add(self.level, item, status, "chains not stitched", "stitched", [reason])
            return
        problems = []
        details = []
        on_chain = Counter()
        domain_problems = []
        end_problems = []
        tails = []
        for chain, (flops, chain_problems, complete) in traced:
            problems += chain_problems
            if not complete and not chain_problems:
                problems.append("chain %s does not reach %s" % (chain["in"], chain["out"]))
            for flop in flops:
                on_chain[flop] += 1
            domains = Counter(self.clock_root(flop) for flop in flops)
            details.append("%s to %s: %d flops, clock %s" % (chain["in"], chain["out"], len(flops),
                                                            ", ".join("%s (%d)" % item for item in domains.items()) or "none"))
            if set(domains) != {chain["clock"]}:
                domain_problems.append("chain %s has clocks %s, not %s only" %
                                       (chain["in"], ", ".join(sorted(domains)), chain["clock"]))
            if flops and first_stage.search(unescape(flops[-1])):
                end_problems.append("chain %s ends on %s" % (chain["in"], unescape(flops[-1])))
            tails.append("%s ends on %s" % (chain["in"], unescape(flops[-1]) if flops else "no flop"))
        missing = [flop for flop in scan_flops if on_chain[flop] == 0]
        twice = [flop for flop in on_chain if on_chain[flop] > 1]
        problems += ["%d scan flops are on no chain, such as %s" % (len(missing), unescape(missing[0]))] if missing else []
        problems += ["%d flops are on two chains" % len(twice)] if twice else []
        total = sum(len(flops) for _, (flops, _, _) in traced)
        self.add("scan chains", not problems, "%d chains, %d of %d flops" % (len(chains), total, len(scan_flops)),
                 "%d chains, every scan flop once" % len(chains), problems[:6] + details)
        self.add("scan domains", not domain_problems, "%d mixed" % len(domain_problems), "one clock per chain",
                 domain_problems[:4])
        self.add("scan chain ends", not end_problems, "%d on a first stage" % len(end_problems),
                 "no synchronizer first stage last", end_problems[:4] + tails)

    def reaches(self, source_net, instance, pin, through_inverters=True):
        return any(entry[0] == instance and entry[1] == pin for entry in self.forward(source_net, through_inverters))

    def check_hookup(self):
        hookup = self.targets["scan_hookup"]
        accum = self.targets["stack"]["accum_instances"]
        walker = self.targets["stack"]["walker_instance"]
        links = []
        for bit in range(hookup["accum_bits"]):
            links.append((("PIN", "scan_in[%d]" % bit), (accum[0], "scan_in[%d]" % bit)))
            links.append(((accum[0], "scan_out[%d]" % bit), ("PIN", "scan_out[%d]" % bit)))
        for offset, bit in enumerate(hookup["walker_bits"]):
            links.append((("PIN", "scan_in[%d]" % bit), (walker, "scan_in[%d]" % offset)))
            links.append(((walker, "scan_out[%d]" % offset), ("PIN", "scan_out[%d]" % bit)))
        for lower, upper in zip(accum, accum[1:]):
            for bit in range(hookup["forward_bits"]):
                links.append(((lower, "scan_fwd_out[%d]" % bit), (upper, "scan_in[%d]" % bit)))
                links.append(((upper, "scan_out[%d]" % bit), (lower, "scan_ret_in[%d]" % bit)))
        problems = []
        for (source, source_pin), (sink, sink_pin) in links:
            net = self.design.port_net(source_pin) if source == "PIN" else self.design.net_of(source, source_pin)
            if net is None or not self.reaches(net, sink, sink_pin):
                problems.append("%s/%s does not reach %s/%s" % (source, source_pin, sink, sink_pin))
        ties = [(upper, "scan_in[%d]" % bit) for upper in accum[1:] for bit in hookup["tied_bits"]]
        for instance, pin in ties:
            net = self.design.net_of(instance, pin)
            root = None
            if net is not None:
                root, _, _ = self.backward(net, lambda cell, master: "A" if is_buffer(master) else None)
            if root is None or root[0] == "PIN" or not is_tie(self.design.master_of(root[0])):
                problems.append("%s/%s is not tied" % (instance, pin))
        self.add("scan hookup", not problems, "%d of %d links broken" % (len(problems), len(links) + len(ties)),
                 "partition chains joined", problems[:6] + ["%d links and %d ties checked" % (len(links), len(ties))])

    def check_scan_enable(self):
        port = self.targets["scan"]["enable_port"]
        if port not in self.design.pins:
            raise CheckError("port %s is not in the DEF" % port)
        stack = self.targets["stack"]
        sinks = [(name, "SE") for name in self.storage_instances() if is_scan_flop(self.design.master_of(name))]
        if self.level == "keady_ppht":
            sinks += [(stack["accum_instances"][0], port), (stack["walker_instance"], port)]
            sinks += [(upper, port) for upper in stack["accum_instances"][1:]]
        feedthrough = {(instance, port + "_out") for instance in stack["accum_instances"]}

        # Walk back through buffers and inverters alike, so that a failure can name the inverters that it met.
        problems = []
        stages = Counter()
        deepest = 0
        for instance, pin in sinks:
            net = self.design.net_of(instance, pin)
            if net is None:
                problems.append("%s/%s is unconnected" % (unescape(instance), pin))
                continue
            inverters = []

            def accept(cell, master):
                if is_buffer(master):
                    return "A"
                if is_single_stage(master):
                    inverters.append("%s (%s)" % (unescape(cell), master.name))
                    return "A"
                return None

            root, depth, problem = self.backward(net, accept)
            deepest = max(deepest, depth)
            if root is None:
                problems.append("%s/%s: %s" % (unescape(instance), pin, problem))
            elif root != ("PIN", port) and root not in feedthrough:
                what = root[1] if root[0] == "PIN" else "%s (%s)" % (unescape(root[0]), self.design.components[root[0]]["master"])
                problems.append("%s/%s is driven from %s" % (unescape(instance), pin, what))
            elif inverters:
                stages[(len(inverters), ", ".join(inverters))] += 1
        for (count, names), pins in sorted(stages.items()):
            polarity = "inverted" if count % 2 else "polarity kept"
            problems.append("%d SE pins pass %d inverters, %s: %s" % (pins, count, polarity, names))
        off = len(problems) - len(stages) + sum(stages.values())
        self.add("scan enable", not problems and bool(sinks), "%d of %d SE pins off" % (off, len(sinks)),
                 "%s through buffers only" % port, problems[:6] + ["deepest path %d cells" % deepest])

    # Count SLVT cells

    def vt_counts(self):
        total = len(self.cells)
        slvt = sum(1 for name in self.cells if self.design.components[name]["master"].endswith("_SL"))
        return slvt, total

    def check_slvt(self):
        limit = self.targets["slvt_max_percent"]["value"]
        slvt, total = self.vt_counts()
        if not total:
            raise CheckError("no standard cells were found")
        share = 100.0 * slvt / total
        self.add("SLVT share", share <= limit, "%.1f %% (%d of %d)" % (share, slvt, total), "<= %.0f %%" % limit)


# Run the checks

def parse_options():
    parser = argparse.ArgumentParser(description="Hold the placed design to its floorplan and scan targets.")
    parser.add_argument("--build", default="build", help="build folder with one folder per level")
    parser.add_argument("--level", action="append", choices=LEVELS, help="level to check (default: all three)")
    parser.add_argument("--def", dest="def_path", help="DEF to check instead of <build>/<level>/3_place.def")
    parser.add_argument("--before-stitch", action="store_true", help="accept unstitched scan chains")
    parser.add_argument("--targets", default=os.path.join(REPOSITORY, "scripts", "floorplan_targets.json"))
    parser.add_argument("--interface", help="document with the pin order table (default from the targets)")
    parser.add_argument("--platform", default=DEFAULT_PLATFORM, help="ASAP7 platform folder of the flow")
    options = parser.parse_args()
    options.level = options.level or list(LEVELS)
    if options.def_path and len(options.level) != 1:
        parser.error("--def needs exactly one --level")
    return options


def read_library(platform, macros):
    library = Library()
    folder = os.path.join(platform, "lef")
    library.read(os.path.join(folder, "asap7_tech_1x_201209.lef"))
    for flavour in ("R", "L", "SL"):
        library.read(os.path.join(folder, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour))
    for macro in macros:
        library.read(os.path.join(folder, macro + ".lef"))
    if not library.routing_layers or not library.sites:
        raise CheckError("the technology LEF gave no routing layers or sites")
    return library


def main():
    options = parse_options()
    report = Report()
    try:
        with open(options.targets) as handle:
            targets = json.load(handle)
    except (OSError, ValueError) as error:
        print("FAIL   targets could not be read: %s" % error)
        return 1
    designs = {}
    for level in options.level:
        progress("%s: checking" % level)
        try:
            library = read_library(options.platform, targets["macros"][level])
        except CheckError as error:
            report.add(level, "libraries", "FAIL", "not evaluated", "LEFs read", [str(error)])
            continue
        checker = LevelCheck(level, options, targets, report, library)
        design = checker.run()
        if design is not None:
            designs[level] = checker.vt_counts()

    # Count the whole design when every level was read
    if set(designs) == set(LEVELS) and not options.def_path:
        copies = targets["copies"]
        slvt = sum(designs[level][0] * copies[level] for level in LEVELS)
        total = sum(designs[level][1] * copies[level] for level in LEVELS)
        limit = targets["slvt_max_percent"]["value"]
        share = 100.0 * slvt / total
        report.add("design", "SLVT share", "PASS" if share <= limit else "FAIL",
                   "%.1f %% (%d of %d)" % (share, slvt, total), "<= %.0f %%" % limit,
                   ["every level counted once per placed copy"])

    failed = report.count("FAIL")
    print("summary: %d passed, %d failed, %d waived, %d for information" %
          (report.count("PASS"), failed, report.count("WAIVED"), report.count("INFO")), flush=True)
    return 1 if failed or not report.lines else 0


if __name__ == "__main__":
    sys.exit(main())
