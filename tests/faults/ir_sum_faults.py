#!/usr/bin/env python3
# Damaged sign-off reports for the IR sum

import argparse
import json
import os
import shutil
import sys

from hier_faults import REPOSITORY, run, say, verdict

CHECK = os.path.join(REPOSITORY, "scripts", "ir_sum", "ir_sum.py")
SUPPLY_MV = 700.0
PARTITIONS = ["u_accum0", "u_accum1", "u_accum2", "u_accum3", "u_walker"]

# Own worst drops in mV of a set of runs that meets the sum, and the top's drop at each partition
OWN = {"keady_ppht": 6.0, "ppht_accum": 5.0, "ppht_walker": 4.0}
AT_PARTITION = {"u_accum0": 3.0, "u_accum1": 4.0, "u_accum2": 5.0, "u_accum3": 6.0, "u_walker": 2.0}


def drop_item(rail, millivolts):
    percent = 100.0 * millivolts / SUPPLY_MV
    return {"name": "drop/" + rail, "status": "pass" if percent <= 1.5 else "fail",
            "text": "%.5g %% (at most 1.5), %.3g mV at some_cell (10, 20)" % (percent, millivolts)}


def write_reports(folder, own=OWN, at_partition=AT_PARTITION, skip_level=None, no_drops=None, skip_instance=None):
    """A set of sign-off reports in the sign-off's format, with the ir check's items and the top's voltage files."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for level, millivolts in own.items():
        if level == skip_level:
            continue
        os.makedirs(os.path.join(folder, level))
        items = [] if level == no_drops else [drop_item(rail, millivolts) for rail in ("VDD", "VSS")]
        if level == no_drops:
            items.append({"name": "drop/VDD", "status": "fail", "text": "the workload's power is not known"})
        report = {"name": level, "verdict": "OPEN", "inputs": {"build/%s/6_final.def" % level: "0" * 64},
                  "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
        with open(os.path.join(folder, level, "report.json"), "w") as handle:
            json.dump(report, handle)
    if skip_level != "keady_ppht":
        os.makedirs(os.path.join(folder, "keady_ppht", "ir"))
        for rail, nominal, sign in (("VDD", SUPPLY_MV, -1), ("VSS", 0.0, 1)):
            with open(os.path.join(folder, "keady_ppht", "ir", rail + ".voltage.csv"), "w") as handle:
                handle.write("Instance,X location,Y location,Voltage\n")
                for instance, millivolts in at_partition.items():
                    if instance != skip_instance:
                        handle.write("%s,100,200,%.6f\n" % (instance, (nominal + sign * millivolts) / 1000.0))
                handle.write("some_cell,10,20,%.6f\n" % ((nominal + sign * own["keady_ppht"]) / 1000.0))
    return folder


def main():
    parser = argparse.ArgumentParser(description="The IR sum on damaged copies of a set of sign-off reports")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    folder = os.path.join(args.build, "hier", "faults", "ir_sum")
    os.makedirs(folder, exist_ok=True)

    def check(name, reports, any_def=True):
        command = [sys.executable, CHECK, "--build", args.build, "--signoff", reports]
        if any_def:
            command.append("--any-def")
        say("%s: running the check" % name)
        return run(command, os.path.join(folder, name.replace(" ", "_") + ".log"))

    # The undamaged set must pass, or the faults below prove nothing.
    code, text = check("undamaged", write_reports(os.path.join(folder, "undamaged")))
    if code != 0:
        say("the undamaged set of reports fails the check, see %s" % os.path.join(folder, "undamaged.log"))
        return 1
    results = {}

    # A partition whose own drop, added to the top's at u_accum3, passes 3 % of the supply
    code, text = check("partition drop raised", write_reports(os.path.join(folder, "raised"),
                                                               own=dict(OWN, ppht_accum=16.0)))
    results["partition drop raised"] = code == 1 and "MISS u_accum3 VDD" in text

    # no report of the top
    code, text = check("top report missing", write_reports(os.path.join(folder, "missing"), skip_level="keady_ppht"))
    results["top report missing"] = code == 1 and "keady_ppht has no sign-off report" in text

    # an ir check that could not run
    code, text = check("no drop figures", write_reports(os.path.join(folder, "no_drops"), no_drops="ppht_walker"))
    results["no drop figures"] = code == 1 and "gave no figure for drop/VDD" in text

    # a partition that the top's voltage file leaves out
    code, text = check("partition not in the voltage file", write_reports(os.path.join(folder, "unlisted"),
                                                                           skip_instance="u_walker"))
    results["partition not in the voltage file"] = code == 1 and "does not list u_walker" in text

    # reports made on another DEF
    code, text = check("reports of another DEF", write_reports(os.path.join(folder, "stale")), any_def=False)
    results["reports of another DEF"] = code == 1 and "was not made on its current" in text

    return verdict(results)


if __name__ == "__main__":
    sys.exit(main())
