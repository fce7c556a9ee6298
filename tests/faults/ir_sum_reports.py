#!/usr/bin/env python3
# Sign-off reports for the IR sum

import argparse
import hashlib
import json
import os
import shutil
import sys

from ir_sum_faults import OWN, write_reports

LEVELS = ["keady_ppht", "ppht_accum", "ppht_walker"]
RAILS = ["VDD", "VSS"]


def say(text):
    print("reports: " + text, flush=True)


def own_drop(text):
    level, _, millivolts = text.partition("=")
    if level not in LEVELS or not millivolts:
        raise argparse.ArgumentTypeError("give LEVEL=MILLIVOLTS")
    return level, float(millivolts)


def write_definition(path, level, note=""):
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN %s ;\n%sEND DESIGN\n" % (level, note))
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write a build folder of small DEFs and the sign-off reports that the IR sum reads")
    parser.add_argument("build")
    parser.add_argument("--own", type=own_drop, action="append", default=[], help="LEVEL=MILLIVOLTS: a level's own worst drop")
    parser.add_argument("--moved", choices=LEVELS, help="rewrite this level's DEF after its report")
    args = parser.parse_args()
    own = dict(OWN, **dict(args.own))

    if os.path.isdir(args.build):
        shutil.rmtree(args.build)

    # Write the DEFs first, so that every report and voltage file is newer
    sums = {}
    for level in LEVELS:
        os.makedirs(os.path.join(args.build, level))
        sums[level] = write_definition(os.path.join(args.build, level, "6_final.def"), level)

    # Write the reports, each made on its level's DEF
    signoff = write_reports(os.path.join(args.build, "signoff"), own=own)
    for level in LEVELS:
        report = os.path.join(signoff, level, "report.json")
        with open(report) as handle:
            data = json.load(handle)
        data["inputs"] = {"build/%s/6_final.def" % level: sums[level]}
        with open(report, "w") as handle:
            json.dump(data, handle)
        folder = os.path.join(signoff, level, "ir")
        os.makedirs(folder, exist_ok=True)
        for rail in RAILS:
            path = os.path.join(folder, rail + ".voltage.csv")
            if not os.path.isfile(path):
                with open(path, "w") as handle:
                    handle.write("Instance,X location,Y location,Voltage\n")
        say("%s: own drop %.1f mV, report on %s" % (level, own[level], sums[level][:12]))

    if args.moved:
        write_definition(os.path.join(args.build, args.moved, "6_final.def"), args.moved, "# rewritten\n")
        say("%s: DEF rewritten after its report" % args.moved)
    return 0


if __name__ == "__main__":
    sys.exit(main())
