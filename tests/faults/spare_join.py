#!/usr/bin/env python3
# Spare flop joined to a scan chain by wiring alone

import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPOSITORY, "scripts", "scan_shift", "scan_shift.py")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
LEVEL = "ppht_accum"
SPARE = "spare_c05_flop_0"


def say(text):
    print("spare_join: " + text, flush=True)


def run_check(work, netlist=None):
    command = [sys.executable, CHECK, LEVEL, "--work", work]
    if "BUILD" in os.environ:
        command += ["--build", os.environ["BUILD"]]
    if netlist:
        command += ["--netlist", "%s=%s" % (LEVEL, netlist)]
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        found[match.group(2).strip()] = (match, dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3))))
    return found


def location(name, placed):
    return placed.get(name.replace("\\", ""))


def placements(build):
    """Origins of the placed cells, from the level's placed DEF"""
    placed = {}
    with open(os.path.join(build, LEVEL, "3_place.def")) as handle:
        for line in handle:
            match = re.match(r"^\s+- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                placed[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("END COMPONENTS"):
                break
    return placed


def rewire(text, name, changes):
    """The netlist with pins of one instance moved to other nets, or added"""
    match, pins = instances(text)[name]
    body = match.group(0)
    for pin, net in changes.items():
        net = net + " " if net.startswith("\\") else net
        if pin in pins:
            body = re.sub(r"\.%s\([^()]*\)" % pin, lambda found: ".%s(%s)" % (pin, net), body, count=1)
        else:
            body = body[:body.rindex(")")] + ",\n    .%s(%s))" % (pin, net) + body[body.rindex(")") + 1:]
    return text[:match.start()] + body + text[match.end():]


def declare(text, wire):
    header = re.search(r"^module\s[^;]*;\n", text, flags=re.M)
    return text[:header.end()] + " wire %s;\n" % wire + text[header.end():]


# Join the spare to the nearest link of its clock's chain, from a QN to the SI that it feeds, and move
# its SE onto the scan enable net of that link's second flop.
def joined(text, placed, stitch=True):
    cells = instances(text)
    spare = cells[SPARE][1]
    drivers = {}
    for name, (match, pins) in cells.items():
        if match.group(1).startswith("SDFH") and "QN" in pins:
            drivers[pins["QN"]] = name
    links = []
    for name, (match, pins) in cells.items():
        if not match.group(1).startswith("SDFH") or pins.get("SI") not in drivers:
            continue
        if name.startswith("spare_c"):
            continue
        x, y = location(name, placed)
        sx, sy = location(SPARE, placed)
        links.append((abs(x - sx) + abs(y - sy), drivers[pins["SI"]], name))
    if not links:
        raise RuntimeError("no chain link was found")
    links.sort()
    _, first, second = links[0]
    link_net = cells[second][1]["SI"]
    enable = cells[second][1]["SE"]
    say("%s joins the chain between %s and %s, with the scan enable of %s" % (SPARE, first, second, second))
    if not stitch:
        text = declare(text, "spare_join_qn")
        return rewire(text, SPARE, {"QN": "spare_join_qn"})
    text = declare(text, "spare_join_qn")
    text = rewire(text, SPARE, {"SI": link_net, "SE": enable, "QN": "spare_join_qn"})
    return rewire(text, second, {"SI": "spare_join_qn"})


def main():
    build = os.environ.get("BUILD", "build")
    work = os.path.join(REPOSITORY, build, "scan_shift", "spare_join")
    if os.path.isdir(work):
        shutil.rmtree(work)

    say("%s as placed" % LEVEL)
    code, output = run_check(os.path.join(work, "placed"))
    netlist = os.path.join(work, "placed", LEVEL, "netlist", "%s.3_place.v" % LEVEL)
    if code != 0 or not os.path.isfile(netlist):
        print(output)
        say("the placed netlist does not pass, so the join cannot be judged")
        say("FAIL")
        return 1
    chained = re.search(r"(\d+) of \d+ scan flops on the chains", output)
    if chained is None:
        print(output)
        say("the check gave no count of the flops on the chains")
        say("FAIL")
        return 1
    with open(netlist) as handle:
        original = handle.read()
    placed = placements(build)

    failures = 0

    # the joined spare must shift with its chain, one flop longer
    path = os.path.join(work, "joined.v")
    with open(path, "w") as handle:
        handle.write(joined(original, placed))
    code, output = run_check(os.path.join(work, "joined"), path)
    after = re.search(r"(\d+) of \d+ scan flops on the chains", output)
    longer = after is not None and int(after.group(1)) == int(chained.group(1)) + 1
    if code == 0 and "scan_shift: PASS" in output and longer:
        say("joined spare: the chains shift with %s flops on them, %s before" % (after.group(1), chained.group(1)))
    else:
        failures += 1
        print(output)
        say("joined spare: the check did not pass with the spare on its chain")

    # a spare in use but off the chains must fail
    path = os.path.join(work, "unjoined.v")
    with open(path, "w") as handle:
        handle.write(joined(original, placed, stitch=False))
    code, output = run_check(os.path.join(work, "unjoined"), path)
    if code != 0 and "on no chain" in output:
        say("used spare off the chains: failed as it must (%s)" %
            [line.strip() for line in output.splitlines() if "on no chain" in line][0])
    else:
        failures += 1
        print(output)
        say("used spare off the chains: not found by the check")

    say("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
