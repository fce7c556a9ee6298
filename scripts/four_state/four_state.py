#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CLOCK_GATE_MODEL = os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
BENCH = os.path.join(REPOSITORY, "scripts", "four_state", "four_state_tb.sv")


def say(text):
    print("four_state: " + text, flush=True)


def replacement(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError("give ORIGINAL=COPY")
    return tuple(text.split("=", 1))


def main():
    parser = argparse.ArgumentParser(description="Run the RTL in four states and require known outputs after reset")
    parser.add_argument("--case", default="tests/cases/small", help="case files without .in.hex")
    parser.add_argument("--replace", type=replacement, action="append", default=[],
                        help="ORIGINAL=COPY: simulate COPY in place of the design file ORIGINAL")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "four_state"), help="scratch folder")
    parser.add_argument("--design", default="design.json",
                        help="design description whose files are simulated, with paths from the repository")
    parser.add_argument("--macros", default="tb/macros", help="folder of the SRAM models")
    arguments = parser.parse_args()
    start_time = time.time()

    command = os.environ.get("FOUR_STATE_SIMULATION")
    if not command:
        say("FOUR_STATE_SIMULATION is not set; run through make four-state")
        say("FAIL")
        return 1

    # design files, with any replacement
    with open(os.path.join(REPOSITORY, arguments.design)) as handle:
        design = json.load(handle)
    files = [os.path.join(REPOSITORY, path) for path in design["files"]]
    for original, copy in arguments.replace:
        original = os.path.join(REPOSITORY, original)
        if original not in files:
            say("%s is not a design file" % original)
            say("FAIL")
            return 1
        files[files.index(original)] = os.path.abspath(copy)
        say("simulating %s in place of %s" % (copy, os.path.relpath(original, REPOSITORY)))
    missing = [path for path in files + [CLOCK_GATE_MODEL, BENCH] if not os.path.isfile(path)]
    if not glob.glob(os.path.join(REPOSITORY, arguments.macros, "*.v")):
        missing.append(os.path.join(arguments.macros, "*.v"))
    case = os.path.abspath(os.path.join(REPOSITORY, arguments.case))
    if not os.path.isfile(case + ".in.hex"):
        missing.append(case + ".in.hex")
    if missing:
        say("missing %s" % ", ".join(missing))
        say("FAIL")
        return 1

    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        for path in sorted(glob.glob(os.path.join(REPOSITORY, arguments.macros, "*.v"))):
            handle.write("-v %s\n" % path)
        handle.write("-v %s\n" % CLOCK_GATE_MODEL)
        for path in files + [BENCH]:
            handle.write(path + "\n")
    if arguments.design != "design.json":
        say("design files from %s" % arguments.design)
    say("%d design files, case %s" % (len(files), os.path.relpath(case, REPOSITORY)))

    # run, passing the bench its plusargs after the simulator's own words
    environment = dict(os.environ, FILE_LIST=file_list, TOP="four_state_tb")
    log_path = os.path.join(arguments.work, "simulation.log")
    verdict = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", "-c", command + ' "$@"', "four_state", "+case=" + case],
                                   cwd=arguments.work, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("four_state:"):
                print("  " + line.rstrip(), flush=True)
                match = re.match(r"^four_state: (PASS|FAIL)$", line.strip())
                if match:
                    verdict = match.group(1)
        code = process.wait()

    seconds = time.time() - start_time
    if code != 0 or verdict is None:
        with open(log_path) as handle:
            tail = [line for line in handle.readlines() if "warning" not in line][-15:]
        sys.stdout.write("".join("  | " + line for line in tail))
        say("the simulation failed (exit %d), see %s" % (code, log_path))
        verdict = "FAIL"
    say("%s in %.0f s" % (verdict, seconds))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
