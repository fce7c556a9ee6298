# Damaged copies for the checks across the levels

import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "scripts", "flat_timing"))


def say(text):
    print("faults: " + text, flush=True)


def run(command, log):
    """Run a check, keep its output, and return its exit code and output."""
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def spef_net_ids(path, names):
    """The name map indices of each named net of a SPEF. A cell may share a net's name, so a name can
    have several indices, and only those of a net start a D_NET."""
    wanted = set(names)
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[1].replace("\\", "") in wanted:
                found.setdefault(fields[1].replace("\\", ""), set()).add(fields[0])
    missing = wanted - set(found)
    if missing:
        raise RuntimeError("%s has no net %s" % (path, sorted(missing)[0]))
    return found


def damaged_spef(source, target, names, scale=None, drop=False):
    """Copy a SPEF with the named nets' resistances scaled, or with the nets left out."""
    ids = set().union(*spef_net_ids(source, names).values())
    inside = None
    section = None
    changed = 0
    with open(source) as handle, open(target, "w") as output:
        for line in handle:
            if line.startswith("*D_NET"):
                inside = line.split()[1] if line.split()[1] in ids else None
                changed += inside is not None
            if inside and drop:
                if line.startswith("*END"):
                    inside = None
                continue
            if inside and scale and re.match(r"^\d+ \S+ \S+ [\d.eE+-]+\s*$", line) and section == "*RES":
                number, first, second, value = line.split()
                line = "%s %s %s %g\n" % (number, first, second, float(value) * scale)
            if line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.strip()
            if line.startswith("*END"):
                inside = None
                section = None
            output.write(line)
    if changed != len(set(names)):
        raise RuntimeError("%d D_NET records were changed for %d nets in %s" % (changed, len(set(names)), source))
    return target


def verdict(results):
    caught = sum(1 for ok in results.values() if ok)
    for name, ok in results.items():
        say("%s: %s" % (name, "caught" if ok else "NOT caught"))
    say("%d passed, %d failed" % (caught, len(results) - caught))
    return 0 if caught == len(results) else 1
