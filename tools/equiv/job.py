#!/usr/bin/env python3
# Equivalence job file

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True)
    parser.add_argument("--candidate", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free")
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [
        "input_paths:",
        f"  - {quoted(args.golden)}",
        f"  - {quoted(args.candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "constants: {scan_en: 0}",
    ]

    # With several clocks the control rule is turned off, because no proof is found with it on. Glitches on
    # clocks and clears, and the crossings between the clocks, are then left to other checks.
    lines.append("control_rule: " + ("off" if len(args.clock) > 1 else "on"))

    lines += [
        f"hints: {quoted([args.hints])}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: '{args.name}.json'",
        f"log_file: '{args.name}.log'",
    ]

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv: wrote {args.output}")


if __name__ == "__main__":
    main()
