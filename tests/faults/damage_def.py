#!/usr/bin/env python3
# Damage a placed DEF in the build

import argparse
import os
import re
import sys

from run_faults import break_chain, move_north_pin, swap_pins


def say(text):
    print("damage: " + text, flush=True)


# Swap the top's feeds of u_accum1's two own chains, so each top chain leaves by the other's output
def cross_scan_inputs(text):
    section = text.index("\nNETS ")
    first = " ( u_accum1 scan_in[0] ) "
    second = " ( u_accum1 scan_in[1] ) "
    if text.count(first, section) != 1 or text.count(second, section) != 1:
        raise RuntimeError("u_accum1 scan_in[0] and scan_in[1] are not each on one net")
    marker = " ( u_accum1 scan_in[swapped] ) "
    body = text[section:].replace(first, marker).replace(second, first).replace(marker, second)
    return text[:section] + body


# Take the clock off one scan flop, which then holds an unknown value for the whole shift
def unclocked_flop(text):
    section = text.index("\nNETS ")
    flops = set(re.findall(r"^\s+- (\S+) SDFH\w+ ", text[:section], re.M))
    found = [match for match in re.finditer(r" \( (\S+) CLK \)", text[section:]) if match.group(1) in flops]
    if len(found) < 100:
        raise RuntimeError("fewer than 100 scan flops on a clock net")
    hit = found[len(found) // 2]
    return text[:section + hit.start()] + text[section + hit.end():]


# Spare cells of the COMPONENTS section: name, cluster and origin
def spare_cells(text):
    section = text.index("\nNETS ")
    found = re.findall(r"^\s+- (spare_(c\d+)_\w+) \S+ [^;]*?\+ FIXED \( (-?\d+) (-?\d+) \)", text[:section], re.M)
    if not found:
        raise RuntimeError("no fixed spare cell")
    return [(name, cluster, int(x), int(y)) for name, cluster, x, y in found]


def first_spare_nand2(text):
    names = sorted(name for name, cluster, x, y in spare_cells(text) if re.match(r"spare_c\d+_nand2_\d+$", name))
    if not names:
        raise RuntimeError("no spare NAND2")
    return names[0]


# Load the output of a spare NAND2 with a functional signal net
def spare_output_loaded(text):
    section = text.index("\nNETS ")
    gate = first_spare_nand2(text)
    if " ( %s Y ) " % gate in text[section:]:
        raise RuntimeError("%s Y is on a net already" % gate)
    nets = [match for match in re.finditer(r"^\s+- (\S+)(?= \( (?!PIN )\S+ \S+ \) .*\+ USE SIGNAL)", text[section:], re.M)
            if not re.search(r"spare|clk|clock|scan|tie", match.group(1))]
    if not nets:
        raise RuntimeError("no functional signal net on one line")
    hit = nets[len(nets) // 2]
    say("%s Y joins net %s" % (gate, hit.group(1)))
    cut = section + hit.end()
    return text[:cut] + " ( %s Y )" % gate + text[cut:]


# Turn one spare from FIXED to PLACED
def spare_unfixed(text):
    section = text.index("\nNETS ")
    match = re.search(r"^(\s+- spare_c\d+_\w+ \S+ [^;]*?\+ )FIXED ", text[:section], re.M)
    if match is None:
        raise RuntimeError("no fixed spare cell")
    return text[:match.end(1)] + "PLACED " + text[match.end():]


# Take one input of a spare NAND2 off its cluster's low net
def spare_input_floating(text):
    section = text.index("\nNETS ")
    gate = first_spare_nand2(text)
    pin = " ( %s A )" % gate
    if text.count(pin, section) != 1:
        raise RuntimeError("%s A is not on exactly one net" % gate)
    start = text.index(pin, section)
    net = text.rindex("\n    - ", section, start)
    low = "spare_%s_low" % gate.split("_")[1]
    if not text.startswith("\n    - %s " % low, net):
        raise RuntimeError("%s A is not on %s" % (gate, low))
    return text[:start] + text[start + len(pin):]


# Move every cell of one cluster onto another, choosing the cluster whose loss leaves the widest gap
def spare_cluster_moved(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    boxes = {}
    for name, cluster, x, y in spare_cells(text):
        box = boxes.setdefault(cluster, [x, y, x, y])
        boxes[cluster] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    if len(boxes) < 2:
        raise RuntimeError("fewer than two spare clusters")

    # sample every fourth row every 40 sites
    points = []
    for index, row in enumerate(re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)):
        if index % 4:
            continue
        x, y, count, step = (int(value) for value in row.groups())
        points.extend((x + column * step, y + units * 0.135) for column in range(0, count, 40))
    if not points:
        raise RuntimeError("no rows")

    # widest gap that each cluster's loss leaves
    def distance(point, box):
        dx = max(box[0] - point[0], point[0] - box[2], 0)
        dy = max(box[1] - point[1], point[1] - box[3], 0)
        return (dx * dx + dy * dy) ** 0.5

    gaps = dict.fromkeys(boxes, 0.0)
    for point in points:
        ranked = sorted((distance(point, box), cluster) for cluster, box in boxes.items())
        gaps[ranked[0][1]] = max(gaps[ranked[0][1]], ranked[1][0])
    moved = max(sorted(gaps), key=gaps.get)
    if gaps[moved] <= 30 * units:
        raise RuntimeError("no cluster leaves a gap wider than 30 um when moved")
    box = boxes[moved]
    target = min((cluster for cluster in boxes if cluster != moved),
                 key=lambda cluster: distance(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), boxes[cluster]))
    dx = boxes[target][0] - box[0]
    dy = boxes[target][1] - box[1]
    say("spare_%s moves onto spare_%s, leaving sites %.1f um from a cluster" % (moved, target, gaps[moved] / units))

    section = text.index("\nNETS ")
    pattern = re.compile(r"^(\s+- spare_%s_\w+ \S+ [^;]*?\+ FIXED \( )(-?\d+) (-?\d+)( \))" % moved, re.M)
    head = pattern.sub(lambda match: "%s%d %d%s" % (match.group(1), int(match.group(2)) + dx,
                                                     int(match.group(3)) + dy, match.group(4)), text[:section])
    return head + text[section:]


DAMAGE = {
    "moved_north_pin": (move_north_pin, "bc_out_x[3] moved 0.048 um east of its partner bc_in_x[3]"),
    "pin_order_swap": (swap_pins, "s_axis_tdata[0] and s_axis_tdata[1] swapped"),
    "detached_scan_input": (break_chain, "the 100th SI pin of the NETS section taken off its net"),
    "unclocked_flop": (unclocked_flop, "one scan flop taken off its clock net"),
    "crossed_scan_inputs": (cross_scan_inputs, "u_accum1 scan_in[0] and scan_in[1] swapped at the top"),
    "spare_output_loaded": (spare_output_loaded, "the first spare NAND2's Y put on a functional signal net"),
    "spare_unfixed": (spare_unfixed, "the first spare cell turned from FIXED to PLACED"),
    "spare_input_floating": (spare_input_floating, "the first spare NAND2's A taken off its low net"),
    "spare_cluster_moved": (spare_cluster_moved, "the spare cluster whose loss leaves the widest gap moved onto its neighbour"),
}


def main():
    parser = argparse.ArgumentParser(description="Damage one level's DEF in a copy of the build, in place")
    parser.add_argument("level", choices=["ppht_accum", "ppht_walker", "keady_ppht"])
    parser.add_argument("damage", choices=sorted(DAMAGE))
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="3_place")
    args = parser.parse_args()

    path = os.path.join(args.build, args.level, args.stage + ".def")
    edit, description = DAMAGE[args.damage]
    say("%s: %s" % (path, description))
    try:
        with open(path) as handle:
            text = handle.read()
        damaged = edit(text)
    except (OSError, RuntimeError, ValueError) as error:
        say("could not be made: %s" % error)
        return 1
    if damaged == text:
        say("the edit changed nothing")
        return 1

    with open(path, "w") as handle:
        handle.write(damaged)
    say("wrote %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
