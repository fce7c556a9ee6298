#!/usr/bin/env python3
# Metal-only ECO of STATUS bit 7 from the top's spare cells

import argparse
import json
import math
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design import Design, base_master, evaluate, read_functions, unescape  # noqa: E402

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
PREFIX = "eco2_"

# New logic, mapped from the patched synthesis onto the spare kinds. held_n is the flop's QN, so the flop
# stores the flag itself. Nets named in capitals are found in release 1.4's top by query. The read data
# register of bit 7 keeps its hold mux and takes the flag on top of it, so that only short nets are cut.
#   next    = ~((keep_n | ACCEPTED) & stall_n)   = stall | (RESET & held & ~ACCEPTED)
#   keep_n  = ~(RESET & held)
#   stall_n = ~(TVALID & ~TREADY), with TREADY through a buffer: the port's input delay is 0 at FF, so
#             without it the path from m_axis_tready to the flop misses hold by some 4 ps
#   read7   = READ7_D | (ACCESS & ~ADDRESS_NE1 & held)
GATES = [
    ("flop", "flop", {"D": "next", "QN": "held_n", "SI": "LINK", "SE": "ENABLE"}),
    ("held", "inv", {"A": "held_n", "Y": "held"}),
    ("keep", "nand2", {"A": "RESET", "B": "held", "Y": "keep_n"}),
    ("delay", "buf", {"A": "TREADY", "Y": "tready_late"}),
    ("ready", "inv", {"A": "tready_late", "Y": "tready_n"}),
    ("stall", "nand2", {"A": "TVALID", "B": "tready_n", "Y": "stall_n"}),
    ("next", "oai21", {"A1": "keep_n", "A2": "ACCEPTED", "B": "stall_n", "Y": "next"}),
    ("select", "nor2", {"A": "ADDRESS_NE1", "B": "held_n", "Y": "status7"}),
    ("merge", "aoi21", {"A1": "ACCESS", "A2": "status7", "B": "READ7_D", "Y": "read7_n"}),
    ("read", "inv", {"A": "read7_n", "Y": "read7"}),
]
# A spare of another kind may stand in for a gate, with one input tied
STAND_IN_COST = 2.0
STAND_INS = {"inv": [("nor2", {"A": None, "B": "LOW"}), ("nand2", {"A": None, "B": "SAME"})]}
OUTPUT_PINS = {"Y", "QN"}


def say(text):
    print("eco: " + text, flush=True)


class QueryError(Exception):
    pass


# Find the functional nets of release 1.4's top

def through_buffers_back(design, net):
    """The net at the output of the first cell before NET that is no buffer"""
    while True:
        driver = design.driver(net)
        if driver is None or not design.is_buffer(driver[0]):
            return net
        net = design.components[driver[0]].pins["A"]


def reaches(design, net, prefix, depth):
    """Whether the fan-in of NET reaches a cell whose name starts with PREFIX within DEPTH cells"""
    frontier = [net]
    for _ in range(depth):
        following = []
        for each in frontier:
            driver = design.driver(each)
            if driver is None:
                continue
            if driver[0].startswith(prefix):
                return True
            component = design.components[driver[0]]
            if "CLK" in component.pins:
                continue
            following += [name for pin, name in component.pins.items() if pin not in OUTPUT_PINS]
        frontier = following
    return False


def cone_values(design, functions, flops):
    """Function of every net that only the given registers drive, over all their states"""
    patterns = 1 << len(flops)
    mask = (1 << patterns) - 1
    values = {}
    for bit, name in enumerate(flops):
        value = sum(1 << pattern for pattern in range(patterns) if (pattern >> bit) & 1)
        values[design.components[name].pins["QN"]] = ~value & mask
    work = deque(values)
    while work:
        net = work.popleft()
        for instance, _ in design.loads(net):
            if instance == "PIN":
                continue
            component = design.components[instance]
            function = functions.get(base_master(component.master))
            if not function:
                continue
            inputs = [pin for pin in component.pins if pin not in function]
            if not all(component.pins[pin] in values for pin in inputs):
                continue
            for pin, expression in function.items():
                output = component.pins.get(pin)
                if output and output not in values:
                    values[output] = evaluate(expression, {each: values[component.pins[each]] for each in inputs}, mask)
                    work.append(output)
    return values, mask


def address_decode(design, functions):
    """Nets whose function over the register address is address 1 or not address 1"""
    flops = sorted((name for name in design.components if name.startswith("u_register_bridge.hold_addr_q[")),
                   key=lambda flop: int(re.search(r"\[(\d+)\]", flop).group(1)))
    if len(flops) != 10:
        raise QueryError("found %d register address flops, not 10" % len(flops))
    values, mask = cone_values(design, functions, flops)
    one = 1 << 1
    return sorted(net for net, value in values.items() if value == mask ^ one), \
        sorted(net for net, value in values.items() if value == one)


def find_nets(design, functions):
    found = {}
    notes = {}

    # output valid ahead of its port buffer, and the ready input behind its buffer
    port_net = design.nets["m_axis_tvalid"].name
    found["TVALID"] = through_buffers_back(design, port_net)
    notes["TVALID"] = "m_axis_tvalid ahead of its port buffer"
    net = "m_axis_tready"
    while True:
        loads = [load for load in design.loads(net) if load[0] != "PIN"]
        if len(loads) == 1 and loads[0][0] != "PIN" and design.is_buffer(loads[0][0]):
            net = design.components[loads[0][0]].pins["Y"]
        else:
            break
    found["TREADY"] = net
    notes["TREADY"] = "m_axis_tready behind its port buffer"

    # accepted first beat: the loader's frame start register takes it, with the reset, at its D pin
    starts = [name for name in design.components if name.startswith("u_loader.frame_start_q")]
    if len(starts) != 1:
        raise QueryError("found %d frame start registers" % len(starts))
    found["ACCEPTED"] = design.components[starts[0]].pins["D"]
    notes["ACCEPTED"] = "D of %s, the accepted first beat with the clk reset" % starts[0]

    # the reset: the input of the AND ahead of that D that comes from the clk reset synchronizer
    gate = design.driver(through_buffers_back(design, found["ACCEPTED"]))[0]
    component = design.components[gate]
    resets = [name for pin, name in component.pins.items() if pin not in OUTPUT_PINS
              and reaches(design, name, "u_clk_reset_sync.", 10)]
    if len(resets) != 1:
        raise QueryError("the gate %s ahead of the frame start has %d inputs from the reset" % (gate, len(resets)))
    found["RESET"] = resets[0]
    notes["RESET"] = "clk reset of the loader and register file, input of %s (%s)" % (gate, component.master)

    # the D pin of bit 7's read data register, and the access strobe that loads it
    reads = [name for name in design.components if name.startswith("u_register_file.read_data_q[7]")]
    if len(reads) != 1:
        raise QueryError("found %d read data registers of bit 7" % len(reads))
    found["READ7_D"] = design.components[reads[0]].pins["D"]
    found["READ7_FLOP"] = reads[0]
    notes["READ7_D"] = "D of %s" % reads[0]
    flops = [name for name in design.components
             if name.startswith(("u_register_file.u_request_sync.stage2", "u_register_file.acknowledge_q"))]
    if len(flops) != 2:
        raise QueryError("found %d of the request and acknowledge registers, not 2" % len(flops))
    values, mask = cone_values(design, functions, flops)
    seen, acknowledged = (values[design.components[name].pins["QN"]] ^ mask for name in sorted(flops, reverse=True))
    strobe = seen & ~acknowledged & mask
    gate = design.driver(through_buffers_back(design, found["READ7_D"]))[0]
    accesses = [name for pin, name in design.components[gate].pins.items()
                if pin not in OUTPUT_PINS and values.get(name) == strobe]
    if len(accesses) != 1:
        raise QueryError("the D gate %s of bit 7 has %d inputs that carry the access strobe" % (gate, len(accesses)))
    found["ACCESS"] = accesses[0]
    notes["ACCESS"] = "access strobe of the register file, input of %s (%s)" % (gate, design.components[gate].master)

    # the address decode that the status bits share
    not_one, one = address_decode(design, functions)
    if not not_one:
        raise QueryError("no net carries 'address is not 1' (nets for 'address is 1': %s)" % one)
    found["ADDRESS_NE1"] = max(not_one, key=lambda net: len(design.nets[net].pins))
    notes["ADDRESS_NE1"] = "register address is not 1, shared by STATUS bits 0 to 6 (%d pins)" % \
        len(design.nets[found["ADDRESS_NE1"]].pins)
    return found, notes


# Choose the spares

class Spare:
    def __init__(self, name, design):
        match = SPARE.match(name)
        self.name = name
        self.cluster = match.group(1)
        self.kind = match.group(2)
        self.component = design.components[name]
        self.place = design.location(name)


def read_spares(design):
    spares = {}
    for name in design.components:
        if SPARE.match(name):
            spares[name] = Spare(name, design)
    return spares


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest_pin(design, net, place):
    best = None
    for instance, pin in design.nets[net].pins:
        where = design.location(instance, pin)
        if best is None or distance(where, place) < distance(best, place):
            best = where
    return best


def choose(design, spares, found, clock_net):
    """Spare for each gate, by the length of the wire to the nets it joins"""
    cluster_clock = {}
    for spare in spares.values():
        if spare.kind == "flop":
            cluster_clock[spare.cluster] = spare.component.pins.get("CLK")
    chosen = {}

    def cost(gate, spare):
        total = 0.0
        for pin, net in gate[2].items():
            if net in ("LOW", "HIGH", "LINK", "ENABLE"):
                continue
            if net in found:
                total += distance(spare.place, nearest_pin(design, found[net], spare.place))
                continue
            if net in anchors:
                total += distance(spare.place, anchors[net])
                continue
            for other, other_spare in chosen.items():
                if other != gate[0] and net in dict((g[0], g) for g in GATES)[other][2].values():
                    total += distance(spare.place, other_spare.place)
        return total

    # a spare of another kind counts a little longer, so that it stands in only where it is nearer
    def weighed(gate, spare):
        return cost(gate, spare) + (STAND_IN_COST if spare.kind != gate[1] else 0.0)

    def candidates(gate):
        kinds = [gate[1]] + [kind for kind, _ in STAND_INS.get(gate[1], [])]
        taken = {spare.name for name, spare in chosen.items() if name != gate[0]}
        for spare in spares.values():
            if spare.kind not in kinds or spare.name in taken:
                continue
            if gate[1] == "flop" and cluster_clock.get(spare.cluster) is None:
                continue
            if gate[1] == "flop" and not clock_net(cluster_clock[spare.cluster]):
                continue
            yield spare

    # place the gates that join the most existing nets first, then improve each in turn until nothing moves
    anchors = {"read7": design.location(found["READ7_FLOP"])}
    order = sorted(GATES, key=lambda gate: -sum(1 for net in gate[2].values() if net in found or net in anchors))
    for gate in order:
        chosen[gate[0]] = min(candidates(gate), key=lambda spare: (weighed(gate, spare), spare.name))
    for _ in range(10):
        moved = False
        for gate in GATES:
            best = min(candidates(gate), key=lambda spare: (weighed(gate, spare), spare.name))
            if weighed(gate, best) < weighed(gate, chosen[gate[0]]) - 1e-9:
                chosen[gate[0]] = best
                moved = True
        if not moved:
            break
    return chosen, cost


def chain_link(design, spares, flop, clock_net):
    """The nearest link of a clk scan chain between two top flops, as make spare-join takes one"""
    drivers = {}
    for name, component in design.components.items():
        if component.master.startswith("SDFH") and "QN" in component.pins:
            drivers[component.pins["QN"]] = name
    place = flop.place
    links = []
    for name, component in design.components.items():
        if not component.master.startswith("SDFH") or SPARE.match(name):
            continue
        link = component.pins.get("SI")
        source = through_buffers_back(design, link) if link else None
        if source not in drivers or SPARE.match(drivers[source]):
            continue
        if not clock_net(component.pins.get("CLK")) or not clock_net(design.components[drivers[source]].pins.get("CLK")):
            continue
        links.append((distance(place, design.location(name)), drivers[source], name))
    if not links:
        raise QueryError("no scan chain link was found")
    links.sort()
    return links[0]


# Rewrite the nets

def net_head(design, name, pins, use="SIGNAL"):
    text = "    - %s" % name
    for instance, pin in pins:
        if instance == "PIN":
            text += " ( PIN %s )" % design.raw_ports.get(pin, pin)
        else:
            text += " ( %s %s )" % (design.raw.get(instance, instance), pin)
    return text + " + USE %s ;" % use


def patch(args):
    design = Design(args.start)
    functions = read_functions()
    found, notes = find_nets(design, functions)
    for key in ("TVALID", "TREADY", "ACCEPTED", "RESET", "READ7_D", "ACCESS", "ADDRESS_NE1"):
        say("net %-11s %-28s %s" % (key, found[key], notes[key]))
    spares = read_spares(design)
    say("%d spare cells in %d clusters" % (len(spares), len({spare.cluster for spare in spares.values()})))

    def clock_net(net):
        return net is not None and "reg_clk" not in net and net.endswith("clk_root_net")

    chosen, cost = choose(design, spares, found, clock_net)
    link_first, link_second = None, None
    _, link_first, link_second = chain_link(design, spares, chosen["flop"], clock_net)
    second = design.components[link_second]
    found["LINK"] = second.pins["SI"]
    found["ENABLE"] = second.pins["SE"]
    say("scan: %s joins its chain between %s and %s" % (chosen["flop"].name, link_first, link_second))

    # new connections of every used spare
    used = []
    connect = {}
    for gate in GATES:
        spare = chosen[gate[0]]
        pins = dict(gate[2])
        if spare.kind != gate[1]:
            tie = dict(STAND_INS[gate[1]])[spare.kind]
            source = pins.pop("A")
            pins = {"A": source, "B": source if tie["B"] == "SAME" else tie["B"], "Y": pins["Y"]}
        low = "spare_%s_low" % spare.cluster
        nets = {}
        for pin, net in pins.items():
            if net == "LOW":
                nets[pin] = low
            elif net in found:
                nets[pin] = found[net]
            else:
                nets[pin] = PREFIX + net
        connect[spare.name] = nets
        used.append({"name": spare.name, "master": spare.component.master, "role": gate[0],
                     "pins": nets, "place_um": [round(value, 3) for value in spare.place],
                     "wire_um": round(cost(gate, spare), 2)})
        say("gate %-6s -> %-24s %-22s %s" % (gate[0], spare.name, spare.component.master,
                                             " ".join("%s=%s" % item for item in sorted(nets.items()))))
    # The next flop takes the flag through its inverter, so that the chain keeps its inversion parity.
    connect[link_second] = {"SI": PREFIX + "held"}

    # the read data register of bit 7 takes the new bit
    connect.setdefault(found["READ7_FLOP"], {})["D"] = PREFIX + "read7"

    # pin lists of every changed net
    pins_of = {name: list(net.pins) for name, net in design.nets.items()}
    changed = set()
    for instance, nets in connect.items():
        component = design.components[instance]
        for pin, net in nets.items():
            old = component.pins.get(pin)
            if old == net:
                continue
            if old is not None:
                pins_of[old].remove((instance, pin))
                changed.add(old)
            pins_of.setdefault(net, []).append((instance, pin))
            changed.add(net)
    new_nets = sorted(net for net in changed if net not in design.nets)
    gained = sorted(net for net in changed if net in design.nets and
                    set(pins_of[net]) > set(design.nets[net].pins))
    lost = sorted(net for net in changed if net in design.nets and net not in gained)

    # write the patched DEF: changed nets with their new pins and without wires
    lines = design.lines
    out = []
    skip_until = -1
    by_start = {net.index: net for net in design.nets.values() if net.name in changed}
    for index, line in enumerate(lines):
        if index <= skip_until:
            continue
        if re.match(r"^NETS \d+ ;", line):
            out.append("NETS %d ;" % (len(design.nets) + len(new_nets)))
            continue
        if index in by_start:
            net = by_start[index]
            text = lines[net.index:net.last + 1]
            use = re.search(r"\+ USE (\w+)", " ".join(text))
            head = net_head(design, net.raw, pins_of[net.name], use.group(1) if use else "SIGNAL")
            routed = [number for number, line in enumerate(text) if line.lstrip().startswith("+ ROUTED")]
            if net.name in gained and routed:
                # a net that only gains pins keeps its wires, and the router joins the new pins to them
                out.append(head[:-2])
                out += text[routed[0]:]
            else:
                out.append(head)
            skip_until = net.last
            continue
        if line.startswith("END NETS"):
            for net in new_nets:
                out.append(net_head(design, net, pins_of[net]))
        out.append(line)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "eco_patch.def"), "w") as handle:
        handle.write("\n".join(out))
    with open(os.path.join(args.out, "eco_nets.txt"), "w") as handle:
        for kind, names in (("new", new_nets), ("gained", gained), ("lost", lost)):
            for name in names:
                handle.write("%s %s %d %s\n" % (kind, name, len(pins_of[name]), top_layer(design, name)))
    record = {"generated_by": "scripts/eco/spare_eco.py patch", "start": args.start,
              "nets": {key: found[key] for key in ("TVALID", "TREADY", "ACCEPTED", "RESET", "READ7_D", "ACCESS",
                                                   "ADDRESS_NE1", "LINK", "ENABLE")},
              "notes": notes, "scan_link": [link_first, link_second], "used": used}
    with open(os.path.join(args.out, "spares_used.json"), "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(args.out, "eco_cells.txt"), "w") as handle:
        handle.write(" ".join(entry["name"] for entry in used) + "\n")
    with open(os.path.join(args.out, "eco_endpoints.txt"), "w") as handle:
        handle.write(" ".join("%s/%s" % (instance.replace("[", "\\[").replace("]", "\\]"), pin)
                              for instance, pin in ((found["READ7_FLOP"], "D"), (chosen["flop"].name, "D"),
                                                    (chosen["flop"].name, "SI"), (link_second, "SI"))) + "\n")
    say("%d nets change: %d new, %d gain pins, %d lose pins" % (len(changed), len(new_nets), len(gained), len(lost)))
    say("wrote %s" % os.path.join(args.out, "eco_patch.def"))
    return 0


def top_layer(design, name):
    """Highest metal of a net's wires in the start DEF, or none"""
    if name not in design.nets:
        return "none"
    net = design.nets[name]
    shapes, vias = wiring(" ".join(design.lines[net.index:net.last + 1]))
    layers = [int(shape[0][1:]) for shape in shapes]
    layers += [int(via[1][4]) for via in vias if re.match(r"VIA\d\d", via[1])]
    return "M%d" % max(layers) if layers else "none"


# Hold every other net as special wiring

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def wiring(text):
    """Rectangles and vias of a net's regular wiring"""
    shapes = []
    vias = []
    body = text.split(" + ROUTED ", 1)
    if len(body) < 2:
        return shapes, vias
    body = body[1].rstrip(" ;")
    for statement in body.split(" NEW "):
        tokens = re.findall(r"\([^()]*\)|\S+", statement)
        layer = tokens.pop(0)
        width = WIDTHS[layer]
        x = y = None
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",) or token.startswith("+"):
                index += 1
                continue
            if token == "RECT":
                dx1, dy1, dx2, dy2 = [int(value) for value in tokens[index + 1].strip("()").split()]
                shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 2
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                nx = x if values[0] == "*" else int(values[0])
                ny = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if previous is not None and (nx, ny) != (x, y):
                    half = width // 2
                    low_x, high_x = sorted((x, nx))
                    low_y, high_y = sorted((y, ny))
                    if low_y == high_y:
                        shapes.append((layer, low_x - previous_extension if x < nx else low_x - extension,
                                       low_y - half, high_x + (extension if x < nx else previous_extension),
                                       high_y + half))
                    else:
                        shapes.append((layer, low_x - half, low_y - previous_extension if y < ny else low_y - extension,
                                       high_x + half, high_y + (extension if y < ny else previous_extension)))
                x, y = nx, ny
                previous = (x, y)
                previous_extension = extension
                index += 1
                continue
            vias.append((layer, token, x, y))
            index += 1
    return shapes, vias


def hold(args):
    design = Design(args.design)
    changed = set()
    with open(args.nets) as handle:
        for line in handle:
            kind, name, pins, layer = line.split()
            high = layer != "none" and int(layer[1:]) > args.below
            if high == args.high:
                changed.add(name)
    lines = design.lines
    held = [net for net in design.nets.values() if net.name not in changed]
    out = []
    skip = set()
    for net in held:
        skip.update(range(net.index, net.last + 1))
    special_start = design.start_SPECIALNETS
    special_end = design.end_SPECIALNETS
    shapes_total = 0
    for index, line in enumerate(lines):
        if index in skip:
            continue
        if index == special_start:
            count = int(line.split()[1])
            out.append("SPECIALNETS %d ;" % (count + len(held)))
            continue
        if index == special_end:
            for net in held:
                text = " ".join(lines[net.index:net.last + 1])
                head = text.split(" + ")[0]
                use = re.search(r"\+ USE (\w+)", text)
                shapes, vias = wiring(text)
                shapes_total += len(shapes) + len(vias)
                entry = [head + " + USE %s" % (use.group(1) if use else "SIGNAL")]
                for layer, x1, y1, x2, y2 in shapes:
                    entry.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
                for number, (layer, via, x, y) in enumerate(vias):
                    entry.append("      %s %s 0 + SHAPE STRIPE ( %d %d ) %s" %
                                 ("+ ROUTED" if number == 0 else "NEW", layer, x, y, via))
                out.append("\n".join(entry) + " ;")
        if re.match(r"^NETS \d+ ;", line):
            out.append("NETS %d ;" % (len(design.nets) - len(held)))
            continue
        out.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    say("held %d nets as special wiring with %d shapes; %d nets left to route" %
        (len(held), shapes_total, len(design.nets) - len(held)))
    return 0


# Splice the routed nets into the patched DEF

def splice(args):
    patched = Design(args.patched)
    routed = Design(args.routed)
    changed = set()
    with open(args.nets) as handle:
        for line in handle:
            changed.add(line.split()[1])
    changed &= {net.name for net in routed.nets.values()}
    missing = sorted(changed - set(patched.nets))
    if missing:
        raise QueryError("the routed DEF lacks %s" % missing)
    out = []
    skip_until = -1
    for index, line in enumerate(patched.lines):
        if index <= skip_until:
            continue
        starts = [net for net in changed if patched.nets[net].index == index]
        if starts:
            net = patched.nets[starts[0]]
            source = routed.nets[net.name]
            out += routed.lines[source.index:source.last + 1]
            skip_until = net.last
            continue
        out.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    say("spliced the wiring of %d nets into %s" % (len(changed), args.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO of STATUS bit 7 from the top's spare cells.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("patch", help="find the nets, choose the spares and rewire the start DEF")
    command.add_argument("--start", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("hold", help="write a DEF with every unchanged net as special wiring")
    command.add_argument("--design", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--below", type=int, default=4, help="the changed nets whose wires reach no higher "
                         "than this metal are routed")
    command.add_argument("--high", action="store_true", help="route the others instead")
    command = commands.add_parser("splice", help="take the changed nets' wiring into the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"patch": patch, "hold": hold, "splice": splice}[args.command](args)
    except (QueryError, KeyError, ValueError) as error:
        say("FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
