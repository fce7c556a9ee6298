#!/usr/bin/env python3
# Power analysis of sign-off runs

import argparse
import gzip
import json
import re
import statistics
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01
TOP_UNITS = 10
TOP_NETS = 20
TOP_LEVEL = "(top level)"
CLOCK_TREE = "(clock tree)"
UNATTRIBUTED = "(unattributed)"
SPARES = "(spare cells)"


class InputError(Exception):
    pass


def progress(message):
    print(f"power_analysis: {message}", file=sys.stderr, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f} %"


# read the run's reports and tables

def read_report(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: the report has no figures section")
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: figures lack {', '.join(missing)}")
    if "power" not in report.get("checks", {}):
        raise InputError(f"{path}: the report has no power check")
    for key in ("name", "top"):
        if not isinstance(report.get(key), str):
            raise InputError(f"{path}: the report has no {key}")
    return report


def read_instances(path):
    instances = {}
    try:
        handle = path.open()
    except OSError as error:
        raise InputError(str(error))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power is not a number")
            instances[fields[0]] = {
                "cell": fields[1], "internal": internal * 1e3, "switching": switching * 1e3,
                "leakage": leakage * 1e3, "total": total * 1e3,
            }
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(str(error))
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path}:{number}: not a toggle rate and duty")
        activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_clocks(path):
    pattern = re.compile(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]")
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(str(error))
    clocks = [(name, float(period), port.strip()) for name, period, port in pattern.findall(text)]
    if not clocks:
        raise InputError(f"{path}: no create_clock on a port")
    return clocks


def read_signoff_groups(path):
    groups = defaultdict(set)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(str(error))
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[1]].add(fields[2])
    if "clock" not in groups:
        raise InputError(f"{path}: no clock group")
    return groups


def liberty_paths(run):
    power_script = run / "power" / "power.tcl"
    try:
        text = power_script.read_text()
    except OSError as error:
        raise InputError(str(error))
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        raise InputError(f"{power_script}: no Liberty list")
    paths = []
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        path = Path(name)
        # The run may have been moved since, so its own copies are looked up by file name.
        if not path.exists() and (run / "power" / path.name).exists():
            path = run / "power" / path.name
        if not path.exists():
            raise InputError(f"{power_script}: {name} does not exist")
        paths.append(path)
    return paths


# read pin directions, clock pins and cell kinds from Liberty

LIBERTY_TOKEN = re.compile(
    r"\{|\}"
    r"|\b(cell|pin|bus|ff|latch|memory|internal_power|rise_power|fall_power|timing)\s*\(([^)]*)\)\s*(?=\{)"
    r"|\b(direction|clock|clock_gating_integrated_cell|is_macro_cell|related_pin|timing_type|timing_sense)"
    r"\s*:\s*([^;]*);"
)
LIBERTY_VALUES = re.compile(r"\bvalues\s*\(([^)]*)\)")


def read_liberty(paths, wanted, cells):
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        names = {name.strip().strip('"') for name in re.findall(r"\bcell\s*\(([^)]*)\)", text)}
        if not names & wanted:
            continue
        read_liberty_text(text, wanted, cells)


def read_liberty_text(text, wanted, cells):
    stack = []
    cell = pin = None
    timing = {}
    energy_start = 0
    energies = []
    position = 0
    while True:
        match = LIBERTY_TOKEN.search(text, position)
        if not match:
            break
        position = match.end()
        token = match.group(0)
        if token == "{":
            stack.append(("", ""))
            continue
        if token == "}":
            kind, _ = stack.pop() if stack else ("", "")
            # Only unate arcs carry a clock through a cell, because an extracted model gives register
            # outputs non-unate arcs from the clock pin.
            combinational = timing.get("timing_type", "combinational").startswith("combinational")
            unate = timing.get("timing_sense") in ("positive_unate", "negative_unate")
            if kind == "timing" and cell and pin and combinational and unate and "related_pin" in timing:
                cell["arcs"].setdefault(pin, set()).update(timing["related_pin"].split())
            if kind in ("rise_power", "fall_power") and cell and pin and cell["kind"] == "memory":
                block_end = match.start()
                values = LIBERTY_VALUES.findall(text, energy_start, block_end)
                numbers = [float(value) for group in values for value in re.findall(r"[-+0-9.eE]+", group)]
                if numbers:
                    energies.append((pin, kind, sum(numbers) / len(numbers)))
            if kind == "cell":
                if cell is not None:
                    for pin_name, kind_name, energy in energies:
                        cell["energy"].setdefault(pin_name, {})[kind_name] = energy
                cell = None
                energies = []
            if kind in ("pin", "bus"):
                pin = None
            continue
        if match.group(1):
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            position = text.index("{", match.end()) + 1
            depth = len(stack)
            stack.append((kind, argument))
            if kind == "cell" and depth == 1:
                cell = None
                if argument in wanted and argument not in cells:
                    cell = cells[argument] = {
                        "pins": {}, "clock_pins": set(), "kind": "logic", "arcs": {}, "energy": {},
                    }
            elif cell is None:
                continue
            elif kind in ("pin", "bus") and depth == 2:
                pin = argument
            elif kind == "pin" and depth == 3:
                pin = argument
            elif kind in ("ff", "latch") and cell["kind"] == "logic":
                cell["kind"] = "flop" if kind == "ff" else "latch"
            elif kind == "memory":
                cell["kind"] = "memory"
            elif kind == "timing":
                timing = {}
            elif kind in ("rise_power", "fall_power") and cell["kind"] == "memory":
                energy_start = position
            continue
        if cell is None:
            continue
        attribute, value = match.group(3), match.group(4).strip().strip('"')
        if attribute == "direction" and pin is not None:
            cell["pins"][pin] = value
        elif attribute == "clock" and pin is not None and value == "true":
            cell["clock_pins"].add(pin)
        elif attribute == "clock_gating_integrated_cell":
            cell["kind"] = "gate"
        elif attribute == "is_macro_cell" and value == "true" and cell["kind"] == "logic":
            cell["kind"] = "macro"
        elif attribute in ("related_pin", "timing_type", "timing_sense"):
            timing[attribute] = value


# read the final netlist

def parse_net(expression):
    expression = expression.strip()
    if not expression or re.fullmatch(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+", expression):
        return None
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return re.sub(r"\s+", "", expression)


def read_netlist(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(str(error))
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "assign")):
            if statement.startswith("assign"):
                raise InputError(f"{path}: assign statements are not read")
            continue
        declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            name = unescape(name.lstrip("\\"))
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise InputError(f"{path}: cannot read the statement {statement[:80]!r}")
        cell, name, body = instance.groups()
        pins = []
        for pin, expression in connection.findall(body):
            if expression.startswith("{"):
                bits = [parse_net(part) for part in expression[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    if net is not None:
                        pins.append((f"{pin}[{index}]", net))
            else:
                net = parse_net(expression)
                if net is not None:
                    pins.append((pin, net))
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return ports, instances


# hold one sign-off run

class Run:
    def __init__(self, level, folder, limits):
        self.level = level
        self.folder = folder
        progress(f"{level}: reading {folder}")
        self.report = read_report(folder / "report.json")
        self.figures = self.report["figures"]
        self.top = self.report["top"]
        self.power = read_instances(folder / "power" / "instances.tsv")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.clocks = read_clocks(folder / "power" / "mode.sdc")
        self.signoff_groups = read_signoff_groups(folder / "power" / "clocks.log")
        self.ports, self.instances = read_netlist(folder / "layout" / "final.v")
        limits = Path(limits) if limits else ROOT / "signoff" / f"{self.top}.limits.toml"
        self.limits_path = limits
        try:
            limits_data = tomllib.loads(limits.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"{limits}: {error}")
        self.assumed = limits_data.get("power", {}).get("macro_mw", {})
        progress(f"{level}: {len(self.instances)} instances in the netlist, {len(self.power)} in the power table")

    def read_cells(self, library):
        self.cells = library
        for name, (cell, pins) in self.instances.items():
            if cell not in library and pins:
                raise InputError(f"{self.level}: no Liberty for {cell} ({name})")
        for name in self.instances:
            if name not in self.power:
                raise InputError(f"{self.level}: {name} is in the netlist and not in instances.tsv")

    def kind(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell["kind"] if cell else "physical"

    def direction(self, name, pin):
        cell = self.cells[self.instances[name][0]]
        return cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0]) or "unknown"

    def build_graph(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins:
                direction = self.direction(name, pin)
                if direction == "output":
                    if net in self.driver:
                        raise InputError(f"{self.level}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise InputError(f"{self.level}: {name}.{pin} has direction {direction}")
        self.pin_net = {(name, pin): net for name, (_, pins) in self.instances.items() for pin, net in pins}

    def inputs(self, name):
        return [(pin, net) for pin, net in self.instances[name][1] if self.direction(name, pin) == "input"]

    def outputs(self, name):
        return [(pin, net) for pin, net in self.instances[name][1] if self.direction(name, pin) == "output"]

    def clock_pin(self, name):
        cell = self.cells[self.instances[name][0]]
        for pin, net in self.instances[name][1]:
            if pin in cell["clock_pins"] or pin.split("[")[0] in cell["clock_pins"]:
                return pin, net
        return None, None

    # trace the clock network from the clock ports
    def trace_clock(self):
        self.clock_nets = set()
        self.clock_cells = set()
        self.clock_rate = {}
        pending = []
        for name, period, port in self.clocks:
            if port not in self.ports:
                raise InputError(f"{self.level}: clock port {port} is not in the netlist")
            pending.append(port)
            self.clock_rate[name] = self.activity.get(port, (0.0, 0.0))[0]
        self.main_clock = self.clocks[0]
        self.main_rate = self.clock_rate[self.main_clock[0]]
        if self.main_rate <= 0:
            raise InputError(f"{self.level}: clock {self.main_clock[2]} has no activity")
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    continue
                kind = self.kind(name)
                cell = self.cells[self.instances[name][0]]
                if kind == "logic" and len(self.inputs(name)) == 1 and len(self.outputs(name)) == 1:
                    self.clock_cells.add(name)
                    pending.extend(net for _, net in self.outputs(name))
                elif kind == "gate" and pin in cell["clock_pins"]:
                    self.clock_cells.add(name)
                    pending.extend(net for _, net in self.outputs(name))
                elif kind == "macro" and pin in cell["clock_pins"]:
                    for out_pin, out_net in self.outputs(name):
                        if pin in cell["arcs"].get(out_pin, ()):
                            pending.append(out_net)

    # find the first clock gate above a clock pin
    def gate_above(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return None
            kind = self.kind(name)
            if kind == "gate":
                return name
            if kind == "logic" and len(self.inputs(name)) == 1:
                net = self.inputs(name)[0][1]
            elif kind == "macro":
                cell = self.cells[self.instances[name][0]]
                related = [p for p in cell["arcs"].get(pin, ()) if p in cell["clock_pins"]]
                if not related:
                    return None
                net = self.pin_net.get((name, related[0]))
                if net is None:
                    return None
            else:
                return None
        return None

    def classify(self):
        self.group = {}
        for name in self.power:
            if name not in self.instances or not self.instances[name][1]:
                self.group[name] = "physical"
                continue
            kind = self.kind(name)
            if kind == "memory":
                self.group[name] = "sram"
            elif kind == "macro":
                self.group[name] = "partition"
            elif name in self.clock_cells:
                self.group[name] = "clock gate" if kind == "gate" else "clock buffer"
            elif kind == "flop":
                self.group[name] = "flop"
            else:
                self.group[name] = "logic"

    def rate(self, name, pin):
        return self.activity.get(f"{name}.{pin}", (None, None))

    # assign cells to units of the RTL hierarchy
    def assign_units(self, depth):
        below = Counter()
        for name in self.instances:
            parts = name.split(".")
            for index in range(1, len(parts)):
                below[".".join(parts[:index])] += 1

        def unit_of(name):
            parts = name.split(".")[:-1]
            while parts and below[".".join(parts)] == 1:
                parts.pop()
            kept, count = [], 0
            for part in parts:
                if part.startswith("u_"):
                    count += 1
                    if count > depth:
                        break
                kept.append(part)
            while kept and not kept[-1].startswith("u_"):
                kept.pop()
            return ".".join(kept) if kept else TOP_LEVEL

        self.unit = {}
        frontier = []
        for name in self.instances:
            kind = self.kind(name)
            if name.startswith("spare_c"):
                self.unit[name] = SPARES
            elif name in self.clock_cells and kind != "gate":
                self.unit[name] = CLOCK_TREE
            elif kind == "macro":
                self.unit[name] = name
            elif kind in ("flop", "latch", "gate", "memory") or "." in name:
                self.unit[name] = unit_of(name)
                frontier.append(name)

        # attribute unnamed logic to the nearest named cell it drives
        votes = defaultdict(Counter)
        for name in self.instances:
            if self.kind(name) == "macro":
                for pin, net in self.inputs(name):
                    driver = self.driver.get(net, (None, None))[0]
                    if driver is not None and driver not in self.unit:
                        votes[driver][TOP_LEVEL] += 1
        for port, direction in self.ports.items():
            if direction == "output":
                driver = self.driver.get(port, (None, None))[0]
                if driver is not None and driver not in self.unit:
                    votes[driver][TOP_LEVEL] += 1
        while frontier or votes:
            for name in frontier:
                clock_pin, _ = self.clock_pin(name) if self.kind(name) != "logic" else (None, None)
                for pin, net in self.inputs(name):
                    if pin == clock_pin:
                        continue
                    driver = self.driver.get(net, (None, None))[0]
                    if driver is not None and driver not in self.unit:
                        votes[driver][self.unit[name]] += 1
            frontier = []
            for name, counter in sorted(votes.items()):
                self.unit[name] = max(sorted(counter), key=counter.get)
                frontier.append(name)
            votes = defaultdict(Counter)
        for name in self.instances:
            self.unit.setdefault(name, UNATTRIBUTED)

    def analyse(self, library, depth):
        self.read_cells(library)
        self.build_graph()
        self.trace_clock()
        self.classify()
        self.gate_of = {}
        for name, group in self.group.items():
            if group in ("flop", "sram"):
                _, net = self.clock_pin(name)
                self.gate_of[name] = self.gate_above(net) if net else None
        self.assign_units(depth)
        progress(f"{self.level}: {len(self.clock_cells)} cells in the clock network")


# format reStructuredText

def table(headers, rows, title=None):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(str(header))] + [len(row[index]) for row in text]) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [f".. table:: {title}", ""]
        indent = "   "
    else:
        indent = ""
    lines.append(indent + rule)
    lines.append(indent + "  ".join(str(header).ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(indent + rule)
    for row in text:
        lines.append(indent + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(indent + rule)
    return "\n".join(lines) + "\n"


def paragraph(text):
    return textwrap.fill(text, 100, break_on_hyphens=False) + "\n"


def section(title, mark="-"):
    return f"{title}\n{mark * len(title)}\n"


class Analysis:
    def __init__(self, runs, busy):
        self.runs = runs
        self.by_top = {run.top: run for run in runs}
        self.busy = busy
        self.problems = []

    def sram_cells(self, run):
        return [name for name, group in run.group.items() if group == "sram"]

    def sram_clock(self, run, name):
        cell = run.cells[run.instances[name][0]]
        clock_pin = next(iter(sorted(cell["clock_pins"])), None)
        pin_energy = cell["energy"].get(clock_pin, {})
        if "rise_power" not in pin_energy or "fall_power" not in pin_energy:
            raise InputError(f"{run.level}: the Liberty of {run.instances[name][0]} has no clock pin energy")
        per_edge = (pin_energy["rise_power"] + pin_energy["fall_power"]) / 2
        clock_rate = run.rate(name, clock_pin)[0]
        if clock_rate is None:
            raise InputError(f"{run.level}: {name}.{clock_pin} has no activity")
        # energy in pJ times toggles per second gives pW
        return per_edge, per_edge * clock_rate * 1e-9

    def partitions(self, run):
        found = Counter()
        for name, group in run.group.items():
            if group == "partition":
                cell = run.power[name]["cell"]
                if cell not in self.by_top:
                    raise InputError(f"{run.level}: {name} is a {cell}, and no --run gives that level")
                found[cell] += 1
        return found

    def group_power(self, run):
        power = Counter()
        for name, group in run.group.items():
            power[group] += run.power[name]["total"]
        assumed = 0.0
        for name in self.sram_cells(run):
            cell = run.power[name]["cell"]
            if cell not in run.assumed:
                raise InputError(f"{run.limits_path}: no power.macro_mw for {cell}")
            assumed += run.assumed[cell]
        power["assumed"] = assumed
        power["partitions"] = sum(count * self.by_top[cell].figures["power_mw"]
                                  for cell, count in self.partitions(run).items())
        return power

    def multiplicity(self):
        count = Counter({run.top: 0 for run in self.runs})
        tops = [run for run in self.runs if not any(run.top in self.partitions(other) for other in self.runs)]

        def walk(run, times):
            count[run.top] += times
            for cell, number in self.partitions(run).items():
                walk(self.by_top[cell], times * number)

        for run in tops:
            walk(run, 1)
        return count, tops

    # split the power by group
    def groups(self):
        out = [section("Power by group")]
        headers = ["Group"] + [run.level for run in self.runs]
        names = [
            ("sram", "SRAMs, Liberty"), ("assumed", "SRAMs, assumed fixed power"),
            ("partitions", "Partitions, from their own runs"),
            ("clock buffer", "Clock buffers and inverters"), ("clock gate", "Clock gates"),
            ("flop", "Flops"), ("logic", "Combinational cells"),
        ]
        rows = []
        powers = {run.level: self.group_power(run) for run in self.runs}
        for key, label in names:
            rows.append([label] + [mw(powers[run.level][key]) for run in self.runs])
        sums = {run.level: sum(powers[run.level][key] for key, _ in names) for run in self.runs}
        rows.append(["Sum"] + [mw(sums[run.level]) for run in self.runs])
        rows.append(["power_mw of the report"] + [mw(run.figures["power_mw"]) for run in self.runs])
        rows.append(["Difference"] + [f"{sums[run.level] - run.figures['power_mw']:+.6f}" for run in self.runs])
        for run in self.runs:
            if abs(sums[run.level] - run.figures["power_mw"]) > TOLERANCE_MW:
                self.problems.append(f"{run.level}: the groups add up to {sums[run.level]:.3f} mW, "
                                     f"not the report's {run.figures['power_mw']:.3f} mW")
        out.append(table(headers, rows, "Power by group (mW)"))

        # compare with sign-off's own groups
        rows = []
        for run in self.runs:
            power = powers[run.level]
            mine = {
                "clock_power_mw": power["clock buffer"] + power["clock gate"],
                "sequential_power_mw": power["flop"],
                "combinational_power_mw": power["logic"],
                "macro_power_mw": power["sram"] + power["assumed"] + power["partitions"],
            }
            for key, value in mine.items():
                rows.append([run.level, key, mw(run.figures[key]), mw(value), f"{value - run.figures[key]:+.6f}"])
            liberty = {part: sum(item[part] for item in run.power.values())
                       for part in ("internal", "switching", "leakage")}
            for part, value in liberty.items():
                key = f"{part}_power_mw"
                rows.append([run.level, key, mw(run.figures[key]), mw(value), f"{value - run.figures[key]:+.6f}"])
            total = sum(liberty.values()) + power["assumed"] + power["partitions"]
            rows.append([run.level, "power_mw (Liberty + assumed + partitions)", mw(run.figures["power_mw"]),
                         mw(total), f"{total - run.figures['power_mw']:+.6f}"])
            signoff_clock = run.signoff_groups["clock"]
            mine_clock = run.clock_cells
            if signoff_clock != mine_clock:
                self.problems.append(f"{run.level}: the traced clock network has {len(mine_clock - signoff_clock)} "
                                     f"cells that sign-off does not count as clock and lacks "
                                     f"{len(signoff_clock - mine_clock)}")
        out.append(table(["Level", "Figure", "Report", "This analysis", "Difference"], rows,
                         "Sign-off's groups against the groups above (mW)"))
        return "\n".join(out)

    # split the power by unit
    def spares(self):
        out = [section("Spare cells")]
        out.append(paragraph(
            "The spares' own power is their cells' internal, switching and leakage power. The clock share is "
            "the power of every clock buffer and gate above a spare flop, each times the spare flops' share of "
            "the sinks below it, an estimate that shares each net among its sinks by count."))
        rows = []
        for run in self.runs:
            names = [name for name in run.power if name.startswith("spare_c")]
            if not names:
                rows.append([run.level, 0, 0, "-", "-", "-", "-", "-", "-"])
                continue
            flops = [name for name in names if run.group.get(name) == "flop"]
            internal = sum(run.power[name]["internal"] for name in names)
            switching = sum(run.power[name]["switching"] for name in names)
            leakage = sum(run.power[name]["leakage"] for name in names)
            # each clock cell above a spare flop, weighted by the spare flops' share of its sinks
            below = {}

            def sinks_below(cell):
                if cell not in below:
                    total, spare = 0, 0
                    for _, net in run.outputs(cell):
                        for load, _ in run.loads.get(net, []):
                            if load is None:
                                continue
                            if load in run.clock_cells and run.kind(load) != "macro":
                                counts = sinks_below(load)
                                total += counts[0]
                                spare += counts[1]
                            else:
                                total += 1
                                spare += load.startswith("spare_c")
                    below[cell] = (total, spare)
                return below[cell]

            above = set()
            for name in flops:
                net = run.clock_pin(name)[1]
                for _ in range(64):
                    driver = run.driver.get(net, (None, None))[0]
                    if driver is None or driver not in run.clock_cells or driver in above:
                        break
                    above.add(driver)
                    pins = [pin_net for pin, pin_net in run.inputs(driver)]
                    if not pins:
                        break
                    net = pins[0]
            clock_share = 0.0
            for cell in above:
                total_sinks, spare_sinks = sinks_below(cell)
                if cell in run.power and total_sinks:
                    clock_share += run.power[cell]["total"] * spare_sinks / total_sinks
            total = internal + switching + leakage + clock_share
            rows.append([run.level, len(names), len(flops)] +
                        ["%.1f" % (value * 1e3) for value in (internal, switching, leakage, clock_share, total)] +
                        [percent(total / run.figures["power_mw"])])
        out.append(table(["Level", "Cells", "Flops", "Internal uW", "Switching uW", "Leakage uW",
                          "Clock share uW", "Total uW", "Share"], rows, "Spare cells by level"))
        return "\n".join(out)

    def units(self):
        out = [section("Power by unit")]
        for run in self.runs:
            cells, flops, srams = Counter(), Counter(), Counter()
            standard, liberty, assumed, total = Counter(), Counter(), Counter(), Counter()
            for name, unit in run.unit.items():
                group = run.group[name]
                if group == "physical":
                    continue
                if group == "partition":
                    other = self.by_top[run.power[name]["cell"]]
                    other_power = self.group_power(other)
                    cells[unit] += sum(1 for g in other.group.values() if g not in ("physical", "partition"))
                    flops[unit] += sum(1 for g in other.group.values() if g == "flop")
                    srams[unit] += sum(1 for g in other.group.values() if g == "sram")
                    standard[unit] += sum(other_power[g] for g in ("clock buffer", "clock gate", "flop", "logic"))
                    liberty[unit] += other_power["sram"]
                    assumed[unit] += other_power["assumed"] + other_power["partitions"]
                    total[unit] += other.figures["power_mw"]
                    continue
                value = run.power[name]["total"]
                cells[unit] += 1
                total[unit] += value
                if group == "sram":
                    srams[unit] += 1
                    liberty[unit] += value
                    fixed = run.assumed.get(run.power[name]["cell"], 0.0)
                    assumed[unit] += fixed
                    total[unit] += fixed
                else:
                    standard[unit] += value
                    if group == "flop":
                        flops[unit] += 1
            order = sorted(total, key=lambda unit: (-total[unit], unit))
            rows = []
            for unit in order[:TOP_UNITS]:
                rows.append([unit, cells[unit], flops[unit], srams[unit], mw(standard[unit]), mw(liberty[unit]),
                             mw(assumed[unit]), mw(total[unit]), percent(total[unit] / run.figures["power_mw"])])
            rest = order[TOP_UNITS:]
            if rest:
                rows.append([f"{len(rest)} other units", sum(cells[u] for u in rest), sum(flops[u] for u in rest),
                             sum(srams[u] for u in rest), mw(sum(standard[u] for u in rest)),
                             mw(sum(liberty[u] for u in rest)), mw(sum(assumed[u] for u in rest)),
                             mw(sum(total[u] for u in rest)),
                             percent(sum(total[u] for u in rest) / run.figures["power_mw"])])
            whole = sum(total.values())
            rows.append(["Sum", sum(cells.values()), sum(flops.values()), sum(srams.values()),
                         mw(sum(standard.values())), mw(sum(liberty.values())), mw(sum(assumed.values())),
                         mw(whole), percent(whole / run.figures["power_mw"])])
            if abs(whole - run.figures["power_mw"]) > TOLERANCE_MW:
                self.problems.append(f"{run.level}: the units add up to {whole:.3f} mW, "
                                     f"not the report's {run.figures['power_mw']:.3f} mW")
            out.append(table(["Unit", "Cells", "Flops", "SRAMs", "Cells mW", "SRAM Liberty mW", "Assumed mW",
                              "Total mW", "Share"], rows, f"{run.level}, units by power"))
            unattributed = sum(1 for unit in run.unit.values() if unit == UNATTRIBUTED)
            out.append(paragraph(f"{run.level}: {len(total)} units, {unattributed} cells drive no register, "
                                 f"macro or port."))
        return "\n".join(out)

    # count the registers behind clock gates
    def gating(self):
        out = [section("Clock gating")]
        rows = []
        gate_rows = {}
        for run in self.runs:
            behind = Counter()
            flops = gated = 0
            srams = gated_srams = 0
            for name, gate in run.gate_of.items():
                group = run.group[name]
                if group == "flop":
                    flops += 1
                    gated += gate is not None
                else:
                    srams += 1
                    gated_srams += gate is not None
                if gate:
                    behind[gate] += 1
            tree = Counter()
            for name, group in run.group.items():
                if group == "clock buffer":
                    tree["after" if run.gate_above(run.inputs(name)[0][1]) else "ahead"] += run.power[name]["total"]
            rows.append([run.level, flops, gated, percent(gated / flops) if flops else "-", srams, gated_srams,
                         mw(tree["ahead"]), mw(tree["after"])])
            gates = sorted(name for name, group in run.group.items() if group == "clock gate")
            gate_rows[run.level] = []
            for name in gates:
                enable_rate, enable_duty = run.rate(name, "ENA")
                gated_rate, _ = run.rate(name, "GCLK")
                flop_power = sum(run.power[other]["total"] for other, gate in run.gate_of.items() if gate == name)
                gate_rows[run.level].append([
                    name, behind[name], "-" if enable_duty is None else f"{enable_duty:.4f}",
                    "-" if enable_rate is None else f"{enable_rate:.3g}",
                    "-" if gated_rate is None else f"{gated_rate:.3g}",
                    "-" if gated_rate is None else f"{gated_rate / run.main_rate:.4f}",
                    mw(run.power[name]["total"]), mw(flop_power),
                ])
        out.append(table(["Level", "Flops", "Behind a clock gate", "Share", "SRAMs", "SRAMs behind a clock gate",
                          "Clock buffers ahead of the gates mW", "Clock buffers after a gate mW"],
                         rows, "Flops and SRAMs whose clock pin is behind a clock gate"))
        for run in self.runs:
            if gate_rows[run.level]:
                out.append(table(["Clock gate", "Registers behind", "ENA duty", "ENA toggles/s", "GCLK toggles/s",
                                  "GCLK/clock", "Gate mW", "Flops behind mW"], gate_rows[run.level],
                                 f"{run.level}, clock gates (clock {run.main_rate:.6g} toggles/s)"))
        return "\n".join(out)

    # rank the nets by toggle rate
    def nets(self):
        out = [section("Highest toggle rates")]
        for run in self.runs:
            frequency = run.main_rate / 2
            rows = []
            for net, (name, pin) in run.driver.items():
                if net in run.clock_nets:
                    continue
                key = pin if name is None else f"{name}.{pin}"
                if key not in run.activity:
                    continue
                rate, duty = run.activity[key]
                unit = TOP_LEVEL if name is None else run.unit.get(name, UNATTRIBUTED)
                cell = "port" if name is None else run.instances[name][0]
                rows.append((rate, key, cell, net, unit, duty))
            rows.sort(key=lambda row: (-row[0], row[1]))
            out.append(table(["Driver pin", "Cell", "Net", "Unit", "Toggles/s", "Per cycle", "Duty"],
                             [[key, cell, net, unit, f"{rate:.4g}", f"{rate / frequency:.3f}", f"{duty:.3f}"]
                              for rate, key, cell, net, unit, duty in rows[:TOP_NETS]],
                             f"{run.level}, nets with the highest toggle rates outside the clock network"))
        return "\n".join(out)

    # estimate the flops' clock-pin energy from flops whose output never toggles
    def flop_clock_energy(self, run):
        still, every = defaultdict(list), defaultdict(list)
        for name, group in run.group.items():
            if group != "flop":
                continue
            clock_pin, _ = run.clock_pin(name)
            clock_rate = run.rate(name, clock_pin)[0] or 0.0
            if clock_rate <= 0:
                continue
            cell = run.instances[name][0]
            energy = run.power[name]["internal"] / clock_rate
            every[cell].append(energy)
            if not any(run.rate(name, pin)[0] for pin, _ in run.outputs(name)):
                still[cell].append(energy)
        energy, method = {}, {}
        for cell in every:
            # A cell with no still flop takes its least energy, which includes a little data power.
            if still[cell]:
                energy[cell] = statistics.median(still[cell])
                method[cell] = f"median of {len(still[cell])} still flop" + "s" * (len(still[cell]) > 1)
            else:
                energy[cell] = min(every[cell])
                method[cell] = f"least of {len(every[cell])} flop" + "s" * (len(every[cell]) > 1)
        return energy, method

    # split what the clock draws in every cycle from the rest
    def idle(self):
        out = [section("Activity-independent power")]
        for level, port in self.busy.items():
            run = next((item for item in self.runs if item.level == level), None)
            if run is None:
                continue
            if port not in run.activity:
                raise InputError(f"{level}: {port} has no activity")
            busy_rate, busy_duty = run.activity[port]
            energy, method = self.flop_clock_energy(run)
            out.append(paragraph(f"{level}: {port} toggles {busy_rate:.4g} times a second with duty "
                                 f"{busy_duty:.4f}, so it is low {percent(1 - busy_duty)} of the time."))
            out.append(table(["Flop cell", "Internal energy per clock toggle (fJ)", "From"],
                             [[cell, f"{energy[cell] * 1e12:.2f}", method[cell]] for cell in sorted(energy)],
                             f"{level}, flops' internal energy per clock toggle"))

            # sum flops and cells by unit
            stats = defaultdict(Counter)
            floor = Counter()
            for name, group in run.group.items():
                if group == "physical":
                    continue
                unit = run.unit[name]
                value = run.power[name]["total"]
                floor["leakage"] += run.power[name]["leakage"] if group != "sram" else 0.0
                if group == "flop":
                    cell = run.instances[name][0]
                    clock_pin, _ = run.clock_pin(name)
                    clock_rate = run.rate(name, clock_pin)[0] or 0.0
                    output_rate = max(((run.rate(name, pin)[0] or 0.0) for pin, _ in run.outputs(name)), default=0.0)
                    gated = run.gate_of[name] is not None
                    stats[unit]["flops"] += 1
                    stats[unit]["gated"] += gated
                    stats[unit]["toggling"] += output_rate > 0
                    stats[unit]["toggles"] += output_rate
                    stats[unit]["flop mW"] += value
                    pin_power = min(energy.get(cell, 0.0) * clock_rate, run.power[name]["internal"])
                    stats[unit]["clock mW"] += pin_power
                    floor["gated pins" if gated else "free pins"] += pin_power
                elif group == "logic":
                    stats[unit]["logic mW"] += value
                elif group == "clock gate":
                    stats[unit]["gate mW"] += value
                elif group == "clock buffer":
                    net = run.inputs(name)[0][1]
                    floor["gated tree" if run.gate_above(net) else "free tree"] += value
            frequency = run.main_rate / 2
            rows = []
            for unit in sorted(stats, key=lambda item: -(stats[item]["flop mW"] + stats[item]["logic mW"])):
                item = stats[unit]
                if not item["flops"] and not item["logic mW"]:
                    continue
                per_cycle = item["toggles"] / frequency / item["flops"] if item["flops"] else 0.0
                rows.append([unit, item["flops"], item["gated"], item["toggling"], f"{per_cycle:.4f}",
                             mw(item["flop mW"]), mw(item["clock mW"]), mw(item["gate mW"]), mw(item["logic mW"])])
            out.append(table(["Unit", "Flops", "Behind a gate", "Flops that toggle", "Toggles per flop and cycle",
                              "Flops mW", "Flops' clock pins mW", "Gates mW", "Combinational mW"], rows,
                             f"{level}, flops and cells by unit"))

            # sum what is drawn whatever the activity
            power = self.group_power(run)
            srams = self.sram_cells(run)
            sram_pins = sum(self.sram_clock(run, name)[1] for name in srams)
            every_cycle = floor["free tree"] + floor["free pins"]
            lines = [
                ["Clock buffers and inverters ahead of the gates", mw(floor["free tree"]), "yes"],
                ["Clock buffers and inverters after a gate", mw(floor["gated tree"]), "no"],
                ["Clock gates", mw(power["clock gate"]), "yes"],
                ["Flops' clock pins, flops not behind a gate (estimate)", mw(floor["free pins"]), "yes"],
                ["Flops' clock pins, flops behind a gate (estimate)", mw(floor["gated pins"]), "no"],
                ["Flops, all", mw(power["flop"]), ""],
                ["Combinational cells", mw(power["logic"]), "no"],
                ["Standard cells, all", mw(sum(power[key] for key in ("clock buffer", "clock gate", "flop", "logic"))),
                 ""],
                ["Standard cells, leakage", mw(floor["leakage"]), "yes"],
                ["SRAMs, Liberty", mw(power["sram"]), ""],
                ["SRAMs, clock pins", mw(sram_pins), "yes"],
            ]
            out.append(table(["Item", "mW", "Independent of activity"], lines, f"{level}, standard cells and SRAMs"))
            duties = [run.rate(name, "ce_in")[1] for name in srams]
            duties = [duty for duty in duties if duty is not None]
            if duties:
                fixed = every_cycle + power["clock gate"] + floor["leakage"]
                out.append(paragraph(f"{level}: the {len(duties)} SRAMs' ce_in duty is {min(duties):.4f} to "
                                     f"{max(duties):.4f}, {statistics.mean(duties):.4f} on average. What does not "
                                     f"depend on activity comes to {fixed:.3f} mW of standard cells and "
                                     f"{sram_pins:.3f} mW of SRAM clock pins."))
        return "\n".join(out)

    # set SRAM enables against clock power
    def srams(self):
        out = [section("SRAM enables and clock power")]
        rows = []
        total_saving = 0.0
        gate_power = [run.power[name]["total"] for run in self.runs for name, group in run.group.items()
                      if group == "clock gate"]
        gate_mean = statistics.mean(gate_power) if gate_power else 0.0
        for run in self.runs:
            by_cell = defaultdict(list)
            for name in self.sram_cells(run):
                by_cell[run.power[name]["cell"]].append(name)
            for cell, names in sorted(by_cell.items()):
                duties, clock_power, saving, liberty = [], [], [], []
                for name in names:
                    duty = run.rate(name, "ce_in")[1]
                    if duty is None:
                        raise InputError(f"{run.level}: {name}.ce_in has no activity")
                    per_edge, pin_power = self.sram_clock(run, name)
                    duties.append(duty)
                    clock_power.append(pin_power)
                    saving.append(pin_power * (1 - duty) - gate_mean)
                    liberty.append(run.power[name]["total"])
                count = len(names)
                rows.append([run.level, cell, count, f"{min(duties):.4f}", f"{max(duties):.4f}",
                             f"{per_edge:.3f}", mw(statistics.mean(clock_power)), mw(statistics.mean(liberty)),
                             mw(sum(liberty)), mw(run.assumed.get(cell, 0.0) * count), mw(sum(saving))])
                total_saving += sum(saving) * self.multiplicity()[0][run.top]
        out.append(table(["Level", "SRAM", "Count", "ce_in duty min", "ce_in duty max", "pJ per clock edge",
                          "Clock pin mW each", "Liberty mW each", "Liberty mW, all", "Assumed mW, all",
                          "Saving with a gate on ce_in, mW"], rows,
                         "SRAMs: enable duty against clock-pin power"))
        out.append(paragraph(f"The saving takes the clock pin's toggles down to the ce_in duty and charges each "
                             f"new gate {gate_mean * 1e3:.2f} uW, the mean of the design's present clock gates. "
                             f"Over the whole design, with each partition counted as often as it is placed, it "
                             f"is {total_saving:.1f} mW."))
        return "\n".join(out)

    # add up the whole design
    def totals(self):
        count, tops = self.multiplicity()
        out = [section("Whole design")]
        labels = [
            ("clock buffer", "Clock buffers and inverters"), ("clock gate", "Clock gates"), ("flop", "Flops"),
            ("logic", "Combinational cells"), ("standard", "Standard cells"), ("pins", "SRAM clock pins"),
            ("sram leakage", "SRAM leakage"), ("sram rest", "SRAM, rest of Liberty power"),
            ("sram", "SRAMs, Liberty"), ("assumed", "SRAMs, assumed fixed power"), ("total", "Total"),
        ]
        columns = []
        for run in self.runs:
            power = self.group_power(run)
            srams = self.sram_cells(run)
            power["standard"] = sum(power[key] for key in ("clock buffer", "clock gate", "flop", "logic"))
            power["pins"] = sum(self.sram_clock(run, name)[1] for name in srams)
            power["sram leakage"] = sum(run.power[name]["leakage"] for name in srams)
            power["sram rest"] = power["sram"] - power["pins"] - power["sram leakage"]
            power["total"] = power["standard"] + power["sram"] + power["assumed"]
            columns.append((run, count[run.top], power))
        whole = Counter()
        for run, times, power in columns:
            for key, _ in labels:
                whole[key] += times * power[key]
        rows = []
        for key, label in labels:
            rows.append([label] + [mw(times * power[key]) for _, times, power in columns]
                        + [mw(whole[key]), percent(whole[key] / whole["total"])])
        out.append(table(["Group"] + [f"{run.level} x {times}" for run, times, _ in columns]
                         + ["Whole design", "Share"], rows, "Power of the whole design by group (mW)"))
        remainder = whole["total"] - whole["assumed"]
        text = (f"Without the assumed SRAM power the design draws {remainder:.3f} mW, of which the SRAMs' "
                f"clock pins draw {whole['pins']:.3f} mW ({percent(whole['pins'] / remainder)}) and the "
                f"standard cells {whole['standard']:.3f} mW ({percent(whole['standard'] / remainder)}).")
        if len(tops) == 1:
            top = tops[0]
            difference = whole["total"] - top.figures["power_mw"]
            text += (f" The levels add up to {whole['total']:.3f} mW against the {top.figures['power_mw']:.3f} mW "
                     f"of {top.level} (difference {difference:+.6f} mW).")
            if abs(difference) > TOLERANCE_MW:
                self.problems.append(f"the levels add up to {whole['total']:.3f} mW, "
                                     f"not {top.level}'s {top.figures['power_mw']:.3f} mW")
        out.append(paragraph(text))
        return "\n".join(out)


def parse_pairs(values, option):
    pairs = {}
    for value in values or []:
        key, separator, item = value.partition("=")
        if not separator or not key or not item:
            raise InputError(f"{option} takes LEVEL=VALUE, not {value!r}")
        pairs[key] = item
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Break sign-off power down by group, unit, clock gate and net.")
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a sign-off run folder, once per level")
    parser.add_argument("--limits", action="append", metavar="LEVEL=FILE",
                        help="limits file of a level (default signoff/TOP.limits.toml)")
    parser.add_argument("--busy", action="append", metavar="LEVEL=PORT",
                        help="port that is high while the level works (default ppht_walker=wk_busy)")
    parser.add_argument("--depth", type=int, default=2, help="instance levels that make a unit")
    arguments = parser.parse_args()
    try:
        folders = parse_pairs(arguments.run, "--run")
        limits = parse_pairs(arguments.limits, "--limits")
        busy = parse_pairs(arguments.busy, "--busy") or {"ppht_walker": "wk_busy"}
        runs = []
        for level, folder in folders.items():
            folder = Path(folder)
            if not folder.is_dir():
                raise InputError(f"{folder} is not a folder")
            runs.append(Run(level, folder, limits.get(level)))

        # read Liberty for the cells in use
        library = {}
        for run in runs:
            wanted = {cell for cell, _ in run.instances.values()} - set(library)
            if wanted:
                progress(f"{run.level}: reading Liberty for {len(wanted)} cells")
                read_liberty(liberty_paths(run.folder), wanted, library)
        for run in runs:
            run.analyse(library, arguments.depth)

        analysis = Analysis(runs, busy)
        parts = [analysis.groups(), analysis.units(), analysis.spares(), analysis.gating(), analysis.nets(),
                 analysis.idle(), analysis.srams(), analysis.totals()]
    except InputError as error:
        print(f"power_analysis: error: {error}", file=sys.stderr)
        return 1
    print("\n".join(parts))
    for problem in analysis.problems:
        print(f"power_analysis: error: {problem}", file=sys.stderr)
    if analysis.problems:
        return 1
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
