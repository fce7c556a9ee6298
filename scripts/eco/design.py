# Routed design as read from a DEF, with cell functions from Liberty

import glob
import gzip
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+)(.*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")


def unescape(name):
    return name.replace("\\", "")


def base_master(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


class Component:
    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status
        self.pins = {}


class Net:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.pins = []
        self.special = False


class Design:
    """Components, pins and nets of a DEF, with the text of each net kept for rewriting"""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_text = {}
        self.units = 1000
        self.raw = {}
        self.raw_ports = {}
        self.parse()

    def parse(self):
        section = None
        index = 0
        lines = self.lines
        while index < len(lines):
            line = lines[index]
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
            if re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", line):
                section = line.split()[0]
                self.__dict__["start_" + section] = index
                index += 1
                continue
            if line.startswith("END "):
                if section:
                    self.__dict__["end_" + section] = index
                section = None
                index += 1
                continue
            if section == "COMPONENTS" and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if match is None:
                    raise ValueError("design: unparsed component line %d: %s" % (index + 1, line))
                name = unescape(match.group(1))
                self.raw[name] = match.group(1)
                self.components[name] = Component(name, match.group(2), int(match.group(5)), int(match.group(6)),
                                                  match.group(7), match.group(4))
            elif section == "PINS" and line.lstrip().startswith("- "):
                port = line.split()[1]
                self.raw_ports[unescape(port)] = port
                while "FIXED" not in line and "PLACED" not in line:
                    index += 1
                    line += lines[index]
                match = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                self.ports[unescape(port)] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS" and line.lstrip().startswith("- "):
                first = index
                while not lines[index].rstrip().endswith(";"):
                    index += 1
                text = " ".join(lines[first:index + 1])
                name = unescape(text.split()[1])
                net = Net(name, first)
                net.raw = text.split()[1]
                net.last = index
                head = text.split(" + ")[0]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    instance = unescape(instance)
                    if instance == "PIN":
                        net.pins.append(("PIN", unescape(pin)))
                    else:
                        net.pins.append((instance, pin))
                        self.components[instance].pins[pin] = name
                self.nets[name] = net
            index += 1

    def um(self, value):
        return value / self.units

    def location(self, instance, pin=None):
        """Centre of a cell in microns, or a port's place"""
        if instance == "PIN":
            x, y = self.ports[pin]
            return self.um(x), self.um(y)
        component = self.components[instance]
        return self.um(component.x) + 0.2, self.um(component.y) + 0.135

    def driver(self, net):
        for instance, pin in self.nets[net].pins:
            if instance == "PIN":
                continue
            if pin in OUTPUTS:
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets[net].pins
                if instance == "PIN" or pin not in OUTPUTS]

    def is_buffer(self, instance):
        return base_master(self.components[instance].master).startswith(("BUF", "HB"))


def read_functions(corner="TT"):
    """Output function of every cell of the kit, by master name without its threshold suffix"""
    functions = {}
    files = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "*_RVT_%s_*.lib*" % corner)))
    if not files:
        raise FileNotFoundError("design: no Liberty files in %s" % PLATFORM)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = base_master(cell_match.group(1))
            body = text[cell_match.end():cell_match.end() + 200000]
            next_cell = re.search(r"\n\s*cell\s*\(", body)
            if next_cell:
                body = body[:next_cell.start()]
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                functions.setdefault(name, {})[pin] = function
    return functions


def evaluate(function, values, mask):
    """Value of a Liberty function over bit-parallel patterns"""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: "values[%r]" % match.group(1), expression)
    return eval(expression) & mask
