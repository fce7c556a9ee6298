#!/usr/bin/env python3
# Static IR drop summed over the levels

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import feeds
from feeds import CheckError, say, stem

TOP = "keady_ppht"
PARTITIONS = {
    "u_accum0": "ppht_accum",
    "u_accum1": "ppht_accum",
    "u_accum2": "ppht_accum",
    "u_accum3": "ppht_accum",
    "u_walker": "ppht_walker",
}
RAILS = ["VDD", "VSS"]
LIMIT_PCT = 3.0
ITEM = re.compile(r"^([-\d.eE+]+) % \(at most ([\d.eE+]+)\), ([-\d.eE+]+) mV at (\S+)")


def level_drops(run, definition, level, check_def):
    """Worst static drop of each rail in one level's sign-off run, with its share of the limit."""
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        raise CheckError("%s has no sign-off report %s" % (level, report))
    with open(report) as handle:
        data = json.load(handle)
    if check_def:
        inputs = data.get("inputs", {})
        current = feeds.sha256(definition) if os.path.isfile(definition) else None
        # The report names the DEF from the repository, so its folder and name must match.
        tail = "/".join(os.path.normpath(definition).split(os.sep)[-2:])
        if not any(key.endswith(tail) and value == current for key, value in inputs.items()):
            raise CheckError("the sign-off report of %s was not made on its current %s" % (level, definition))
        # The report records the DEF's sum when the run ends, so the drop files must also be newer than the DEF.
        for rail in RAILS:
            voltages = os.path.join(run, "ir", stem(rail) + ".voltage.csv")
            if not os.path.isfile(voltages) or os.path.getmtime(voltages) < os.path.getmtime(definition):
                raise CheckError("the ir check of %s has no %s newer than %s" % (level, voltages, definition))
    check = data.get("checks", {}).get("ir")
    if check is None:
        raise CheckError("the sign-off report of %s has no ir check" % level)
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise CheckError("%s: the ir check gave no figure for %s: %s" % (level, name, item.get("text", "")))
        percent, share, millivolts = float(match.group(1)), float(match.group(2)), float(match.group(3))
        # The report gives the share to five digits, so the supply is taken to the nearest millivolt.
        supply = round(100.0 * millivolts / percent) if percent > 0 else None
        drops[name[len("drop/"):]] = {"percent": percent, "share": share, "mv": millivolts, "supply": supply,
                                      "where": match.group(4)}
    for rail in RAILS:
        if rail not in drops:
            raise CheckError("the ir check of %s gives no drop of %s (status %s)" % (level, rail, check.get("status")))
    # The check's figures keep every digit, so where they are given they fix the supply to a microvolt.
    figures = {name: figure.get("value") for name, figure in check.get("figures", {}).items() if isinstance(figure, dict)}
    if figures.get("ir_drop_pct") and figures.get("ir_drop_mv"):
        exact = round(100.0 * figures["ir_drop_mv"] / figures["ir_drop_pct"], 3)
        for drop in drops.values():
            drop["supply"] = exact
    # A rail with no drop at all gives no share to find the supply from, so it takes the other rail's.
    known = [drop["supply"] for drop in drops.values() if drop["supply"]]
    if not known:
        raise CheckError("the ir check of %s gives no drop from which to find the supply" % level)
    for drop in drops.values():
        drop["supply"] = drop["supply"] or known[0]
    return drops


def top_voltages(run, rail, nominal, partitions):
    """From the top's voltage file: its worst drop over its own cells and macros as (millivolts, instance,
    x, y), and the drop at each partition's terminal."""
    path = os.path.join(run, "ir", stem(rail) + ".voltage.csv")
    worst = None
    terminals = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            instance = row.get("Instance", "").replace("\\", "")
            drop = 1000.0 * abs(float(row["Voltage"]) - nominal)
            if instance in partitions:
                terminals[instance] = max(drop, terminals.get(instance, 0.0))
            elif worst is None or drop > worst[0]:
                worst = (drop, instance, float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise CheckError("the top's voltage file %s lists none of its own instances" % path)
    return worst, terminals


def top_feeds(run, rail, work, args):
    """The top's feed vias of each partition instance on one rail, checked against the layout and the run."""
    script, _ = feeds.run_files(run, rail)
    _, watts, _ = feeds.script_settings(script)
    for instance in sorted(PARTITIONS):
        if not watts.get(instance, 0.0) > 0:
            raise CheckError("%s: the top's run gave %s no power, so the drop at its feed vias is not known "
                             "(the top's run finds a partition's power in a report of that partition made on its GDS)"
                             % (rail, instance))
    found = feeds.feeds(run, rail, os.path.join(work, stem(rail)), args.openroad, args.spice)
    blocks = found["blocks"]
    for instance, master in sorted(PARTITIONS.items()):
        if instance not in blocks:
            raise CheckError("%s: the top's layout has no block %s on its pins" % (rail, instance))
        if blocks[instance]["master"] != master:
            raise CheckError("%s: %s is a %s in the top's layout, not a %s" % (rail, instance, blocks[instance]["master"], master))
    return found


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each partition added to the top's at its feed vias, for each rail")
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-run", help="folder of the top's sign-off run, by default BUILD/signoff/%s" % TOP)
    parser.add_argument("--accum-run", help="folder of the accumulator's sign-off run, by default BUILD/signoff/ppht_accum")
    parser.add_argument("--walker-run", help="folder of the walker's sign-off run, by default BUILD/signoff/ppht_walker")
    parser.add_argument("--work", help="folder for the solved network, by default BUILD/hier/ir_sum")
    parser.add_argument("--any-def", action="store_true", help="accept reports made on another DEF than the current one")
    parser.add_argument("--def", dest="definitions", action="append", default=[], metavar="LEVEL=FILE",
                        help="the DEF that a level's report must have been made on, by default BUILD/LEVEL/6_final.def")
    parser.add_argument("--openroad", default="openroad -no_splash -no_init -threads 1 -exit")
    parser.add_argument("--spice", default="ngspice -b")
    args = parser.parse_args()
    runs = {
        TOP: args.top_run or os.path.join(args.build, "signoff", TOP),
        "ppht_accum": args.accum_run or os.path.join(args.build, "signoff", "ppht_accum"),
        "ppht_walker": args.walker_run or os.path.join(args.build, "signoff", "ppht_walker"),
    }
    definitions = {level: os.path.join(args.build, level, "6_final.def") for level in runs}
    for item in args.definitions:
        level, _, path = item.partition("=")
        if level not in runs or not path:
            parser.error("--def takes LEVEL=FILE with a level of %s" % ", ".join(runs))
        definitions[level] = path
    work = args.work or os.path.join(args.build, "hier", "ir_sum")
    misses = []
    failures = []
    rows = []

    # each level's own worst drop
    drops = {}
    for level, run in runs.items():
        say("%s: sign-off run %s" % (level, run))
        try:
            drops[level] = level_drops(run, definitions[level], level, not args.any_def)
            for rail in RAILS:
                drop = drops[level][rail]
                say("%s alone: %s drop %.2f mV, %.3f %% of the supply, at most %.1f %%, at %s" % (
                    level, rail, drop["mv"], drop["percent"], drop["share"], drop["where"]))
        except CheckError as error:
            failures.append(str(error))
            say("%s: no drop figures" % level)

    # the top's drop at each partition's feed vias, added to the partition's own
    if TOP in drops:
        for rail in RAILS:
            supply = drops[TOP][rail]["supply"]
            limit = LIMIT_PCT / 100.0 * supply
            say("%s: the limit is %.0f %% of %.1f mV, %.1f mV" % (rail, LIMIT_PCT, supply, limit))
            try:
                found = top_feeds(runs[TOP], rail, work, args)
            except CheckError as error:
                failures.append(str(error))
                continue
            share = drops[TOP][rail]["share"]
            worst, terminals = top_voltages(runs[TOP], rail, found["nominal_volts"], PARTITIONS)
            rows.append({"name": "top's own cells", "rail": rail, "top": worst[0], "own": None, "total": worst[0],
                         "limit": share / 100.0 * supply, "limit_pct": share,
                         "where": "%s (%.2f, %.2f)" % worst[1:]})
            for instance, level in sorted(PARTITIONS.items()):
                vias = found["vias"].get(instance, [])
                if not vias:
                    failures.append("%s: no via of the top's grid meets a supply pin of %s" % (rail, instance))
                    continue
                if level not in drops:
                    continue
                via = max(vias, key=lambda entry: entry["drop_mv"])
                own = drops[level][rail]["mv"]
                say("%s %s: %d feed vias, worst %.3f mV at %s (%.3f, %.3f), best %.3f mV; %.3f mV at the centre "
                    "terminal, left out" % (instance, rail, len(vias), via["drop_mv"], via["layer"], via["x"], via["y"],
                                            min(entry["drop_mv"] for entry in vias), terminals.get(instance, float("nan"))))
                rows.append({"name": instance, "rail": rail, "top": via["drop_mv"], "own": own, "total": via["drop_mv"] + own,
                             "limit": limit, "limit_pct": LIMIT_PCT,
                             "where": "%s (%.3f, %.3f)" % (via["layer"], via["x"], via["y"])})

    # table of the sums
    if rows:
        heading = ("Level", "Rail", "Top (mV)", "At", "Own (mV)", "Sum (mV)", "Sum (%)", "Limit", "Verdict")
        lines = []
        for row in rows:
            supply = drops[TOP][row["rail"]]["supply"]
            # Compare to the microvolt, so that rounding in the reports' figures decides nothing.
            row["over"] = round(row["total"], 3) > round(row["limit"], 3)
            lines.append((row["name"], row["rail"], "%.3f" % row["top"], row["where"],
                          "-" if row["own"] is None else "%.3f" % row["own"], "%.3f" % row["total"],
                          "%.3f" % (100.0 * row["total"] / supply), "%.1f %% (%.1f mV)" % (row["limit_pct"], row["limit"]),
                          "MISS" if row["over"] else "within"))
            if row["over"]:
                misses.append("%s %s: %.3f mV over the %.1f mV limit" % (row["name"], row["rail"], row["total"], row["limit"]))
        widths = [max(len(line[column]) for line in [heading] + lines) for column in range(len(heading))]
        for line in [heading] + lines:
            say("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        os.makedirs(work, exist_ok=True)
        with open(os.path.join(work, "summary.json"), "w") as handle:
            json.dump({"rows": rows, "misses": misses, "failures": failures, "runs": runs}, handle, indent=1)

    for miss in misses:
        say("MISS " + miss)
    for failure in failures:
        say("FAIL " + failure)
    say("%d sums, %d misses, %d items not evaluated" % (len(rows), len(misses), len(failures)))
    if misses or failures or not rows:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
