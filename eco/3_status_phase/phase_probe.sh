#!/bin/sh
# STATUS phase probe runs
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: eco/3_status_phase/phase_probe.sh [DESIGN_JSON] [OUT_DIR]"
  exit 0
fi
design=${1:-build/keady_ppht_r16/design.json}
name=$(basename "$(dirname "$design")")
out=${2:-build/phase_probe/$name}
probe=eco/3_status_phase/phase_probe.sv
cell_models=tests/unit/common/icg_cell_model.v
# The directed runs and r6_two_frames walk through return steps, and resets adds clk resets and their holds.
tests="directed r6_two_frames resets"
least_edges=100

for file in "$design" "$probe" "$cell_models"; do
  [ -f "$file" ] || { echo "phase probe: $file is missing"; echo "PHASE PROBE FAIL"; exit 1; }
done
mkdir -p "$out"

# read the bench from the design description
if ! python3 - "$design" "$out" "$tests" <<'EOF'
import json
import shlex
import sys

design, out, tests = sys.argv[1], sys.argv[2], sys.argv[3].split()
with open(design) as handle:
    description = json.load(handle)
bench = description["bench"]
clk = next(clock for clock in description["clocks"] if clock["port"] == "clk")
runs = []
for test in tests:
    found = [line for line in bench["plusargs"] if f"+test={test}" in line.split()]
    if not found:
        sys.exit(f"phase probe: {design} has no run of test {test}")
    runs.append(found[0])
with open(f"{out}/settings.sh", "w") as handle:
    handle.write(f"top={shlex.quote(bench['top'])}\n")
    handle.write(f"timescale={shlex.quote(bench['timescale'])}\n")
    handle.write(f"files={shlex.quote(' '.join(description['files'] + bench['files']))}\n")
    handle.write(f"defines={shlex.quote(' '.join('-D' + define for define in bench['defines']))}\n")
    handle.write(f"includes={shlex.quote(' '.join('-I' + path for path in description['inc']))}\n")
    handle.write(f"cases={shlex.quote(bench['data'][0])}\n")
    handle.write(f"seconds={int(bench['seconds'])}\n")
    handle.write(f"period_ns={clk['period_ns']}\n")
with open(f"{out}/runs.txt", "w") as handle:
    handle.write("\n".join(runs) + "\n")
EOF
then
  echo "PHASE PROBE FAIL"
  exit 1
fi
. "$out/settings.sh"

# build the bench with the probe bound into the top
echo "phase probe: building $top from $design with Verilator in $out"
start=$(date +%s)
if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $defines $includes \
    --x-initial unique --x-assign unique --top-module "$top" --Mdir "$out/obj" -o bench -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -y tb/macros +libext+.v \
    $files "$probe" "$cell_models" > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "phase probe: build failed, see $out/build.log"
  echo "PHASE PROBE FAIL"
  exit 1
fi
echo "phase probe: built in $(( $(date +%s) - start )) s"

# run each chosen run
failed=0
: > "$out/summary.txt"
while IFS= read -r run; do
  [ -n "$run" ] || continue
  log="$out/run.$(echo "$run" | sed 's/^+//; s/ +/,/g').log"
  start=$(date +%s)
  set +e
  timeout $((10 * seconds)) "$out/obj/bench" +verilator+seed+1 $run +cases="$cases" +period_ns="$period_ns" \
    > "$log" 2>&1
  code=$?
  set -e
  verdict=$(grep -m 1 '^BENCH PASS\|^BENCH FAIL:' "$log" || echo "no bench verdict")
  echo "phase probe: $run, exit $code, $verdict, $(( $(date +%s) - start )) s"
  grep '^PHASE PROBE' "$log" | sed 's/^/    /'
  if [ "$code" -ne 0 ] || [ "$verdict" = "no bench verdict" ] || ! grep -q '^PHASE PROBE violations' "$log"; then
    echo "    the run did not finish, see $log"
    failed=$((failed + 1))
  fi
  grep '^PHASE PROBE' "$log" >> "$out/summary.txt" || true
done < "$out/runs.txt"

# sum the runs and judge
python3 - "$out/summary.txt" "$failed" "$least_edges" <<'EOF'
import re
import sys

path, failed, least = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
edges = dict.fromkeys(["none", "idle", "loading", "voting", "walking"], 0)
modes = {}
walks = [0, 0, 0]
violations = 0
for line in open(path):
    if line.startswith("PHASE PROBE edges:"):
        for name, count in re.findall(r"([a-z ]+) (\d+)", line.split(":", 1)[1]):
            name = name.strip()
            if name in edges:
                edges[name] += int(count)
    elif line.startswith("PHASE PROBE modes:"):
        for name, count in re.findall(r"([a-z]+) (\d+)", line.split(":", 1)[1]):
            modes[name] = modes.get(name, 0) + int(count)
    elif line.startswith("PHASE PROBE walks:"):
        numbers = [int(number) for number in re.findall(r"\d+", line)[:3]]
        walks = [total + number for total, number in zip(walks, numbers)]
    elif line.startswith("PHASE PROBE violations:"):
        violations += sum(int(number) for number in re.findall(r"\d+", line))

print("phase probe: edges checked: " + ", ".join(f"{name} {count}" for name, count in edges.items()))
print(f"phase probe: {walks[0]} walks, {walks[1]} of them ended by a pop; dispatcher edges in the return step "
      f"{modes.get('return', 0)}, in the resume mode {modes.get('resume', 0)}, settling {modes.get('settle', 0)}")
reasons = []
if failed:
    reasons.append(f"{failed} runs did not finish")
if violations:
    reasons.append(f"{violations} violations")
reasons += [f"only {count} edges of {name}" for name, count in edges.items() if count < least]
if walks[1] == 0 or modes.get("return", 0) == 0:
    reasons.append("no walk ended through a return step and a pop")
if reasons:
    print("PHASE PROBE FAIL: " + ", ".join(reasons))
    sys.exit(1)
print("PHASE PROBE PASS")
EOF
