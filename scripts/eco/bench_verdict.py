#!/usr/bin/env python3
# Expected failure of a sign-off bench or gate-level run
import argparse
import json
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def main():
    parser = argparse.ArgumentParser(description="Pass when a sign-off run's bench or gatesim check failed, and "
                                     "every failure line of every failing run holds one of the expected texts.")
    parser.add_argument("--run", required=True, help="sign-off output folder, relative to the repository")
    parser.add_argument("--check", required=True, choices=["bench", "gatesim"])
    parser.add_argument("--fails-with", required=True, action="append",
                        help="text that a failure line must hold; may be given again for other texts")
    parser.add_argument("--netlists", nargs="+", default=["synth", "final"], help="gatesim netlists that must fail")
    args = parser.parse_args()
    folder = os.path.join(REPOSITORY, args.run)
    problems = []

    # read the report
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"verdict: no report from {args.run}: {error}")
        return 1
    checks = report.get("checks", {})
    for name, check in checks.items():
        if name != args.check and check.get("status") != "pass":
            problems.append(f"check {name} is {check.get('status')}, not pass")
    check = checks.get(args.check)
    if check is None:
        print(f"verdict: {args.run} has no {args.check} check (verdict {report.get('verdict')})")
        return 1
    print(f"verdict: {args.check} is {check.get('status')} in {args.run}")

    # sort its items into runs and the rest
    failing = {}
    for item in check.get("items", []):
        name, status, text = item.get("name", ""), item.get("status"), item.get("text", "")
        parts = name.split("/", 1)
        is_run = (args.check == "bench" and parts[0] == "run") or (args.check == "gatesim" and parts[0] in args.netlists
                                                                   and parts[1:] != ["build"])
        if status == "pass":
            continue
        if not is_run:
            problems.append(f"{name} is {status}: {text}")
            continue
        failing[name] = text
        print(f"verdict: {name} fails: {text[:160]}")

    # read every log of a failing run
    pattern = re.compile(r"BENCH FAIL at .*|%(?:Error|Fatal).*")
    for name in failing:
        which, run = name.split("/", 1)
        logs = ([os.path.join(folder, "bench", f"run.{run}.log")] if args.check == "bench"
                else [os.path.join(folder, "gatesim", which, entry) for entry in
                      sorted(os.listdir(os.path.join(folder, "gatesim", which)))
                      if entry.startswith(f"run.{run}.") and entry.endswith(".log")])
        if not logs or not all(os.path.isfile(log) for log in logs):
            problems.append(f"{name}: no log")
            continue
        lines = 0
        for log in logs:
            with open(log, errors="replace") as handle:
                found = pattern.findall(handle.read())
            lines += len(found)
            problems += [f"{name}: {os.path.basename(log)}: {line[:160]}" for line in found
                         if not any(text in line for text in args.fails_with)]
        if lines == 0:
            problems.append(f"{name}: its logs hold no failure line")
        print(f"verdict: {name}: {lines} failure lines in {len(logs)} logs")

    # every netlist, or the bench, must have failed
    groups = ["run"] if args.check == "bench" else args.netlists
    for group in groups:
        if not any(name.split("/", 1)[0] == group for name in failing):
            problems.append("no run failed" if group == "run" else f"no run on the {group} netlist failed")

    for problem in problems:
        print(f"verdict: {problem}")
    if problems:
        print(f"verdict: FAIL, {args.check} did not fail as expected, only with {' or '.join(map(repr, args.fails_with))}")
        return 1
    print(f"verdict: PASS, {len(failing)} runs of {args.check} fail, each only with "
          f"{' or '.join(map(repr, args.fails_with))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
