#!/usr/bin/env python3
# Pin comparison of the LEF abstracts

import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal, InvalidOperation

COLUMNS = ["pin", "direction", "use", "layer", "x_low", "y_low", "x_high", "y_high"]
SUPPLY_USES = {"POWER", "GROUND"}


def say(text):
    print("compare_pins: " + text, flush=True)


class PinError(Exception):
    pass


def micron(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise PinError("%s: %s is not a number" % (where, text))


def show(value):
    """A length in um with three decimals, or more where the value needs them."""
    text = "%.3f" % value
    return text if Decimal(text) == value else format(value.normalize(), "f")


def read_lef(path):
    """The macro's name, its size and the shapes of every pin as {pin: {direction, use, shapes}}, where a
    shape is (layer, x_low, y_low, x_high, y_high) in um."""
    if not os.path.isfile(path):
        raise PinError("no LEF %s" % path)
    with open(path) as handle:
        tokens = re.findall(r";|[^\s;]+", re.sub(r"#.*", "", handle.read()))

    def statement(index):
        """Words from index up to the next semicolon, and the index after it."""
        end = index
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        return tokens[index:end], end + 1

    macros = []
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macros.append(tokens[index + 1])
            index += 2
        elif word == "PIN" and macros and not in_port:
            pin = tokens[index + 1]
            if pin in pins:
                raise PinError("%s: pin %s is given twice" % (path, pin))
            pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
            index += 2
        elif word == "END":
            if in_port:
                in_port = False
                layer = None
                index += 1
            elif pin is not None and index + 1 < len(tokens) and tokens[index + 1] == pin:
                pin = None
                index += 2
            else:
                index += 1
        elif word == "PORT" and pin is not None:
            in_port = True
            layer = None
            index += 1
        elif word == "SIZE" and macros and pin is None and size is None:
            words, index = statement(index)
            if len(words) != 4 or words[2] != "BY":
                raise PinError("%s: SIZE could not be read: %s" % (path, " ".join(words)))
            size = (micron(words[1], path), micron(words[3], path))
        elif word in ("DIRECTION", "USE") and pin is not None and not in_port:
            words, index = statement(index)
            pins[pin][word.lower()] = words[1]
        elif word == "LAYER" and in_port:
            words, index = statement(index)
            layer = words[1]
        elif word == "RECT" and in_port:
            words, index = statement(index)
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if layer is None or len(values) != 4:
                raise PinError("%s: a RECT of pin %s could not be read: %s" % (path, pin, " ".join(words)))
            x_low, y_low, x_high, y_high = (micron(value, path) for value in values)
            pins[pin]["shapes"].append((layer, min(x_low, x_high), min(y_low, y_high), max(x_low, x_high),
                                        max(y_low, y_high)))
        elif word in ("POLYGON", "VIA") and in_port:
            raise PinError("%s: pin %s has a %s shape, which the table cannot hold" % (path, pin, word))
        else:
            index += 1
    if len(macros) != 1:
        raise PinError("%s holds %d macros, not one" % (path, len(macros)))
    if size is None or not pins:
        raise PinError("%s gives no SIZE or no pins of %s" % (path, macros[0]))
    return macros[0], size, pins


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table_rows(pins):
    rows = []
    for name in sorted(pins, key=natural):
        entry = pins[name]
        for shape in sorted(pins[name]["shapes"]):
            rows.append([name, entry["direction"], entry["use"], shape[0]] + [show(value) for value in shape[1:]])
    return rows


def write_table(path, level, size, pins, source, title):
    with open(source, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    with open(path, "w") as handle:
        handle.write("# %s\n" % title)
        handle.write("# written by scripts/check_views/compare_pins.py --write from %s, SHA-256 %s\n" % (source, digest))
        handle.write("size\t%s\t%s\t%s\n" % (level, show(size[0]), show(size[1])))
        handle.write("\t".join(COLUMNS) + "\n")
        for row in table_rows(pins):
            handle.write("\t".join(row) + "\n")


def read_table(path):
    if not os.path.isfile(path):
        raise PinError("no reference table %s" % path)
    level = None
    size = None
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#") or fields == COLUMNS:
                continue
            where = "%s line %d" % (path, number)
            if fields[0] == "size" and len(fields) == 4:
                level = fields[1]
                size = (micron(fields[2], where), micron(fields[3], where))
            elif len(fields) == len(COLUMNS):
                entry = pins.setdefault(fields[0], {"direction": fields[1], "use": fields[2], "shapes": []})
                if (entry["direction"], entry["use"]) != (fields[1], fields[2]):
                    raise PinError("%s gives pin %s another direction or use" % (where, fields[0]))
                entry["shapes"].append((fields[3],) + tuple(micron(value, where) for value in fields[4:]))
            else:
                raise PinError("%s could not be read: %s" % (where, line.strip()))
    if level is None or not pins:
        raise PinError("%s gives no size row or no pins" % path)
    return level, size, pins


def describe(shape):
    return "%s (%s %s %s %s)" % ((shape[0],) + tuple(show(value) for value in shape[1:]))


def edge_orders(pins, size):
    """Signal pins with a shape on each edge of the outline, west to east along the south and north edges
    and south to north along the west and east edges."""
    width, height = size
    edges = {"south": [], "north": [], "west": [], "east": []}
    for name, entry in pins.items():
        if entry["use"] in SUPPLY_USES:
            continue
        for edge, touches, along in (("south", lambda shape: shape[2] == 0, 1),
                                     ("north", lambda shape: shape[4] == height, 1),
                                     ("west", lambda shape: shape[1] == 0, 2),
                                     ("east", lambda shape: shape[3] == width, 2)):
            shapes = [shape for shape in entry["shapes"] if touches(shape)]
            if shapes:
                edges[edge].append((min(shape[along] for shape in shapes), name))
    return {edge: [name for _, name in sorted(placed)] for edge, placed in edges.items()}


START = {"south": "west", "north": "west", "west": "south", "east": "south"}


def differences(level, size, pins, reference_size, reference):
    found = []
    if size != reference_size:
        found.append("%s: outline %s x %s um, release 1.1 has %s x %s um"
                     % (level, show(size[0]), show(size[1]), show(reference_size[0]), show(reference_size[1])))
    for name in sorted(set(reference) - set(pins)):
        found.append("%s: pin %s of release 1.1 is missing" % (level, name))
    for name in sorted(set(pins) - set(reference)):
        found.append("%s: pin %s is not in release 1.1" % (level, name))
    for name in sorted(set(pins) & set(reference)):
        have, want = pins[name], reference[name]
        for key in ("direction", "use"):
            if have[key] != want[key]:
                found.append("%s: pin %s has %s %s, release 1.1 has %s" % (level, name, key, have[key], want[key]))
        have_shapes, want_shapes = sorted(have["shapes"]), sorted(want["shapes"])
        for shape in want_shapes:
            if shape in have_shapes:
                have_shapes.remove(shape)
            else:
                found.append("%s: pin %s has no shape %s of release 1.1" % (level, name, describe(shape)))
        for shape in have_shapes:
            found.append("%s: pin %s has a shape %s that release 1.1 does not" % (level, name, describe(shape)))

    # order along each edge among the pins that both have there
    orders = edge_orders(pins, size)
    reference_orders = edge_orders(reference, reference_size)
    for edge, start in START.items():
        common = set(orders[edge]) & set(reference_orders[edge])
        order = [name for name in orders[edge] if name in common]
        reference_order = [name for name in reference_orders[edge] if name in common]
        for position, (have, want) in enumerate(zip(order, reference_order), 1):
            if have != want:
                found.append("%s: %s-edge pin %d from the %s is %s, release 1.1 has %s"
                             % (level, edge, position, start, have, want))
                break
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of LEF abstracts, or compare LEF abstracts "
                                                 "with the tables of release 1.1")
    parser.add_argument("lefs", nargs="+", help="LEF abstracts, one macro each, named as the level")
    parser.add_argument("--tables", required=True, help="folder of the tables, one LEVEL.tsv for each level")
    parser.add_argument("--write", action="store_true", help="write the tables from the LEFs instead of comparing")
    parser.add_argument("--title", default="Pins of LEVEL", help="first line of a written table")
    args = parser.parse_args()

    try:
        read = [(path,) + read_lef(path) for path in args.lefs]
    except PinError as error:
        say("FAIL: %s" % error)
        return 1

    if args.write:
        os.makedirs(args.tables, exist_ok=True)
        for path, level, size, pins in read:
            table = os.path.join(args.tables, level + ".tsv")
            write_table(table, level, size, pins, path, args.title.replace("LEVEL", level))
            say("%s: %d pins, %d shapes, %s x %s um, written to %s"
                % (level, len(pins), sum(len(entry["shapes"]) for entry in pins.values()), show(size[0]),
                   show(size[1]), table))
        return 0

    found = []
    compared = set()
    for path, level, size, pins in read:
        table = os.path.join(args.tables, level + ".tsv")
        try:
            reference_level, reference_size, reference = read_table(table)
        except PinError as error:
            found.append("%s: %s" % (level, error))
            continue
        if reference_level != level:
            found.append("%s: %s holds the pins of %s" % (level, table, reference_level))
            continue
        compared.add(level)
        faults = differences(level, size, pins, reference_size, reference)
        shapes = sum(len(entry["shapes"]) for entry in pins.values())
        say("%s: %d pins and %d shapes of %s against %s, %d differences"
            % (level, len(pins), shapes, path, table, len(faults)))
        found += faults
    tables = sorted(name[:-4] for name in os.listdir(args.tables) if name.endswith(".tsv")) \
        if os.path.isdir(args.tables) else []
    for level in tables:
        if level not in compared and level not in {entry[1] for entry in read}:
            found.append("%s: %s/%s.tsv was given no LEF" % (level, args.tables, level))

    for fault in found:
        say("FAIL %s" % fault)
    if found:
        say("%d differences from the pins of release 1.1" % len(found))
        return 1
    say("PASS: %s keep the outline, pins, shapes and edge pin order of release 1.1"
        % ", ".join(sorted(compared)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
