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


# Gate the SE and D pins of one flop with a reset port, as if the flop's synchronous reset came after its scan
# multiplexer. The flop then clears whenever the reset is low, in shift too, and keeps every chain intact
# while the reset is high.
def reset_over_scan(text, reset, clock):
    found = [flop for flop in flops(text) if clock in flop[1]["CLK"] and flop[1]["D"] and "'" not in flop[1]["D"]]
    if not found:
        raise RuntimeError("no flop on %s with a D net" % clock)
    flop = found[len(found) // 2]
    wires = []
    gates = []
    for pin in ("SE", "D"):
        match, pins = [item for item in flops(text) if item[0].group(2) == flop[0].group(2)][0]
        wire = "scan_shift_fault_%s" % pin.lower()
        net = pins[pin] + " " if pins[pin].startswith("\\") else pins[pin]
        text = reconnect(text, (match, pins), pin, wire)
        wires.append(" wire %s;\n" % wire)
        gates.append(" AND2x2_ASAP7_75t_R scan_shift_fault_%s_gate (.A(%s), .B(%s), .Y(%s));\n"
                     % (pin.lower(), net, reset, wire))
    header = re.search(r"^module\s[^;]*;\n", text, flags=re.M)
    end = text.rindex("endmodule")
    text = text[:header.end()] + "".join(wires) + text[header.end():end] + "".join(gates) + text[end:]
    return text, "held across the reset"


def walker_reset_over_scan(text):
    return reset_over_scan(text, "rst_n", "clk")


def top_reset_over_scan(text):
    return reset_over_scan(text, "reg_rst_n", "reg_clk")


# The last field is set where the shift with the resets inactive must still pass and only the reset phase fail.
CASES = [
    ("ppht_walker", "si_reconnected", si_reconnected, False),
    ("ppht_walker", "se_tied_low", se_tied_low, False),
    ("ppht_walker", "stuck_flop", stuck_flop, False),
    ("keady_ppht", "crossed_feedthrough", crossed_feedthrough, False),
    ("ppht_walker", "reset_over_scan", walker_reset_over_scan, True),
    ("keady_ppht", "reg_reset_over_scan", top_reset_over_scan, True),
]


def main():
    work = os.path.join(REPOSITORY, os.environ.get("BUILD", "build"), "scan_shift", "faults")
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
    for level, name, damage, shift_passes in CASES:
        damaged, reason = damage(originals[level])
        if damaged == originals[level]:
            raise RuntimeError("%s changed nothing" % name)
        path = os.path.join(work, name + ".v")
        with open(path, "w") as handle:
            handle.write(damaged)
        code, output = run_check(level, os.path.join(work, name), path)
        lines = [line.strip() for line in output.splitlines() if reason in line]
        if shift_passes and not ("shift with the resets inactive PASS" in output
                                 and "reset during shift FAIL" in output):
            lines = []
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
