#!/usr/bin/env python3
# Damaged layouts for the floorplan check

import argparse
import itertools
import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPOSITORY, "scripts", "check_floorplan.py")
LEVELS = ["ppht_accum", "ppht_walker", "keady_ppht"]
KEPT_FILES = ["3_place.def", "2_floorplan.def", "2_floorplan.log", "ppht_accum.lef", "ppht_walker.lef"]


def say(text):
    print("faults: " + text, flush=True)


def run_check(build, level, extra=()):
    command = [sys.executable, CHECK, "--build", build, "--level", level] + list(extra)
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    statuses = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL|WAIVED|INFO)\s+(\S+)\s+(.+?)\s{2,}", line)
        if match and match.group(2) == level:
            statuses[match.group(3)] = match.group(1)
    return result.returncode, statuses, result.stdout


# Link the original files into a fault folder

def fault_build(source, target, skip=()):
    if os.path.isdir(target):
        shutil.rmtree(target)
    for level in LEVELS:
        folder = os.path.join(target, level)
        os.makedirs(folder)
        for name in KEPT_FILES:
            original = os.path.abspath(os.path.join(source, level, name))
            if os.path.isfile(original) and (level, name) not in skip:
                os.symlink(original, os.path.join(folder, name))


def rewrite(build, level, edit):
    path = os.path.join(build, level, "3_place.def")
    original = os.path.realpath(path)
    with open(original) as handle:
        text = handle.read()
    damaged = edit(text)
    if damaged == text:
        raise RuntimeError("the edit changed nothing in %s" % original)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(damaged)


def pin_location(text, pin):
    pattern = re.compile(r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(pin), re.S)
    match = pattern.search(text)
    if match is None:
        raise RuntimeError("pin %s was not found" % pin)
    return pattern, match


# Damage one DEF

def move_north_pin(text):
    pattern, match = pin_location(text, "bc_out_x[3]")
    moved = int(match.group(2)) + 48
    return text[:match.start(2)] + str(moved) + text[match.end(2):]


# The lower SRAM of the west column of lane group 1, as the DEF escapes its name
SRAM = r"g_group\[1\].u_group.g_lane\[0\].u_lane.g_bank\[0\].u_sram.u_ram"


def find_sram(text):
    line = re.search(r"^\s+- %s \S+ \+ FIXED \( (\d+) (\d+) \) (FN) ;$" % re.escape(SRAM), text, re.M)
    if line is None:
        raise RuntimeError("%s was not found fixed at FN" % SRAM)
    return line


def mirror_macro(text):
    line = find_sram(text)
    return text[:line.start(3)] + "N" + text[line.end(3):]


def widen_gap(text):
    line = find_sram(text)
    return text[:line.start(1)] + str(int(line.group(1)) + 12000) + text[line.end(1):]


def sram_in_margin(text):
    line = find_sram(text)
    return text[:line.start(1)] + "540" + text[line.end(1):]


def walker_below_die(text):
    damaged = re.sub(r"^(\s+- u_walker ppht_walker \+ FIXED \( \d+ )0( \) N ;)$", r"\g<1>-270\2", text, count=1, flags=re.M)
    if damaged == text:
        raise RuntimeError("u_walker was not found fixed on the south edge")
    return damaged


def swap_pins(text):
    _, first = pin_location(text, "s_axis_tdata[0]")
    _, second = pin_location(text, "s_axis_tdata[1]")
    a = (first.group(2), first.group(3))
    b = (second.group(2), second.group(3))
    spans = sorted([(first.start(2), first.end(3), b), (second.start(2), second.end(3), a)], reverse=True)
    for start, end, (x, y) in spans:
        text = text[:start] + "%s %s" % (x, y) + text[end:]
    return text


def break_chain(text):
    section = text.index("\nNETS ")
    found = list(re.finditer(r" \( \S+ SI \)", text[section:]))
    if len(found) < 100:
        raise RuntimeError("fewer than 100 SI connections")
    hit = found[99]
    return text[:section + hit.start()] + text[section + hit.end():]


def wire_on_m7(text):
    match = re.search(r"^(\s+- scan_in\[0\] \( PIN scan_in\[0\] \).*?)( \+ USE SIGNAL ;)$", text, re.M)
    if match is None:
        raise RuntimeError("the scan_in[0] net was not found on one line")
    route = " + ROUTED M7 ( 40000 20000 ) ( 60000 * )"
    return text[:match.end(1)] + route + text[match.end(1):]


def bad_table(document, copy):
    with open(document) as handle:
        text = handle.read()
    damaged = re.sub(r"^(\s+)5(\s+s_axis_tdata\[2\])$", r"\g<1>6\2", text, count=1, flags=re.M)
    if damaged == text:
        raise RuntimeError("entry 5 of the pin order table was not found")
    with open(copy, "w") as handle:
        handle.write(damaged)


# List name, level, failing item, text of its report and damage of each fault
FAULTS = [
    ("moved_north_pin", "ppht_accum", "pin partners", "bc_out_x[3] at x",
     "bc_out_x[3] moved 0.048 um east of bc_in_x[3]"),
    ("mirrored_macro", "ppht_accum", "macro orientation", "with its west pins at 2.000 um",
     "a west SRAM of lane group 1 placed N, pins toward its back-to-back neighbour"),
    ("sram_in_margin", "ppht_accum", "macros in core", "past the west edge",
     "a west SRAM of lane group 1 moved into the core margin, 0.54 um from the die"),
    ("walker_below_die", "keady_ppht", "macros in core", "0.270 um past the south edge",
     "the walker moved 0.27 um south, past the die, where the edge row lets it reach only the die"),
    ("pin_order_swap", "keady_ppht", "pin order", "s_axis_tdata[1] where the table has s_axis_tdata[0]",
     "s_axis_tdata[0] and s_axis_tdata[1] swapped"),
    ("chain_break", "ppht_walker", "scan chains", "breaks after",
     "one SI pin taken off its net"),
    ("wide_plain_channel", "ppht_accum", "channels", "14.000 um wide, between macros, plain",
     "a west SRAM of lane group 1 moved 12 um east, away from its back-to-back neighbour"),
    ("wire_on_m7", "ppht_accum", "routing layers", "DEF wires on M7",
     "a wire on M7 in a partition"),
    ("bad_pin_table", "keady_ppht", "pin order", "out of sequence",
     "the pin order table numbered 1, 2, 3, 4, 6"),
    ("missing_def", "ppht_walker", "utilization", "3_place.def is missing",
     "3_place.def of the walker removed"),
    ("unreadable_line", "ppht_walker", "utilization", "could not be read",
     "a ROW statement of the walker misspelt"),
]

def misspell_row(text):
    return re.sub(r"^ROW ", "ROWS ", text, count=1, flags=re.M)


EDITS = {
    "moved_north_pin": move_north_pin,
    "mirrored_macro": mirror_macro,
    "pin_order_swap": swap_pins,
    "chain_break": break_chain,
    "wire_on_m7": wire_on_m7,
    "wide_plain_channel": widen_gap,
    "sram_in_margin": sram_in_margin,
    "walker_below_die": walker_below_die,
    "unreadable_line": misspell_row,
}


def main():
    parser = argparse.ArgumentParser(description="Show the floorplan check failing on damaged copies.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default=os.path.join("build", "checks", "faults"))
    options = parser.parse_args()
    os.chdir(REPOSITORY)

    # Run the check on the undamaged layouts
    baseline = {}
    for level in sorted({fault[1] for fault in FAULTS}):
        say("baseline %s" % level)
        _, statuses, _ = run_check(options.build, level)
        baseline[level] = statuses

    missed = 0
    for name, level, item, expected, description in FAULTS:
        say("%s: %s" % (name, description))
        if baseline[level].get(item) != "PASS":
            say("%s: %s %s does not pass on the undamaged layout, so this fault shows nothing" % (name, level, item))
            missed += 1
            continue
        build = os.path.join(options.out, name)
        extra = []
        try:
            if name == "missing_def":
                fault_build(options.build, build, skip=[(level, "3_place.def")])
            else:
                fault_build(options.build, build)
            if name in EDITS:
                rewrite(build, level, EDITS[name])
            if name == "bad_pin_table":
                copy = os.path.join(build, "interface.rst")
                bad_table(os.path.join(REPOSITORY, "doc", "interface.rst"), copy)
                extra = ["--interface", copy]
        except (OSError, RuntimeError) as error:
            say("%s: could not be made: %s" % (name, error))
            missed += 1
            continue
        code, statuses, output = run_check(build, level, extra)
        status = statuses.get(item, "missing")
        lines = output.splitlines()
        report = []
        for index, line in enumerate(lines):
            if re.match(r"^FAIL\s+%s\s+%s\s" % (re.escape(level), re.escape(item)), line):
                report = [line] + list(itertools.takewhile(lambda detail: detail.startswith(" "), lines[index + 1:]))
                break
        caught = code == 1 and status == "FAIL" and any(expected in line for line in report)
        if caught:
            verdict = "caught"
        elif status == "FAIL":
            verdict = "MISSED, it failed for another reason"
        else:
            verdict = "MISSED"
        say("%s: exit %d, %s %s, %s" % (name, code, item, status, verdict))
        shown = report[:1] + ([line for line in report[1:] if expected in line][:1] or report[1:3])
        for line in shown:
            print("    " + line, flush=True)
        if not caught:
            missed += 1

    say("%d of %d faults caught" % (len(FAULTS) - missed, len(FAULTS)))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
