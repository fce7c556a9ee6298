#!/usr/bin/env python3
# Damaged sign-off runs for the IR sum

import argparse
import hashlib
import json
import os
import shutil
import sys

from hier_faults import REPOSITORY, run, say, verdict

CHECK = os.path.join(REPOSITORY, "scripts", "ir_sum", "ir_sum.py")
SUPPLY_MV = 700.0
RAILS = ["VDD", "VSS"]
PARTITIONS = {"u_accum0": "ppht_accum", "u_accum1": "ppht_accum", "u_accum2": "ppht_accum", "u_accum3": "ppht_accum",
              "u_walker": "ppht_walker"}

# Own worst drops in mV of a set of runs that meets the sum, and the top's drop at each partition's worst feed via
OWN = {"keady_ppht": 6.0, "ppht_accum": 5.0, "ppht_walker": 4.0}
AT_FEED = {"u_accum0": 6.0, "u_accum1": 5.5, "u_accum2": 5.0, "u_accum3": 4.5, "u_walker": 2.0}

# Partition centres in um, and the drop at a partition's centre terminal, which the sum leaves out
CENTRES = {"u_accum0": (139.056, 219.177), "u_accum1": (139.056, 314.177), "u_accum2": (139.056, 409.177),
           "u_accum3": (139.056, 504.177), "u_walker": (190.1, 86.0)}
AT_CENTRE_MV = 27.8


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def drop_item(rail, millivolts):
    percent = 100.0 * millivolts / SUPPLY_MV
    return {"name": "drop/" + rail, "status": "pass" if percent <= 1.5 else "fail",
            "text": "%.5g %% (at most 1.5), %.3g mV at some_cell (10, 20)" % (percent, millivolts)}


def volts(rail, millivolts):
    return (SUPPLY_MV - millivolts) / 1000.0 if rail == "VDD" else millivolts / 1000.0


def write_reports(folder, own=OWN, at_feed=AT_FEED, skip_level=None, no_drops=None, no_vias=None, no_power=None,
                  raised_via=None, own_cell_mv=None, stale=False, work=None):
    """A set of sign-off runs in the sign-off's format, and the top's feed vias solved from them.

    The feed vias go to WORK, by default FOLDER/../hier/ir_sum, where the IR sum looks for them.
    """
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    work = work or os.path.join(os.path.dirname(os.path.abspath(folder)), "hier", "ir_sum")
    if os.path.isdir(work):
        shutil.rmtree(work)

    # reports and voltage files of every level
    for level, millivolts in own.items():
        if level == skip_level:
            continue
        os.makedirs(os.path.join(folder, level, "ir"))
        items = [] if level == no_drops else [drop_item(rail, millivolts) for rail in RAILS]
        if level == no_drops:
            items.append({"name": "drop/VDD", "status": "fail", "text": "the workload's power is not known"})
        report = {"name": level, "top": level, "verdict": "PARTIAL", "inputs": {"build/%s/6_final.def" % level: "0" * 64},
                  "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
        with open(os.path.join(folder, level, "report.json"), "w") as handle:
            json.dump(report, handle)
        for rail in RAILS:
            with open(os.path.join(folder, level, "ir", rail + ".voltage.csv"), "w") as handle:
                handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
                handle.write("some_cell,%s,M1,10.0000,20.0000,%.6f\n" % (rail, volts(rail, millivolts)))
    if skip_level == "keady_ppht":
        return folder

    # the top's solver scripts, voltage files and feed vias
    top = os.path.join(folder, "keady_ppht", "ir")
    for rail in RAILS:
        watts = " ".join('"%s" "%s"' % (instance, "0.0" if instance == no_power else "0.0928")
                         for instance in sorted(PARTITIONS))
        with open(os.path.join(top, rail + ".tcl"), "w") as handle:
            handle.write('set ::so::net "%s"\nset ::so::volts "0.7"\n' % rail)
            handle.write('set ::so::watts [list %s "some_cell" "1e-06"]\n' % watts)
            handle.write('set ::so::sources [list [list "M7" [list "6512" "0" "7056" "556200"]]]\n')
            handle.write("analyze_power_grid -net $::so::net -voltage_file $::so::stem.voltage.csv\n")
        with open(os.path.join(top, rail + ".voltage.csv"), "w") as handle:
            handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for instance, (x, y) in sorted(CENTRES.items()):
                handle.write("%s,%s,M1,%.4f,%.4f,%.6f\n" % (instance, rail, x, y, volts(rail, AT_CENTRE_MV)))
            handle.write("some_cell,%s,M1,10.0000,20.0000,%.6f\n" % (rail, volts(rail, own["keady_ppht"])))
            if own_cell_mv:
                handle.write("hot_cell,%s,M1,30.0000,40.0000,%.6f\n" % (rail, volts(rail, own_cell_mv)))
        vias = {}
        for instance, millivolts in at_feed.items():
            x, y = CENTRES[instance]
            vias[instance] = [] if instance == no_vias else [
                {"layer": "M6", "x": x + offset, "y": y - 40.0, "upper": "M7", "upper_x": x + offset, "upper_y": y - 40.0,
                 "drop_mv": millivolts - abs(offset) / 100.0, "upper_drop_mv": millivolts - 0.5 - abs(offset) / 100.0}
                for offset in (-10.8, 0.0, 10.8)]
            if instance == raised_via:
                vias[instance][1]["drop_mv"] = 18.5
        found = {"script_sha256": sha256(os.path.join(top, rail + ".tcl")),
                 "voltage_sha256": sha256(os.path.join(top, rail + ".voltage.csv")),
                 "run": os.path.abspath(os.path.join(folder, "keady_ppht")), "rail": rail,
                 "nominal_volts": SUPPLY_MV / 1000.0 if rail == "VDD" else 0.0, "terminals": len(CENTRES) + 1,
                 "worst_difference_mv": 0.0, "vias": vias,
                 "blocks": {instance: {"master": master, "pins": 17, "watts": 0.0 if instance == no_power else 0.0928}
                            for instance, master in PARTITIONS.items()}}
        os.makedirs(os.path.join(work, rail))
        with open(os.path.join(work, rail, "feeds.json"), "w") as handle:
            json.dump(found, handle)
        if stale:
            with open(os.path.join(top, rail + ".voltage.csv"), "a") as handle:
                handle.write("late_cell,%s,M1,50.0000,60.0000,%.6f\n" % (rail, volts(rail, 1.0)))
    return folder


def main():
    parser = argparse.ArgumentParser(description="The IR sum on damaged copies of a set of sign-off runs")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    folder = os.path.join(args.build, "hier", "faults", "ir_sum")
    os.makedirs(folder, exist_ok=True)

    def check(name, any_def=True, **damage):
        place = os.path.join(folder, name.replace(" ", "_"))
        reports = write_reports(os.path.join(place, "signoff"), **damage)
        command = [sys.executable, CHECK, "--build", args.build, "--work", os.path.join(place, "hier", "ir_sum")]
        for option, level in (("--top-run", "keady_ppht"), ("--accum-run", "ppht_accum"), ("--walker-run", "ppht_walker")):
            command += [option, os.path.join(reports, level)]
        if any_def:
            command.append("--any-def")
        say("%s: running the check" % name)
        return run(command, os.path.join(folder, name.replace(" ", "_") + ".log"))

    # The undamaged set must pass, or the faults below prove nothing.
    code, text = check("undamaged")
    if code != 0 or "12 sums, 0 misses" not in text:
        say("the undamaged set of runs fails the check, see %s" % os.path.join(folder, "undamaged.log"))
        return 1
    results = {}

    # A partition whose own drop, added to the top's at u_accum0's feed, passes 3 % of the supply
    code, text = check("partition drop raised", own=dict(OWN, ppht_accum=16.0))
    results["partition drop raised"] = code == 1 and "MISS u_accum0 VDD" in text and "MISS u_accum3" not in text

    # one feed via of u_walker over the limit
    code, text = check("feed drop raised", raised_via="u_walker")
    results["feed drop raised"] = code == 1 and "MISS u_walker VSS" in text and "MISS u_accum" not in text

    # a cell of the top's own over the top's share
    code, text = check("own cell raised", own_cell_mv=11.0)
    results["own cell raised"] = code == 1 and "MISS top's own cells VDD" in text

    # no via over a partition's pins
    code, text = check("vias missing", no_vias="u_accum2")
    results["vias missing"] = code == 1 and "no via of the top's grid meets a supply pin of u_accum2" in text

    # a top run that found no report of the walker and so gave it no power
    code, text = check("partition without power", no_power="u_walker")
    results["partition without power"] = code == 1 and "gave u_walker no power" in text

    # feed vias solved from another run of the top, which are solved again, here from a stand-in script
    code, text = check("feed vias of another run", stale=True)
    results["feed vias of another run"] = code == 1 and "solving the top's network again" in text and "the solver failed" in text

    # no report of the top, or of a partition
    code, text = check("top report missing", skip_level="keady_ppht")
    results["top report missing"] = code == 1 and "keady_ppht has no sign-off report" in text
    code, text = check("partition report missing", skip_level="ppht_walker")
    results["partition report missing"] = code == 1 and "ppht_walker has no sign-off report" in text

    # an ir check that could not run
    code, text = check("no drop figures", no_drops="ppht_walker")
    results["no drop figures"] = code == 1 and "gave no figure for drop/VDD" in text

    # reports made on another DEF
    code, text = check("reports of another DEF", any_def=False)
    results["reports of another DEF"] = code == 1 and "was not made on its current" in text

    return verdict(results)


if __name__ == "__main__":
    sys.exit(main())
