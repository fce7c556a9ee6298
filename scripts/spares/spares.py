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
USED_LEVEL = "keady_ppht"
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
CHAIN_STAGE = CLOCK_STAGE
SCAN_FLOP = re.compile(r"^SDFH")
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


def level_file(text):
    level, _, path = text.partition("=")
    if level not in LEVELS or not path:
        raise argparse.ArgumentTypeError("give LEVEL=FILE with a level of %s" % ", ".join(LEVELS))
    return level, path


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
        self.failures = {item: [] for item in ITEMS + ["used"]}
        self.details = {item: "" for item in ITEMS + ["used"]}
        self.clusters = {}
        self.kinds = {}
        self.boxes = {}
        self.reach = None
        self.used = {}
        self.items = list(ITEMS)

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
                if name in self.used:
                    continue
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
                if self.kinds[name] == "tielo" or name in self.used:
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
        self.site_xs, self.site_ys = xs, ys

        # nearest cluster box of each site
        names = sorted(self.boxes)
        nearest, which = self.nearest(names)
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

    def nearest(self, names):
        xs, ys = self.site_xs, self.site_ys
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
        return np.sqrt(nearest), which

    # the spares that an ECO used, each connected as its list gives
    def read_used(self, path):
        try:
            with open(path) as handle:
                entries = json.load(handle)["used"]
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (path, error.strerror))
        except (ValueError, KeyError, TypeError) as error:
            raise CheckError("%s is no list of used spares: %s" % (path, error))
        if not isinstance(entries, list) or not entries:
            raise CheckError("%s lists no used spare" % path)
        for number, entry in enumerate(entries, 1):
            if not isinstance(entry, dict) or not isinstance(entry.get("name"), str) \
                    or not isinstance(entry.get("master"), str) or not isinstance(entry.get("pins"), dict) \
                    or not all(isinstance(net, str) for net in entry["pins"].values()):
                raise CheckError("%s: entry %d lacks a name, master or pins with a net each" % (path, number))
            if entry["name"] in self.used:
                raise CheckError("%s lists %s twice" % (path, entry["name"]))
            entry["pins"] = {pin: unescape(net) for pin, net in entry["pins"].items()}
            self.used[entry["name"]] = entry
        self.used_from = path
        self.items.insert(ITEMS.index("reach"), "used")

    def check_used(self):
        design = self.design
        tied = 0
        for name in sorted(self.used):
            entry = self.used[name]
            if name not in self.kinds:
                self.fail("used", "%s is listed but is no spare cell of %s" % (name, self.name))
                continue
            master = self.master(name)
            low = self.low_net(self.cluster_of(name))
            if entry["master"] != master.name:
                self.fail("used", "%s is listed as %s but is %s" % (name, entry["master"], master.name))
            for pin in sorted(set(entry["pins"]) - set(master.pins)):
                self.fail("used", "%s is listed with pin %s, which %s lacks" % (name, pin, master.name))
            for pin in sorted(master.inputs()):
                net = design.connection.get((name, pin))
                listed = entry["pins"].get(pin)
                shown = "no net" if net is None else net
                if listed is None:
                    if self.kinds[name] == "flop" and pin == "CLK":
                        if net is None or net == low or self.driven_by_cell(net) is None:
                            self.fail("used", "%s CLK is on %s, which no cell drives" % (name, shown))
                    else:
                        self.fail("used", "%s %s is not listed (%s)" % (name, pin, shown))
                elif net != listed:
                    if net == low:
                        self.fail("used", "%s %s is still on its tie net %s, not on %s" % (name, pin, low, listed))
                    else:
                        self.fail("used", "%s %s is on %s, not on %s" % (name, pin, shown, listed))
                elif net == low:
                    tied += 1
            for pin in sorted(master.outputs()):
                net = design.connection.get((name, pin))
                listed = entry["pins"].get(pin)
                loads = [] if net is None else [item for item in design.nets[net] if item != (name, pin)]
                if listed is None:
                    if loads:
                        self.fail("used", "%s %s is not listed but drives %d pins on %s" % (name, pin, len(loads), net))
                elif net != listed:
                    self.fail("used", "%s %s is on %s, not on %s" % (name, pin, "no net" if net is None else net, listed))
                elif not loads:
                    self.fail("used", "%s %s drives nothing on %s" % (name, pin, net))
        self.details["used"] = "%d listed, %d of their inputs tied as listed" % (len(self.used), tied)

    # reach from the complete clusters, for the record, since a cluster that lost a cell may no longer
    # serve the next ECO
    def complete_reach(self):
        broken = sorted(set(self.cluster_of(name) for name in self.used if name in self.kinds))
        names = [cluster for cluster in sorted(self.boxes) if cluster not in broken]
        record = {"broken": ["spare_" + cluster for cluster in broken], "complete": len(names), "runs": []}
        if not names or not hasattr(self, "site_xs"):
            return record
        nearest, which = self.nearest(names)
        worst = int(np.argmax(nearest))
        record["reach"] = float(nearest[worst])
        record["site"] = (float(self.site_xs[worst]), float(self.site_ys[worst]))
        record["cluster"] = "spare_" + names[which[worst]]
        beyond = nearest > LIMIT
        record["beyond"] = int(np.count_nonzero(beyond))

        # runs of neighbouring sites beyond the limit along each row
        xs, ys, far = self.site_xs[beyond], self.site_ys[beyond], nearest[beyond]
        order = np.lexsort((xs, ys))
        xs, ys, far = xs[order], ys[order], far[order]
        start = 0
        for index in range(1, len(xs) + 1):
            if index < len(xs) and ys[index] == ys[start] and xs[index] - xs[index - 1] < 1.0:
                continue
            record["runs"].append((float(ys[start]), float(xs[start]), float(xs[index - 1]), index - start,
                                   float(far[start:index].max())))
            start = index
        return record

    def run(self):
        self.check_clusters()
        if not self.kinds:
            return
        self.check_fixed()
        self.check_inputs()
        self.check_outputs()
        if self.used:
            self.check_used()
        self.check_reach()

    def passed(self):
        return not any(self.failures.values())


def check_level(name, path, masters, sites, used=None):
    started = time.time()
    progress("%s reading %s" % (name, path))
    design = read_def(path)
    progress("%s %d components, %d nets, %d rows read in %.1f s" % (
        name, len(design.components), len(design.nets), len(design.rows), time.time() - started))
    level = Level(name, design, masters, sites)
    if used:
        level.read_used(used)
        progress("%s %d used spares listed in %s" % (name, len(level.used), used))
    level.run()
    progress("%s checked in %.1f s" % (name, time.time() - started))
    return level


def report(level):
    if level.kinds:
        progress("%s cells by master" % level.name)
        for master, count in sorted(level.by_master.items()):
            print("    %-22s %4d" % (master, count))
    for item in level.items:
        messages = level.failures[item]
        for message in messages[:SHOWN]:
            progress("%s %s: %s" % (level.name, item, message))
        if len(messages) > SHOWN:
            progress("%s %s: and %d more" % (level.name, item, len(messages) - SHOWN))
    print()
    print("%-12s %-9s %-6s %s" % ("Level", "Item", "Result", "Detail"))
    print("%s %s %s %s" % ("-" * 12, "-" * 9, "-" * 6, "-" * 50))
    for item in level.items:
        messages = level.failures[item]
        result = "FAIL" if messages else ("PASS" if level.details[item] else "-")
        detail = level.details[item] or (messages[0] if messages else "not checked")
        if messages and level.details[item]:
            detail += ", %d failures" % len(messages)
        print("%-12s %-9s %-6s %s" % (level.name, item, result, detail))
    print(flush=True)


def report_used(level):
    progress("%s used spares" % level.name)
    for name in sorted(level.used):
        entry = level.used[name]
        print("    %-20s %-22s %-10s %s" % (name, entry["master"], entry.get("role", "-"),
                                           " ".join("%s=%s" % pin for pin in sorted(entry["pins"].items()))))
    record = level.complete_reach()
    progress("%s %d complete clusters, as %s hold%s used cells" % (
        level.name, record["complete"], ", ".join(record["broken"]) or "none",
        "s" if len(record["broken"]) == 1 else ""))
    if "reach" not in record:
        progress("%s the reach from complete clusters was not measured" % level.name)
        return
    progress("%s the farthest site from a complete cluster is (%.2f, %.2f), %.2f um from %s" % (
        (level.name,) + record["site"] + (record["reach"], record["cluster"])))
    if not record["beyond"]:
        progress("%s every site lies within %g um of a complete cluster" % (level.name, LIMIT))
    else:
        progress("%s %d sites lie beyond %g um of a complete cluster, in %d runs along the rows" % (
            level.name, record["beyond"], LIMIT, len(record["runs"])))
        for y, first, last, count, farthest in record["runs"]:
            print("    row at y %.3f um, x %.3f to %.3f um: %d sites, up to %.2f um" % (y, first, last, count, farthest))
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
        path = args.definitions.get(name, os.path.join(args.build, name, args.stage + ".def"))
        try:
            level = check_level(name, path, masters, sites, args.used if name == USED_LEVEL else None)
        except CheckError as error:
            progress("%s FAIL %s" % (name, error))
            failed.append(name)
            continue
        report(level)
        if level.used:
            report_used(level)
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
            if level.used:
                cells[-1]["used"] = name in level.used
                if name in level.used:
                    cells[-1]["role"] = level.used[name].get("role")
                    cells[-1]["output_nets"] = {pin: design.connection.get((name, pin)) for pin in outputs}
        clusters.append({
            "name": "spare_" + cluster,
            "box": rounded(box),
            "centre": rounded([(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]),
            "low_net": level.low_net(cluster),
            "clock_net": clock_net,
            "clock": clock,
            "cells": cells,
        })
        if level.used:
            clusters[-1]["complete"] = not any(cell["used"] for cell in cells)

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
    if level.used:
        record = level.complete_reach()
        spare_map["used_from"] = level.used_from
        spare_map["used"] = sorted(level.used)
        spare_map["complete_reach_um"] = round(record["reach"], 3) if "reach" in record else None
        spare_map["sites_beyond_complete"] = record.get("beyond")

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
    path = args.definition or os.path.join(args.build, args.level, "6_final.def")
    try:
        masters, sites = load_masters()
        level = check_level(args.level, path, masters, sites, args.used)
    except CheckError as error:
        progress("%s FAIL %s" % (args.level, error))
        return 1
    report(level)
    if level.used:
        report_used(level)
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


# The scan chain of each used spare flop

def chain_step(level, net, pin_of_flop):
    """The cell or port that drives NET, and the next net back along the chain."""
    design = level.design
    driver = level.driven_by_cell(net)
    if driver is None:
        ports = [pin for instance, pin in design.nets.get(net, []) if instance == "PIN"]
        blocks = [(instance, pin) for instance, pin in design.nets.get(net, [])
                  if instance != "PIN" and instance in design.components and level.master(instance) is None]
        if ports:
            return ("port", ports[0]), None
        if len(blocks) == 1:
            return ("block", "%s %s" % blocks[0]), None
        raise CheckError("net %s on the chain has no driver" % net)
    instance, pin = driver
    master = level.master(instance)
    if SCAN_FLOP.match(master.name) and pin == "QN":
        return ("flop", instance), design.connection.get((instance, pin_of_flop))
    inputs = master.inputs()
    if CHAIN_STAGE.match(master.name) and len(inputs) == 1:
        return ("stage", instance), design.connection.get((instance, inputs[0]))
    raise CheckError("net %s on the chain is driven by %s (%s), no flop, buffer or inverter" % (net, instance, master.name))


def chain_loads(level, net):
    """The SI pins and ports that NET reaches through buffers and inverters."""
    design = level.design
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                if level.driven_by_cell(net) is not None:
                    found.append(("port", pin, None))
                continue
            master = level.master(instance)
            if master is None:
                if pin.startswith("scan_in") or pin.startswith("scan_ret_in"):
                    found.append(("block", "%s %s" % (instance, pin), None))
                continue
            if master.pins.get(pin) != "INPUT":
                continue
            if SCAN_FLOP.match(master.name) and pin == "SI":
                found.append(("flop", instance, design.connection.get((instance, "QN"))))
            elif CHAIN_STAGE.match(master.name) and len(master.inputs()) == 1:
                outputs = master.outputs()
                following = design.connection.get((instance, outputs[0])) if outputs else None
                if following:
                    frontier.append(following)
    return [item for item in found if item[0] != "port" or item[1].startswith("scan_")]


def trace_used_flop(level, name):
    design = level.design
    before = []
    net = design.connection.get((name, "SI"))
    low = level.low_net(level.cluster_of(name))
    if net is None or net == low:
        raise CheckError("%s SI is on %s, off every chain" % (name, net or "no net"))
    start = None
    for _ in range(100000):
        (kind, item), net = chain_step(level, net, "SI")
        if kind in ("port", "block"):
            start = item
            break
        if kind == "flop":
            before.append(item)
        if net is None:
            raise CheckError("%s, on the chain before %s, has no scan input net" % (item, name))
    else:
        raise CheckError("the chain before %s turns in a loop" % name)
    after = []
    net = design.connection.get((name, "QN"))
    finish = None
    for _ in range(100000):
        if net is None:
            raise CheckError("the chain after %s ends on a flop without QN" % (after[-1] if after else name))
        found = chain_loads(level, net)
        if len(found) != 1:
            raise CheckError("the chain after %s reaches %d scan inputs or outputs, not one: %s" % (
                after[-1] if after else name, len(found), ", ".join(item[1] for item in found[:4]) or "none"))
        kind, item, net = found[0]
        if kind in ("port", "block"):
            finish = item
            break
        after.append(item)
    else:
        raise CheckError("the chain after %s turns in a loop" % name)
    return start, list(reversed(before)), after, finish


def command_chain(args):
    try:
        masters, sites = load_masters()
        level = check_level(args.level, args.definition, masters, sites, args.used)
    except CheckError as error:
        progress("%s FAIL %s" % (args.level, error))
        return 1
    flops = [name for name in sorted(level.used) if level.kinds.get(name) == "flop"]
    if not flops:
        progress("%s FAIL %s lists no spare flop" % (args.level, args.used))
        return 1
    failed = 0
    for name in flops:
        try:
            start, before, after, finish = trace_used_flop(level, name)
        except CheckError as error:
            progress("%s FAIL %s" % (args.level, error))
            failed += 1
            continue
        length = len(before) + 1 + len(after)
        progress("%s %s is flop %d of %d on the chain from %s to %s" % (
            args.level, name, len(before) + 1, length, start, finish))
        print("    before  %s" % (before[-1] if before else start))
        print("    after   %s" % (after[0] if after else finish))
    if failed:
        progress("FAIL, %d of %d used flops on no chain" % (failed, len(flops)))
        return 1
    progress("PASS, %d used flop%s on %s chains" % (len(flops), "" if len(flops) == 1 else "s", args.level))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of each level and write their map")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="check the spares of placed or final DEFs")
    check.add_argument("--build", default="build")
    check.add_argument("--stage", default="3_place")
    check.add_argument("--levels", nargs="+", default=LEVELS)
    check.add_argument("--def", dest="definitions", type=level_file, action="append", default=[],
                       metavar="LEVEL=FILE", help="read this DEF for a level")
    check.add_argument("--used", help="JSON list of the spares of %s that an ECO used" % USED_LEVEL)
    spare_map = commands.add_parser("map", help="check a level's final DEF and write its spare map")
    spare_map.add_argument("--build", default="build")
    spare_map.add_argument("--level", required=True)
    spare_map.add_argument("--out", required=True)
    spare_map.add_argument("--def", dest="definition", help="read this DEF, not BUILD/LEVEL/6_final.def")
    spare_map.add_argument("--used", help="JSON list of the used spares, marked in the map")
    chain = commands.add_parser("chain", help="trace the scan chain of every used spare flop")
    chain.add_argument("--def", dest="definition", required=True)
    chain.add_argument("--used", required=True)
    chain.add_argument("--level", default=USED_LEVEL)
    args = parser.parse_args()
    if args.command == "check":
        args.definitions = dict(args.definitions)
        if args.used and USED_LEVEL not in args.levels:
            parser.error("--used lists spares of %s, which is not among the levels" % USED_LEVEL)
        return command_check(args)
    if args.command == "chain":
        return command_chain(args)
    return command_map(args)


if __name__ == "__main__":
    sys.exit(main())
