# Top-level drop at the partitions' feed vias

import collections
import csv
import hashlib
import json
import os
import re
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
NODE = re.compile(r"^(node|itermnode|bpinnode)_(\w+?)_(-?\d+)_(-?\d+)$", re.I)

# The voltage file gives volts to six places, so a solution must match it to within two microvolts.
TOLERANCE_MV = 0.002


class CheckError(Exception):
    pass


def say(text):
    print("ir_sum: " + text, flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stem(rail):
    return re.sub(r"[^\w.!-]", "_", rail)


def run_files(run, rail):
    """The solver script and voltage file of one rail of a sign-off run."""
    folder = os.path.join(run, "ir")
    script = os.path.join(folder, stem(rail) + ".tcl")
    voltages = os.path.join(folder, stem(rail) + ".voltage.csv")
    for path in (script, voltages):
        if not os.path.isfile(path):
            raise CheckError("the top's run %s has no %s" % (run, path))
    return script, voltages


def script_settings(script):
    """The supply in volts, each instance's power in watts, and the source shapes as (layer, x0, y0, x1, y1)
    in database units, that the run gave its solver."""
    volts = None
    watts = None
    sources = None
    with open(script) as handle:
        for line in handle:
            if line.startswith("set ::so::volts "):
                volts = float(line.split('"')[1])
            elif line.startswith("set ::so::watts "):
                words = re.findall(r'"((?:[^"\\]|\\.)*)"', line)
                watts = {words[index].replace("\\", ""): float(words[index + 1]) for index in range(0, len(words) - 1, 2)}
            elif line.startswith("set ::so::sources "):
                sources = [(layer,) + tuple(int(value) for value in corners) for layer, *corners in
                           re.findall(r'\[list "([^"]+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]
    if volts is None or watts is None or not sources:
        raise CheckError("%s gives no supply, no instance power or no sources" % script)
    return volts, watts, sources


def run_solver(script, work, openroad):
    """Run the sign-off's solver script again in the work folder, with the network and pins written out."""
    with open(script) as handle:
        text = handle.read()
    lines = re.findall(r"^analyze_power_grid .*$", text, re.M)
    if len(lines) != 1:
        raise CheckError("%s has %d analyze_power_grid lines, not one" % (script, len(lines)))
    text = text.replace(lines[0], "source %s" % os.path.join(HERE, "feeds.tcl"))
    derived = os.path.join(work, "solver.tcl")
    with open(derived, "w") as handle:
        handle.write(text)
    log = os.path.join(work, "solver.log")
    try:
        with open(log, "w") as output:
            code = subprocess.call(openroad.split() + [os.path.abspath(derived)], cwd=work, stdout=output, stderr=subprocess.STDOUT)
    except OSError as error:
        raise CheckError("the solver could not start: %s" % error)
    with open(log) as handle:
        finished = "SCRIPT FINISHED" in handle.read()
    if code != 0 or not finished:
        raise CheckError("the solver failed on %s, see %s" % (script, log))
    return os.path.join(work, "network.sp"), os.path.join(work, "pins.tsv")


# Orientations of a placed block, as the sign of x and y and whether the two are swapped
ORIENTATIONS = {"R0": (1, 1, False), "R90": (-1, 1, True), "R180": (-1, -1, False), "R270": (1, -1, True),
                "MY": (-1, 1, False), "MX": (1, -1, False), "MXR90": (1, 1, True), "MYR90": (-1, -1, True)}


def placed(shape, orient, width, height, box):
    """A rectangle of a block's own coordinates in the top's, for the block's orientation and placed box."""
    sign_x, sign_y, swap = ORIENTATIONS[orient]

    def turn(x, y):
        x, y = (y, x) if swap else (x, y)
        return sign_x * x, sign_y * y

    corners = [turn(x, y) for x, y in ((shape[0], shape[1]), (shape[2], shape[3]))]
    outline = [turn(x, y) for x, y in ((0, 0), (width, height))]
    shift_x = box[0] - min(x for x, _ in outline)
    shift_y = box[1] - min(y for _, y in outline)
    return (min(x for x, _ in corners) + shift_x, min(y for _, y in corners) + shift_y,
            max(x for x, _ in corners) + shift_x, max(y for _, y in corners) + shift_y)


def read_pins(path):
    """{instance: (master, [(layer, x0, y0, x1, y1)])} in the top's database units, the units per micron
    and the net's use."""
    units = None
    use = None
    blocks = {}
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] == "net":
                use = fields[2]
            elif fields[0] == "block":
                instance = fields[1].replace("\\", "")
                if fields[3] not in ORIENTATIONS:
                    raise CheckError("%s: %s has an orientation %s that is not known here" % (path, instance, fields[3]))
                blocks[instance] = (fields[2], fields[3], int(fields[4]), int(fields[5]), [int(value) for value in fields[6:10]])
                pins[instance] = (fields[2], [])
            elif fields[0] == "pin":
                instance = fields[1].replace("\\", "")
                master, orient, width, height, box = blocks[instance]
                shape = placed([int(value) for value in fields[3:7]], orient, width, height, box)
                pins[instance][1].append((fields[2],) + shape)
    if not units or use not in ("POWER", "GROUND"):
        raise CheckError("%s gives no database units or no use of the net" % path)
    return pins, units, use


def read_resistors(path):
    """The network's resistors as (node, node, ohms)."""
    resistors = []
    complete = False
    with open(path) as handle:
        for line in handle:
            if line[:1] in "Rr":
                fields = line.split()
                resistors.append((fields[1], fields[2], float(fields[3].split("=")[-1])))
            elif line.startswith("* Sinks"):
                complete = True
                break
    if not resistors or not complete:
        raise CheckError("%s holds no whole resistive network" % path)
    return resistors


def node_place(name, units):
    """(layer, x, y in um, kind of node) of a node of the network, or None for any other name."""
    match = NODE.match(name)
    if not match:
        return None
    return match.group(2).upper(), int(match.group(3)) / units, int(match.group(4)) / units, match.group(1).lower()


def terminal_node(row, units):
    return "itermnode_%s_%d_%d" % (row["Layer"].lower(), round(float(row["X location"]) * units),
                                  round(float(row["Y location"]) * units))


def sinks(voltages, volts, watts, units):
    """Current in amperes drawn at each terminal node. The solver draws an instance's power at the supply,
    split over the instance's terminals on the net, and several instances can share a node's name."""
    rows = collections.defaultdict(list)
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            rows[row["Instance"].replace("\\", "")].append(terminal_node(row, units))
    lost = [name for name, power in watts.items() if power > 0 and name not in rows]
    if lost:
        raise CheckError("the voltage file %s has no terminal of %d powered instances, among them %s"
                         % (voltages, len(lost), ", ".join(lost[:3])))
    amperes = collections.defaultdict(float)
    for name, nodes in rows.items():
        for node in nodes:
            amperes[node] += watts.get(name, 0.0) / volts / len(nodes)
    return amperes


def source_nodes(nodes, shapes, units):
    """The grid nodes that the run's source shapes cover, each of which the solver holds at the supply."""
    found = []
    for name in nodes:
        place = node_place(name, units)
        if place and place[3] != "itermnode" and any(on_shape(place, shape, units) for shape in shapes):
            found.append(name)
    return sorted(found)


def solve_deck(resistors, amperes, shapes, nominal, use, units, work, spice):
    """Node voltages of the network, solved by the circuit simulator: {node name in lower case: volts}."""
    deck = os.path.join(work, "network.cir")
    raw = os.path.join(work, "network.raw")
    nodes = {name.lower() for first, second, _ in resistors for name in (first, second)}
    sources = source_nodes(nodes, shapes, units)
    if not sources:
        raise CheckError("no node of the network of %s lies under the run's sources" % work)
    with open(deck, "w") as handle:
        handle.write("* supply network\n")
        for index, (first, second, ohms) in enumerate(resistors):
            handle.write("R%d %s %s %.9g\n" % (index, first.lower(), second.lower(), ohms))
        for index, (node, current) in enumerate(sorted(amperes.items())):
            if node not in nodes:
                raise CheckError("the network of %s has no node %s" % (work, node))
            # Cells draw current out of a power net and push it into a ground net.
            ends = (node, "0") if use == "POWER" else ("0", node)
            handle.write("I%d %s %s %.9g\n" % ((index,) + ends + (current,)))
        for index, node in enumerate(sources):
            handle.write("V%d %s 0 %.9g\n" % (index, node, nominal))
        handle.write(".control\nset filetype=ascii\nop\nwrite %s\n.endc\n.end\n" % os.path.basename(raw))
    if os.path.exists(raw):
        os.remove(raw)
    log = os.path.join(work, "network.log")
    try:
        with open(log, "w") as output:
            code = subprocess.call(spice.split() + [os.path.basename(deck)], cwd=work, stdout=output, stderr=subprocess.STDOUT)
    except OSError as error:
        raise CheckError("the circuit simulator could not start: %s" % error)
    if code != 0 or not os.path.isfile(raw):
        raise CheckError("the circuit simulator could not solve %s, see %s" % (deck, log))
    return read_raw(raw), len(sources)


def read_raw(path):
    """{node name: volts} from an ASCII raw file of one operating point."""
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("Variables:"):
                break
        for line in handle:
            if line.startswith("Values:"):
                break
            fields = line.split()
            if len(fields) >= 3 and fields[2] == "voltage":
                names[int(fields[0])] = re.sub(r"^v\((.*)\)$", r"\1", fields[1]).lower()
        values = []
        for line in handle:
            fields = line.split()
            if fields:
                values.append(float(fields[-1]))
    if not names or len(values) < max(names) + 1:
        raise CheckError("the circuit simulator gave no node voltages in %s" % path)
    return {name: values[index] for index, name in names.items()}


def compare(voltages, volts, units):
    """Hold the solution to the run's voltage file at every instance terminal: (rows, worst difference in mV)."""
    worst = 0.0
    count = 0
    missing = []
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            name = terminal_node(row, units)
            if name not in volts:
                missing.append(row["Instance"])
                continue
            worst = max(worst, 1000.0 * abs(volts[name] - float(row["Voltage"])))
            count += 1
    if missing:
        raise CheckError("the solved network has no terminal node of %d instances of %s, among them %s"
                         % (len(missing), voltages, ", ".join(missing[:3])))
    return count, worst


def on_shape(place, shape, units):
    layer, x, y = place[:3]
    return layer == shape[0] and shape[1] <= x * units <= shape[3] and shape[2] <= y * units <= shape[4]


def feed_vias(resistors, pins, volts, nominal, units):
    """{instance: [via]} of every resistor that joins a grid node on a block's pin shape to one on another layer."""
    vias = {instance: [] for instance in pins}
    layers = {shape[0] for _, shapes in pins.values() for shape in shapes}
    for first, second, _ in resistors:
        for pin_node, other_node in ((first, second), (second, first)):
            pin_place = node_place(pin_node, units)
            if not pin_place or pin_place[0] not in layers or pin_place[3] != "node":
                continue
            other_place = node_place(other_node, units)
            if not other_place or other_place[3] != "node" or other_place[0] == pin_place[0]:
                continue
            for instance, (_, shapes) in pins.items():
                if any(on_shape(pin_place, shape, units) for shape in shapes):
                    vias[instance].append({
                        "layer": pin_place[0], "x": pin_place[1], "y": pin_place[2],
                        "upper": other_place[0], "upper_x": other_place[1], "upper_y": other_place[2],
                        "drop_mv": 1000.0 * abs(volts[pin_node.lower()] - nominal),
                        "upper_drop_mv": 1000.0 * abs(volts[other_node.lower()] - nominal),
                    })
    return vias


def feeds(run, rail, work, openroad, spice):
    """Every via of the top's grid that meets a partition's supply pin, with the top's drop at the pin.

    Solved again from the run's own script and layout, and kept in WORK/feeds.json until the run changes.
    """
    script, voltages = run_files(run, rail)
    stamp = {"script_sha256": sha256(script), "voltage_sha256": sha256(voltages)}
    result = os.path.join(work, "feeds.json")
    if os.path.isfile(result):
        with open(result) as handle:
            kept = json.load(handle)
        if all(kept.get(key) == value for key, value in stamp.items()):
            say("%s: feed vias from %s" % (rail, result))
            return kept
    os.makedirs(work, exist_ok=True)
    volts, watts, shapes = script_settings(script)

    # network and pins, from the run's own script and layout
    say("%s: solving the top's network again from %s" % (rail, script))
    network, pins_file = run_solver(script, work, openroad)
    pins, units, use = read_pins(pins_file)
    resistors = read_resistors(network)
    nominal = volts if use == "POWER" else 0.0

    # The deck writer stops before the sinks and sources, so they come from the run's figures: each
    # instance's power at its terminals, and the nominal voltage at every node under a source shape.
    amperes = sinks(voltages, volts, watts, units)
    solved, sources = solve_deck(resistors, amperes, shapes, nominal, use, units, work, spice)
    say("%s: %d resistors, %d terminal nodes drawing %.2f mA, %d sources at %g V, %d blocks" % (
        rail, len(resistors), len(amperes), 1000.0 * sum(amperes.values()), sources, nominal, len(pins)))
    count, difference = compare(voltages, solved, units)
    say("%s: the solution meets the run's voltage file at %d terminals within %.4f mV" % (rail, count, difference))
    if difference > TOLERANCE_MV:
        raise CheckError("%s: the solved network differs from the run's voltage file by %.4f mV" % (rail, difference))

    found = dict(stamp, run=os.path.abspath(run), rail=rail, nominal_volts=nominal, terminals=count,
                 worst_difference_mv=difference, vias=feed_vias(resistors, pins, solved, nominal, units),
                 blocks={instance: {"master": master, "pins": len(shapes), "watts": watts.get(instance, 0.0)}
                         for instance, (master, shapes) in pins.items()})
    with open(result, "w") as handle:
        json.dump(found, handle, indent=1)
    return found
