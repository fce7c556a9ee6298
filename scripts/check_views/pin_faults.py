#!/usr/bin/env python3
# Damaged LEF abstracts for the pin comparison

import argparse
import os
import re
import shutil
import subprocess
import sys
from decimal import Decimal

from compare_pins import START, PinError, edge_orders, read_lef

COMPARE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_pins.py")

# one track of M4 and M5
STEP_UM = Decimal("0.048")


def say(text):
    print("pin_faults: " + text, flush=True)


def pin_block(text, pin):
    match = re.search(r"^\s*PIN %s\n.*?^\s*END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
    if match is None:
        raise PinError("pin %s was not found" % pin)
    return match


def move_pin(text, pin, edge):
    """Move the pin by one track along its edge."""
    match = pin_block(text, pin)
    axis = 0 if edge in ("south", "north") else 1

    def shifted(rect):
        values = [Decimal(value) for value in rect.group(2).split()]
        values[axis] += STEP_UM
        values[axis + 2] += STEP_UM
        return rect.group(1) + " ".join(str(value) for value in values) + rect.group(3)

    block = re.sub(r"(RECT\s+)([-\d.\s]+?)(\s*;)", shifted, match.group(0))
    return text[:match.start()] + block + text[match.end():]


def remove_pin(text, pin):
    match = pin_block(text, pin)
    return text[:match.start()] + text[match.end():]


def swap_pins(text, first, second):
    """Exchange the shapes of two pins, so that each stands where the other stood."""
    one, two = pin_block(text, first), pin_block(text, second)
    ports = [re.search(r"^\s*PORT\n.*?^\s*END\n", match.group(0), re.S | re.M) for match in (one, two)]
    blocks = [one.group(0).replace(ports[0].group(0), ports[1].group(0)),
              two.group(0).replace(ports[1].group(0), ports[0].group(0))]
    edits = sorted([(one.start(), one.end(), blocks[0]), (two.start(), two.end(), blocks[1])])
    result = text
    for start, end, block in reversed(edits):
        result = result[:start] + block + result[end:]
    return result


def main():
    parser = argparse.ArgumentParser(description="Damage a copy of each level's LEF, one fault at a time, and "
                                                 "require the pin comparison to fail on it with its own message")
    parser.add_argument("lefs", nargs="+", help="LEF abstracts of every level")
    parser.add_argument("--tables", required=True, help="folder of the reference tables")
    parser.add_argument("--work", required=True, help="scratch folder of the damaged copies")
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)

    cases = []
    try:
        for path in args.lefs:
            level, size, pins = read_lef(path)
            orders = edge_orders(pins, size)
            edge = max(orders, key=lambda name: len(orders[name]))
            order = orders[edge]
            if len(order) < 2:
                raise PinError("%s has fewer than two pins on any edge" % path)
            moved, removed = order[0], order[-1]
            first, second = order[len(order) // 2 - 1], order[len(order) // 2]
            cases += [
                (level, path, "moved", lambda text, pin=moved, along=edge: move_pin(text, pin, along),
                 "%s: pin %s has no shape" % (level, moved), "%s moved %s um along the %s edge" % (moved, STEP_UM, edge)),
                (level, path, "removed", lambda text, pin=removed: remove_pin(text, pin),
                 "%s: pin %s of release 1.1 is missing" % (level, removed), "%s taken out" % removed),
                (level, path, "swapped", lambda text, one=first, two=second: swap_pins(text, one, two),
                 "%s: %s-edge pin %d from the %s is %s" % (level, edge, len(order) // 2, START[edge], second),
                 "%s and %s swapped" % (first, second)),
            ]
    except PinError as error:
        say("FAIL: %s" % error)
        return 1

    failures = 0
    for level, path, name, damage, expected, description in cases:
        folder = os.path.join(args.work, "%s_%s" % (level, name))
        os.makedirs(folder)
        with open(path) as handle:
            text = handle.read()
        damaged = damage(text)
        if damaged == text:
            say("FAIL %s, %s: the edit changed nothing" % (level, description))
            failures += 1
            continue

        # copy every level's LEF, the damaged one in its place
        lefs = []
        for other in args.lefs:
            copy = os.path.join(folder, os.path.basename(other))
            if other == path:
                with open(copy, "w") as handle:
                    handle.write(damaged)
            else:
                shutil.copyfile(other, copy)
            lefs.append(copy)
        result = subprocess.run([sys.executable, COMPARE, "--tables", args.tables] + lefs,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
        with open(os.path.join(folder, "compare.log"), "w") as handle:
            handle.write(result.stdout)
        lines = [line for line in result.stdout.split("\n") if "FAIL" in line and expected in line]
        if result.returncode == 1 and lines:
            say("%s, %s: failed as it must: %s" % (level, description, lines[0].split("FAIL ", 1)[1]))
        else:
            say("FAIL %s, %s: the comparison exited with %d without '%s', see %s"
                % (level, description, result.returncode, expected, os.path.join(folder, "compare.log")))
            failures += 1

    if failures:
        say("FAIL: %d of %d damaged LEFs were not caught" % (failures, len(cases)))
        return 1
    say("PASS: the comparison failed on each of the %d damaged LEFs with its own message" % len(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
