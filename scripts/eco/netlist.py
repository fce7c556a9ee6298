# Gate-level netlists and their logic
import gzip
import os
import random
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
FUNCTION_LIBERTY = [os.path.join(PLATFORM, "lib", "NLDM", name) for name in (
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
)]

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
CONSTANTS = {"1'b0": 0, "1'b1": 1}


class NetlistError(Exception):
    pass


def master_function(master):
    """Cell master without its drive strength and threshold class (NAND2xp5_ASAP7_75t_SL gives NAND2)."""
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"(x\d+(p\d+)?(f|DC)?|xp\d+)$", "", base)


def register_key(name):
    """Name of a register without the suffix that synthesis gives its kind of flop."""
    return name.split("$", 1)[0]


# Boolean functions of the Liberty 'function' attribute

class Expression:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.items = [match for match in self.TOKEN.findall(text) if any(match)]
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise NetlistError("function '%s' is not read to its end" % text)

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("", "", "")

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek()[2] in ("+", "|"):
            self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        term = self.parse_and()
        while self.peek()[2] == "^":
            self.position += 1
            term = ("xor", [term, self.parse_and()])
        return term

    def parse_and(self):
        factors = [self.parse_not()]
        while True:
            name, constant, mark = self.peek()
            if mark in ("*", "&"):
                self.position += 1
            elif not (name or constant or mark in ("!", "(")):
                break
            factors.append(self.parse_not())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_not(self):
        if self.peek()[2] == "!":
            self.position += 1
            return ("not", self.parse_not())
        factor = self.parse_atom()
        while self.peek()[2] == "'":
            self.position += 1
            factor = ("not", factor)
        return factor

    def parse_atom(self):
        name, constant, mark = self.peek()
        self.position += 1
        if name:
            return ("var", name)
        if constant:
            return ("const", int(constant))
        if mark == "(":
            tree = self.parse_or()
            if self.peek()[2] != ")":
                raise NetlistError("function '%s' misses a closing bracket" % self.text)
            self.position += 1
            return tree
        raise NetlistError("function '%s' has '%s' where a term belongs" % (self.text, mark))

    def inputs(self, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "var":
            return {tree[1]}
        if kind == "const":
            return set()
        if kind == "not":
            return self.inputs(tree[1])
        return set().union(*(self.inputs(item) for item in tree[1]))

    def evaluate(self, values, mask, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return mask if tree[1] else 0
        if kind == "not":
            return ~self.evaluate(values, mask, tree[1]) & mask
        results = [self.evaluate(values, mask, item) for item in tree[1]]
        value = results[0]
        for item in results[1:]:
            if kind == "and":
                value &= item
            elif kind == "or":
                value |= item
            else:
                value ^= item
        return value


class Library:
    """Pin directions and classes from LEF, and output functions from Liberty."""

    def __init__(self, lefs, liberties=FUNCTION_LIBERTY):
        self.directions = {}
        self.classes = {}
        self.functions = {}
        for path in lefs:
            self.read_lef(path)
        for path in liberties:
            self.read_liberty(path)

    def read_lef(self, path):
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    self.directions[master] = {}
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and master not in self.classes:
                    self.classes[master] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    self.directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell ("):
                    cell = text[6:text.index(")")].strip().strip('"')
                elif text.startswith("pin ("):
                    pin = text[5:text.index(")")].strip().strip('"')
                elif text.startswith("function") and cell and pin:
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        self.functions.setdefault(cell, {})[pin] = Expression(match.group(1))

    def known(self, master):
        return master in self.directions

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise NetlistError("no LEF view of %s" % master)
        if pin in pins:
            return pins[pin]
        match = BUS_BIT.match(pin)
        if match and match.group(1) in pins:
            return pins[match.group(1)]
        raise NetlistError("%s has no pin %s" % (master, pin))

    def bus_bits(self, master, pin):
        """Bit pins of a bus pin, most significant first, or None for a scalar pin."""
        pins = self.directions.get(master, {})
        indices = sorted((int(match.group(2)) for match in map(BUS_BIT.match, pins)
                          if match and match.group(1) == pin), reverse=True)
        return ["%s[%d]" % (pin, index) for index in indices] if indices else None

    def is_block(self, master):
        return self.classes.get(master, "").startswith("BLOCK")

    def is_sequential(self, master):
        if self.is_block(master):
            return True
        return "CLK" in self.directions.get(master, {}) and not self.cell_function(master)

    def cell_function(self, master):
        """Output functions of a combinational cell; the threshold classes share the R cell's."""
        functions = self.functions.get(master)
        if functions is None:
            functions = self.functions.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master))
        return functions or {}


# Netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bB][01xXzZ]+)|(\d+)|(\S)")


class Cell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, library, path=None):
        self.library = library
        self.path = path
        self.name = None
        self.inputs = []
        self.outputs = []
        self.cells = {}
        if path:
            with open(path) as handle:
                self.parse(handle.read())
        self.index()

    # reading

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        items = []
        for escaped, name, constant, number, mark in TOKEN.findall(text):
            items.append(escaped or name or constant or number or mark)
        self.items = items
        self.position = 0
        vectors = {}
        assigns = 0
        while self.position < len(items) and items[self.position] != "module":
            self.position += 1
        self.take("module")
        self.name = self.take()
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    self.take("[")
                    msb = int(self.take())
                    self.take(":")
                    lsb = int(self.take())
                    self.take("]")
                    width = (msb, lsb)
                while True:
                    name = self.take()
                    if width:
                        vectors[name] = width
                    bits = self.bits(name, width)
                    if word == "input":
                        self.inputs += bits
                    elif word == "output":
                        self.outputs += bits
                    elif word == "inout":
                        raise NetlistError("inout port %s is not read" % name)
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(vectors)
                self.take("=")
                right = self.expression(vectors)
                self.take(";")
                for target, source in zip(left, right):
                    assigns += 1
                    self.cells["assign %d" % assigns] = Cell("assign %d" % assigns, "assign", {"A": source, "Y": target})
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression(vectors)
                    self.take(")")
                    if len(bits) == 1 and self.library.bus_bits(word, pin) is None:
                        pins[pin] = bits[0]
                    elif bits:
                        names = self.library.bus_bits(word, pin)
                        if names is None or len(names) != len(bits):
                            raise NetlistError("%s.%s has %d bits" % (name, pin, len(bits)))
                        pins.update(zip(names, bits))
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if name in self.cells:
                    raise NetlistError("instance %s appears twice" % name)
                self.cells[name] = Cell(name, word, pins)
        del self.items

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("%s ends early" % self.path)
        word = self.items[self.position]
        if expected is not None and word != expected:
            raise NetlistError("%s: expected '%s', found '%s'" % (self.path, expected, word))
        self.position += 1
        return word

    @staticmethod
    def bits(name, width):
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def expression(self, vectors):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(vectors)
                if self.take() == "}":
                    return bits
        word = self.take()
        if "'" in word:
            value = word.split("'")[1][1:]
            width = int(word.split("'")[0] or len(value))
            return ["1'b" + bit for bit in value.rjust(width, "0")[-width:]]
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            if self.peek() == ":":
                raise NetlistError("part select of %s is not read" % word)
            self.take("]")
            return ["%s[%d]" % (word, index)]
        return self.bits(word, vectors.get(word))

    # structure

    def index(self):
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        raise NetlistError("net %s has two drivers" % net)
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))
        for name in self.outputs:
            self.loads.setdefault(name, []).append(("port", name))
        self.order = self.topological_order()

    def is_output(self, cell, pin):
        if cell.master == "assign":
            return pin == "Y"
        return self.library.direction(cell.master, pin) == "OUTPUT"

    def kind(self, cell):
        if cell.master == "assign":
            return "logic"
        if self.library.is_sequential(cell.master):
            return "block" if self.library.is_block(cell.master) else "register"
        if not self.library.cell_function(cell.master):
            raise NetlistError("no function for %s" % cell.master)
        return "logic"

    def is_logic(self, name):
        return self.kind(self.cells[name]) == "logic"

    def key(self, cell):
        return register_key(cell.name) if self.kind(cell) == "register" else cell.name

    def input_pins(self, cell):
        return sorted(pin for pin in cell.pins if not self.is_output(cell, pin))

    def topological_order(self):
        logic = [cell for cell in self.cells.values() if self.kind(cell) == "logic"]
        waiting = {}
        users = {}
        for cell in logic:
            count = 0
            for pin in self.input_pins(cell):
                source = self.driver.get(cell.pins[pin])
                if source and source[0] != "port" and self.is_logic(source[0]):
                    count += 1
                    users.setdefault(source[0], []).append(cell.name)
            waiting[cell.name] = count
        ready = sorted(name for name, count in waiting.items() if count == 0)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            raise NetlistError("%s has a combinational loop" % self.path)
        return order

    def endpoints(self):
        """Pins where a cone ends: inputs of registers and blocks, and output ports, by key."""
        found = {}
        for cell in self.cells.values():
            kind = self.kind(cell)
            if kind == "logic":
                continue
            key = self.key(cell)
            for pin in self.input_pins(cell):
                name = "%s/%s" % (key, pin)
                if name in found:
                    raise NetlistError("endpoint %s appears twice in %s" % (name, self.path))
                found[name] = cell.pins[pin]
        for name in self.outputs:
            found["port:" + name] = name
        return found

    def source_name(self, net):
        """Name of the free variable that drives a net: a port, or a register or block output."""
        if net in CONSTANTS:
            return None
        source = self.driver.get(net)
        if source is None:
            return "open:" + net
        if source[0] == "port":
            return "port:" + source[1]
        cell = self.cells[source[0]]
        if self.kind(cell) == "logic":
            return None
        return "%s/%s" % (self.key(cell), source[1])

    # simulation

    def simulate(self, width, seed, overrides=None):
        """Value of every net for width random patterns, the same for a free variable in every netlist."""
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        overrides = overrides or {}
        for net in list(self.driver) + [net for net in self.loads if net not in self.driver]:
            if net in values:
                continue
            name = self.source_name(net)
            if name is not None:
                values[net] = free_value(name, width, seed)
        for net, value in overrides.items():
            if self.source_name(net) is not None:
                values[net] = value
        for name in self.order:
            self.evaluate(self.cells[name], values, mask, overrides)
        return values

    def evaluate(self, cell, values, mask, overrides):
        if cell.master == "assign":
            net = cell.pins["Y"]
            values[net] = overrides[net] if net in overrides else values[cell.pins["A"]]
            return
        inputs = {pin: values[cell.pins[pin]] for pin in self.input_pins(cell)}
        for pin, expression in self.library.cell_function(cell.master).items():
            net = cell.pins.get(pin)
            if net is None:
                continue
            values[net] = overrides[net] if net in overrides else expression.evaluate(inputs, mask)

    def fanout_order(self, nets):
        """Logic cells in the forward cone of some nets, in evaluation order."""
        position = {name: index for index, name in enumerate(self.order)}
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                if name == "port" or name in seen or not self.is_logic(name):
                    continue
                seen.add(name)
                cell = self.cells[name]
                stack += [cell.pins[out] for out in cell.pins if self.is_output(cell, out)]
        return sorted(seen, key=position.get)

    def fanin_nets(self, nets):
        """Nets in the backward cone of some nets, through logic, the nets included."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source and source[0] != "port" and self.is_logic(source[0]):
                cell = self.cells[source[0]]
                stack += [cell.pins[pin] for pin in self.input_pins(cell)]
        return seen


def free_value(name, width, seed):
    return random.Random("%d:%s" % (seed, name)).getrandbits(width)
