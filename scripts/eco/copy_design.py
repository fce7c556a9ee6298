#!/usr/bin/env python3
# Patched copy of the design for an ECO
import argparse
import json
import os
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COPIED = ["rtl", "tb", "constraints", "model"]


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and testbench, apply an ECO's patches "
                                     "and write a design description for the copy.")
    parser.add_argument("--out", required=True, help="folder of the ECO, relative to the repository")
    parser.add_argument("--plusargs", action="append", default=[],
                        help="file of testbench runs to add, one line of plusargs each; may be given again")
    parser.add_argument("patches", nargs="+", help="patches in order, made with paths from the repository")
    args = parser.parse_args()

    # copy the sources
    source = os.path.join(args.out, "src")
    shutil.rmtree(os.path.join(REPOSITORY, source), ignore_errors=True)
    for folder in COPIED:
        shutil.copytree(os.path.join(REPOSITORY, folder), os.path.join(REPOSITORY, source, folder))
    print(f"eco: copied {', '.join(COPIED)} to {source}")

    # apply each patch, and stop on any hunk that does not apply cleanly
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", os.path.join(REPOSITORY, source), "-i", os.path.join(REPOSITORY, patch)],
                                capture_output=True, text=True)
        print("\n".join(f"eco: {line}" for line in result.stdout.splitlines()))
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="")
            print(f"eco: {patch} does not apply cleanly to the sources")
            return 1

    # point the design description at the copy
    with open(os.path.join(REPOSITORY, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return f"{source}/{path}" if path.split("/")[0] in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    design["model"] = moved(design["model"])

    # add the patch's own testbench runs
    for plusargs in args.plusargs:
        with open(os.path.join(REPOSITORY, plusargs)) as handle:
            runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        design["bench"]["plusargs"] += runs
        print(f"eco: added {len(runs)} testbench runs from {plusargs}")
    with open(os.path.join(REPOSITORY, args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: wrote {args.out}/design.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
