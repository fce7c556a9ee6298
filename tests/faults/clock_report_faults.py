#!/usr/bin/env python3
# Damaged inputs for the clock report

import argparse
import os
import shutil
import sys

from hier_faults import REPOSITORY, damaged_spef, run, say, verdict
from flat_timing import Layout

CHECK = os.path.join(REPOSITORY, "scripts", "clock_report", "clock_report.py")


def main():
    parser = argparse.ArgumentParser(description="The clock report on damaged copies of its inputs")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    work = os.path.join(args.build, "hier")
    folder = os.path.join(work, "faults", "clock_report")
    os.makedirs(folder, exist_ok=True)
    spef = os.path.join(work, "ppht_accum", "ppht_accum.spef")
    if not os.path.isfile(spef):
        say("no parasitics %s to damage" % spef)
        return 1
    results = {}

    # A slow clock feedthrough in every accumulator partition must break the return stations' budget.
    layout = Layout({"ppht_accum": os.path.join(args.build, "ppht_accum", "6_final.def")}, say)
    nets, cells = layout.clock_chain("ppht_accum")
    inner = [net for net in nets if not layout.routes["ppht_accum"].ports(net)]
    if not inner:
        say("the clock feedthrough of ppht_accum has no net between its buffers")
        return 1
    say("damaging net %s between the clock feedthrough buffers of ppht_accum" % inner[0])
    copy = damaged_spef(spef, os.path.join(folder, "slow_feedthrough.spef"), inner[:1], scale=1000.0)
    say("slow clock feedthrough: running the check")
    code, text = run([sys.executable, CHECK, "--build", args.build, "--corners", "SS", "--parasitics", "own",
                      "--spef", "ppht_accum=" + copy, "--out", os.path.join(folder, "slow_feedthrough")],
                     os.path.join(folder, "slow_feedthrough.log"))
    results["slow clock feedthrough"] = code == 1 and "MISS peak return, u_accum1 to u_accum0 at SS" in text

    # A missing timing view of a partition must stop the check where the top alone is timed.
    copy = os.path.join(folder, "build")
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    for level in ("ppht_accum", "ppht_walker", "keady_ppht"):
        os.makedirs(os.path.join(copy, level))
        for name in os.listdir(os.path.join(args.build, level)):
            if name.endswith((".lef", ".lib", "6_final.def")) and name != "ppht_accum_ss.lib":
                os.symlink(os.path.abspath(os.path.join(args.build, level, name)), os.path.join(copy, level, name))
    say("partition view missing: running the check")
    code, text = run([sys.executable, CHECK, "--build", copy, "--work", work, "--corners", "SS", "--parasitics", "own",
                      "--out", os.path.join(folder, "view_missing")], os.path.join(folder, "view_missing.log"))
    results["partition view missing"] = code == 1 and "ppht_accum_ss.lib of ppht_accum for the top alone" in text

    return verdict(results)


if __name__ == "__main__":
    sys.exit(main())
