#!/usr/bin/env python3
# Damage the top's extracted parasitics in the build

import argparse
import os
import sys

from hier_faults import damaged_spef
import routing


def say(text):
    print("damage: " + text, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Damage the top's own SPEF under build/hier on the wire into u_accum0/bc_in_valid")
    parser.add_argument("damage", choices=["resistive", "unannotated"])
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    spef = os.path.join(args.build, "hier", "keady_ppht", "keady_ppht.spef")
    definition = os.path.join(args.build, "keady_ppht", "6_final.def")
    for path in (spef, definition):
        if not os.path.isfile(path):
            say("%s is missing; make hier-extract writes the SPEF" % path)
            return 1

    # Find the launch register's wire to the first partition's broadcast valid
    net = routing.Routing(definition).net("u_accum0", "bc_in_valid")
    if net is None:
        say("%s has no net at u_accum0/bc_in_valid" % definition)
        return 1

    temporary = spef + ".damaged"
    try:
        if args.damage == "resistive":
            damaged_spef(spef, temporary, [net], scale=1000.0)
            say("%s: net %s given a thousand times its resistance" % (spef, net))
        else:
            damaged_spef(spef, temporary, [net], drop=True)
            say("%s: net %s left out" % (spef, net))
    except RuntimeError as error:
        say("could not be made: %s" % error)
        return 1
    os.replace(temporary, spef)
    return 0


if __name__ == "__main__":
    sys.exit(main())
