# Levels, their files and the layout tool

import hashlib
import json
import os
import shlex
import subprocess
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEVELS = ["ppht_accum", "ppht_walker", "keady_ppht"]
TOP = "keady_ppht"
PARTITIONS = {
    "u_accum0": "ppht_accum",
    "u_accum1": "ppht_accum",
    "u_accum2": "ppht_accum",
    "u_accum3": "ppht_accum",
    "u_walker": "ppht_walker",
}
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def owner(name):
    """The partition instance that holds a hierarchical name, or 'top'."""
    head, slash, _ = name.partition("/")
    return head if slash and head in PARTITIONS else "top"


def netlist(work, level):
    path = os.path.join(work, level, level + ".v")
    if not os.path.isfile(path):
        raise CheckError("no netlist %s; make writes it from the level's routed DEF" % path)
    return path


def constraints(folder, modes, levels=(TOP,)):
    """The folder of the SDC files that the sessions read, once each level has one for every mode."""
    missing = [os.path.join(folder, "%s.%s.sdc" % (level, mode)) for level in levels for mode in modes
               if not os.path.isfile(os.path.join(REPOSITORY, folder, "%s.%s.sdc" % (level, mode)))]
    if missing:
        raise CheckError("no constraints %s" % ", ".join(missing))
    return folder


def signoff_parasitics(build, work, level, corner):
    """The sign-off run's SPEF of a level at a corner, where that run was made on the current DEF.

    The report records the DEF's sum when the run ends, not when it reads the layout, so the SPEF must
    also be newer than the DEF, and the run's netlist must equal the one written here from the DEF.
    """
    folder = os.path.join(build, "signoff", level)
    spef = os.path.join(folder, "parasitics", corner + ".spef")
    report = os.path.join(folder, "report.json")
    definition = os.path.join(build, level, "6_final.def")
    their_netlist = os.path.join(folder, "layout", "final.v")
    own_netlist = os.path.join(work, level, level + ".v")
    for path in (spef, report, definition, their_netlist, own_netlist):
        if not os.path.isfile(path):
            return None
    if os.path.getmtime(spef) < os.path.getmtime(definition):
        return None
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    current = sha256(definition)
    if not any(key.endswith("%s/6_final.def" % level) and value == current for key, value in inputs.items()):
        return None
    if sha256(their_netlist) != sha256(own_netlist):
        return None
    return spef


def parasitics(build, work, level, corner, policy, overrides):
    """Path and source of a level's SPEF: given, from a sign-off run, or from the own extraction."""
    if level in overrides:
        return overrides[level], "command line"
    if policy in ("auto", "signoff"):
        spef = signoff_parasitics(build, work, level, corner)
        if spef:
            return spef, "sign-off run"
        if policy == "signoff":
            raise CheckError("%s has no sign-off parasitics at %s made on its current DEF" % (level, corner))
    own = os.path.join(work, level, level + ".spef")
    if not os.path.isfile(own):
        raise CheckError("no parasitics %s; make extracts them from the level's routed DEF" % own)
    return own, "own extraction"


def spef_nets(path):
    """Names of the nets that a SPEF gives parasitics for."""
    names = {}
    nets = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
            elif line[:1] == "*" and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    return nets


def check_coverage(route, spef):
    """Refuse a SPEF that leaves out a routed net of its level's DEF, since the timer would take that
    wire as ideal wherever another level's part of the same flat net has parasitics."""
    given = spef_nets(spef)
    missing = sorted(net for net, lengths in route.lengths.items()
                     if sum(lengths.values()) > 0 and len(route.connections.get(net, [])) > 1 and net not in given)
    if missing:
        raise CheckError("%s leaves out %d routed nets of %s, such as %s" % (
            spef, len(missing), route.path, ", ".join(missing[:3])))
    return len(given)


def tcl_dict(pairs):
    return " ".join("%s {%s}" % (key, value) for key, value in pairs)


def run_layout(script, environment, log, say):
    """Run a Tcl script in the layout tool named by LAYOUT, with its log; True if it ended cleanly."""
    command = os.environ.get("LAYOUT")
    if not command:
        raise CheckError("LAYOUT is not set; run this through make, which takes it from tools/tools.mk")
    env = dict(os.environ)
    env.update(environment)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("THREADS", "3")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [script], cwd=REPOSITORY, env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    failed = result.returncode != 0 or any(line.startswith("Error:") for line in text.splitlines())
    if failed:
        say("the layout tool failed after %.0f s, see %s" % (time.time() - start, log))
        for line in text.splitlines()[-8:]:
            say("  " + line)
    return not failed, time.time() - start
