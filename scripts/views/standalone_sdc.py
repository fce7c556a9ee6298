#!/usr/bin/env python3
# Hand-off constraints with numeric clock arrivals

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SESSION = os.path.join(REPOSITORY, "scripts", "views", "arrivals.tcl")
CORNERS = ["SS", "TT", "FF"]

# A numeric SDC may give a port a slack larger than sign-off's by no more than the rounding of its
# arrivals to 0.01 ps.
TOLERANCE_PS = 0.01

HELPER_SOURCE = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")
BUDGET = re.compile(r"(-max|-min)\s+(-?[\d.]+)")
TITLE = re.compile(r"^# .*$")

# the condition on the clock gate's clock arc, which the run-time copies of the sequential Liberty leave out
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')


def say(text):
    print("standalone_sdc: " + text, flush=True)


class CheckError(Exception):
    pass


def pair(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError("give NAME=VALUE")
    return tuple(text.split("=", 1))


def run_session(openroad, environment, log):
    """Run arrivals.tcl in OpenROAD; True if it ended cleanly."""
    env = dict(os.environ)
    env.update(environment)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(openroad) + [SESSION], cwd=REPOSITORY, env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    return result.returncode == 0 and not any(line.startswith("Error") for line in text.splitlines())


def read_session(path):
    """Reference pins {clock: (pin, early, late)} and port slacks {(port, side): (direction, slack)}."""
    references = {}
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "slack":
                slacks[(fields[1], fields[3])] = (fields[2], float(fields[4]))
    return references, slacks


def sequential_liberty(work, corner):
    """Run-time copies of the kit's sequential Liberty at one corner, without the clock gate's condition."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    copies = []
    for vt in ("RVT", "LVT", "SLVT"):
        name = "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (vt, corner)
        with open(os.path.join(folder, name)) as handle:
            lines = handle.readlines()
        kept = [line for line in lines if not GATE_CONDITION.match(line)]
        if len(kept) == len(lines):
            raise CheckError("%s has no clock gate condition to leave out" % name)
        copy = os.path.join(work, "liberty", name)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.writelines(kept)
        copies.append(copy)
    return copies


def translate(text, corner, references):
    """The SDC with each reference register replaced by its clock's early and late arrival."""
    lines = text.split("\n")
    variables = {}
    result = []
    block_written = False
    for number, line in enumerate(lines, 1):
        if number == 1 and TITLE.match(line):
            result.append("%s at %s" % (line, corner))
            continue
        if HELPER_SOURCE.match(line):
            continue
        match = ARRIVAL.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in references:
                raise CheckError("line %d asks for the arrival of %s, which no delay in the session counts from" % (number, clock))
            variables[variable] = clock
            if not block_written:
                result += arrival_block(corner, references)
                block_written = True
            continue
        match = DELAY.match(line)
        if match and match.group(3) in variables:
            indent, command, variable, rest = match.groups()
            clock = variables[variable]
            budget = BUDGET.search(rest)
            if budget is None:
                raise CheckError("line %d gives no -max or -min delay: %s" % (number, line.strip()))
            side, value = budget.groups()
            if command == "set_input_delay":
                term = "%s + $%s_%s" % (value, clock, "late" if side == "-max" else "early")
            else:
                term = "%s - $%s_%s" % (value, clock, "early" if side == "-max" else "late")
            rest = rest[:budget.start()] + "%s [expr {%s}]" % (side, term) + rest[budget.end():]
            result.append("%s%s -clock %s %s" % (indent, command, clock, rest))
            continue
        for variable in variables:
            if re.search(r"\$%s\b" % variable, line):
                raise CheckError("line %d uses $%s other than in an input or output delay: %s" % (number, variable, line.strip()))
        if re.match(r"^\s*source\b", line) or re.search(r"at_mean_arrival|mean_clock_arrival|clock_arrival::", line):
            raise CheckError("line %d still calls a sign-off helper: %s" % (number, line.strip()))
        result.append(line)
    return "\n".join(result)


def arrival_block(corner, references):
    block = [
        "# clock arrivals at %s" % corner,
        "# Each port budget counts from its clock's arrival at the top's register nearest the clock's mean",
        "# arrival in the routed layout, and these arrivals hold at %s alone. An input delay adds the late" % corner,
        "# arrival for setup and the early one for hold, and an output delay takes away the early arrival for",
        "# setup and the late one for hold (ps).",
    ]
    for clock, (pin, early, late) in sorted(references.items()):
        block.append("# %s at %s" % (clock, pin))
        block.append("set %s_early %.2f" % (clock, early))
        block.append("set %s_late %.2f" % (clock, late))
    return block


def compare(signoff, standalone):
    """Faults, the largest loss of slack of each port direction and side, and the worst slack that the
    numeric constraints leave."""
    faults = []
    losses = {}
    worst = {}
    for key in sorted(set(signoff) | set(standalone)):
        if key not in standalone:
            faults.append("%s %s is timed by sign-off's constraints but not by the numeric ones" % key)
            continue
        if key not in signoff:
            faults.append("%s %s is timed by the numeric constraints but not by sign-off's" % key)
            continue
        direction, before = signoff[key]
        after = standalone[key][1]
        if after > before + TOLERANCE_PS:
            faults.append("%s %s has %.2f ps with the numeric constraints, more than sign-off's %.2f ps" % (key + (after, before)))
        if after < 0:
            faults.append("%s %s misses by %.2f ps with the numeric constraints" % (key + (-after,)))
        group = (direction, key[1])
        if group not in losses or before - after > losses[group][0]:
            losses[group] = (before - after, key[0])
        if group not in worst or after < worst[group][0]:
            worst[group] = (after, key[0])
    return faults, losses, worst


def describe(figures):
    return ", ".join("%s %s %.2f ps (%s)" % (direction, "setup" if side == "max" else "hold", round(value, 2) + 0.0, port)
                     for (direction, side), (value, port) in sorted(figures.items()))


def main():
    parser = argparse.ArgumentParser(description="Write a level's SDC of each mode and corner with the clock arrivals "
                                                 "as numbers, and hold their port slacks to sign-off's constraints")
    parser.add_argument("--name", required=True, help="level, the first part of each file name")
    parser.add_argument("--def", dest="definition", required=True, help="routed DEF of the level")
    parser.add_argument("--spef", required=True, help="parasitics, taken at every corner")
    parser.add_argument("--sdc", type=pair, action="append", required=True, metavar="MODE=FILE",
                        help="the mode's constraints as sign-off reads them")
    parser.add_argument("--block", type=pair, action="append", default=[], metavar="NAME=FOLDER",
                        help="a hardened block whose NAME.lef and NAME_CORNER.lib lie in FOLDER")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", required=True, help="folder of the numeric SDC files")
    parser.add_argument("--work", required=True, help="folder of the sessions' logs and tables")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time, one thread each")
    parser.add_argument("--openroad", default="openroad -no_splash -no_init -threads 1 -exit")
    args = parser.parse_args()
    os.chdir(REPOSITORY)
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(args.work, exist_ok=True)

    modes = dict(args.sdc)
    missing = [path for path in [args.definition, args.spef] + list(modes.values()) if not os.path.isfile(path)]
    for name, folder in args.block:
        missing += [path for path in [os.path.join(folder, name + ".lef")] +
                    [os.path.join(folder, "%s_%s.lib" % (name, corner.lower())) for corner in args.corners]
                    if not os.path.isfile(path)]
    if missing:
        say("FAIL: missing %s" % ", ".join(missing))
        return 1

    def session(mode, corner, sdc, kind):
        blocks = " ".join("%s {%s %s}" % (name, os.path.join(folder, name + ".lef"),
                                          os.path.join(folder, "%s_%s.lib" % (name, corner.lower())))
                          for name, folder in args.block)
        table = os.path.join(args.work, "%s_%s_%s.tsv" % (mode, corner, kind))
        if os.path.exists(table):
            os.remove(table)
        environment = {"CORNER": corner, "DEF": args.definition, "SPEF": args.spef, "SDC": sdc, "BLOCKS": blocks,
                       "SEQUENTIAL": " ".join(sequential[corner]), "OUT": table, "THREADS": "1"}
        begun = time.time()
        ok = run_session(args.openroad, environment, table[:-4] + ".log")
        if not ok or not os.path.isfile(table):
            raise CheckError("the %s session of %s at %s failed, see %s" % (kind, mode, corner, table[:-4] + ".log"))
        say("%s at %s with %s constraints timed in %.0f s" % (mode, corner, kind, time.time() - begun))
        return read_session(table)

    try:
        sequential = {corner: sequential_liberty(args.work, corner) for corner in args.corners}
    except (CheckError, OSError) as error:
        say("FAIL: %s" % error)
        return 1

    faults = []
    pairs = [(mode, corner) for mode in modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        # sign-off's constraints, which choose the reference registers
        futures = {key: pool.submit(session, key[0], key[1], modes[key[0]], "signoff") for key in pairs}
        results = {}
        for key, future in futures.items():
            try:
                results[key] = future.result()
            except CheckError as error:
                faults.append(str(error))

        # the numeric constraints
        written = {}
        for (mode, corner), (references, _) in sorted(results.items()):
            for clock, (pin, early, late) in sorted(references.items()):
                say("%s at %s: %s counts from %s, early %.2f ps, late %.2f ps" % (mode, corner, clock, pin, early, late))
            with open(modes[mode]) as handle:
                text = handle.read()
            path = os.path.join(args.out, "%s_%s.%s.sdc" % (args.name, corner.lower(), mode))
            try:
                translated = translate(text, corner, references)
            except CheckError as error:
                faults.append("%s: %s" % (modes[mode], error))
                continue
            with open(path, "w") as handle:
                handle.write(translated)
            written[(mode, corner)] = path
            say("wrote %s" % path)
        futures = {key: pool.submit(session, key[0], key[1], path, "numeric") for key, path in written.items()}
        for key, future in sorted(futures.items()):
            try:
                _, slacks = future.result()
            except CheckError as error:
                faults.append(str(error))
                continue
            found, losses, worst = compare(results[key][1], slacks)
            faults += ["%s at %s: %s" % (key + (fault,)) for fault in found]
            say("%s at %s: %d port slacks compared" % (key[0], key[1], len(slacks)))
            say("%s at %s: largest loss against sign-off's constraints: %s" % (key[0], key[1], describe(losses)))
            say("%s at %s: worst slack with the numeric constraints: %s" % (key[0], key[1], describe(worst)))

    for fault in faults:
        say("FAIL %s" % fault)
    if faults or len(written) != len(pairs):
        say("FAIL after %.0f s" % (time.time() - started))
        return 1
    say("PASS: %d SDC files with numeric arrivals, none with more slack than sign-off's constraints give, in %.0f s"
        % (len(written), time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
