#!/usr/bin/env python3
# Static IR drop summed over the levels

import argparse
import csv
import hashlib
import json
import os
import re
import sys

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
ITEM = re.compile(r"^([-\d.eE+]+) % \(at most [\d.eE+]+\), ([-\d.eE+]+) mV at (\S+)")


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


def level_drops(signoff, build, level, check_def):
    """Worst static drop of each rail of one level's sign-off run: (percent, millivolts, supply in millivolts)."""
    report = os.path.join(signoff, level, "report.json")
    if not os.path.isfile(report):
        raise CheckError("%s has no sign-off report %s" % (level, report))
    with open(report) as handle:
        data = json.load(handle)
    if check_def:
        definition = os.path.join(build, level, "6_final.def")
        inputs = data.get("inputs", {})
        current = sha256(definition) if os.path.isfile(definition) else None
        if not any(key.endswith("%s/6_final.def" % level) and value == current for key, value in inputs.items()):
            raise CheckError("the sign-off report of %s was not made on its current %s" % (level, definition))
        # The report records the DEF's sum when the run ends, so the drop files must also be newer than the DEF.
        for rail in RAILS:
            voltages = os.path.join(signoff, level, "ir", re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")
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
        percent, millivolts = float(match.group(1)), float(match.group(2))
        # The report gives the share to five digits, so the supply is taken to the nearest millivolt.
        supply = round(100.0 * millivolts / percent) if percent > 0 else None
        drops[name[len("drop/"):]] = (percent, millivolts, supply)
    for rail in RAILS:
        if rail not in drops:
            raise CheckError("the ir check of %s gives no drop of %s (status %s)" % (level, rail, check.get("status")))
    # A rail with no drop at all gives no share to find the supply from, so it takes the other rail's.
    known = [supply for _, _, supply in drops.values() if supply]
    if not known:
        raise CheckError("the ir check of %s gives no drop from which to find the supply" % level)
    return {rail: (percent, millivolts, supply or known[0]) for rail, (percent, millivolts, supply) in drops.items()}


def top_drop_at(signoff, rail, instance):
    """The top's drop at one partition instance, from its voltage file, in millivolts; None where not listed."""
    path = os.path.join(signoff, TOP, "ir", re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")
    if not os.path.isfile(path):
        return None, path
    with open(path) as handle:
        rows = [row for row in csv.DictReader(handle) if row.get("Instance", "").replace("\\", "") == instance]
    if not rows:
        return None, path
    return rows, path


def top_own_worst(signoff, rail, supply):
    """The worst drop over the top's own instances, partitions left out, from its voltage file, in millivolts."""
    path = os.path.join(signoff, TOP, "ir", re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")
    if not os.path.isfile(path):
        raise CheckError("the top has no voltage file %s" % path)
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    voltages = [float(row["Voltage"]) for row in rows if row.get("Instance", "").replace("\\", "") not in PARTITIONS]
    if not voltages:
        raise CheckError("the top's voltage file %s lists none of its own instances" % path)
    # Take the supply from the nodes at the feed points, which read it exactly, because the report's
    # rounded figures give it only to about a millivolt.
    nominal = max(float(row["Voltage"]) for row in rows) if rail != "VSS" else 0.0
    return 1000.0 * max(abs(value - nominal) for value in voltages)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each partition added to the top's, for each rail")
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default=None, help="folder of the sign-off runs, by default BUILD/signoff")
    parser.add_argument("--any-def", action="store_true", help="accept reports made on another DEF than the current one")
    parser.add_argument("--top-own-cells", action="store_true",
                        help="take the top's share as the worst drop over its own cells, not its drop at each partition")
    args = parser.parse_args()
    signoff = args.signoff or os.path.join(args.build, "signoff")
    misses = []
    failures = []
    rows = []

    # each level's own worst drop
    drops = {}
    for level in [TOP] + sorted(set(PARTITIONS.values())):
        try:
            drops[level] = level_drops(signoff, args.build, level, not args.any_def)
            for rail in RAILS:
                percent, millivolts, supply = drops[level][rail]
                say("%s alone: %s drop %.2f mV, %.3f %% of %.0f mV" % (level, rail, millivolts, percent, supply))
        except CheckError as error:
            failures.append(str(error))
            say("%s: no drop figures" % level)

    # each partition instance with the top's drop where it stands
    if TOP in drops:
        for rail in RAILS:
            percent, top_worst, supply = drops[TOP][rail]
            limit = LIMIT_PCT / 100.0 * supply
            say("%s: the limit is %.0f %% of %.0f mV, %.1f mV" % (rail, LIMIT_PCT, supply, limit))
            if args.top_own_cells:
                try:
                    top_worst = top_own_worst(signoff, rail, supply)
                except CheckError as error:
                    failures.append(str(error))
                    continue
                say("%s: the top's own cells drop at most %.2f mV" % (rail, top_worst))
            rows.append(("top's own cells", rail, top_worst, 0.0, top_worst, limit))
            for instance, level in sorted(PARTITIONS.items()):
                if level not in drops:
                    continue
                found, path = top_drop_at(signoff, rail, instance)
                if found is None:
                    failures.append("%s: the top's voltage file %s does not list %s" % (rail, path, instance))
                    continue
                voltages = [float(row["Voltage"]) for row in found]
                nominal = supply / 1000.0 if rail != "VSS" else 0.0
                at_instance = 1000.0 * max(abs(value - nominal) for value in voltages)
                if args.top_own_cells:
                    at_instance = top_worst
                own = drops[level][rail][1]
                rows.append((instance, rail, at_instance, own, at_instance + own, limit))
            for name, rail_name, outer, inner, total, bound in rows:
                if rail_name != rail:
                    continue
                # Compare to the microvolt, so that rounding in the reports' figures decides nothing.
                over = round(total, 3) > round(bound, 3)
                verdict = "MISS" if over else "within"
                say("%-16s %s: top %.2f mV + own %.2f mV = %.2f mV, %.2f %% of the supply, %s %.1f mV" % (
                    name, rail, outer, inner, total, 100.0 * total / supply, verdict, bound))
                if over:
                    misses.append("%s %s: %.2f mV over the %.1f mV limit" % (name, rail, total, bound))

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
