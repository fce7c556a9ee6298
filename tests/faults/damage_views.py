#!/usr/bin/env python3
# Damage the top's views in the build

import argparse
import os
import sys

from check_views_faults import FAULTS, TOP

# A view left out would only be written again by make, so each damage here edits a file
DAMAGE = {fault[0]: fault for fault in FAULTS if fault[2] is not None}


def say(text):
    print("damage: " + text, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Damage one of the top's views under build/views, in place")
    parser.add_argument("damage", choices=sorted(DAMAGE))
    parser.add_argument("--views", default=os.path.join("build", "views"))
    args = parser.parse_args()

    _, name, edit, _, description = DAMAGE[args.damage]
    path = os.path.join(args.views, TOP, name)
    say("%s: %s" % (path, description))
    try:
        with open(path) as handle:
            text = handle.read()
        damaged = edit(text)
    except (OSError, RuntimeError) as error:
        say("could not be made: %s" % error)
        return 1
    if damaged == text:
        say("the edit changed nothing")
        return 1
    with open(path, "w") as handle:
        handle.write(damaged)
    say("wrote %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
