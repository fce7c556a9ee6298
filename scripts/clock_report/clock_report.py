#!/usr/bin/env python3
# Clock insertion delay and skew across the levels

import argparse
import json
import os
import statistics
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "flat_timing"))
import levels
from flat_timing import Layout, rst_table
from levels import CheckError, PARTITIONS, TOP, owner

# clk period of the design, in ps
with open(os.path.join(levels.REPOSITORY, "design.json")) as handle:
    PERIOD_PS = 1000.0 * next(clock["period_ns"] for clock in json.load(handle)["clocks"] if clock["port"] == "clk")

# Skew budgets across the boundaries, in ps. Each peak return station in a partition captures what the
# partition above launched one clock feedthrough later, and its input budget allows 100 ps for that. The
# top's tree is balanced to u_accum0's registers, and the walker's port budgets assume the top's registers
# at its own clock arrival, so those boundaries allow the 5 % of the period that sign-off gives registers
# on port paths.
RETURN_STATION_PS = 100.0
BALANCED_PS = 0.05 * PERIOD_PS
BUDGETS = {
    ("peak return", "u_accum3 to u_accum2"): ("setup", RETURN_STATION_PS),
    ("peak return", "u_accum2 to u_accum1"): ("setup", RETURN_STATION_PS),
    ("peak return", "u_accum1 to u_accum0"): ("setup", RETURN_STATION_PS),
    ("broadcast", "top to u_accum0"): ("both", BALANCED_PS),
    ("peak return", "u_accum0 to top"): ("both", BALANCED_PS),
}
WALKER_BUSES = ["pixel-map write", "pixel state", "walk", "un-vote", "segment", "configuration"]


def say(text):
    print("clock_report: " + text, flush=True)


def budget_of(bus, hop):
    if (bus, hop) in BUDGETS:
        return BUDGETS[(bus, hop)]
    if bus in WALKER_BUSES:
        return ("both", BALANCED_PS)
    return None


def read_latencies(path):
    """Each register's clock and latency (midway between early and late), and the register pairs of each hop."""
    registers = {}
    pairs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                registers[fields[2]] = (fields[1], (float(fields[3]) + float(fields[4])) / 2)
            elif fields[0] == "pair":
                pairs.setdefault((fields[1], fields[2]), []).append((fields[3], fields[4]))
    return registers, pairs


def spread(values):
    return {"count": len(values), "min": min(values), "mean": statistics.mean(values), "max": max(values),
            "skew": max(values) - min(values)}


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at every level and across the levels")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default=None, help="scratch folder, by default BUILD/hier")
    parser.add_argument("--corners", nargs="+", default=levels.CORNERS)
    parser.add_argument("--parasitics", choices=["auto", "own", "signoff"], default="auto")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE", help="take this SPEF for a level")
    parser.add_argument("--out", default=None, help="folder of the results, by default WORK/clock")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE", help="take this netlist for a level")
    parser.add_argument("--def", dest="definitions", action="append", default=[], metavar="LEVEL=FILE",
                        help="take this routed DEF for a level")
    parser.add_argument("--constraints", default="constraints", help="folder of each level's functional SDC")
    args = parser.parse_args()

    work = args.work or os.path.join(args.build, "hier")
    out = args.out or os.path.join(work, "clock")
    os.makedirs(out, exist_ok=True)
    started = time.time()
    misses = []
    failures = []
    spreads = []
    crossings = []

    try:
        spefs = dict(item.split("=", 1) for item in args.spef)
        netlists = dict(item.split("=", 1) for item in args.netlist)
        for level in levels.LEVELS:
            netlists.setdefault(level, levels.netlist(work, level))
        definitions = {level: os.path.join(args.build, level, "6_final.def") for level in levels.LEVELS}
        definitions.update(dict(item.split("=", 1) for item in args.definitions))
        constraints = levels.constraints(args.constraints, ["func"], levels.LEVELS)
        layout = Layout(definitions, say)
        covered = set()
        for corner in args.corners:
            chosen = {}
            for level in levels.LEVELS:
                chosen[level], source = levels.parasitics(args.build, work, level, corner, args.parasitics, spefs)
                say("%s parasitics at %s from the %s, %s" % (level, corner, source, chosen[level]))
                if (level, chosen[level]) not in covered:
                    count = levels.check_coverage(layout.routes[level], chosen[level])
                    covered.add((level, chosen[level]))
                    say("%s parasitics cover every routed net of its DEF (%d nets)" % (level, count))

            # each level alone
            for level in levels.LEVELS:
                table = os.path.join(out, "%s_%s.tsv" % (level, corner))
                environment = {"LEVEL": level, "CORNER": corner, "NETLIST": netlists[level], "PARASITICS": chosen[level],
                               "OUT": table, "CONSTRAINTS": constraints}
                if level == TOP:
                    blocks = []
                    for block in sorted(set(PARTITIONS.values())):
                        views = [os.path.join(args.build, block, block + ".lef"),
                                 os.path.join(args.build, block, "%s_%s.lib" % (block, corner.lower()))]
                        for view in views:
                            if not os.path.isfile(view):
                                raise CheckError("no view %s of %s for the top alone" % (view, block))
                        blocks.append((block, "%s %s" % tuple(views)))
                    environment["BLOCKS"] = levels.tcl_dict(blocks)
                if os.path.exists(table):
                    os.remove(table)
                say("latency of %s alone at %s" % (level, corner))
                ok, seconds = levels.run_layout(os.path.join(HERE, "level.tcl"), environment,
                                                os.path.join(out, "%s_%s.log" % (level, corner)), say)
                if not ok or not os.path.isfile(table):
                    failures.append("%s alone at %s could not be timed" % (level, corner))
                    continue
                registers, _ = read_latencies(table)
                by_clock = {}
                for name, (clock, latency) in registers.items():
                    by_clock.setdefault(clock, []).append(latency)
                if not by_clock:
                    failures.append("%s alone at %s has no clocked register" % (level, corner))
                for clock, values in sorted(by_clock.items()):
                    figures = spread(values)
                    spreads.append(["%s alone" % level, clock, corner, figures])
                    say("%s alone, %s at %s: %d registers, latency %.1f to %.1f ps, mean %.1f, skew %.1f, in %.0f s" % (
                        level, clock, corner, figures["count"], figures["min"], figures["max"], figures["mean"],
                        figures["skew"], seconds))

            # the flat design
            table = os.path.join(out, "flat_%s.tsv" % corner)
            environment = {"MODE": "func", "CORNER": corner, "OUT": table, "CONSTRAINTS": constraints,
                           "NETLISTS": levels.tcl_dict(netlists.items()), "PARASITICS": levels.tcl_dict(chosen.items())}
            if os.path.exists(table):
                os.remove(table)
            say("latency of the flat design at %s" % corner)
            ok, seconds = levels.run_layout(os.path.join(HERE, "flat.tcl"), environment,
                                            os.path.join(out, "flat_%s.log" % corner), say)
            if not ok or not os.path.isfile(table):
                failures.append("the flat design at %s could not be timed" % corner)
                continue
            registers, pairs = read_latencies(table)
            groups = {}
            for name, (clock, latency) in registers.items():
                groups.setdefault((owner(name), clock), []).append(latency)
            for holder in ["top"] + sorted(PARTITIONS):
                for clock in ("clk", "reg_clk"):
                    if (holder, clock) not in groups:
                        if clock == "clk":
                            failures.append("no clk register of %s in the flat design at %s" % (holder, corner))
                        continue
                    figures = spread(groups[(holder, clock)])
                    spreads.append(["flat, %s" % holder, clock, corner, figures])
                    say("flat, %s, %s at %s: %d registers, latency %.1f to %.1f ps, mean %.1f, skew %.1f" % (
                        holder, clock, corner, figures["count"], figures["min"], figures["max"], figures["mean"],
                        figures["skew"]))

            # skew across each boundary
            for (bus, hop), found in sorted(pairs.items()):
                missing = [pair for pair in found if pair[0] not in registers or pair[1] not in registers]
                if missing or not found:
                    failures.append("%s, %s at %s: %d register pairs without a latency" % (bus, hop, corner, len(missing)))
                    continue
                late_launch = max(registers[start][1] - registers[end][1] for start, end in found)
                late_capture = max(registers[end][1] - registers[start][1] for start, end in found)
                budget = budget_of(bus, hop)
                verdict = "reported"
                if budget:
                    side, limit = budget
                    worst = late_launch if side == "setup" else max(late_launch, late_capture)
                    verdict = "within %.0f" % limit if worst <= limit else "MISS"
                    if worst > limit:
                        misses.append("%s, %s at %s: skew %.1f ps over the budget of %.1f ps" % (bus, hop, corner, worst, limit))
                crossings.append([bus, hop, corner, len(found), "%.1f" % late_launch, "%.1f" % late_capture, verdict])
                say("%s, %s at %s: %d pairs, launch later by up to %.1f ps, capture later by up to %.1f ps, %s" % (
                    bus, hop, corner, len(found), late_launch, late_capture, verdict))
    except CheckError as error:
        failures.append(str(error))

    # tables
    if spreads:
        rows = [[scope, clock, corner, figures["count"], "%.1f" % figures["min"], "%.1f" % figures["mean"],
                 "%.1f" % figures["max"], "%.1f" % figures["skew"]] for scope, clock, corner, figures in spreads]
        text = rst_table(["Scope", "Clock", "Corner", "Registers", "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)"], rows)
        print(text)
        with open(os.path.join(out, "insertion.rst"), "w") as handle:
            handle.write(text + "\n")
    if crossings:
        text = rst_table(["Bus", "Hop", "Corner", "Pairs", "Launch later (ps)", "Capture later (ps)", "Budget (ps)"],
                         crossings)
        print(text)
        with open(os.path.join(out, "boundaries.rst"), "w") as handle:
            handle.write(text + "\n")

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


if __name__ == "__main__":
    sys.exit(main())
