#!/usr/bin/env python3
# Flat timing across the levels

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import levels
import routing
from levels import CheckError, PARTITIONS, TOP, owner

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing.tcl")
REPEATER = re.compile(r"^(BUF|INV|HB\d)")
SESSIONS = [("func", "SS"), ("shift", "SS"), ("func", "FF"), ("shift", "FF")]

# Register stations of each bus, from its launch register to where it is used
STATIONS = {
    "broadcast": "1 (launch register)",
    "peak return": "1 a hop, 4 from u_accum3",
    "clock": "none",
    "pixel-map write": "1",
    "pixel state": "1 each way",
    "walk": "1 each way",
    "un-vote": "1 each way",
    "segment": "1 each way",
    "configuration": "1 (shadow register)",
    "scan chains": "none",
}

# Planned layers of each bus's long run, and the run's direction. The accumulator partitions have their
# pins on M5 at both edges, each north pin straight above its south partner, so what passes north or
# south through them is planned on M5. The walker's buses cross the east pool SRAM, which blocks M1 to
# M4, on M6, and drop to the walker's M4 pins in the 3.1 um between that SRAM and the walker.
NORTH_SOUTH = (["M5"], "north-south")
EAST_WEST = (["M6", "M4"], "east-west")
PLAN = {
    "broadcast": NORTH_SOUTH,
    "peak return": NORTH_SOUTH,
    "clock": NORTH_SOUTH,
    "scan chains": NORTH_SOUTH,
    "pixel-map write": EAST_WEST,
    "pixel state": EAST_WEST,
    "walk": EAST_WEST,
    "un-vote": EAST_WEST,
    "segment": EAST_WEST,
    "configuration": EAST_WEST,
}

# A long run with more than this share of its length off its planned layers is flagged.
OFF_PLAN_SHARE = 0.2


def say(text):
    print("flat_timing: " + text, flush=True)


def read_results(path):
    """Bus hops, worst paths and clock entries of one session."""
    result = {"design": {}, "hops": {}, "paths": {}, "clock": {}, "bits": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "design":
                result["design"][fields[1]] = int(fields[2])
            elif kind == "bus":
                result["hops"][(fields[1], fields[2])] = {"bits": int(fields[3]), "pins": fields[4].split()}
            elif kind == "end":
                key = (fields[1], fields[2], fields[3])
                result["paths"][key] = {"slack": float(fields[4]), "start": fields[5], "end": fields[6], "points": []}
            elif kind == "point":
                key = (fields[1], fields[2], fields[3])
                result["paths"][key]["points"].append({"pin": fields[4], "cell": fields[5], "net": fields[6]})
            elif kind == "bit":
                result["bits"].setdefault((fields[1], fields[2]), []).append(
                    {"pin": fields[3], "slack": float(fields[4]), "route": fields[5].split()})
            elif kind == "clock":
                result["clock"][fields[1]] = {"pin": fields[2], "early": float(fields[3]), "late": float(fields[4])}
    return result


class Layout:
    """The routed DEF of every level, to find the wires of a path."""

    def __init__(self, definitions, tell=say):
        self.routes = {}
        for level, path in definitions.items():
            started = time.time()
            if not os.path.isfile(path):
                raise CheckError("no routed DEF %s of %s" % (path, level))
            self.routes[level] = routing.Routing(path)
            tell("read the routing of %s from %s in %.0f s" % (level, path, time.time() - started))

    def level(self, holder):
        return TOP if holder == "top" else PARTITIONS[holder]

    def pieces(self, holder, instance, pin):
        """Each (holder, net) that makes up the flat net at a leaf pin, across partition ports."""
        net = self.routes[self.level(holder)].net(instance, pin)
        if net is None:
            return set()
        found = {(holder, net)}
        top_nets = set()
        if holder == "top":
            top_nets.add(net)
        else:
            for port in self.routes[self.level(holder)].ports(net):
                outer = self.routes[TOP].net(holder, port)
                if outer:
                    top_nets.add(outer)
        for outer in top_nets:
            found.add(("top", outer))
            for instance_name, port in self.routes[TOP].cells(outer):
                if instance_name in PARTITIONS:
                    inner = self.routes[PARTITIONS[instance_name]].net("PIN", port)
                    if inner:
                        found.add((instance_name, inner))
        return found

    def lengths(self, pieces):
        total = {}
        for holder, net in pieces:
            routing.add_lengths(total, self.routes[self.level(holder)].lengths.get(net, {}))
        return total

    def axis_lengths(self, pieces):
        """Wire length of the pieces by layer, split into east-west and north-south."""
        total = {}
        for holder, net in pieces:
            for layer, (across, along) in self.routes[self.level(holder)].axes.get(net, {}).items():
                split = total.setdefault(layer, [0.0, 0.0])
                split[0] += across
                split[1] += along
        return total

    def clock_chain(self, level):
        """Nets and cells of a partition's clock feedthrough, from clk_out back to clk."""
        route = self.routes[level]
        net = route.net("PIN", "clk_out")
        nets, cells = [], []
        while net is not None and len(cells) < 20:
            nets.append(net)
            if "clk" in route.ports(net):
                return nets, cells
            drivers = [(instance, pin) for instance, pin in route.cells(net) if pin in ("Y", "Z")]
            if len(drivers) != 1:
                break
            cells.append(drivers[0][0])
            net = route.net(drivers[0][0], "A")
        raise CheckError("%s has no chain of buffers from clk to clk_out" % level)


def split_pin(name):
    holder = owner(name)
    local = name[len(holder) + 1:] if holder != "top" else name
    instance, _, pin = local.rpartition("/")
    return holder, instance, pin


def route_pieces(route, layout):
    """Each (holder, net) of the flat nets along a path, the top's ports included."""
    pieces = set()
    for name in route:
        holder, instance, pin = split_pin(name)
        pieces |= layout.pieces(holder, instance or "PIN", pin)
    return pieces


def plan_share(bus, axes):
    """The long run's length in its planned direction, the share of it on the planned layers, and the flag."""
    layers, direction = PLAN[bus]
    axis = 0 if direction == "east-west" else 1
    run = sum(split[axis] for split in axes.values())
    planned = sum(split[axis] for layer, split in axes.items() if layer in layers)
    share = planned / run if run > 0 else 0.0
    return {"layers": layers, "direction": direction, "run_um": round(run, 1), "share": round(share, 4),
            "off_plan": run <= 0 or share < 1 - OFF_PLAN_SHARE}


def plan_words(plan):
    layers = plan["layers"]
    text = "%s %s" % (layers[0], plan["direction"])
    if len(layers) > 1:
        text += ", %s at the pins" % " and ".join(layers[1:])
    return [text, "%d %% of %.0f um" % (round(100 * plan["share"]), plan["run_um"]), "yes" if plan["off_plan"] else "no"]


def describe_path(path, layout):
    points = [point for point in path["points"] if point["cell"] != "port"]
    repeaters = set()
    holders = []
    pieces = set()
    for point in points:
        holder, instance, pin = split_pin(point["pin"])
        if REPEATER.match(point["cell"]):
            repeaters.add((holder, instance))
        if not holders or holders[-1] != holder:
            holders.append(holder)
        pieces |= layout.pieces(holder, instance, pin)
    start, end = owner(path["start"]), owner(path["end"])
    fed = [holder for holder in holders if holder not in (start, end) and holder != "top"]
    return len(repeaters), fed, pieces


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the levels, with the worst slack of each top-level bus")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default=None, help="scratch folder, by default BUILD/hier")
    parser.add_argument("--modes", nargs="+", default=levels.MODES)
    parser.add_argument("--corners", nargs="+", default=levels.CORNERS)
    parser.add_argument("--parasitics", choices=["auto", "own", "signoff"], default="auto")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE", help="take this SPEF for a level")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE", help="take this netlist for a level")
    parser.add_argument("--def", dest="definitions", action="append", default=[], metavar="LEVEL=FILE",
                        help="take this routed DEF for a level's layers")
    parser.add_argument("--out", default=None, help="folder of the results, by default WORK/flat")
    parser.add_argument("--constraints", default="constraints", help="folder of the top's SDC of each mode")
    args = parser.parse_args()

    work = args.work or os.path.join(args.build, "hier")
    out = args.out or os.path.join(work, "flat")
    os.makedirs(out, exist_ok=True)
    started = time.time()
    misses = []
    failures = []

    try:
        spefs = dict(item.split("=", 1) for item in args.spef)
        netlists = dict(item.split("=", 1) for item in args.netlist)
        definitions = {level: os.path.join(args.build, level, "6_final.def") for level in levels.LEVELS}
        definitions.update(dict(item.split("=", 1) for item in args.definitions))
        for level in levels.LEVELS:
            netlists.setdefault(level, levels.netlist(work, level))
            say("%s netlist %s" % (level, netlists[level]))
        constraints = levels.constraints(args.constraints, args.modes)
        layout = Layout(definitions)
        covered = set()

        # time each mode at each corner
        results = {}
        sources = {}
        for corner in args.corners:
            chosen = {}
            for level in levels.LEVELS:
                spef, source = levels.parasitics(args.build, work, level, corner, args.parasitics, spefs)
                chosen[level] = spef
                sources[(level, corner)] = (spef, source)
                say("%s parasitics at %s from the %s, %s" % (level, corner, source, spef))
                if (level, spef) not in covered:
                    count = levels.check_coverage(layout.routes[level], spef)
                    covered.add((level, spef))
                    say("%s parasitics cover every routed net of its DEF (%d nets)" % (level, count))
            for mode in args.modes:
                table = os.path.join(out, "%s_%s.tsv" % (mode, corner))
                if os.path.exists(table):
                    os.remove(table)
                environment = {
                    "MODE": mode,
                    "CORNER": corner,
                    "OUT": table,
                    "NETLISTS": levels.tcl_dict(netlists.items()),
                    "PARASITICS": levels.tcl_dict(chosen.items()),
                    "CONSTRAINTS": constraints,
                }
                say("timing %s mode at %s" % (mode, corner))
                ok, seconds = levels.run_layout(SCRIPT, environment, os.path.join(out, "%s_%s.log" % (mode, corner)), say)
                if not ok or not os.path.isfile(table):
                    failures.append("%s mode at %s could not be timed" % (mode, corner))
                    continue
                results[(mode, corner)] = read_results(table)
                design = results[(mode, corner)]["paths"]
                setup = design[("design", "whole design", "setup")]["slack"]
                hold = design[("design", "whole design", "hold")]["slack"]
                say("%s %s: worst setup %.1f ps, worst hold %.1f ps, in %.0f s" % (mode, corner, setup, hold, seconds))

        # every negative slack is a miss
        for (mode, corner), result in sorted(results.items()):
            for check in ("setup", "hold"):
                path = result["paths"][("design", "whole design", check)]
                if path["slack"] < 0:
                    misses.append("%s %s %s slack %.1f ps, %d failing endpoints, worst %s to %s" % (
                        mode, corner, check, path["slack"], result["design"][check], path["start"], path["end"]))
            for (bus, hop, check), path in sorted(result["paths"].items()):
                if bus != "design" and path["slack"] < 0:
                    misses.append("%s, %s: %s %s %s slack %.1f ps, %s to %s" % (
                        bus, hop, mode, corner, check, path["slack"], path["start"], path["end"]))

        # bus plan, with the scan chains from shift mode
        if ("func", "SS") in results and ("func", "FF") in results:
            if "shift" not in args.modes:
                say("shift mode was not timed, so the scan chains are left out of the bus plan")
            rows, figures = bus_rows(results, layout)
            clock_row, clock_figures = clock_feedthrough(results, layout)
            rows.append(clock_row)
            figures["clock, %s" % clock_figures["hop"]] = clock_figures
            for name, figure in figures.items():
                plan = figure["plan"]
                if plan["off_plan"]:
                    say("OFF PLAN %s: %d %% of its %.0f um %s run on %s" % (
                        name, round(100 * plan["share"]), plan["run_um"], plan["direction"], " and ".join(plan["layers"])))
            header = ["Bus", "Hop", "Bits", "Planned layer", "On plan", "Off plan", "Layers (share of length)",
                      "Stations", "Repeaters", "Fed through", "Setup SS (ps)", "Hold FF (ps)"]
            text = rst_table(header, rows)
            with open(os.path.join(out, "bus_plan.rst"), "w") as handle:
                handle.write(text + "\n")
            print(text)
            summary = {
                "parasitics": {"%s %s" % key: {"file": value[0], "source": value[1]} for key, value in sources.items()},
                "design": {"%s %s" % key: {check: result["paths"][("design", "whole design", check)]["slack"]
                                          for check in ("setup", "hold")} for key, result in results.items()},
                "buses": figures,
                "misses": misses,
            }
            with open(os.path.join(out, "summary.json"), "w") as handle:
                json.dump(summary, handle, indent=1)
            say("wrote %s and %s" % (os.path.join(out, "bus_plan.rst"), os.path.join(out, "summary.json")))
        else:
            failures.append("the bus plan needs the functional mode at SS and FF")
    except CheckError as error:
        failures.append(str(error))

    # verdict
    for miss in misses:
        say("MISS " + miss)
    for failure in failures:
        say("FAIL " + failure)
    say("%d misses, %d items not evaluated, %.0f s" % (len(misses), len(failures), time.time() - started))
    if misses or failures:
        say("FAIL")
        return 1
    say("PASS")
    return 0


def bus_rows(results, layout):
    """One row for each hop, with the worst slack over the modes that time it and the wires of every bit."""
    hops = {}
    for session in SESSIONS:
        if session in results:
            for key, info in results[session]["hops"].items():
                hops.setdefault(key, info)
    rows = []
    figures = {}
    for (bus, hop), hop_info in hops.items():
        slow = [results[session] for session in SESSIONS if session[1] == "SS" and session in results
                and (bus, hop, "setup") in results[session]["paths"]]
        fast = [results[session] for session in SESSIONS if session[1] == "FF" and session in results
                and (bus, hop, "hold") in results[session]["paths"]]
        if not slow or not fast:
            raise CheckError("%s, %s was not timed at both corners" % (bus, hop))
        setup = min(result["paths"][(bus, hop, "setup")]["slack"] for result in slow)
        hold = min(result["paths"][(bus, hop, "hold")]["slack"] for result in fast)

        # The first slow session that times the hop gives its worst path and each bit's route.
        path = slow[0]["paths"][(bus, hop, "setup")]
        repeaters, fed, pieces = describe_path(path, layout)
        bits = slow[0]["bits"].get((bus, hop), [])
        for bit in bits:
            pieces |= route_pieces(bit["route"], layout)
        for pin in hop_info["pins"]:
            holder, _, port = pin.partition("/")
            pieces |= layout.pieces(holder, "PIN", port)
        layers = routing.describe_layers(layout.lengths(pieces))
        plan = plan_share(bus, layout.axis_lengths(pieces))
        rows.append([bus, hop, hop_info["bits"]] + plan_words(plan) + [layers, STATIONS.get(bus, ""), repeaters,
                     ", ".join(fed) if fed else "none", "%.1f" % setup, "%.1f" % hold])
        figures["%s, %s" % (bus, hop)] = {"bus": bus, "hop": hop, "bits": hop_info["bits"], "bits_routed": len(bits),
                                          "plan": plan, "layers": layers, "repeaters": repeaters, "fed_through": fed,
                                          "setup_ss_ps": setup, "hold_ff_ps": hold,
                                          "setup_path": [path["start"], path["end"]]}
    return rows, figures


def clock_feedthrough(results, layout):
    """The clock's entry into each accumulator partition, and the delay from one to the next."""
    nets, cells = layout.clock_chain("ppht_accum")
    pieces = {("u_accum%d" % index, net) for index in range(3) for net in nets}
    for index in range(3):
        outer = layout.routes[TOP].net("u_accum%d" % index, "clk_out")
        if outer:
            pieces.add(("top", outer))
    layers = routing.describe_layers(layout.lengths(pieces))
    plan = plan_share("clock", layout.axis_lengths(pieces))
    steps = {}
    for corner in ("SS", "FF"):
        entries = results[("func", corner)]["clock"]
        middle = [(entries["u_accum%d" % index]["early"] + entries["u_accum%d" % index]["late"]) / 2 for index in range(4)]
        steps[corner] = [after - before for before, after in zip(middle, middle[1:])]
        say("clock feedthrough at %s: %s ps from each accumulator partition to the next" % (
            corner, ", ".join("%.1f" % step for step in steps[corner])))
    row = ["clock", "u_accum0 to u_accum3", 1] + plan_words(plan) + [layers, STATIONS["clock"],
           "%d a partition" % len(cells), "u_accum0, u_accum1, u_accum2",
           "skew %.0f to %.0f a hop" % (min(steps["SS"]), max(steps["SS"])),
           "skew %.0f to %.0f a hop" % (min(steps["FF"]), max(steps["FF"]))]
    return row, {"bus": "clock", "hop": "u_accum0 to u_accum3", "bits": 1, "plan": plan, "layers": layers,
                 "repeaters_per_partition": len(cells), "skew_ss_ps": steps["SS"], "skew_ff_ps": steps["FF"]}


if __name__ == "__main__":
    sys.exit(main())
