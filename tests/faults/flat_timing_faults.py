#!/usr/bin/env python3
# Damaged parasitics and wires for the flat timing check

import argparse
import json
import os
import re
import sys

from hier_faults import REPOSITORY, damaged_spef, run, say, verdict
from flat_timing import Layout
import routing

CHECK = os.path.join(REPOSITORY, "scripts", "flat_timing", "flat_timing.py")
MOVED_HOP = "clock, u_accum0 to u_accum3"


def off_plan(folder, hop):
    """The flag of a hop in a run's summary, or None where the run wrote none."""
    path = os.path.join(folder, "summary.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        figure = json.load(handle)["buses"].get(hop)
    return None if figure is None else figure["plan"]["off_plan"]


def move_layer(source, target, nets, old, new):
    """Copy a DEF with the wires of the named nets moved from one layer to another."""
    with open(source) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    records = text[start:].split("\n    - ")
    moved = 0
    for index, record in enumerate(records):
        name = record.split(" ", 1)[0].replace("\\", "")
        if name in nets:
            records[index], count = re.subn(r"\b(ROUTED|NEW) %s\b" % old, r"\1 %s" % new, record)
            moved += count
    if not moved:
        raise RuntimeError("no %s wire of %d nets was found in %s" % (old, len(nets), source))
    with open(target, "w") as handle:
        handle.write(text[:start] + "\n    - ".join(records))
    return moved


def main():
    parser = argparse.ArgumentParser(description="The flat timing check on damaged copies of the top's parasitics and wires")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    work = os.path.join(args.build, "hier")
    folder = os.path.join(work, "faults", "flat_timing")
    os.makedirs(folder, exist_ok=True)
    spef = os.path.join(work, "keady_ppht", "keady_ppht.spef")
    if not os.path.isfile(spef):
        say("no parasitics %s to damage" % spef)
        return 1

    # Find the top's wire from the launch register to u_accum0's broadcast input.
    net = routing.Routing(os.path.join(args.build, "keady_ppht", "6_final.def")).net("u_accum0", "bc_in_valid")
    if net is None:
        say("the top's DEF has no net at u_accum0/bc_in_valid")
        return 1
    say("damaging net %s, which drives u_accum0/bc_in_valid" % net)

    results = {}

    # A broadcast wire with a thousand times its resistance must miss setup.
    copy = damaged_spef(spef, os.path.join(folder, "resistive.spef"), [net], scale=1000.0)
    say("resistive broadcast wire: running the check")
    code, text = run([sys.executable, CHECK, "--build", args.build, "--modes", "func", "--parasitics", "own",
                      "--spef", "keady_ppht=" + copy, "--out", os.path.join(folder, "resistive")],
                     os.path.join(folder, "resistive.log"))
    results["resistive broadcast wire"] = code == 1 and "MISS broadcast, top to u_accum0" in text
    results["clock feedthrough on plan with the layout as routed"] = off_plan(os.path.join(folder, "resistive"), MOVED_HOP) is False

    # The clock feedthrough's wires moved from M5 to M3 in the accumulator partition must take its run off
    # the planned layer. The run with the resistive broadcast wire, on the layouts as routed, shows it on plan.
    accum_def = os.path.join(args.build, "ppht_accum", "6_final.def")
    nets, _ = Layout({"ppht_accum": accum_def}, say).clock_chain("ppht_accum")
    copy = os.path.join(folder, "moved_layer.def")
    count = move_layer(accum_def, copy, set(nets), "M5", "M3")
    say("moved %d M5 wires of the clock feedthrough of ppht_accum to M3: running the check" % count)
    code, text = run([sys.executable, CHECK, "--build", args.build, "--modes", "func", "--parasitics", "own",
                      "--def", "ppht_accum=" + copy, "--out", os.path.join(folder, "moved_layer")],
                     os.path.join(folder, "moved_layer.log"))
    results["clock feedthrough moved off M5"] = ("OFF PLAN %s:" % MOVED_HOP in text
                                                 and off_plan(os.path.join(folder, "moved_layer"), MOVED_HOP) is True)
    results["broadcast met with the parasitics as extracted"] = code == 0 and "MISS" not in text

    # A net left out of the top's parasitics must stop the check. The timer alone would not see it, since
    # u_accum0's part of the same flat net has parasitics.
    copy = damaged_spef(spef, os.path.join(folder, "unannotated.spef"), [net], drop=True)
    say("broadcast wire without parasitics: running the check")
    code, text = run([sys.executable, CHECK, "--build", args.build, "--modes", "func", "--corners", "SS",
                      "--parasitics", "own", "--spef", "keady_ppht=" + copy, "--out", os.path.join(folder, "unannotated")],
                     os.path.join(folder, "unannotated.log"))
    results["broadcast wire without parasitics"] = code == 1 and "leaves out 1 routed nets" in text

    return verdict(results)


if __name__ == "__main__":
    sys.exit(main())
