#!/usr/bin/env python3
# Damage a placed DEF in the build

import argparse
import os
import re
import sys

from run_faults import break_chain, move_north_pin, swap_pins


def say(text):
    print("damage: " + text, flush=True)


# Swap the top's feeds of u_accum1's two own chains, so each top chain leaves by the other's output
def cross_scan_inputs(text):
    section = text.index("\nNETS ")
    first = " ( u_accum1 scan_in[0] ) "
    second = " ( u_accum1 scan_in[1] ) "
    if text.count(first, section) != 1 or text.count(second, section) != 1:
        raise RuntimeError("u_accum1 scan_in[0] and scan_in[1] are not each on one net")
    marker = " ( u_accum1 scan_in[swapped] ) "
    body = text[section:].replace(first, marker).replace(second, first).replace(marker, second)
    return text[:section] + body


# Take the clock off one scan flop, which then holds an unknown value for the whole shift
def unclocked_flop(text):
    section = text.index("\nNETS ")
    flops = set(re.findall(r"^\s+- (\S+) SDFH\w+ ", text[:section], re.M))
    found = [match for match in re.finditer(r" \( (\S+) CLK \)", text[section:]) if match.group(1) in flops]
    if len(found) < 100:
        raise RuntimeError("fewer than 100 scan flops on a clock net")
    hit = found[len(found) // 2]
    return text[:section + hit.start()] + text[section + hit.end():]


DAMAGE = {
    "moved_north_pin": (move_north_pin, "bc_out_x[3] moved 0.048 um east of its partner bc_in_x[3]"),
    "pin_order_swap": (swap_pins, "s_axis_tdata[0] and s_axis_tdata[1] swapped"),
    "detached_scan_input": (break_chain, "the 100th SI pin of the NETS section taken off its net"),
    "unclocked_flop": (unclocked_flop, "one scan flop taken off its clock net"),
    "crossed_scan_inputs": (cross_scan_inputs, "u_accum1 scan_in[0] and scan_in[1] swapped at the top"),
}


def main():
    parser = argparse.ArgumentParser(description="Damage one level's DEF in a copy of the build, in place")
    parser.add_argument("level", choices=["ppht_accum", "ppht_walker", "keady_ppht"])
    parser.add_argument("damage", choices=sorted(DAMAGE))
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="3_place")
    args = parser.parse_args()

    path = os.path.join(args.build, args.level, args.stage + ".def")
    edit, description = DAMAGE[args.damage]
    say("%s: %s" % (path, description))
    try:
        with open(path) as handle:
            text = handle.read()
        damaged = edit(text)
    except (OSError, RuntimeError, ValueError) as error:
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
