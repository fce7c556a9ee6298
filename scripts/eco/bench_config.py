#!/usr/bin/env python3
# Sign-off configuration of an ECO on another copy or netlist
import argparse
import os
import re
import sys
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FILES = ("synth", "def", "gds")


def quoted(value):
    return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a sign-off configuration that judges another "
                                     "design description, and optionally other netlists.")
    parser.add_argument("--config", required=True, help="configuration to copy, relative to the repository")
    parser.add_argument("--design", required=True, help="design.json of the other copy, made by copy_design.py")
    parser.add_argument("--name", required=True, help="name of the new configuration")
    parser.add_argument("--out", required=True, help="file to write")
    for key in FILES:
        parser.add_argument(f"--{key}", help=f"files.{key} of the new configuration")
    args = parser.parse_args()

    with open(os.path.join(REPOSITORY, args.config)) as handle:
        text = handle.read()
    settings = tomllib.loads(text)
    if "name" in settings:
        print(f"eco: {args.config} names itself, which the copy cannot override")
        return 1

    # Paths into the configuration's own patched copy move to the other copy.
    old_source = os.path.dirname(settings["design"]) + "/src/"
    new_source = os.path.dirname(args.design) + "/src/"
    if not os.path.isdir(os.path.join(REPOSITORY, new_source)):
        print(f"eco: {new_source} is missing")
        return 1
    moved = text.count(quoted(old_source)[:-1])
    text = text.replace(quoted(old_source)[:-1], quoted(new_source)[:-1])

    # replace the design and the netlists
    wanted = {"design": args.design} | {key: getattr(args, key) for key in FILES if getattr(args, key)}
    table = ""
    lines = []
    for line in text.split("\n"):
        header = re.match(r"\s*\[+\s*([\w.]+)\s*\]+", line)
        if header:
            table = header[1]
        key = re.match(r"\s*(\w+)\s*=", line)
        if key and (table, key[1]) in (("", "design"), *(("files", name) for name in FILES)) and key[1] in wanted:
            line = f"{key[1]} = {quoted(wanted.pop(key[1]))}"
        lines.append(line)
    if wanted:
        print(f"eco: {args.config} has no {', '.join(sorted(wanted))} to replace")
        return 1
    text = "\n".join(lines)

    # the name goes ahead of the first table
    first = re.search(r"^[ \t]*\[", text, re.M)
    at = first.start() if first else len(text)
    text = text[:at] + f"name = {quoted(args.name)}\n\n" + text[at:]

    # read the copy back
    copy = tomllib.loads(text)
    expected = {"design": args.design} | {key: getattr(args, key) for key in FILES if getattr(args, key)}
    found = {"design": copy.get("design")} | {key: copy.get("files", {}).get(key) for key in FILES if getattr(args, key)}
    if found != expected or copy.get("name") != args.name:
        print(f"eco: the copy of {args.config} reads {found}, not {expected}")
        return 1
    os.makedirs(os.path.dirname(os.path.join(REPOSITORY, args.out)), exist_ok=True)
    with open(os.path.join(REPOSITORY, args.out), "w") as handle:
        handle.write(f"# Made by scripts/eco/bench_config.py from {args.config}\n" + text)
    print(f"eco: wrote {args.out} for {args.design}, with {moved} paths moved to {new_source}"
          + "".join(f", files.{key} {getattr(args, key)}" for key in FILES if getattr(args, key)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
