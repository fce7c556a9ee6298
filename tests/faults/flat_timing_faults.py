#!/usr/bin/env python3
# Damaged parasitics for the flat timing check

import argparse
import os
import sys

from hier_faults import REPOSITORY, damaged_spef, run, say, verdict
import routing

CHECK = os.path.join(REPOSITORY, "scripts", "flat_timing", "flat_timing.py")


def main():
    parser = argparse.ArgumentParser(description="The flat timing check on damaged copies of the top's parasitics")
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
