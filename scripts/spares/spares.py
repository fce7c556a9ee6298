#!/usr/bin/env python3
# Spare cell check and map

import argparse
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy as np

LEVELS = ["ppht_accum", "ppht_walker", "keady_ppht"]
LIMIT = 30
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LEFS = [os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt)
             for vt in ("R", "L", "SL")]

MIX = [
    ("flop", "SDFHx1_ASAP7_75t_R", 2),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2", "NOR2x1_ASAP7_75t_L", 2),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1),
    ("xor2", "XOR2x1_ASAP7_75t_L", 1),
    ("xnor2", "XNOR2x1_ASAP7_75t_L", 1),
    ("inv", "INVx2_ASAP7_75t_L", 2),
    ("buf", "BUFx2_ASAP7_75t_L", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
]
MASTER_OF = {kind: master for kind, master, count in MIX}
COUNT_OF = {kind: count for kind, master, count in MIX}

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
CLOCK_ROOTS = {"clk_root_net": "clk", "reg_clk_root_net": "reg_clk"}
CLOCK_STAGE = re.compile(r"^(BUF|INV|CKINV|HB)")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)\s*")
SKIPPED_SECTIONS = {"PINS", "VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "FILLS", "GROUPS",
                    "REGIONS", "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
ITEMS = ["clusters", "fixed", "inputs", "outputs", "reach"]
SHOWN = 20


class CheckError(Exception):
    pass


def progress(text):
    print("spares: " + text, flush=True)


def unescape(name):
    return name.replace("\\", "")


# Read the cell LEFs

class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (path, error.strerror))
        macro = site = pin = None
        direction = use = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = masters.setdefault(words[1], Master(words[1]))
                elif key == "SITE" and macro is None:
                    site = words[1]
                elif key == "SIZE" and pin is None and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro.size = size
                    elif site is not None:
                        sites[site] = size
                elif key == "PIN" and macro is not None:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif key == "DIRECTION" and pin is not None:
                    direction = words[1]
                elif key == "USE" and pin is not None:
                    use = words[1]
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            macro.pins[pin] = direction
                        pin = None
                    elif macro is not None and words[1] == macro.name:
                        macro = None
                    elif site is not None and words[1] == site:
                        site = None
    return masters, sites


# Read one DEF in a single pass, keeping the rows, every component and every net's pins but no routing

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = None
        self.orient = None


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.connection = {}
        self.doubled = []


def parse_component(text, number):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise CheckError("line %d: cannot read component %r" % (number, text[:80]))
    component = Component(unescape(words[1]), words[2])
    for index, word in enumerate(words):
        if word != "+" or index + 1 >= len(words):
            continue
        status = words[index + 1]
        if status in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError
                component.x = int(words[index + 3])
                component.y = int(words[index + 4])
                component.orient = words[index + 6]
            except (IndexError, ValueError):
                raise CheckError("line %d: cannot read the place of %s" % (number, component.name))
            component.status = status
        elif status == "UNPLACED":
            component.status = status
    return component


def read_def(path):
    design = Design(path)
    section = None
    declared = {}
    pending = []
    net = None
    routing = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            # skip routing quickly
            if routing:
                if line.rstrip().endswith(";"):
                    routing = False
                    net = None
                continue

            if section == "NETS":
                stripped = line.strip()
                if not stripped:
                    continue
                if stripped.startswith("END NETS"):
                    section = None
                    continue
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = unescape(words[1])
                    if net in design.nets:
                        raise CheckError("line %d: net %s is listed twice" % (number, net))
                    design.nets[net] = []
                    rest = words[2] if len(words) > 2 else ""
                elif net is None:
                    raise CheckError("line %d: cannot read %r in NETS" % (number, stripped[:80]))
                else:
                    rest = stripped
                position = 0
                while True:
                    match = PIN_PAIR.match(rest, position)
                    if not match:
                        break
                    instance, pin = unescape(match.group(1)), unescape(match.group(2))
                    design.nets[net].append((instance, pin))
                    if instance != "PIN":
                        if (instance, pin) in design.connection:
                            design.doubled.append((instance, pin, design.connection[(instance, pin)], net))
                        else:
                            design.connection[(instance, pin)] = net
                    position = match.end()
                rest = rest[position:].strip()
                if not rest:
                    continue
                if rest == ";":
                    net = None
                elif rest.startswith("+"):
                    if rest.endswith(";"):
                        net = None
                    else:
                        routing = True
                else:
                    raise CheckError("line %d: cannot read %r in net %s" % (number, rest[:80], net))
                continue

            if section == "COMPONENTS":
                stripped = line.strip()
                if stripped.startswith("END COMPONENTS"):
                    if pending:
                        raise CheckError("line %d: component entry without its ending ;" % number)
                    section = None
                    continue
                if not stripped:
                    continue
                pending.append(stripped)
                if stripped.endswith(";"):
                    component = parse_component(" ".join(pending), number)
                    if component.name in design.components:
                        raise CheckError("line %d: component %s is listed twice" % (number, component.name))
                    design.components[component.name] = component
                    pending = []
                continue

            if section is not None:
                if line.startswith("END " + section):
                    section = None
                continue

            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("COMPONENTS", "NETS"):
                section = key
                declared[key] = int(words[1])
            elif key in SKIPPED_SECTIONS:
                section = key
            elif key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS":
                design.units = int(words[3])
            elif key == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                try:
                    design.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                        int(words[11]), int(words[12])))
                except (IndexError, ValueError):
                    raise CheckError("line %d: cannot read %r" % (number, line.strip()[:80]))

    # hold the counts to those declared
    if section is not None or routing or pending:
        raise CheckError("%s ends inside %s" % (path, section or "a net"))
    if design.units is None:
        raise CheckError("%s has no UNITS DISTANCE MICRONS" % path)
    for key, found in (("COMPONENTS", len(design.components)), ("NETS", len(design.nets))):
        if key not in declared:
            raise CheckError("%s has no %s section" % (path, key))
        if declared[key] != found:
            raise CheckError("%s declares %d %s but %d were read" % (path, declared[key], key, found))
    return design


# The checks of one level

class Level:
    def __init__(self, name, design, masters, sites):
        self.name = name
        self.design = design
        self.masters = masters
        self.sites = sites
        self.failures = {item: [] for item in ITEMS}
        self.details = {item: "" for item in ITEMS}
        self.clusters = {}
        self.kinds = {}
        self.boxes = {}
        self.reach = None

    def fail(self, item, message):
        self.failures[item].append(message)

    def um(self, value):
        return value / float(self.design.units)

    def master(self, name):
        return self.masters.get(self.design.components[name].master)

    def driven_by_cell(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" or instance not in self.design.components:
                continue
            master = self.master(instance)
            if master is not None and master.pins.get(pin) == "OUTPUT":
                return instance, pin
        return None

    def low_net(self, cluster):
        return "spare_%s_low" % cluster

    def cluster_of(self, name):
        return SPARE.match(name).group(1)

    # clusters and cells by type
    def check_clusters(self):
        cells = defaultdict(dict)
        for name, component in self.design.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE.match(name)
            if not match:
                self.fail("clusters", "%s is not named spare_cNN_<kind>_<n>" % name)
                continue
            cluster, kind, index = match.group(1), match.group(2), int(match.group(3))
            if kind not in MASTER_OF:
                self.fail("clusters", "%s is of no known kind" % name)
                continue
            if component.master not in self.masters:
                self.fail("clusters", "%s is %s, which no cell LEF holds" % (name, component.master))
                continue
            if component.master != MASTER_OF[kind]:
                self.fail("clusters", "%s is %s, not %s" % (name, component.master, MASTER_OF[kind]))
            if index >= COUNT_OF[kind]:
                self.fail("clusters", "%s is one %s too many in spare_%s" % (name, kind, cluster))
            cells[cluster][name] = kind

        if not cells:
            self.fail("clusters", "no spare cells in %s" % self.design.path)
            return

        for cluster in sorted(cells):
            kinds = cells[cluster]
            have = set(kinds)
            flops = [name for name, kind in kinds.items() if kind == "flop"]
            for kind, master, count in MIX:
                if kind == "flop" and not flops:
                    continue
                for index in range(count):
                    name = "spare_%s_%s_%d" % (cluster, kind, index)
                    if name not in have:
                        self.fail("clusters", "spare_%s lacks %s" % (cluster, name))
            if len(flops) not in (0, COUNT_OF["flop"]):
                self.fail("clusters", "spare_%s has %d flop%s, not 0 or %d" % (
                    cluster, len(flops), "" if len(flops) == 1 else "s", COUNT_OF["flop"]))
        self.clusters = {cluster: sorted(kinds) for cluster, kinds in cells.items()}
        self.kinds = {name: kind for kinds in cells.values() for name, kind in kinds.items()}

        self.by_master = Counter(self.design.components[name].master for name in self.kinds)
        with_flops = sum(1 for kinds in cells.values() if "flop" in kinds.values())
        self.details["clusters"] = "%d clusters, %d with flops, %d cells" % (len(cells), with_flops, len(self.kinds))

    # placed and fixed
    def check_fixed(self):
        fixed = 0
        for name in sorted(self.kinds):
            status = self.design.components[name].status
            if status == "FIXED":
                fixed += 1
            elif status == "UNPLACED":
                self.fail("fixed", "%s is not placed" % name)
            else:
                self.fail("fixed", "%s is %s, not FIXED" % (name, status))
        self.details["fixed"] = "%d of %d FIXED" % (fixed, len(self.kinds))

    # inputs tied
    def check_inputs(self):
        clocks = set()
        tied = 0
        for cluster in sorted(self.clusters):
            low = self.low_net(cluster)
            tielo = "spare_%s_tielo_0" % cluster
            if tielo in self.kinds:
                for pin in self.master(tielo).outputs():
                    if self.design.connection.get((tielo, pin)) != low:
                        self.fail("inputs", "%s %s does not drive %s" % (tielo, pin, low))
            for name in self.clusters[cluster]:
                kind = self.kinds[name]
                for pin in sorted(self.master(name).inputs()):
                    net = self.design.connection.get((name, pin))
                    if kind == "flop" and pin == "CLK":
                        if net is None:
                            self.fail("inputs", "%s CLK is on no net" % name)
                        elif net == low:
                            self.fail("inputs", "%s CLK is on %s" % (name, low))
                        elif self.driven_by_cell(net) is None:
                            self.fail("inputs", "%s CLK is on %s, which no cell drives" % (name, net))
                        else:
                            clocks.add(net)
                    elif net != low:
                        self.fail("inputs", "%s %s is not on %s (%s)" % (
                            name, pin, low, "no net" if net is None else "on " + net))
                    else:
                        tied += 1
        self.details["inputs"] = "%d inputs tied low, %d clock nets at the flops" % (tied, len(clocks))

    # outputs unloaded
    def check_outputs(self):
        open_outputs = 0
        for cluster in sorted(self.clusters):
            low = self.low_net(cluster)
            for name in self.clusters[cluster]:
                if self.kinds[name] == "tielo":
                    continue
                for pin in sorted(self.master(name).outputs()):
                    net = self.design.connection.get((name, pin))
                    others = [] if net is None else [entry for entry in self.design.nets[net] if entry != (name, pin)]
                    if others:
                        self.fail("outputs", "%s %s drives %d pins on %s" % (name, pin, len(others), net))
                    else:
                        open_outputs += 1

            # the low net carries its cluster's inputs alone
            for instance, pin in self.design.nets.get(low, []):
                if instance == "PIN":
                    self.fail("outputs", "%s carries port %s" % (low, pin))
                    continue
                if instance == "spare_%s_tielo_0" % cluster and pin in self.master(instance).outputs():
                    continue
                own = instance in self.kinds and self.cluster_of(instance) == cluster
                if not own or self.master(instance).pins.get(pin) != "INPUT":
                    self.fail("outputs", "%s carries %s %s, which is not an input of spare_%s" % (
                        low, instance, pin, cluster))
        for instance, pin, first, second in self.design.doubled:
            if instance in self.kinds:
                self.fail("outputs", "%s %s is on both %s and %s" % (instance, pin, first, second))
        self.details["outputs"] = "%d outputs open" % open_outputs

    # reach from every site
    def check_reach(self):
        design = self.design
        if not design.rows:
            self.fail("reach", "%s has no rows" % design.path)
            return
        for cluster in sorted(self.clusters):
            boxes = []
            for name in self.clusters[cluster]:
                component = design.components[name]
                if component.x is None:
                    continue
                width, height = self.master(name).size
                if component.orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = self.um(component.x), self.um(component.y)
                boxes.append((x, y, x + width, y + height))
            if not boxes:
                self.fail("reach", "spare_%s has no placed cell" % cluster)
                continue
            self.boxes[cluster] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        if not self.boxes:
            return

        # site centres of every row
        xs = []
        ys = []
        for site, x, y, across, up, step_x, step_y in design.rows:
            if site not in self.sites:
                self.fail("reach", "rows of site %s, which no cell LEF holds" % site)
                return
            width, height = self.sites[site]
            columns = self.um(x) + np.arange(across) * self.um(step_x) + width / 2
            rows = self.um(y) + np.arange(up) * self.um(step_y) + height / 2
            xs.append(np.tile(columns, up))
            ys.append(np.repeat(rows, across))
        xs = np.concatenate(xs)
        ys = np.concatenate(ys)

        # nearest cluster box of each site
        names = sorted(self.boxes)
        nearest = np.full(xs.shape, np.inf)
        which = np.zeros(xs.shape, dtype=np.int32)
        for index, cluster in enumerate(names):
            x0, y0, x1, y1 = self.boxes[cluster]
            dx = np.maximum(np.maximum(x0 - xs, xs - x1), 0.0)
            dy = np.maximum(np.maximum(y0 - ys, ys - y1), 0.0)
            distance = dx * dx + dy * dy
            closer = distance < nearest
            nearest[closer] = distance[closer]
            which[closer] = index
        nearest = np.sqrt(nearest)
        worst = int(np.argmax(nearest))
        self.reach = float(nearest[worst])
        self.reach_site = (float(xs[worst]), float(ys[worst]))
        self.reach_cluster = "spare_" + names[which[worst]]
        beyond = int(np.count_nonzero(nearest > LIMIT))
        if beyond:
            self.fail("reach", "site (%.2f, %.2f) lies %.1f um from the nearest cluster, beyond %g um" % (
                self.reach_site + (self.reach, LIMIT)))
            self.fail("reach", "%d of %d sites lie beyond %g um" % (beyond, len(xs), LIMIT))
        self.details["reach"] = "%.2f um at site (%.2f, %.2f) from %s, %d sites" % (
            (self.reach,) + self.reach_site + (self.reach_cluster, len(xs)))

    def run(self):
        self.check_clusters()
        if not self.kinds:
            return
        self.check_fixed()
        self.check_inputs()
        self.check_outputs()
        self.check_reach()

    def passed(self):
        return not any(self.failures.values())


def check_level(name, path, masters, sites):
    started = time.time()
    progress("%s reading %s" % (name, path))
    design = read_def(path)
    progress("%s %d components, %d nets, %d rows read in %.1f s" % (
        name, len(design.components), len(design.nets), len(design.rows), time.time() - started))
    level = Level(name, design, masters, sites)
    level.run()
    progress("%s checked in %.1f s" % (name, time.time() - started))
    return level


def report(level):
    if level.kinds:
        progress("%s cells by master" % level.name)
        for master, count in sorted(level.by_master.items()):
            print("    %-22s %4d" % (master, count))
    for item in ITEMS:
        messages = level.failures[item]
        for message in messages[:SHOWN]:
            progress("%s %s: %s" % (level.name, item, message))
        if len(messages) > SHOWN:
            progress("%s %s: and %d more" % (level.name, item, len(messages) - SHOWN))
    print()
    print("%-12s %-9s %-6s %s" % ("Level", "Item", "Result", "Detail"))
    print("%s %s %s %s" % ("-" * 12, "-" * 9, "-" * 6, "-" * 50))
    for item in ITEMS:
        messages = level.failures[item]
        result = "FAIL" if messages else ("PASS" if level.details[item] else "-")
        detail = level.details[item] or (messages[0] if messages else "not checked")
        if messages and level.details[item]:
            detail += ", %d failures" % len(messages)
        print("%-12s %-9s %-6s %s" % (level.name, item, result, detail))
    print(flush=True)


def load_masters():
    masters, sites = read_lefs(CELL_LEFS)
    missing = [master for kind, master, count in MIX if master not in masters]
    if missing:
        raise CheckError("the cell LEFs hold no %s" % ", ".join(missing))
    return masters, sites


def command_check(args):
    try:
        masters, sites = load_masters()
    except CheckError as error:
        progress("FAIL " + str(error))
        return 1
    failed = []
    for name in args.levels:
        path = os.path.join(args.build, name, args.stage + ".def")
        try:
            level = check_level(name, path, masters, sites)
        except CheckError as error:
            progress("%s FAIL %s" % (name, error))
            failed.append(name)
            continue
        report(level)
        if not level.passed():
            failed.append(name)
    if failed:
        progress("FAIL at %s" % " ".join(failed))
        return 1
    progress("PASS at %s" % " ".join(args.levels))
    return 0


# The spare map

def trace_clock(level, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in CLOCK_ROOTS:
            return CLOCK_ROOTS[net]
        ports = [pin for instance, pin in level.design.nets.get(net, []) if instance == "PIN"]
        driver = level.driven_by_cell(net)
        if driver is None:
            if ports:
                return ports[0]
            raise CheckError("clock net %s has no driver" % net)
        instance = driver[0]
        master = level.master(instance)
        inputs = master.inputs()
        if not CLOCK_STAGE.match(master.name) or len(inputs) != 1:
            raise CheckError("clock net %s is driven by %s (%s), not a buffer or inverter" % (
                net, instance, master.name))
        net = level.design.connection.get((instance, inputs[0]))
        if net is None:
            raise CheckError("%s %s, on the clock path, is on no net" % (instance, inputs[0]))
    raise CheckError("the clock path through %s turns in a loop" % net)


def rounded(values):
    return [round(value, 4) for value in values]


def build_map(level):
    design = level.design
    clusters = []
    for cluster in sorted(level.clusters):
        names = level.clusters[cluster]
        flops = [name for name in names if level.kinds[name] == "flop"]
        clock_net = clock = None
        if flops:
            clock_net = design.connection[(flops[0], "CLK")]
            roots = set(trace_clock(level, design.connection[(flop, "CLK")]) for flop in flops)
            if len(roots) != 1:
                raise CheckError("the flops of spare_%s are on clocks %s" % (cluster, ", ".join(sorted(roots))))
            clock = roots.pop()
        box = level.boxes[cluster]
        cells = []
        order = {kind: index for index, (kind, master, count) in enumerate(MIX)}
        for name in sorted(names, key=lambda name: (order[level.kinds[name]], name)):
            component = design.components[name]
            master = level.master(name)
            outputs = master.outputs()
            cells.append({
                "name": name,
                "kind": level.kinds[name],
                "master": component.master,
                "origin": rounded([level.um(component.x), level.um(component.y)]),
                "orient": component.orient,
                "inputs": {pin: design.connection.get((name, pin)) for pin in sorted(master.inputs())},
                "output": outputs[0] if len(outputs) == 1 else outputs,
            })
        clusters.append({
            "name": "spare_" + cluster,
            "box": rounded(box),
            "centre": rounded([(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]),
            "low_net": level.low_net(cluster),
            "clock_net": clock_net,
            "clock": clock,
            "cells": cells,
        })

    spare_map = {
        "generated_by": " ".join([sys.argv[0]] + sys.argv[1:]),
        "design": design.name,
        "source": design.path,
        "units": "um",
        "limit_um": LIMIT,
        "reach_um": round(level.reach, 3),
        "cells_by_master": dict(sorted(level.by_master.items())),
        "clusters": clusters,
    }

    # hardened blocks, whose own maps hold their spares
    blocks = []
    for name in sorted(design.components):
        component = design.components[name]
        if component.master in LEVELS and component.master != level.name:
            blocks.append({
                "name": name,
                "master": component.master,
                "origin": rounded([level.um(component.x), level.um(component.y)]),
                "orient": component.orient,
                "map": "../%s/%s.spares.json" % (component.master, component.master),
            })
    if level.name == "keady_ppht":
        if not blocks:
            raise CheckError("keady_ppht holds no instance of ppht_accum or ppht_walker")
        spare_map["blocks"] = blocks
    return spare_map


def command_map(args):
    path = os.path.join(args.build, args.level, "6_final.def")
    try:
        masters, sites = load_masters()
        level = check_level(args.level, path, masters, sites)
    except CheckError as error:
        progress("%s FAIL %s" % (args.level, error))
        return 1
    report(level)
    if not level.passed():
        progress("FAIL at %s, so no map is written" % args.level)
        return 1
    try:
        spare_map = build_map(level)
    except CheckError as error:
        progress("%s FAIL %s" % (args.level, error))
        return 1

    # write through a temporary file so that make never keeps half a map
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    temporary = args.out + ".part"
    with open(temporary, "w") as handle:
        json.dump(spare_map, handle, indent=1)
        handle.write("\n")
    os.replace(temporary, args.out)
    progress("%s map of %d clusters written to %s" % (args.level, len(spare_map["clusters"]), args.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of each level and write their map")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="check the spares of placed or final DEFs")
    check.add_argument("--build", default="build")
    check.add_argument("--stage", default="3_place")
    check.add_argument("--levels", nargs="+", default=LEVELS)
    spare_map = commands.add_parser("map", help="check a level's final DEF and write its spare map")
    spare_map.add_argument("--build", default="build")
    spare_map.add_argument("--level", required=True)
    spare_map.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "check":
        return command_check(args)
    return command_map(args)


if __name__ == "__main__":
    sys.exit(main())
