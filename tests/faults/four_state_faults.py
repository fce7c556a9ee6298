#!/usr/bin/env python3
# Missing resets for the four-state check

import os
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPOSITORY, "scripts", "four_state", "four_state.py")

# Each case drops one line from the reset branch of a register that drives a checked output
CASES = [
    ("output_valid", "rtl/top/ppht_output_queue.v", "      head_valid_q <= 1'b0;\n", "m_axis_tvalid"),
    ("walker_segment_valid", "rtl/walker/ppht_walker.v", "      sg_valid <= 1'b0;\n", "u_walker.sg_valid"),
]


def say(text):
    print("faults: " + text, flush=True)


def run_check(work, replacements=()):
    command = [sys.executable, CHECK, "--work", work]
    for original, copy in replacements:
        command += ["--replace", "%s=%s" % (original, copy)]
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    work = os.path.join(REPOSITORY, "build", "four_state", "faults")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    # the design as it stands must pass first
    say("design as it stands")
    code, output = run_check(os.path.join(work, "undamaged"))
    if code != 0:
        print(output)
        say("the design does not pass, so no fault can be judged")
        say("FAIL")
        return 1

    missed = 0
    for name, original, line, signal in CASES:
        with open(os.path.join(REPOSITORY, original)) as handle:
            text = handle.read()
        damaged = text.replace(line, "", 1)
        if damaged == text:
            say("%s: the line to drop is not in %s" % (name, original))
            missed += 1
            continue
        copy = os.path.join(work, name, os.path.basename(original))
        os.makedirs(os.path.dirname(copy))
        with open(copy, "w") as handle:
            handle.write(damaged)
        code, output = run_check(os.path.join(work, name), [(original, copy)])
        lines = [text.strip() for text in output.splitlines() if "unknown at" in text and signal in text]
        if code != 0 and "four_state: FAIL" in output and lines:
            say("%s: failed as it must (%s)" % (name, lines[0]))
        else:
            missed += 1
            print(output)
            say("%s: not found by the check" % name)
    say("PASS" if missed == 0 else "FAIL")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
