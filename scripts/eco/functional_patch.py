#!/usr/bin/env python3
# Functional patch from two synthesized netlists
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CELL_LEFS, CONSTANTS, Cell, Library, Netlist, NetlistError, master_function  # noqa: E402
import equivalence  # noqa: E402

SEARCH_WIDTH = 256
CHECK_WIDTH = 4096
INVERTER = "INVx1_ASAP7_75t_R"
TIE = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}


def say(text):
    print("patch: " + text, flush=True)


def quote(word):
    return "{%s}" % word if any(mark in word for mark in " $[]\\;\"") or not word else word


class Patch:
    """Cells and connections that turn the old netlist into one equal to the new."""

    def __init__(self, old, prefix):
        self.old = old
        self.prefix = prefix
        self.removed = []
        self.expected = []
        self.created = {}
        self.connections = []
        self.redriven = []
        self.joined = []
        self.nets = []
        self.aliases = {}
        self.built = {}
        self.moved_outputs = {}

    # New logic cells and nets carry the prefix, and no name serves a cell and a net at once. A register
    # keeps its name from the new netlist, which the old register of the same key gives up.
    def taken(self, name):
        return name in self.old.cells or name in self.created or name in self.nets \
            or name in self.old.driver or name in self.old.loads

    def cell_name(self, name, register=False):
        name = name.replace("\\", "")
        if register:
            if name in self.created or name in self.nets or name in self.old.driver or name in self.old.loads:
                raise NetlistError("register name %s is taken" % name)
            return name
        return self.unique("%s_%s" % (self.prefix, re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")))

    def net_name(self, name):
        candidate = self.unique("%s_%s" % (self.prefix, re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")))
        self.nets.append(candidate)
        return candidate

    def unique(self, base):
        candidate = base
        index = 1
        while self.taken(candidate):
            candidate = "%s_%d" % (base, index)
            index += 1
        return candidate

    # A net that the patch made and that takes over an old net's loads becomes that net.
    def finish(self):
        for reference, target in self.aliases.items():
            self.nets.remove(reference[1])
        self.connections = [(name, pin, self.aliases.get(reference, reference))
                            for name, pin, reference in self.connections]
        self.joined = [(name, pin, self.aliases.get(reference, reference)) for name, pin, reference in self.joined]


def compare(old, new, width, seed):
    old_values = old.simulate(width, seed)
    new_values = new.simulate(width, seed)
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    differ = sorted(key for key in old_ends if key in new_ends and old_values[old_ends[key]] != new_values[new_ends[key]])
    return old_values, new_values, old_ends, new_ends, differ


def register_cells(netlist):
    found = {}
    for cell in netlist.cells.values():
        if netlist.kind(cell) != "logic":
            found[netlist.key(cell)] = cell
    return found


def replaced_registers(old, new):
    old_cells = register_cells(old)
    new_cells = register_cells(new)
    replaced = []
    for key, cell in new_cells.items():
        before = old_cells.get(key)
        if before is None:
            continue
        if master_function(before.master) != master_function(cell.master) or \
                set(old.input_pins(before)) != set(new.input_pins(cell)):
            replaced.append(key)
    added = sorted(key for key in new_cells if key not in old_cells)
    removed = sorted(key for key in old_cells if key not in new_cells)
    return sorted(replaced), added, removed, old_cells, new_cells


class Rectifier:
    """Finds old nets whose loads, given a net of the new netlist, see the new logic."""

    def __init__(self, old, new, mismatched, old_ends, new_ends, kept_ends):
        self.old = old
        self.new = new
        self.mismatched = mismatched
        self.old_ends = old_ends
        self.new_ends = new_ends
        self.kept_ends = kept_ends

    def search(self, seed):
        width = SEARCH_WIDTH
        mask = (1 << width) - 1
        substitutions = []
        overrides = {}
        old_values = self.old.simulate(width, seed)
        new_values = self.new.simulate(width, seed)
        remaining = [key for key in self.mismatched]
        loads = {}
        for key in self.kept_ends:
            loads.setdefault(self.old_ends[key], []).append(key)
        while remaining:
            old_nets = [net for net in self.old.fanin_nets([self.old_ends[key] for key in remaining])
                        if net in self.old.driver and self.old.driver[net][0] != "port" and net not in overrides]
            known = set(old_values.values())
            candidates = []
            for net in sorted(self.new.fanin_nets([self.new_ends[key] for key in remaining])):
                if net in CONSTANTS:
                    continue
                value = new_values[net]
                candidates.append((net, value, False))
                if value not in known:
                    candidates.append((net, value ^ mask, True))

            # Try the old nets that reach the most mismatched endpoints first.
            targets = []
            for target in old_nets:
                cone = self.old.fanout_order([target])
                reach = self.reached_ends(cone, target, loads)
                wanted = sum(1 for key in reach if key in remaining)
                if wanted:
                    targets.append((-wanted, target, cone, reach))
            best = None
            for wanted, target, cone, reach in sorted(targets):
                if best and -wanted < best[0]:
                    break
                for net, value, inverted in candidates:
                    if value == old_values[target]:
                        continue
                    trial = self.trial(cone, target, value, old_values, mask, overrides)
                    fixed = 0
                    for key in reach:
                        net_value = trial.get(self.old_ends[key], old_values[self.old_ends[key]])
                        if net_value == new_values[self.new_ends[key]]:
                            fixed += key in remaining
                        elif key not in remaining:
                            fixed = 0
                            break
                    if not fixed or (best and fixed < best[0]):
                        continue
                    cost = self.cost(net, inverted)
                    if best is None or (fixed, -cost) > (best[0], -best[1]):
                        best = (fixed, cost, target, net, inverted)
            if best is None:
                break
            fixed, cost, target, net, inverted = best
            substitutions.append((target, net, inverted))
            overrides[target] = new_values[net] ^ (mask if inverted else 0)
            old_values = self.old.simulate(width, seed, overrides)
            remaining = [key for key in remaining if old_values[self.old_ends[key]] != new_values[self.new_ends[key]]]
            say("loads of %s take the new %s%s: %d endpoints mended, %d left"
                % (target, "inverted " if inverted else "", net, fixed, len(remaining)))
        return substitutions, remaining

    def reached_ends(self, cone, target, loads):
        nets = [target]
        for name in cone:
            cell = self.old.cells[name]
            nets += [cell.pins[pin] for pin in cell.pins if self.old.is_output(cell, pin)]
        reach = []
        for net in nets:
            reach += loads.get(net, [])
        return reach

    def trial(self, cone, target, value, old_values, mask, overrides):
        values = {target: value}

        class Overlay(dict):
            def __missing__(inner, key):
                return old_values[key]

        overlay = Overlay(values)
        for name in cone:
            self.old.evaluate(self.old.cells[name], overlay, mask, overrides)
        return overlay

    def cost(self, net, inverted):
        cells = set()
        stack = [net]
        while stack:
            current = stack.pop()
            source = self.new.driver.get(current)
            if source is None or source[0] == "port" or not self.new.is_logic(source[0]) or source[0] in cells:
                continue
            cells.add(source[0])
            cell = self.new.cells[source[0]]
            stack += [cell.pins[pin] for pin in self.new.input_pins(cell)]
        return len(cells) + (1 if inverted else 0)


class Builder:
    """Writes the patch: new cells from the new netlist, tied to old nets wherever they carry the same logic."""

    def __init__(self, old, new, patch, substitutions, replaced, seed):
        self.old = old
        self.new = new
        self.patch = patch
        self.replaced = replaced
        self.mask = (1 << CHECK_WIDTH) - 1
        self.new_values = new.simulate(CHECK_WIDTH, seed)
        overrides = {}
        for target, net, inverted in substitutions:
            overrides[target] = self.new_values[net] ^ (self.mask if inverted else 0)
        self.old_values = old.simulate(CHECK_WIDTH, seed, overrides)
        self.targets = set(overrides)

        # Old nets downstream of a substituted net would close a loop.
        blocked = set(self.targets)
        for name in old.fanout_order(self.targets):
            cell = old.cells[name]
            blocked |= {cell.pins[pin] for pin in cell.pins if old.is_output(cell, pin)}
        self.by_value = {}
        for net in sorted(self.old_values):
            if net in blocked or net in CONSTANTS or net not in old.driver:
                continue
            self.by_value.setdefault(self.old_values[net], net)
        self.register_output = {}
        for key, cell in register_cells(old).items():
            for pin, net in cell.pins.items():
                if old.is_output(cell, pin):
                    self.register_output["%s/%s" % (key, pin)] = (cell.name, pin, net)

    # reference to the layout net that carries a net of the new netlist
    def signal(self, net):
        if net in self.patch.built:
            return self.patch.built[net]
        if net in CONSTANTS:
            return self.tie(CONSTANTS[net])
        source = self.new.source_name(net)
        value = self.new_values[net]
        if source is not None:
            reference = self.free_signal(source)
        elif value in (0, self.mask):
            reference = self.tie(1 if value else 0)
        elif value in self.by_value:
            reference = self.old_reference(self.by_value[value])
        else:
            reference = self.build(net)
        self.patch.built[net] = reference
        return reference

    def free_signal(self, source):
        if source.startswith("port:"):
            return ("port", source[5:])
        if source.startswith("open:"):
            raise NetlistError("net %s of the new netlist has no driver" % source[5:])
        if source not in self.register_output:
            raise NetlistError("the old netlist has no register or block output %s" % source)
        name, pin, net = self.register_output[source]
        if net in self.targets or source.rsplit("/", 1)[0] in self.replaced:
            return self.register_output_net(source)
        return ("old", name, pin)

    # The output net of a replaced register goes to its successor, unless the net now carries new logic.
    def register_output_net(self, source):
        name, pin, net = self.register_output[source]
        if source not in self.patch.moved_outputs:
            if net in self.targets:
                self.patch.moved_outputs[source] = ("new", self.patch.net_name("%s_%s" % (net, pin.lower())))
            else:
                self.patch.moved_outputs[source] = ("pin", name, pin)
        return self.patch.moved_outputs[source]

    def old_reference(self, net):
        source = self.old.driver[net]
        if source[0] == "port":
            return ("port", source[1])
        name = self.old.source_name(net)
        if name is not None:
            return self.free_signal(name)
        return ("old", source[0], source[1])

    def tie(self, value):
        key = "tie%d" % value
        if key not in self.patch.built:
            master, pin = TIE[value]
            word = "tiehi" if value else "tielo"
            name = self.patch.cell_name(word)
            self.patch.created[name] = (master, None)
            output = ("new", self.patch.net_name(word))
            self.patch.connections.append((name, pin, output))
            self.patch.built[key] = output
        return self.patch.built[key]

    def build(self, net):
        name, pin = self.new.driver[net]
        cell = self.new.cells[name]
        created = self.patch.cell_name(name)
        self.patch.created[created] = (cell.master, None)
        output = ("new", self.patch.net_name(net))
        self.patch.built[net] = output
        self.patch.connections.append((created, pin, output))
        for other, other_net in cell.pins.items():
            if other != pin and self.new.is_output(cell, other) and self.new.loads.get(other_net):
                self.patch.built[other_net] = ("new", self.patch.net_name(other_net))
                self.patch.connections.append((created, other, self.patch.built[other_net]))
        for input_pin in self.new.input_pins(cell):
            self.patch.connections.append((created, input_pin, self.signal(cell.pins[input_pin])))
        return output

    # a register of the new netlist in place of the old one of the same name
    def register(self, key, new_cell, old_cell):
        created = self.patch.cell_name(new_cell.name, register=True)
        self.patch.created[created] = (new_cell.master, old_cell.name if old_cell else None)
        for pin in self.new.input_pins(new_cell):
            net = new_cell.pins[pin]
            reference = None
            if old_cell is not None and pin in old_cell.pins and net not in CONSTANTS:
                old_net = old_cell.pins[pin]
                if old_net not in self.targets and self.old_values.get(old_net) == self.new_values[net]:
                    reference = ("pin", old_cell.name, pin)
            self.patch.connections.append((created, pin, reference or self.signal(net)))
        for pin, net in new_cell.pins.items():
            if not self.new.is_output(new_cell, pin):
                continue
            source = "%s/%s" % (key, pin)
            if old_cell is not None and source in self.register_output:
                reference = self.register_output_net(source)
            else:
                reference = ("new", self.patch.net_name(net))
            self.patch.built.setdefault(net, reference)
            self.patch.connections.append((created, pin, reference))

    # the loads of an old net take a net of the new netlist
    def substitute(self, target, net, inverted):
        reference = self.signal(net)
        if inverted:
            name = self.patch.cell_name("inv_" + target.strip("_"))
            self.patch.created[name] = (INVERTER, None)
            output = ("new", self.patch.net_name(target + "_inv"))
            self.patch.connections.append((name, "A", reference))
            self.patch.connections.append((name, "Y", output))
            reference = output
        driver, pin = self.old.driver[target]
        if reference[0] == "new" and reference not in self.patch.aliases:
            self.patch.aliases[reference] = ("pin", driver, pin)
            self.patch.redriven.append((driver, pin))
        else:
            self.patch.joined.append((driver, pin, reference))


def apply_patch(old, patch, library):
    """The old netlist with the patch applied, as the layout will hold it."""
    patched = Netlist(library)
    patched.name = old.name
    patched.inputs = list(old.inputs)
    patched.outputs = list(old.outputs)
    patched.cells = {name: Cell(name, cell.master, dict(cell.pins)) for name, cell in old.cells.items()}

    def net_of(reference):
        if reference[0] in ("new", "port"):
            return reference[1]
        return old.cells[reference[1]].pins[reference[2]]

    for name in patch.removed:
        del patched.cells[name]
    for name, pin in patch.redriven:
        if name in patched.cells:
            del patched.cells[name].pins[pin]
    for name, pin, reference in patch.joined:
        source = old.cells[name].pins[pin]
        target = net_of(reference)
        for cell in patched.cells.values():
            for other, net in cell.pins.items():
                if net == source and not patched.is_output(cell, other):
                    cell.pins[other] = target
        patched.outputs = [target if net == source else net for net in patched.outputs]
    for name, (master, replaces) in patch.created.items():
        patched.cells[name] = Cell(name, master, {})
    for name, pin, reference in patch.connections:
        patched.cells[name].pins[pin] = net_of(reference)
    swept = sweep(patched)
    patched.index()
    return patched, swept


def sweep(netlist):
    """Remove logic that drives nothing, as the layout script does."""
    removed = []
    while True:
        used = set(netlist.outputs)
        for cell in netlist.cells.values():
            for pin, net in cell.pins.items():
                if not netlist.is_output(cell, pin):
                    used.add(net)
        dead = sorted(name for name, cell in netlist.cells.items() if netlist.kind(cell) == "logic"
                      and not any(net in used for pin, net in cell.pins.items() if netlist.is_output(cell, pin)))
        if not dead:
            return removed
        for name in dead:
            del netlist.cells[name]
        removed += dead


def write_patch(path, patch, header):
    def reference_words(reference):
        return " ".join(quote(word) for word in reference)

    with open(path, "w") as handle:
        handle.write("# %s\n" % header)
        for name in patch.removed:
            handle.write("remove %s\n" % quote(name))
        for name in patch.expected:
            handle.write("expect %s\n" % quote(name))
        for name, (master, replaces) in patch.created.items():
            handle.write("create %s %s %s\n" % (quote(name), master, quote(replaces or "-")))
        for name in patch.nets:
            handle.write("net %s\n" % quote(name))
        for name, pin in patch.redriven:
            handle.write("redrive %s %s\n" % (quote(name), pin))
        for name, pin, reference in patch.joined:
            handle.write("join %s %s %s\n" % (quote(name), pin, reference_words(reference)))
        for name, pin, reference in patch.connections:
            handle.write("connect %s %s %s\n" % (quote(name), pin, reference_words(reference)))


def main():
    parser = argparse.ArgumentParser(description="Compare the fan-in cones of the registers of two synthesized "
                                     "netlists and write the patch that makes the old one equal to the new one.")
    parser.add_argument("--old", required=True, help="netlist of the layout's release")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros and blocks (the kit's are read)")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--patch", required=True, help="patch file for the layout script")
    parser.add_argument("--work", required=True, help="folder for the equivalence check's files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    start = time.time()

    library = Library(CELL_LEFS + args.lef)
    old = Netlist(library, args.old)
    new = Netlist(library, args.new)
    say("old %s: %d cells, new %s: %d cells" % (args.old, len(old.cells), args.new, len(new.cells)))

    # registers whose kind of flop or pins changed are replaced whole
    replaced, added, removed, old_registers, new_registers = replaced_registers(old, new)
    for key in replaced:
        say("replaced register %s: %s by %s" % (key, old_registers[key].master, new_registers[key].master))
    for key in added:
        say("added register %s (%s)" % (key, new_registers[key].master))
    for key in removed:
        say("removed register %s (%s)" % (key, old_registers[key].master))

    # fan-in cones compared by their logic at every register, block and output pin
    _, _, old_ends, new_ends, differ = compare(old, new, CHECK_WIDTH, args.seed)
    for key in sorted(set(old_ends) ^ set(new_ends)):
        owner = key.rsplit("/", 1)[0]
        if owner not in replaced and owner not in added and owner not in removed:
            raise NetlistError("endpoint %s is in one netlist only" % key)
    changed_owners = sorted({key.rsplit("/", 1)[0] for key in differ})
    say("%d of %d endpoints differ in logic, on %d registers, blocks or ports"
        % (len(differ), len(set(old_ends) & set(new_ends)), len(changed_owners)))
    for owner in changed_owners:
        pins = [key.rsplit("/", 1)[1] for key in differ if key.rsplit("/", 1)[0] == owner]
        say("  %s (%s)%s" % (owner, " ".join(pins), ", replaced" if owner in replaced else ""))

    # nets of the old netlist where the new logic enters
    kept = [key for key in old_ends if key in new_ends and key.rsplit("/", 1)[0] not in replaced]
    mismatched = [key for key in differ if key in kept]
    rectifier = Rectifier(old, new, mismatched, old_ends, new_ends, kept)
    substitutions, remaining = rectifier.search(args.seed)

    # build the patch
    patch = Patch(old, args.prefix)
    builder = Builder(old, new, patch, substitutions, set(replaced), args.seed)
    for key in replaced + removed:
        patch.removed.append(old_registers[key].name)
    for target, net, inverted in substitutions:
        builder.substitute(target, net, inverted)
    for key in replaced + added:
        builder.register(key, new_registers[key], old_registers.get(key))
    for key in remaining:
        if key.startswith("port:"):
            raise NetlistError("output port %s would need a new driver, which the patch does not make" % key[5:])
        owner, pin = key.rsplit("/", 1)
        say("endpoint %s takes its whole cone from the new netlist" % key)
        patch.connections.append((old_registers[owner].name, pin, builder.signal(new_ends[key])))
    patch.finish()

    # check the patched netlist against the new one, by simulation and formally
    patched, patch.expected = apply_patch(old, patch, library)
    _, _, patched_ends, _, still = compare(patched, new, CHECK_WIDTH, args.seed + 1)
    if still or set(patched_ends) != set(new_ends):
        for key in still[:20]:
            say("the patched netlist still differs at %s" % key)
        raise NetlistError("the patch does not make the netlists equal")
    os.makedirs(args.work, exist_ok=True)
    proved, message = equivalence.prove(patched, new, args.work)
    say("equivalence of the patched and the new netlist: %s" % message)
    if not proved:
        raise NetlistError("the patched netlist is not proved equal to the new one")

    for name in patch.removed:
        say("remove %s (%s)" % (name, old.cells[name].master))
    for name in patch.expected:
        say("remove %s (%s), which drives nothing then" % (name, old.cells[name].master))
    for name, (master, replaces) in patch.created.items():
        say("create %s (%s)%s" % (name, master, " in place of " + replaces if replaces else ""))
    for name, pin in patch.redriven:
        say("the net on %s/%s gets a new driver" % (name, pin))
    for name, pin, reference in patch.joined:
        say("the loads of the net on %s/%s move to %s" % (name, pin, " ".join(reference)))
    write_patch(args.patch, patch, "functional patch from %s to %s" % (args.old, args.new))
    say("%d registers replaced, %d nets take new logic, %d cells created, %d removed; wrote %s in %.1f s"
        % (len(replaced), len(substitutions), len(patch.created), len(patch.removed) + len(patch.expected),
           args.patch, time.time() - start))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        say("error: %s" % error)
        sys.exit(1)
