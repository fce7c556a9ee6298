#!/usr/bin/env python3
"""Compare the sign-off figures of two releases, level by level.

Each side is LEVEL=SOURCE. SOURCE is a sign-off run folder (its report.json), or a record of figures
in the form of runs/signoff.csv, written as CSV_FILE:NAME for the rows of NAME. A record holds only
the main figures, so a table against a record has only the figures that both sides hold. A figure
that a run folder lacks, or a source that cannot be read, is an error (exit 1).
"""

import argparse
import csv
import json
import sys
from pathlib import Path

FIGURES = [
    ("power_mw", "power (mW)", 1.0, "{:.1f}"),
    ("macro_power_mw", "macro group (mW)", 1.0, "{:.1f}"),
    ("clock_power_mw", "clock group (mW)", 1.0, "{:.2f}"),
    ("sequential_power_mw", "sequential group (mW)", 1.0, "{:.2f}"),
    ("combinational_power_mw", "combinational group (mW)", 1.0, "{:.2f}"),
    ("internal_power_mw", "internal (mW)", 1.0, "{:.2f}"),
    ("switching_power_mw", "switching (mW)", 1.0, "{:.2f}"),
    ("leakage_power_mw", "leakage (mW)", 1.0, "{:.2f}"),
    ("setup_slack_ns", "setup slack, SS (ps)", 1000.0, "{:+.1f}"),
    ("hold_slack_ns", "hold slack, FF (ps)", 1000.0, "{:+.1f}"),
    ("ir_drop_pct", "static drop (%)", 1.0, "{:.2f}"),
    ("synth_cells", "synthesized cells", 1.0, "{:.0f}"),
    ("placed_cells", "placed cells", 1.0, "{:.0f}"),
    ("cell_area_um2", "cell area (um2)", 1.0, "{:.1f}"),
    ("utilisation_pct", "utilization (%)", 1.0, "{:.1f}"),
    ("wire_length_um", "wire length (um)", 1.0, "{:.0f}"),
    ("clock_latency_ns", "clock latency, SS (ps)", 1000.0, "{:.1f}"),
    ("clock_skew_ns", "clock skew, SS (ps)", 1000.0, "{:.1f}"),
    ("clock_slew_ps", "clock slew (ps)", 1.0, "{:.1f}"),
]


def fail(message):
    sys.exit(f"compare_runs: {message}")


def load(spec):
    """Return (level, figures, verdict, check seconds, is_record) of LEVEL=SOURCE"""
    level, _, source = spec.partition("=")
    if not level or not source:
        fail(f"give LEVEL=SOURCE, not {spec}")
    path = Path(source)
    if path.is_dir():
        report_path = path / "report.json"
        if not report_path.is_file():
            fail(f"no report.json in {source}")
        report = json.loads(report_path.read_text())
        if "figures" not in report or "checks" not in report or "verdict" not in report:
            fail(f"{report_path} has no figures, checks or verdict")
        seconds = 0.0
        for name, check in report["checks"].items():
            if check.get("seconds") is None:
                fail(f"{report_path}: check {name} has no time")
            seconds += check["seconds"]
        return level, report["figures"], report["verdict"], seconds, False
    file_name, _, name = source.rpartition(":")
    if not file_name or not Path(file_name).is_file():
        fail(f"{source} is neither a run folder nor CSV_FILE:NAME")
    figures = {}
    with open(file_name, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["name", "figure", "value"]:
            fail(f"{file_name} does not have the columns name, figure, value")
        for row in reader:
            if row["name"] == name:
                try:
                    figures[row["figure"]] = float(row["value"])
                except ValueError:
                    fail(f"{file_name}: {name} {row['figure']} has no number: {row['value']!r}")
    if not figures:
        fail(f"{file_name} has no rows of {name}")
    return level, figures, None, None, True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", action="append", required=True, help="LEVEL=RUN_FOLDER or LEVEL=CSV_FILE:NAME")
    parser.add_argument("--after", action="append", required=True, help="LEVEL=RUN_FOLDER or LEVEL=CSV_FILE:NAME")
    args = parser.parse_args()
    before = [load(spec) for spec in args.before]
    after = [load(spec) for spec in args.after]
    if len(before) != len(after):
        fail("give as many sources after as before")

    for (level, old, old_verdict, old_seconds, old_record), (new_level, new, new_verdict, new_seconds, new_record) \
            in zip(before, after):
        print(f"{level} against {new_level}")
        print()
        rows = []
        for key, label, scale, form in FIGURES:
            in_old, in_new = key in old, key in new
            if not in_old and not in_new and (old_record or new_record):
                continue
            if not in_old or not in_new:
                if (not in_old and old_record) or (not in_new and new_record):
                    continue
                fail(f"figure {key} missing in {level if not in_old else new_level}")
            first = old[key] * scale
            second = new[key] * scale
            rows.append((label, form.format(first), form.format(second), form.format(second - first)))
        if not rows:
            fail(f"{level} and {new_level} share no figure")
        if not old_record and not new_record:
            rows.append(("verdict", old_verdict, new_verdict, ""))
            rows.append(("sum of check times (min)", f"{old_seconds / 60:.1f}", f"{new_seconds / 60:.1f}", ""))
        header = ("Figure", "Before", "After", "Change")
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
        print(rule)
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
        print(rule)
        print()


if __name__ == "__main__":
    main()
