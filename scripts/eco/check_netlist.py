#!/usr/bin/env python3
# Logic of a layout's netlist against its synthesized netlist
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CELL_LEFS, Library, Netlist, NetlistError  # noqa: E402
import equivalence  # noqa: E402

WIDTH = 4096


def say(text):
    print("netlist: " + text, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare the fan-in cones of every register, block pin and output "
                                     "of a layout's netlist with those of a synthesized netlist, leaving out scan.")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros and blocks (the kit's are read)")
    parser.add_argument("--skip", action="append", default=[],
                        help="endpoints left out, as patterns of 'register/PIN' or 'port:NAME'")
    parser.add_argument("--work", required=True, help="folder for the equivalence check's files")
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()

    library = Library(CELL_LEFS + args.lef)
    layout = Netlist(library, args.layout)
    synth = Netlist(library, args.synth)
    say("%s: %d cells, %s: %d cells" % (args.layout, len(layout.cells), args.synth, len(synth.cells)))

    def keep(key):
        return not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.skip)

    layout_ends = {key: net for key, net in layout.endpoints().items() if keep(key)}
    synth_ends = {key: net for key, net in synth.endpoints().items() if keep(key)}
    skipped = len(layout.endpoints()) - len(layout_ends)
    only = sorted(set(layout_ends) ^ set(synth_ends))
    for key in only[:20]:
        say("endpoint %s is in the %s netlist only" % (key, "layout" if key in layout_ends else "synthesized"))

    # simulation first, which names the endpoints that differ, then a proof of the rest
    layout_values = layout.simulate(WIDTH, args.seed)
    synth_values = synth.simulate(WIDTH, args.seed)
    differ = sorted(key for key in layout_ends if key in synth_ends
                    and layout_values[layout_ends[key]] != synth_values[synth_ends[key]])
    for key in differ[:20]:
        say("endpoint %s differs" % key)
    say("%d endpoints compared, %d left out, %d in one netlist only, %d differ in simulation"
        % (len(set(layout_ends) & set(synth_ends)), skipped, len(only), len(differ)))
    if only or differ:
        say("FAIL")
        return 1
    os.makedirs(args.work, exist_ok=True)
    proved, message = equivalence.prove(layout, synth, args.work, keep)
    say("equivalence: %s" % message)
    say("PASS" if proved else "FAIL")
    return 0 if proved else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        say("error: %s" % error)
        say("FAIL")
        sys.exit(1)
