# Combinational equivalence of two netlists, register by register
import os
import re
import subprocess

from netlist import CONSTANTS

ABC = os.environ.get("ECO_ABC", "yosys-abc")


def truth_rows(expression, pins):
    """Onset rows of a cell output over its input pins, in pin order."""
    count = len(pins)
    rows = 1 << count
    mask = (1 << rows) - 1
    values = {}
    for index, pin in enumerate(pins):
        pattern = 0
        for row in range(rows):
            if (row >> index) & 1:
                pattern |= 1 << row
        values[pin] = pattern
    onset = expression.evaluate(values, mask)
    return ["".join("1" if (row >> index) & 1 else "0" for index in range(count))
            for row in range(rows) if (onset >> row) & 1]


def write_blif(netlist, path, inputs, outputs, ends):
    """Cut at every register and block: free variables become inputs, endpoints outputs."""
    names = {}

    def wire(net):
        if net not in names:
            names[net] = "w%d" % len(names)
        return names[net]

    lines = [".model top", ".inputs " + " ".join(inputs[name] for name in sorted(inputs)),
             ".outputs " + " ".join(outputs[key] for key in sorted(outputs))]
    nets = set(netlist.driver) | set(netlist.loads)
    for net in sorted(nets):
        if net in CONSTANTS:
            lines.append(".names %s" % wire(net))
            if CONSTANTS[net]:
                lines.append("1")
            continue
        source = netlist.source_name(net)
        if source is not None:
            lines += [".names %s %s" % (inputs[source], wire(net)), "1 1"]
    rows = {}
    for name in netlist.order:
        cell = netlist.cells[name]
        pins = netlist.input_pins(cell)
        if cell.master == "assign":
            lines += [".names %s %s" % (wire(cell.pins["A"]), wire(cell.pins["Y"])), "1 1"]
            continue
        for pin, expression in netlist.library.cell_function(cell.master).items():
            net = cell.pins.get(pin)
            if net is None:
                continue
            used = [item for item in pins if item in expression.inputs()]
            key = (cell.master, pin)
            if key not in rows:
                rows[key] = truth_rows(expression, used)
            lines.append(".names %s %s" % (" ".join(wire(cell.pins[item]) for item in used), wire(net)))
            lines += ["%s 1" % row if used else "1" for row in rows[key]]
    for key, name in outputs.items():
        lines += [".names %s %s" % (wire(ends[key]), name), "1 1"]
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(first, second, work, keep=lambda key: True):
    """Prove every endpoint that keep() accepts equal with ABC's cec. Returns (proved, message)."""
    first_ends = {key: net for key, net in first.endpoints().items() if keep(key)}
    second_ends = {key: net for key, net in second.endpoints().items() if keep(key)}
    keys = sorted(set(first_ends) & set(second_ends))
    if set(first_ends) != set(second_ends):
        return False, "the endpoints differ: %s" % ", ".join(sorted(set(first_ends) ^ set(second_ends))[:5])
    sources = set()
    for netlist in (first, second):
        for net in set(netlist.driver) | set(netlist.loads):
            name = netlist.source_name(net)
            if name is not None:
                sources.add(name)
    inputs = {name: "i%d" % index for index, name in enumerate(sorted(sources))}
    outputs = {key: "o%d" % index for index, key in enumerate(keys)}
    paths = [os.path.join(work, name) for name in ("first.blif", "second.blif")]
    write_blif(first, paths[0], inputs, outputs, first_ends)
    write_blif(second, paths[1], inputs, outputs, second_ends)
    with open(os.path.join(work, "names.txt"), "w") as handle:
        for key, name in sorted(outputs.items(), key=lambda item: int(item[1][1:])):
            handle.write("%s %s\n" % (name, key))
        for key, name in sorted(inputs.items(), key=lambda item: int(item[1][1:])):
            handle.write("%s %s\n" % (name, key))
    result = subprocess.run([ABC, "-c", "cec first.blif second.blif"], capture_output=True, text=True, cwd=work)
    with open(os.path.join(work, "cec.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if re.search(r"Networks are equivalent", result.stdout):
        return True, "%d endpoints proved equal" % len(keys)
    failed = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", result.stdout)
    if failed:
        names = dict(line.split(" ", 1) for line in open(os.path.join(work, "names.txt")).read().splitlines())
        wrong = [names.get(word, word) for word in failed.group(1).split()]
        return False, "not equal at %s" % ", ".join(wrong[:10])
    return False, "no verdict, see %s" % os.path.join(work, "cec.log")
