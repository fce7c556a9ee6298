#!/usr/bin/env python3
# Netlist copy with an output port split

import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--keep", type=int, nargs="*", default=[])
    args = parser.parse_args()
    with open(args.netlist) as netlist:
        text = netlist.read()

    # find the top module's header and body
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    if args.port not in names:
        fail(f"{args.top} in {args.netlist} has no port {args.port}")
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]

    # find the port's declaration and width
    declaration = re.compile(r"^([ \t]*)output\s*(\[(\d+):(\d+)\])?\s*" + re.escape(args.port) + r"\s*;", re.M)
    found = declaration.search(body)
    if not found:
        fail(f"{args.port} of {args.top} is not declared as an output in {args.netlist}")
    indent, bus, msb, lsb = found.groups()
    width = abs(int(msb) - int(lsb)) + 1 if bus else 1
    keep = sorted(set(args.keep), reverse=True)
    if keep and not bus:
        fail(f"{args.port} of {args.top} is a single bit, so no bits can be kept apart")
    if any(bit < 0 or bit >= width for bit in keep):
        fail(f"{args.port} of {args.top} has {width} bits, fewer than --keep asks for")

    # Turn the port into a net, and drop the declaration where the netlist already declares the wire.
    has_wire = re.search(r"^\s*wire\s*(\[[^\]]+\])?\s*" + re.escape(args.port) + r"\s*;", body, re.M)
    replacement = "" if has_wire else f"{indent}wire{' ' + bus if bus else ''} {args.port};"

    # Bring the kept bits out on a port of their own, assigned at the end where the net is declared.
    kept_port = f"{args.port}_kept"
    if keep:
        if kept_port in names:
            fail(f"{args.top} already has a port {kept_port}")
        bits = ", ".join(f"{args.port}[{bit}]" for bit in keep)
        replacement += f"\n{indent}output [{len(keep) - 1}:0] {kept_port};"
        body += f"{indent}assign {kept_port} = {{{bits}}};\n"
    body = body[:found.start()] + replacement + body[found.end():]

    names = [kept_port if name == args.port else name for name in names if keep or name != args.port]
    new_header = f"module {args.top}(" + ",\n    ".join(names) + ");"
    text = text[:header.start()] + new_header + body + text[body_end:]
    with open(args.copy, "w") as netlist:
        netlist.write(text)
    print(f"equiv: {args.port} of {args.top} taken off, bits {' '.join(map(str, keep)) or 'none'} kept")


if __name__ == "__main__":
    main()
