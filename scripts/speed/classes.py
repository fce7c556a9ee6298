# Classes of failing paths

import re

PARTITIONS = ("u_accum0", "u_accum1", "u_accum2", "u_accum3", "u_walker")

# Each class in order of precedence: a name and a pattern that the start or the end matches.
# A path that crosses a partition boundary in flat timing is a partition port path first.
RULES = [
    ("clock feedthrough", r"^clk$", r"(^|/)clk_out$"),
    ("broadcast", r"(^|/)bc_", r"(^|/)bc_"),
    ("peak tree and return stations",
     r"(^|/)(pk_|return_|out_angle|out_count|out_valid)|u_peak_station|peak_tree|peak_select|peak_",
     r"(^|/)(pk_|return_)|u_peak_station|peak_tree|peak_select|peak_"),
    ("lane read-modify-write", r"u_lane\.read_data", r"u_lane\.(write_word|d_count|read_data)"),
    ("rho pipeline", r"u_group\.[xy]_|u_lane\.(sin|cos)_next|u_bin\.", r"u_bin\.|a_address"),
    ("lane address and clear pipeline", r"u_lane\.[a-d]_address|clear_", r"u_lane\.[a-d]_address|clear_"),
    ("SRAMs and their clock gates", r"u_ram|u_sram|u_gate|fakeram", r"u_ram|u_sram|u_gate|fakeram|/E[N]?A?$"),
    ("stream ports", r"^[sm]_axis_", r"^[sm]_axis_"),
    ("register port", r"^reg_|u_register|u_reg_reset_sync", r"^reg_|u_register|u_reg_reset_sync"),
    ("walker stepper", r"u_stepper", r"u_stepper"),
    ("walker corridor", r"u_corridor", r"u_corridor"),
    ("un-vote queue", r"u_unvote", r"u_unvote"),
    ("pixel-map port", r"(^|/)(pm_|ps_)|u_pixel|pixel_map|u_port\.", r"(^|/)(pm_|ps_)|u_pixel|pixel_map|u_port\."),
    ("dispatcher", r"u_dispatcher", r"u_dispatcher"),
    ("loader", r"u_loader", r"u_loader"),
    ("output queue", r"u_output_queue", r"u_output_queue"),
    ("pool", r"u_pool", r"u_pool"),
    ("resets", r"reset_sync|rst_n|part_rst", r"reset_sync|rst_n|part_rst"),
]


def owner(name):
    head, slash, _ = name.partition("/")
    return head if slash and head in PARTITIONS else "top"


def local(name):
    return name.split("/", 1)[1] if owner(name) != "top" else name


def is_port(name):
    return "/" not in name


def classify(scope, end):
    start, finish = end["start"], end["end"]
    if scope == "flat" and owner(start) != owner(finish):
        return "partition port paths"
    for name, start_pattern, end_pattern in RULES:
        if re.search(start_pattern, local(start)) or re.search(end_pattern, local(finish)):
            return name
    if scope in ("ppht_accum", "ppht_walker") and (is_port(start) or is_port(finish)):
        return "partition port paths"
    def module(text):
        text = local(text)
        if is_port(text):
            return "ports"
        return text.split(".")[0] if "." in text else "own registers"
    return "other: %s to %s" % (module(start), module(finish))


def stages(end):
    """Cell and wire delays of a path, one row for each cell that it passes."""
    rows = []
    previous = None
    for point in end["points"]:
        instance = point["pin"].rsplit("/", 1)[0] if "/" in point["pin"] else point["pin"]
        if previous is None:
            rows.append({"instance": instance, "cell": point["cell"], "pin": point["pin"], "wire": 0.0, "cell_delay": 0.0,
                         "arrival": point["arrival"]})
        elif instance == rows[-1]["instance"]:
            rows[-1]["cell_delay"] += point["arrival"] - previous
            rows[-1]["arrival"] = point["arrival"]
        else:
            rows.append({"instance": instance, "cell": point["cell"], "pin": point["pin"],
                         "wire": point["arrival"] - previous, "cell_delay": 0.0, "arrival": point["arrival"]})
        previous = point["arrival"]
    return rows


def summarize(scope, ends):
    groups = {}
    for end in ends:
        name = classify(scope, end)
        group = groups.setdefault(name, {"count": 0, "failing": 0, "worst_ps": 0.0, "tns_ps": 0.0, "worst": None})
        group["count"] += 1
        if end["slack"] < 0:
            group["failing"] += 1
            group["tns_ps"] = round(group["tns_ps"] + end["slack"], 2)
        if group["worst"] is None or end["slack"] < group["worst_ps"] or (
                end["slack"] == group["worst_ps"] and not group["worst"]["points"]):
            if end["points"] or group["worst"] is None or end["slack"] < group["worst_ps"]:
                group["worst_ps"] = end["slack"]
                group["worst"] = end
    # keep a readable worst path where the worst one has no points
    for end in ends:
        group = groups[classify(scope, end)]
        if not group["worst"]["points"] and end["points"] and end["slack"] - group["worst_ps"] < 1.0:
            group["worst"] = dict(end, note="%.1f ps from the worst, whose points the timer did not give" % (
                end["slack"] - group["worst_ps"]))
    return dict(sorted(groups.items(), key=lambda item: item[1]["worst_ps"]))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def report(summary):
    period = summary["period_ps"]
    title = "Failing paths at %s" % ("%g ps" % period if period else "the SDC's period")
    lines = [title, "=" * len(title), "",
             "Setup at SS and hold at FF, each level alone and flat across the levels, in ps. The classes",
             "count every endpoint below %g ps of slack." % summary["limit_ps"], ""]
    rows = []
    for scope, figures in summary["scopes"].items():
        for check in ("setup", "hold"):
            figure = figures[check]
            rows.append([scope, check, "%.1f" % figure["worst_ps"], "%.1f" % figure["tns_ps"], figure["failing"]])
    lines += [rst_table(["Scope", "Check", "Worst", "TNS", "Failing endpoints"], rows), ""]
    for scope, figures in summary["scopes"].items():
        for check in ("setup", "hold"):
            groups = figures[check]["classes"]
            if not groups:
                continue
            heading = "%s, %s" % (scope, check)
            lines += [heading, "-" * len(heading), ""]
            lines += [rst_table(["Class", "Endpoints listed", "Failing", "Worst", "TNS"],
                                [[name, group["count"], group["failing"], "%.1f" % group["worst_ps"], "%.1f" % group["tns_ps"]]
                                 for name, group in groups.items()]), ""]
            for name, group in groups.items():
                end = group["worst"]
                lines += ["%s: %.1f ps from %s to %s%s" % (name, end["slack"], end["start"], end["end"],
                                                             " (%s)" % end["note"] if end.get("note") else ""), ""]
                rows = stages(end)
                if not rows:
                    lines += ["The timer gave no points for this path.", ""]
                    continue
                cells = sum(row["cell_delay"] for row in rows)
                wires = sum(row["wire"] for row in rows)
                lines += ["Launch clock arrival %.1f ps, %d cells, %.1f ps in cells, %.1f ps in wires." % (
                    rows[0]["arrival"] - rows[0]["cell_delay"], len(rows), cells, wires), "", "::", ""]
                for row in rows:
                    lines.append("    %-60s %-24s wire %6.1f  cell %6.1f  at %7.1f" % (
                        row["instance"][-60:], row["cell"], row["wire"], row["cell_delay"], row["arrival"]))
                lines.append("")
    return "\n".join(lines) + "\n"
