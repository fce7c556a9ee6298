#!/usr/bin/env python3
# Timing of the routed levels at a clock period

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flat_timing"))
import levels  # noqa: E402
import classes  # noqa: E402


def say(text):
    print("speed: " + text, flush=True)


def write_constraints(source, target, period):
    """Copy every SDC, with the functional clk period and the one-period bounds set to the given period."""
    os.makedirs(target, exist_ok=True)
    for name in sorted(os.listdir(source)):
        if not name.endswith(".sdc"):
            continue
        with open(os.path.join(source, name)) as handle:
            text = handle.read()
        if period is not None and name.endswith(".func.sdc"):
            found = re.search(r"create_clock -name clk -period (\d+(?:\.\d+)?)", text)
            if not found:
                raise levels.CheckError("%s creates no clk with a period" % name)
            old = found.group(1)
            text = text.replace(found.group(0), "create_clock -name clk -period %g" % period)
            text = re.sub(r"set_max_delay %s " % re.escape(old), "set_max_delay %g " % period, text)
        elif period is not None:
            found = re.search(r"set_max_delay (\d+) -ignore_clock_latency -from \[get_ports", text)
            if found:
                text = re.sub(r"set_max_delay %s " % found.group(1), "set_max_delay %g " % period, text)
        with open(os.path.join(target, name), "w") as handle:
            handle.write(text)
    return target


def read_paths(path):
    """Path ends of a table that paths.tcl wrote, each with its points."""
    ends = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path":
                ends.append({"side": fields[1], "slack": float(fields[2]), "start": fields[3], "end": fields[4],
                             "launch": float(fields[5]), "clock": fields[6], "points": []})
            elif fields[0] == "point":
                ends[-1]["points"].append({"pin": fields[1], "cell": fields[2], "net": fields[3],
                                           "arrival": float(fields[4])})
            else:
                raise levels.CheckError("%s: unparsed line %r" % (path, line[:80]))
    return ends


def main():
    parser = argparse.ArgumentParser(description="Failing paths of every routed level, alone and flat, by class")
    parser.add_argument("--build", default="build")
    parser.add_argument("--period", type=float, default=None, help="clk period in ps, by default the SDC's")
    parser.add_argument("--out", default=None)
    parser.add_argument("--constraints", default=os.path.join(levels.REPOSITORY, "constraints"),
                        help="folder of every level's SDC")
    parser.add_argument("--limit", type=float, default=40.0, help="list every endpoint below this slack, in ps")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = os.path.join(args.build, "hier")
    out = os.path.abspath(args.out or os.path.join(args.build, "speed"))
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    try:
        constraints = write_constraints(args.constraints,
                                        os.path.join(out, "constraints"), args.period)
        netlists = {level: os.path.abspath(levels.netlist(work, level)) for level in levels.LEVELS}
        spefs = {}
        for level in levels.LEVELS:
            spef = os.path.join(work, level, level + ".spef")
            if not os.path.isfile(spef):
                raise levels.CheckError("no parasitics %s; make extracts them from the level's routed DEF" % spef)
            spefs[level] = os.path.abspath(spef)

        # one session for each level and corner, and one flat session for each corner
        jobs = []
        for corner in ("SS", "FF"):
            for level in levels.LEVELS:
                jobs.append(("level.tcl", "%s_%s" % (level, corner), {
                    "LEVEL": level, "CORNER": corner, "MODE": "func", "NETLIST": netlists[level],
                    "SPEF": spefs[level], "CONSTRAINTS": constraints, "BUILD": os.path.abspath(args.build)}))
            jobs.append(("flat.tcl", "flat_%s" % corner, {
                "CORNER": corner, "MODE": "func", "NETLISTS": levels.tcl_dict(netlists.items()),
                "PARASITICS": levels.tcl_dict(spefs.items()), "CONSTRAINTS": constraints}))

        def run(job):
            script, name, environment = job
            environment = dict(environment, OUT=os.path.join(out, name + ".tsv"), THREADS=str(args.threads),
                               LIMIT=str(args.limit))
            say("timing %s" % name)
            ok, seconds = levels.run_layout(os.path.join(HERE, script), environment,
                                            os.path.join(out, name + ".log"), say)
            return name, ok, seconds

        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            finished = list(pool.map(run, jobs))
        failed = [name for name, ok, _ in finished if not ok or not os.path.isfile(os.path.join(out, name + ".tsv"))]
        if failed:
            raise levels.CheckError("not timed: %s" % ", ".join(failed))

        # setup at SS and hold at FF of each scope
        summary = {"period_ps": args.period, "limit_ps": args.limit, "scopes": {}}
        for scope in levels.LEVELS + ["flat"]:
            setup = [end for end in read_paths(os.path.join(out, scope + "_SS.tsv")) if end["side"] == "max"]
            hold = [end for end in read_paths(os.path.join(out, scope + "_FF.tsv")) if end["side"] == "min"]
            figures = {}
            for check, ends in (("setup", setup), ("hold", hold)):
                failing = [end for end in ends if end["slack"] < 0]
                worst = min(end["slack"] for end in ends)
                listed = [end for end in ends if end["slack"] < args.limit]
                figures[check] = {"worst_ps": worst, "tns_ps": round(sum(end["slack"] for end in failing), 1),
                                  "failing": len(failing),
                                  "classes": classes.summarize(scope, listed)}
                say("%-12s %-5s worst %7.1f ps, TNS %9.1f ps, %5d failing endpoints" % (
                    scope, check, worst, figures[check]["tns_ps"], len(failing)))
                for name, group in figures[check]["classes"].items():
                    say("    %-34s %5d endpoints below %g ps, %5d failing, worst %7.1f ps" % (
                        name, group["count"], args.limit, group["failing"], group["worst_ps"]))
            summary["scopes"][scope] = figures
        with open(os.path.join(out, "summary.json"), "w") as handle:
            json.dump(summary, handle, indent=1)
        with open(os.path.join(out, "classes.rst"), "w") as handle:
            handle.write(classes.report(summary))
        say("wrote %s" % os.path.join(out, "classes.rst"))
        failing = sum(figures[check]["failing"] for figures in summary["scopes"].values() for check in ("setup", "hold"))
        if failing:
            say("FAIL: %d failing endpoints over the scopes" % failing)
            return 1
        say("PASS")
    except levels.CheckError as error:
        say("FAIL: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
