#!/usr/bin/env python3
# Views check of the top

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
READ_BACK = os.path.join(REPOSITORY, "scripts", "check_views", "read_back.tcl")
TOP = "keady_ppht"
CORNERS = ["ss", "tt", "ff"]
PIN_HEADING = "South-edge pin order"

# Specification: clocks, uncertainty, drive and load, and the port budgets in ps of Keady-PPHT
# interface, Port timing

# clock periods of the design, in ps
with open(os.path.join(REPOSITORY, "design.json")) as handle:
    PERIODS = {clock["port"]: 1000.0 * clock["period_ns"] for clock in json.load(handle)["clocks"]}
SETUP_UNCERTAINTY = 21.0
HOLD_UNCERTAINTY = 8.0
DRIVER = "BUFx2_ASAP7_75t_R"
LOAD_FF = 5.0
BUDGETS = [
    ("s_axis", "clk", 290.0, 290.0),
    ("m_axis", "clk", 320.0, 320.0),
    ("reg", "reg_clk", 1800.0, 1800.0),
]
NOT_BUDGETED = {"reg_clk", "reg_rst_n"}
SIGNAL_LAYER = "M5"
SUPPLY_LAYER = "M7"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# The register port ignores the two low address bits, so no arc starts or ends at them.
UNREAD = {"reg_addr[0]", "reg_addr[1]"}

# Commands that a handed-off SDC may call: those of SDC and the Tcl that it uses for its values
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports", "group_path", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units", "set", "expr", "list",
}
# A command word at the start of a command or in a substitution; brackets after a name index a bus.
COMMAND_WORD = re.compile(r"(?:^|[\s{(;\[])\[\s*([^\s\[\]{}]+)")

# Arc roles that each direction of a budgeted port must have from its clock
INPUT_ROLES = {"setup", "hold"}
OUTPUT_ROLES = {"Reg Clk to Q"}


def say(text):
    print("check_views: " + text, flush=True)


class CheckError(Exception):
    pass


# RTL and specification

def rtl_ports(path):
    """Bits of the module's ANSI port list, in order, with their directions."""
    if not os.path.isfile(path):
        raise CheckError("no RTL %s" % path)
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % TOP, text, re.S)
    if header is None:
        raise CheckError("%s has no module %s" % (path, TOP))
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header.group(1)):
        direction, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction))
            continue
        step = 1 if int(low) <= int(high) else -1
        for bit in range(int(low), int(high) + step, step):
            ports.append(("%s[%d]" % (name, bit), direction))
    if not ports:
        raise CheckError("module %s in %s has no ports" % (TOP, path))
    return ports


def pin_order(path):
    """Pins of the numbered list under the pin order heading, numbered from 1 without a gap."""
    if not os.path.isfile(path):
        raise CheckError("no interface document %s" % path)
    with open(path) as handle:
        lines = handle.read().split("\n")
    if PIN_HEADING not in lines:
        raise CheckError("%s has no section '%s'" % (path, PIN_HEADING))
    pins = []
    for line in lines[lines.index(PIN_HEADING) + 2:]:
        match = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
        if match:
            if int(match.group(1)) != len(pins) + 1:
                raise CheckError("entry %s of '%s' is out of sequence" % (match.group(1), PIN_HEADING))
            pins.append(match.group(2))
        elif pins and re.match(r"^\S", line):
            break
    if not pins:
        raise CheckError("section '%s' of %s lists no pins" % (PIN_HEADING, path))
    return pins


def budget_of(port):
    if port in NOT_BUDGETED:
        return None
    for prefix, clock, input_ps, output_ps in BUDGETS:
        if port.startswith(prefix + "_"):
            return prefix, clock, input_ps, output_ps
    return None


# Files of the read-back session

def write_wrapper(path, ports):
    names = []
    widths = {}
    for bit, direction in ports:
        name = bit.split("[")[0]
        if name not in widths:
            names.append(name)
            widths[name] = [direction, []]
        if "[" in bit:
            widths[name][1].append(int(bit.split("[")[1].rstrip("]")))
    with open(path, "w") as handle:
        handle.write("module %s_wrapper (%s);\n" % (TOP, ", ".join(names)))
        for name in names:
            direction, bits = widths[name]
            span = "[%d:%d] " % (max(bits), min(bits)) if bits else ""
            handle.write("  %s %s%s;\n" % (direction, span, name))
        handle.write("  %s u_top (%s);\n" % (TOP, ", ".join(".%s(%s)" % (name, name) for name in names)))
        handle.write("endmodule\n")


def write_constraints(path, ports, arrival):
    """Clocks, drive, load and each budgeted port's delays. As in the top's own constraints, a budget
    counts from the reference register's clock arrival, late for setup and early for hold, so an input
    starts at the late arrival and an output is captured at the early one for setup, and the other way
    round for hold."""
    lines = []
    for clock, period in PERIODS.items():
        lines.append("create_clock -name %s -period %g [get_ports %s]" % (clock, period, clock))
    lines.append("set_clock_groups -asynchronous %s" % " ".join("-group %s" % clock for clock in PERIODS))
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("set_clock_uncertainty -setup %g [all_clocks]" % SETUP_UNCERTAINTY)
    lines.append("set_clock_uncertainty -hold %g [all_clocks]" % HOLD_UNCERTAINTY)
    inputs = [port for port, direction in ports if direction == "input" and port not in PERIODS]
    lines.append("set_driving_cell -lib_cell %s -pin Y [get_ports {%s}]" % (DRIVER, " ".join(inputs)))
    lines.append("set_load %g [all_outputs]" % LOAD_FF)
    for port, direction in ports:
        budget = budget_of(port)
        if budget is None:
            continue
        _, clock, input_ps, output_ps = budget
        early, late = arrival[clock]["early"], arrival[clock]["late"]
        if direction == "input":
            lines.append("set_input_delay -clock %s -max %.2f [get_ports {%s}]" % (clock, late + input_ps, port))
            lines.append("set_input_delay -clock %s -min %.2f [get_ports {%s}]" % (clock, early, port))
        else:
            lines.append("set_output_delay -clock %s -max %.2f [get_ports {%s}]" % (clock, output_ps - early, port))
            lines.append("set_output_delay -clock %s -min %.2f [get_ports {%s}]" % (clock, -late, port))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_arrival(path):
    """Each clock's mean arrival at the top's registers, and the early and late arrival at the register
    that the port budgets count from."""
    if not os.path.isfile(path):
        raise CheckError("no clock arrival file %s" % path)
    arrival = {}
    with open(path) as handle:
        lines = handle.read().strip().split("\n")
    header = lines[0].split("\t")
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        try:
            arrival[fields["clock"]] = {"mean": float(fields["mean_arrival_ps"]),
                                        "early": float(fields["reference_early_ps"]),
                                        "late": float(fields["reference_late_ps"])}
        except (KeyError, ValueError):
            raise CheckError("%s could not be read at: %s" % (path, line))
    missing = [clock for clock in PERIODS if clock not in arrival]
    if missing:
        raise CheckError("%s gives no arrival of %s" % (path, ", ".join(missing)))
    return arrival


def read_back(views, work, corner, ports):
    """Run one fresh session on the LEF and the Liberty of a corner, and return what it read."""
    command = os.environ.get("LAYOUT")
    if not command:
        raise CheckError("LAYOUT is not set; run this through make, which takes it from tools/tools.mk")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    files = {
        "TECH_LEF": os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
        "LEF": os.path.join(views, TOP, TOP + ".lef"),
        "LIBERTY": os.path.join(views, TOP, "%s_%s.lib" % (TOP, corner)),
        "DRIVER_LIB": os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz" % corner.upper()),
    }
    for name, path in files.items():
        if not os.path.isfile(path):
            raise CheckError("no %s %s" % (name.lower().replace("_", " "), path))
    arrival = read_arrival(os.path.join(views, TOP, "%s_%s_arrival.tsv" % (TOP, corner)))

    wrapper = os.path.join(work, "wrapper.v")
    write_wrapper(wrapper, ports)
    constraints = os.path.join(work, "budgets_%s.sdc" % corner)
    write_constraints(constraints, ports, arrival)
    port_list = os.path.join(work, "ports.tsv")
    with open(port_list, "w") as handle:
        for port, _ in ports:
            budget = budget_of(port)
            if budget:
                handle.write("%s\t%s\n" % (port, budget[1]))
    dump = os.path.join(work, "read_%s.tsv" % corner)
    if os.path.exists(dump):
        os.remove(dump)

    env = dict(os.environ)
    env.update(files)
    env.update({"WRAPPER": wrapper, "CONSTRAINTS": constraints, "PORTS": port_list, "DUMP": dump, "TOP": TOP})
    env.setdefault("THREADS", "2")
    log = os.path.join(work, "read_%s.log" % corner)
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [READ_BACK], cwd=REPOSITORY, env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.split("\n") if line.startswith("Error") or "[ERROR" in line]
    if result.returncode != 0 or errors or not os.path.isfile(dump):
        detail = (errors or text.strip().split("\n")[-3:])[0]
        raise CheckError("the session on the %s views failed after %.0f s (%s), see %s" % (
            corner.upper(), time.time() - started, detail.strip(), log))
    warnings = sorted(set(re.findall(r"\[WARNING (\S+)\]", text)))
    say("read the %s views in %.0f s%s" % (corner.upper(), time.time() - started,
                                           ", warnings " + ", ".join(warnings) if warnings else ""))

    read = {"size": None, "lef": {}, "lib": {}, "arcs": {}, "timing": {}, "arrival": arrival}
    with open(dump) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "size":
                read["size"] = (float(fields[1]), float(fields[2]))
            elif fields[0] == "lef":
                name, direction, use, layer = fields[1:5]
                entry = read["lef"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
                entry["shapes"].append((layer, tuple(float(value) for value in fields[5:9])))
            elif fields[0] == "lib":
                read["lib"][fields[1]] = fields[2]
            elif fields[0] == "arc":
                read["arcs"].setdefault(fields[1], set()).add(fields[3])
            elif fields[0] == "timing":
                read["timing"][fields[1]] = [float(value) if value not in ("INF", "-INF") else None
                                             for value in fields[2:8]]
    if read["size"] is None or not read["lef"] or not read["lib"]:
        raise CheckError("the session on the %s views wrote no outline, LEF pins or Liberty pins to %s" % (
            corner.upper(), dump))
    return read


# Comparisons, each returning a list of faults

def lef_faults(read, ports, order):
    faults = []
    directions = dict(ports)
    pins = read["lef"]
    signal = {name: entry for name, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
    for name in directions:
        if name not in signal:
            faults.append("LEF: %s is a port of the RTL but no pin of the LEF" % name)
    for name in signal:
        if name not in directions:
            faults.append("LEF: %s is a pin of the LEF but no port of the RTL" % name)
    for name, entry in sorted(signal.items()):
        if name in directions and entry["direction"].lower() != directions[name]:
            faults.append("LEF: %s is %s, the RTL has %s" % (name, entry["direction"], directions[name].upper()))
        layers = sorted({layer for layer, _ in entry["shapes"]})
        if layers != [SIGNAL_LAYER]:
            faults.append("LEF: %s is on %s, not on %s alone" % (name, ", ".join(layers) or "no layer", SIGNAL_LAYER))
        if not any(box[1] <= 0.0 for _, box in entry["shapes"]):
            faults.append("LEF: %s does not reach the south edge" % name)
    for supply, use in SUPPLIES.items():
        entry = pins.get(supply)
        if entry is None:
            faults.append("LEF: no supply pin %s" % supply)
        elif entry["use"] != use:
            faults.append("LEF: %s is of use %s, not %s" % (supply, entry["use"], use))
        elif SUPPLY_LAYER not in {layer for layer, _ in entry["shapes"]}:
            faults.append("LEF: %s has no shape on %s" % (supply, SUPPLY_LAYER))

    # pin order along the south edge, west to east
    placed = sorted((min(box[0] for _, box in entry["shapes"]), name) for name, entry in signal.items()
                    if entry["shapes"])
    found = [name for _, name in placed]
    expected = [name for name in order if name in signal]
    for position, (have, want) in enumerate(zip(found, expected), 1):
        if have != want:
            faults.append("order: pin %d from the west is %s where the table has %s" % (position, have, want))
            break
    return faults


def lib_faults(read, ports, corner):
    faults = []
    directions = dict(ports)
    pins = read["lib"]
    for name in directions:
        if name not in pins:
            faults.append("Liberty %s: %s is a port of the RTL but no pin of the model" % (corner, name))
    for name in pins:
        if name not in directions:
            faults.append("Liberty %s: %s is a pin of the model but no port of the RTL" % (corner, name))
    for name, direction in sorted(pins.items()):
        if name in directions and direction != directions[name]:
            faults.append("Liberty %s: %s is %s, the RTL has %s" % (corner, name, direction, directions[name]))
    return faults


def arc_rows(read, ports, corner):
    """The budgeted ports' arcs and margins, and the faults among them."""
    faults = []
    rows = []
    for port, direction in ports:
        budget = budget_of(port)
        if budget is None or port not in read["lib"] or port in UNREAD:
            continue
        group, clock, input_ps, output_ps = budget
        roles = read["arcs"].get(port, set())
        wanted = INPUT_ROLES if direction == "input" else OUTPUT_ROLES
        missing = sorted(wanted - roles)
        if missing:
            faults.append("arcs %s: %s has no %s arc from %s" % (corner, port, " or ".join(missing), clock))
            continue
        timing = read["timing"].get(port, [None] * 6)
        slack_max, slack_min, arrival_max, _, required_max, _ = timing
        if None in (slack_max, slack_min, arrival_max, required_max):
            faults.append("arcs %s: %s is not timed against %s" % (corner, port, clock))
            continue
        if direction == "input":
            arc = PERIODS[clock] - SETUP_UNCERTAINTY - required_max
            kind, budget_ps = "setup", input_ps
        else:
            arc = arrival_max
            kind, budget_ps = "clock to output", output_ps
        rows.append({"port": port, "group": "%s_* %ss" % (group, direction), "clock": clock, "kind": kind,
                     "budget": budget_ps, "arc": arc, "allowed": arc + slack_max,
                     "setup": slack_max, "hold": slack_min})
        if slack_max < 0:
            faults.append("budget %s: %s misses setup by %.1f ps" % (corner, port, -slack_max))
        if slack_min < 0:
            faults.append("budget %s: %s misses hold by %.1f ps" % (corner, port, -slack_min))
    return rows, faults


def print_groups(rows, corner, arrival):
    say("%s, budgets from %s" % (corner.upper(), ", ".join("%s at %.1f to %.1f ps" % (
        clock, arrival[clock]["early"], arrival[clock]["late"]) for clock in PERIODS)))
    header = "    %-18s %5s %8s  %-15s %7s %8s %8s %8s  %s" % (
        "ports", "count", "budget", "arc", "worst", "allowed", "setup", "hold", "worst setup port")
    print(header, flush=True)
    groups = []
    for row in rows:
        if row["group"] not in groups:
            groups.append(row["group"])
    for group in groups:
        members = [row for row in rows if row["group"] == group]
        worst = min(members, key=lambda row: row["setup"])
        print("    %-18s %5d %8.0f  %-15s %7.1f %8.1f %8.1f %8.1f  %s" % (
            group, len(members), worst["budget"], worst["kind"], max(row["arc"] for row in members),
            worst["allowed"], worst["setup"], min(row["hold"] for row in members), worst["port"]), flush=True)


def sdc_faults(path):
    """Calls in an SDC of commands that are neither SDC nor its Tcl, such as sign-off's helpers, and
    budgets that count from a register rather than from a number."""
    faults = []
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    name = os.path.basename(path)
    for number, line in enumerate(text.split("\n"), 1):
        for command in line.split(";"):
            command = command.strip()
            if not command or command.startswith("#"):
                continue
            words = [command.split()[0]] + COMMAND_WORD.findall(command)
            for word in words:
                if word not in SDC_COMMANDS:
                    faults.append("SDC: %s line %d calls %s, which is neither an SDC command nor Tcl" % (name, number, word))
            if "-reference_pin" in command:
                faults.append("SDC: %s line %d counts a delay from a register, not from a number" % (name, number))
    return faults


def standalone_faults(views, corners, modes):
    """Each mode's SDC at each corner must stand alone."""
    folder = os.path.join(views, TOP)
    faults = []
    for corner in corners:
        for mode in modes:
            path = os.path.join(folder, "%s_%s.%s.sdc" % (TOP, corner, mode))
            if not os.path.isfile(path):
                faults.append("SDC: no %s" % path)
    files = sorted(name for name in os.listdir(folder) if name.endswith(".sdc")) if os.path.isdir(folder) else []
    for name in files:
        faults += sdc_faults(os.path.join(folder, name))
    say("SDC: %d files read for helpers and reference registers" % len(files))
    return faults


def write_table(path, rows):
    with open(path, "w") as handle:
        handle.write("port\tclock\tarc\tarc_ps\tallowed_ps\tsetup_margin_ps\thold_margin_ps\n")
        for row in rows:
            handle.write("%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\n" % (
                row["port"], row["clock"], row["kind"], row["arc"], row["allowed"], row["setup"], row["hold"]))


def main():
    parser = argparse.ArgumentParser(description="Read the top's LEF and Liberty back and hold them to the RTL, "
                                                 "the pin order and the port budgets")
    parser.add_argument("--views", default=os.path.join("build", "views"))
    parser.add_argument("--rtl", default=os.path.join("rtl", "top", TOP + ".v"))
    parser.add_argument("--interface", default=os.path.join("doc", "interface.rst"))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--work", default=None, help="scratch folder, by default VIEWS/work/check")
    parser.add_argument("--standalone-sdc", action="store_true",
                        help="also require an SDC of each mode at each corner, none of which calls a helper")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes of the standalone SDC files")
    args = parser.parse_args()
    os.chdir(REPOSITORY)
    work = args.work or os.path.join(args.views, "work", "check")
    os.makedirs(work, exist_ok=True)

    faults = []
    try:
        ports = rtl_ports(args.rtl)
        order = pin_order(args.interface)
        say("%d port bits in %s, %d pins in the order of %s" % (len(ports), args.rtl, len(order), args.interface))
        names = [name for name, _ in ports]
        if args.standalone_sdc:
            faults += standalone_faults(args.views, args.corners, args.modes)
        for name in sorted(set(names) - set(order)):
            faults.append("order: %s is a port of the RTL but not in the pin order table" % name)
        for name in sorted(set(order) - set(names)):
            faults.append("order: %s is in the pin order table but no port of the RTL" % name)

        for corner in args.corners:
            read = read_back(args.views, work, corner, ports)
            if corner == args.corners[0]:
                lef = read["lef"]
                say("LEF: %d pins, %.3f x %.3f um" % (len(lef), read["size"][0], read["size"][1]))
                faults += lef_faults(read, ports, order)
            faults += lib_faults(read, ports, corner.upper())
            rows, found = arc_rows(read, ports, corner.upper())
            faults += found
            table = os.path.join(work, "arcs_%s.tsv" % corner)
            write_table(table, rows)
            print_groups(rows, corner, read["arrival"])
            say("arcs of every budgeted port at %s written to %s" % (corner.upper(), table))
    except CheckError as error:
        say("FAIL: %s" % error)
        return 1

    for fault in faults:
        say("FAIL %s" % fault)
    if faults:
        say("%d mismatches between the views and the RTL, the pin order or the port budgets" % len(faults))
        return 1
    say("PASS: the top's LEF and Liberty at %s match the RTL, the pin order and the port budgets"
        % ", ".join(corner.upper() for corner in args.corners))
    if args.standalone_sdc:
        say("PASS: every SDC stands alone, with its clock arrivals as numbers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
