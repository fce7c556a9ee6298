#!/usr/bin/env python3
# Broken scan chains for the scan shift check

import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPOSITORY, "scripts", "scan_shift", "scan_shift.py")
FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def say(text):
    print("faults: " + text, flush=True)


def run_check(level, work, netlist=None):
    command = [sys.executable, CHECK, level, "--work", work]
    if "BUILD" in os.environ:
        command += ["--build", os.environ["BUILD"]]
    if netlist:
        command += ["--netlist", "%s=%s" % (level, netlist)]
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def flops(text):
    found = []
    for match in FLOP.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        found.append((match, pins))
    return found


def reconnect(text, flop, pin, net):
    match, pins = flop
    body = match.group(0)
    changed = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), body, count=1)
    if changed == body:
        raise RuntimeError("the edit of %s.%s changed nothing" % (match.group(2), pin))
    return text[:match.start()] + changed + text[match.end():]


# One SI pin takes the scan input of another flop, so one chain forks and the other stops
def si_reconnected(text):
    found = [flop for flop in flops(text) if not flop[1]["SI"].startswith("scan_in")]
    moved, other = found[len(found) // 3], found[2 * len(found) // 3]
    net = other[1]["SI"]
    if net.startswith("\\"):
        net += " "
    return reconnect(text, moved, "SI", net), "reaches"


# One flop leaves shift mode, so it loads its functional input in place of the chain
def se_tied_low(text):
    found = flops(text)
    return reconnect(text, found[len(found) // 2], "SE", "1'b0"), "bits wrong"


# One flop holds a constant, so the chain shows known but wrong values past it
def stuck_flop(text):
    flop = flops(text)[len(flops(text)) // 4]
    text = reconnect(text, flop, "SE", "1'b0")
    flop = [item for item in flops(text) if item[0].group(2) == flop[0].group(2)][0]
    return reconnect(text, flop, "D", "1'b1"), " 0 unknown"


# Two scan inputs of the second accumulator partition change places at the top
def crossed_feedthrough(text):
    instance = re.search(r"^\s*ppht_accum\s+u_accum1\s*\((.*?)\);", text, re.S | re.M)
    if instance is None:
        raise RuntimeError("u_accum1 was not found")
    pins = re.search(r"\.scan_in\(\{([^}]*)\}\)", instance.group(1))
    if pins is None:
        raise RuntimeError("u_accum1.scan_in is not a concatenation")
    bits = [bit.strip() for bit in pins.group(1).split(",")]
    bits[-1], bits[-2] = bits[-2], bits[-1]
    start = instance.start(1) + pins.start(1)
    end = instance.start(1) + pins.end(1)
    return text[:start] + ", ".join(bit + " " if bit.startswith("\\") else bit for bit in bits) + text[end:], \
        "ends at scan_out[3], not scan_out[2]"


CASES = [
    ("ppht_walker", "si_reconnected", si_reconnected),
    ("ppht_walker", "se_tied_low", se_tied_low),
    ("ppht_walker", "stuck_flop", stuck_flop),
    ("keady_ppht", "crossed_feedthrough", crossed_feedthrough),
]


def main():
    work = os.path.join(REPOSITORY, "build", "scan_shift", "faults")
    if os.path.isdir(work):
        shutil.rmtree(work)

    # the undamaged netlists must pass first
    originals = {}
    for level in sorted(set(case[0] for case in CASES)):
        say("%s undamaged" % level)
        code, output = run_check(level, os.path.join(work, "undamaged"))
        netlist = os.path.join(work, "undamaged", level, "netlist", "%s.3_place.v" % level)
        if code != 0 or not os.path.isfile(netlist):
            print(output)
            say("the undamaged netlist of %s does not pass, so no fault can be judged" % level)
            say("FAIL")
            return 1
        with open(netlist) as handle:
            originals[level] = handle.read()

    missed = 0
    for level, name, damage in CASES:
        damaged, reason = damage(originals[level])
        if damaged == originals[level]:
            raise RuntimeError("%s changed nothing" % name)
        path = os.path.join(work, name + ".v")
        with open(path, "w") as handle:
            handle.write(damaged)
        code, output = run_check(level, os.path.join(work, name), path)
        lines = [line.strip() for line in output.splitlines() if reason in line]
        if code != 0 and "scan_shift: FAIL" in output and lines:
            say("%s %s: failed as it must (%s)" % (level, name, lines[0]))
        else:
            missed += 1
            print(output)
            say("%s %s: not found by the check" % (level, name))
    say("PASS" if missed == 0 else "FAIL")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
