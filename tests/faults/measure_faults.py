#!/usr/bin/env python3
# Damaged inputs for the measurement table

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPOSITORY, "scripts", "measure", "measure.py")
LEVELS = ["ppht_accum", "ppht_walker", "keady_ppht"]
LEVEL_FILES = ["6_final.def", "2_floorplan.def", "ppht_accum.lef", "ppht_walker.lef"]
REPORTS = ["hier/flat/summary.json", "hier/flat/bus_plan.rst", "hier/clock/insertion.rst", "hier/clock/boundaries.rst"]
SLVT_CELLS = 100

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_faults import widen_gap


def say(text):
    print("faults: " + text, flush=True)


def copy_build(source, target):
    """A build folder of links to the inputs of the measurement."""
    if os.path.isdir(target):
        shutil.rmtree(target)
    for name in [os.path.join(level, file_name) for level in LEVELS for file_name in LEVEL_FILES] + REPORTS:
        original = os.path.abspath(os.path.join(source, name))
        if os.path.isfile(original):
            os.makedirs(os.path.dirname(os.path.join(target, name)), exist_ok=True)
            os.symlink(original, os.path.join(target, name))


def rewrite(build, name, edit):
    """Replace a link with an edited copy that keeps the original's time."""
    path = os.path.join(build, name)
    original = os.path.realpath(path)
    with open(original) as handle:
        text = handle.read()
    damaged = edit(text)
    if damaged == text:
        raise RuntimeError("the edit changed nothing in %s" % original)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(damaged)
    times = os.stat(original)
    os.utime(path, (times.st_atime, times.st_mtime))


def make_older(build, name):
    """Replace a link with a copy dated a day before the original."""
    path = os.path.join(build, name)
    original = os.path.realpath(path)
    os.remove(path)
    shutil.copyfile(original, path)
    stamp = os.path.getmtime(original) - 86400
    os.utime(path, (stamp, stamp))


def slvt_swap(text):
    pattern = re.compile(r"^(\s+- \S+ INVx1_ASAP7_75t_)R( \+ PLACED)", re.M)
    matches = list(pattern.finditer(text))[:SLVT_CELLS]
    if len(matches) < SLVT_CELLS:
        raise RuntimeError("fewer than %d placed INVx1_ASAP7_75t_R cells" % SLVT_CELLS)
    for match in reversed(matches):
        text = text[:match.start()] + match.group(1) + "SL" + match.group(2) + text[match.end():]
    return text


def measure(build):
    """Run the measurement on a build folder, and return its exit code, output and rows by figure and scope."""
    out = os.path.join(build, "measure")
    result = subprocess.run([sys.executable, CHECK, "--build", build, "--out", out], cwd=REPOSITORY,
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(os.path.join(build, "measure.log"), "w") as handle:
        handle.write(text)
    rows = {}
    table = os.path.join(out, "measure.json")
    if result.returncode == 0 and os.path.isfile(table):
        with open(table) as handle:
            rows = {(row[0], row[1]): row[2] for row in json.load(handle)["rows"]}
    return result.returncode, text, rows


def slvt_count(rows, scope):
    match = re.match(r"^[\d.]+ % \((\d+) of \d+\)$", rows.get(("SLVT share", scope), ""))
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="The measurement table on damaged copies of its inputs")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    folder = os.path.join(args.build, "measure", "faults")
    results = {}

    # Measure the inputs as they are.
    say("inputs as built: running the measurement")
    baseline = os.path.join(folder, "as_built")
    copy_build(args.build, baseline)
    code, text, rows = measure(baseline)
    if code != 0:
        say("the measurement fails on the inputs as built, so no fault can show anything:")
        print(text[-2000:], flush=True)
        return 1

    # Each missing or stale input must stop the measurement with its name.
    refusals = [
        ("walker final DEF missing", lambda build: os.remove(os.path.join(build, "ppht_walker", "6_final.def")),
         "ppht_walker/6_final.def is missing"),
        ("clock report missing", lambda build: os.remove(os.path.join(build, "hier", "clock", "insertion.rst")),
         "insertion.rst is missing"),
        ("bus plan older than the layouts", lambda build: make_older(build, "hier/flat/summary.json"),
         "summary.json is older than"),
    ]
    for name, damage, expected in refusals:
        build = os.path.join(folder, name.replace(" ", "_"))
        copy_build(args.build, build)
        damage(build)
        say("%s: running the measurement" % name)
        code, text, _ = measure(build)
        results[name] = code == 1 and any(expected in line for line in text.splitlines() if "missing input:" in line)

    # The walker with a hundred inverters swapped to SLVT must count exactly a hundred more, there and
    # in the design.
    name = "walker inverters swapped to SLVT"
    build = os.path.join(folder, "slvt_swap")
    copy_build(args.build, build)
    rewrite(build, os.path.join("ppht_walker", "6_final.def"), slvt_swap)
    say("%s: running the measurement" % name)
    code, text, damaged = measure(build)
    results[name] = code == 0 and all(
        slvt_count(damaged, scope) == slvt_count(rows, scope) + SLVT_CELLS for scope in ("ppht_walker", "design, as instantiated"))

    # An SRAM of the final accumulator moved 12 um away from its neighbour must open a plain channel of 14 um.
    name = "accumulator SRAM moved 12 um east"
    build = os.path.join(folder, "wide_channel")
    copy_build(args.build, build)
    rewrite(build, os.path.join("ppht_accum", "6_final.def"), widen_gap)
    say("%s: running the measurement" % name)
    code, text, damaged = measure(build)
    results[name] = code == 0 and damaged.get(("Widest plain channel", "ppht_accum"), "").startswith("14.0 um")

    caught = sum(1 for ok in results.values() if ok)
    for name, ok in results.items():
        say("%s: %s" % (name, "caught" if ok else "NOT caught"))
    say("%d passed, %d failed" % (caught, len(results) - caught))
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
