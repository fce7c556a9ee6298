#!/usr/bin/env python3
# Damaged views of the top for the views check

import argparse
import os
import re
import shutil
import sys

from hier_faults import REPOSITORY, run, say, verdict

CHECK = os.path.join(REPOSITORY, "scripts", "check_views", "check_views.py")
TOP = "keady_ppht"
FILES = [TOP + ".lef"] + ["%s_%s.lib" % (TOP, corner) for corner in ("ss", "tt", "ff")] + \
    ["%s_%s_arrival.tsv" % (TOP, corner) for corner in ("ss", "tt", "ff")]


def closing(text, start):
    """End of the line that closes the brace group opened on the line at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text.index("\n", index) + 1
    raise RuntimeError("a group at %d is not closed" % start)


def group_span(text, opening):
    """Start and end of a Liberty group, from its opening line to its closing brace."""
    found = text.find(opening)
    if found < 0:
        raise RuntimeError("%s was not found" % opening)
    start = text.rindex("\n", 0, found) + 1
    return start, closing(text, start)


def timing_groups(text, pin):
    """Spans of the timing groups of a Liberty pin."""
    start, end = group_span(text, 'pin("%s")' % pin)
    groups = []
    found = text.find("timing() {", start, end)
    while found >= 0:
        line = text.rindex("\n", 0, found) + 1
        groups.append((line, closing(text, line)))
        found = text.find("timing() {", groups[-1][1], end)
    return groups


def lef_pin(text, pin):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
    if match is None:
        raise RuntimeError("LEF pin %s was not found" % pin)
    return match


# Damage one file

def remove_lef_pin(text):
    match = lef_pin(text, "s_axis_tdata[5]")
    return text[:match.start()] + text[match.end():]


def flip_lef_direction(text):
    match = lef_pin(text, "reg_we")
    block = match.group(0).replace("DIRECTION INPUT ;", "DIRECTION OUTPUT ;")
    return text[:match.start()] + block + text[match.end():]


def change_layer(text):
    match = lef_pin(text, "s_axis_tlast")
    block = match.group(0).replace("LAYER M5 ;", "LAYER M4 ;")
    return text[:match.start()] + block + text[match.end():]


def swap_pin_order(text):
    first = lef_pin(text, "m_axis_tdata[3]")
    second = lef_pin(text, "m_axis_tdata[4]")
    rect = re.compile(r"RECT .*? ;")
    first_rect = rect.search(first.group(0)).group(0)
    second_rect = rect.search(second.group(0)).group(0)
    spans = sorted([(first, second_rect), (second, first_rect)], key=lambda item: item[0].start(), reverse=True)
    for match, replacement in spans:
        text = text[:match.start()] + rect.sub(replacement, match.group(0), count=1) + text[match.end():]
    return text


def remove_lib_pin(text):
    start, end = group_span(text, 'pin("reg_ack")')
    return text[:start] + text[end:]


def flip_lib_direction(text):
    start, end = group_span(text, 'pin("m_axis_tlast")')
    block = text[start:end].replace("direction : output;", "direction : input;", 1)
    return text[:start] + block + text[end:]


def remove_setup_arc(text):
    for start, end in timing_groups(text, "s_axis_tdata[7]"):
        if "timing_type : setup_rising;" in text[start:end]:
            return text[:start] + text[end:]
    raise RuntimeError("s_axis_tdata[7] has no setup arc")


def delay_output(text):
    start, end = timing_groups(text, "m_axis_tdata[9]")[0]
    block = text[start:end]
    if "timing_type : rising_edge;" not in block:
        raise RuntimeError("the first arc of m_axis_tdata[9] is no clock-to-output arc")

    def later(match):
        values = ",".join("%.2f" % (float(value) + 300.0) for value in match.group(2).split(","))
        return match.group(1) + values + match.group(3)

    def shift_table(table):
        return re.sub(r'(")([-\d.,]+)(")', later, table.group(0))

    block = re.sub(r"cell_(rise|fall)\(\w+\) \{.*?\}", shift_table, block, flags=re.S)
    return text[:start] + block + text[end:]


def truncate(text):
    return text[:len(text) // 2]


# name, file, damage, text that the check must print, description
FAULTS = [
    ("lef_pin_removed", TOP + ".lef", remove_lef_pin,
     "LEF: s_axis_tdata[5] is a port of the RTL but no pin of the LEF", "s_axis_tdata[5] taken out of the LEF"),
    ("lef_direction_flipped", TOP + ".lef", flip_lef_direction,
     "LEF: reg_we is OUTPUT, the RTL has INPUT", "reg_we an output in the LEF"),
    ("layer_changed", TOP + ".lef", change_layer,
     "LEF: s_axis_tlast is on M4, not on M5 alone", "s_axis_tlast on M4 in the LEF"),
    ("pin_order_swapped", TOP + ".lef", swap_pin_order,
     "where the table has m_axis_tdata[3]", "m_axis_tdata[3] and m_axis_tdata[4] swapped in the LEF"),
    ("lib_pin_removed", TOP + "_ss.lib", remove_lib_pin,
     "Liberty SS: reg_ack is a port of the RTL but no pin of the model", "reg_ack taken out of the SS model"),
    ("lib_direction_flipped", TOP + "_ff.lib", flip_lib_direction,
     "Liberty FF: m_axis_tlast is input, the RTL has output", "m_axis_tlast an input in the FF model"),
    ("arc_missing", TOP + "_ss.lib", remove_setup_arc,
     "arcs SS: s_axis_tdata[7] has no setup arc from clk", "the setup arc of s_axis_tdata[7] taken out of the SS model"),
    ("output_late", TOP + "_ss.lib", delay_output,
     "budget SS: m_axis_tdata[9] misses setup", "clock to m_axis_tdata[9] 300 ps later in the SS model"),
    ("liberty_missing", TOP + "_tt.lib", None,
     "FAIL: no liberty", "the TT model left out"),
    ("liberty_cut", TOP + "_ff.lib", truncate,
     "the session on the FF views failed", "the FF model cut off half way"),
]


def copy_views(source, target, damaged=None, edit=None):
    """Link the top's views into a fault folder, with one file damaged or left out."""
    if os.path.isdir(target):
        shutil.rmtree(target)
    folder = os.path.join(target, TOP)
    os.makedirs(folder)
    for name in FILES:
        original = os.path.abspath(os.path.join(source, TOP, name))
        if not os.path.isfile(original):
            raise RuntimeError("no view %s" % original)
        if name != damaged:
            os.symlink(original, os.path.join(folder, name))
        elif edit is not None:
            with open(original) as handle:
                text = handle.read()
            changed = edit(text)
            if changed == text:
                raise RuntimeError("the damage changed nothing in %s" % name)
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(changed)
    return target


def main():
    parser = argparse.ArgumentParser(description="Show the views check failing on damaged copies of the top's views")
    parser.add_argument("--views", default=os.path.join("build", "views"))
    args = parser.parse_args()
    os.chdir(REPOSITORY)
    root = os.path.join(args.views, "work", "faults")
    os.makedirs(root, exist_ok=True)

    def check(name, folder):
        command = [sys.executable, CHECK, "--views", folder, "--work", os.path.join(folder, "work")]
        return run(command, os.path.join(root, name + ".log"))

    # The undamaged copy must pass, or the faults below prove nothing.
    say("undamaged: running the check")
    code, text = check("undamaged", copy_views(args.views, os.path.join(root, "undamaged")))
    if code != 0:
        say("the undamaged views fail the check, see %s" % os.path.join(root, "undamaged.log"))
        return 1

    results = {}
    for name, damaged, edit, expected, description in FAULTS:
        say("%s: %s" % (name, description))
        try:
            folder = copy_views(args.views, os.path.join(root, name), damaged, edit)
        except (OSError, RuntimeError) as error:
            say("%s: could not be made: %s" % (name, error))
            results[name] = False
            continue
        code, text = check(name, folder)
        shown = [line for line in text.split("\n") if expected in line]
        results[name] = code == 1 and bool(shown)
        say("%s: exit %d, %s" % (name, code, shown[0].strip() if shown else "no line with '%s'" % expected))
    return verdict(results)


if __name__ == "__main__":
    sys.exit(main())
