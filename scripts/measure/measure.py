#!/usr/bin/env python3
# Measured figures of the final layouts

import argparse
import json
import os
import re
import sys
import time
from types import SimpleNamespace

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.dirname(HERE)
sys.path.insert(0, SCRIPTS)
sys.path.insert(0, os.path.join(SCRIPTS, "clock_report"))
sys.path.insert(0, os.path.join(SCRIPTS, "flat_timing"))
import check_floorplan as floorplan
from clock_report import WALKER_BUSES, budget_of
from flat_timing import rst_table

LEVELS = ["ppht_accum", "ppht_walker", "keady_ppht"]
PARTITIONS = ["ppht_accum", "ppht_walker"]
SCOPES = ["top", "u_accum0", "u_accum1", "u_accum2", "u_accum3", "u_walker"]
BUS_ORDER = ["broadcast", "peak return", "pixel-map write", "pixel state", "walk", "un-vote", "segment",
             "configuration", "scan chains"]


class MeasureError(Exception):
    pass


def say(text):
    print("measure: " + text, flush=True)


def met(passed):
    return "yes" if passed else "no"


def read_rst_table(path):
    """Rows of the first simple table in a file, as dictionaries keyed by the header."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    rules = [index for index, line in enumerate(lines) if re.match(r"^=+( +=+)*\s*$", line)]
    if len(rules) < 3:
        raise MeasureError("%s holds no table" % path)
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    spans[-1] = (spans[-1][0], None)

    def cells(line):
        return [line[start:end].strip() for start, end in spans]

    header = cells(lines[rules[0] + 1])
    return [dict(zip(header, cells(line))) for line in lines[rules[1] + 1:rules[2]] if line.strip()]


def check_inputs(build, definitions, hier):
    """Every input, missing or older than the final layouts that it was made from, as a list of problems."""
    layouts = [definitions[level] for level in LEVELS]
    problems = ["%s is missing; make final-all writes it" % path for path in layouts if not os.path.isfile(path)]
    for level in PARTITIONS:
        for path in (os.path.join(build, level, "2_floorplan.def"), os.path.join(build, level, level + ".lef")):
            if not os.path.isfile(path):
                problems.append("%s is missing; make final-all writes it" % path)
    reports = [(os.path.join(hier, "clock", name), "make clock-report") for name in ("insertion.rst", "boundaries.rst")]
    reports += [(os.path.join(hier, "flat", name), "make flat-timing") for name in ("summary.json", "bus_plan.rst")]
    present = [path for path in layouts if os.path.isfile(path)]
    newest = max(present, key=os.path.getmtime) if present else None
    for path, remedy in reports:
        if not os.path.isfile(path):
            problems.append("%s is missing; %s writes it" % (path, remedy))
        elif newest and os.path.getmtime(path) < os.path.getmtime(newest):
            problems.append("%s is older than %s; run %s again" % (path, newest, remedy))
    return problems


# Floorplan figures of the final layouts

def layout_figures(build, targets, definitions):
    rows = []
    counts = {}
    for level in LEVELS:
        definition = definitions[level]
        options = SimpleNamespace(build=build, def_path=definition, interface=None, before_stitch=False)
        library = floorplan.read_library(floorplan.DEFAULT_PLATFORM, targets["macros"][level])
        checker = floorplan.LevelCheck(level, options, targets, floorplan.Report(), library)
        try:
            checker.load()
            counts[level] = checker.vt_counts()
            # At the top the partitions count as macros.
            final, core = checker.utilization(checker.design)
            bare, _ = checker.utilization(checker.design, without_spares=True)
            if level in PARTITIONS:
                start_def = os.path.join(build, level, "2_floorplan.def")
                say("%s: reading %s" % (level, start_def))
                start, _ = checker.utilization(floorplan.Design(start_def, library))
                goal = targets["utilization"]
                rows.append(["Starting utilization", level, "%.1f %%" % start,
                             "%.0f %% +- %.1f points" % (goal["target_percent"], goal["tolerance_points"]),
                             met(abs(start - goal["target_percent"]) <= goal["tolerance_points"]), "2_floorplan.def"])
            rows.append(["Final utilization", level, "%.1f %% of %.0f um2" % (final, core), "none", "-",
                         "6_final.def"])
            rows.append(["Final utilization without spares", level, "%.1f %%" % bare, "none", "-", "6_final.def"])
            if level in PARTITIONS:
                plain = [checker.um(channel["width"]) for channel in checker.channel_list().values() if channel["cells"] == 0]
                limit = targets["plain_channel_max_um"]["value"]
                rows.append(["Widest plain channel", level,
                             "%.1f um (%d plain channels)" % (max(plain), len(plain)) if plain else "none",
                             "at most %.0f um" % limit, met(max(plain, default=0.0) <= limit), "6_final.def"])
        except floorplan.CheckError as error:
            raise MeasureError(str(error))

    # SLVT share of each level, and of the design with each level counted once per instance
    limit = targets["slvt_max_percent"]["value"]
    copies = targets["copies"]
    shares = [(level if level in PARTITIONS else "%s, own cells" % level, counts[level]) for level in LEVELS]
    shares.append(("design, as instantiated", (sum(counts[level][0] * copies[level] for level in LEVELS),
                                               sum(counts[level][1] * copies[level] for level in LEVELS))))
    for scope, (slvt, total) in shares:
        share = 100.0 * slvt / total
        rows.append(["SLVT share", scope, "%.1f %% (%d of %d)" % (share, slvt, total), "at most %.0f %%" % limit,
                     met(share <= limit), "6_final.def"])
    return rows, {level: {"slvt": counts[level][0], "cells": counts[level][1]} for level in LEVELS}


# Clock figures of the clock report

def clock_figures(folder):
    insertion = read_rst_table(os.path.join(folder, "insertion.rst"))
    boundaries = read_rst_table(os.path.join(folder, "boundaries.rst"))
    rows = []
    latency = {}
    for entry in insertion:
        match = re.match(r"^flat, (\S+)$", entry["Scope"])
        if match:
            latency[(match.group(1), entry["Clock"], entry["Corner"])] = (float(entry["Mean (ps)"]),
                                                                         float(entry["Skew (ps)"]))
    for scope in SCOPES:
        clocks = ["clk", "reg_clk"] if scope == "top" else ["clk"]
        for clock in clocks:
            figures = [latency.get((scope, clock, corner)) for corner in ("SS", "FF")]
            if None in figures:
                raise MeasureError("the clock report gives no flat latency of %s on %s at both corners" % (scope, clock))
            rows.append(["Clock insertion delay (skew)", "%s, %s" % (scope, clock),
                         "%.1f ps (%.1f) at SS, %.1f ps (%.1f) at FF" % (figures[0] + figures[1]), "none", "-",
                         "insertion.rst"])

    # Skew across the boundaries, as the report's budgets judge it
    groups = {}
    for entry in boundaries:
        budget = budget_of(entry["Bus"], entry["Hop"])
        if budget is None:
            continue
        side, limit = budget
        launch, capture = float(entry["Launch later (ps)"]), float(entry["Capture later (ps)"])
        worst = launch if side == "setup" else max(launch, capture)
        if side == "setup":
            name = "return stations, launch later"
        elif entry["Bus"] in WALKER_BUSES:
            name = "top and u_walker, either way"
        else:
            name = "top and u_accum0, either way"
        if name not in groups or worst > groups[name][0]:
            groups[name] = (worst, limit, "%s, %s at %s" % (entry["Bus"], entry["Hop"], entry["Corner"]))
    expected = {"return stations, launch later", "top and u_walker, either way", "top and u_accum0, either way"}
    if set(groups) != expected:
        raise MeasureError("the clock report gives no skew for %s" % ", ".join(sorted(expected - set(groups))))
    for name in sorted(groups):
        worst, limit, where = groups[name]
        rows.append(["Skew across the boundary", name, "%.1f ps (%s)" % (worst, where), "at most %.0f ps" % limit,
                     met(worst <= limit), "boundaries.rst"])
    return rows


# Bus slack of the flat timing

def bus_figures(folder):
    summary = os.path.join(folder, "summary.json")
    with open(summary) as handle:
        buses = json.load(handle)["buses"]
    worst = {}
    for name, figure in buses.items():
        if "bus" not in figure:
            raise MeasureError("%s was written by an older flat timing; run make flat-timing" % summary)
        if "setup_ss_ps" not in figure:
            continue
        setup, hold = worst.get(figure["bus"], (None, None))
        setup = figure["setup_ss_ps"] if setup is None else min(setup, figure["setup_ss_ps"])
        hold = figure["hold_ff_ps"] if hold is None else min(hold, figure["hold_ff_ps"])
        worst[figure["bus"]] = (setup, hold)
    missing = [bus for bus in BUS_ORDER if bus not in worst]
    if missing:
        raise MeasureError("%s gives no slack of %s" % (summary, ", ".join(missing)))
    return [["Worst flat slack", bus, "setup %+.1f ps at SS, hold %+.1f ps at FF" % worst[bus], "at least 0 ps",
             met(min(worst[bus]) >= 0), "bus_plan.rst"] for bus in BUS_ORDER]


def main():
    parser = argparse.ArgumentParser(description="Measured figures of the final layouts and the checks across the levels")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default=None, help="folder of the table, by default BUILD/measure")
    parser.add_argument("--def", dest="definitions", action="append", default=[], metavar="LEVEL=FILE",
                        help="take this final DEF for a level")
    parser.add_argument("--hier", default=None, help="folder of the flat timing and clock report, by default BUILD/hier")
    args = parser.parse_args()
    out = args.out or os.path.join(args.build, "measure")
    hier = args.hier or os.path.join(args.build, "hier")
    definitions = {level: os.path.join(args.build, level, "6_final.def") for level in LEVELS}
    for item in args.definitions:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            parser.error("--def takes LEVEL=FILE with a level of %s" % ", ".join(LEVELS))
        definitions[level] = path
    started = time.time()

    try:
        with open(os.path.join(SCRIPTS, "floorplan_targets.json")) as handle:
            targets = json.load(handle)
        problems = check_inputs(args.build, definitions, hier)
        if problems:
            for problem in problems:
                say("missing input: " + problem)
            raise MeasureError("%d inputs are missing or stale" % len(problems))

        say("floorplan figures of the final layouts")
        rows, counts = layout_figures(args.build, targets, definitions)
        say("clock figures from the clock report")
        rows += clock_figures(os.path.join(hier, "clock"))
        say("bus slack from the flat timing")
        rows += bus_figures(os.path.join(hier, "flat"))
    except (MeasureError, OSError, ValueError, KeyError) as error:
        say("FAIL %s" % error)
        return 1

    # table
    text = rst_table(["Figure", "Scope", "Measured", "Target", "Met", "Source"], rows)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "measure.rst"), "w") as handle:
        handle.write(text + "\n")
    with open(os.path.join(out, "measure.json"), "w") as handle:
        json.dump({"rows": rows, "cells": counts}, handle, indent=1)
    print(text)
    say("wrote %s in %.0f s" % (os.path.join(out, "measure.rst"), time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
