#!/bin/sh
# Build and run the top-level testbench
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# read options
other_simulator=""
design_files=""
extra_args=""
while [ $# -gt 0 ]; do
  case "$1" in
    --sim) other_simulator="$2"; shift 2 ;;
    --dut) design_files="$design_files $2"; shift 2 ;;
    --cases) extra_args="$extra_args +cases=$2"; shift 2 ;;
    -h|--help)
      echo "usage: tb/run_bench.sh [--sim COMMAND] [--dut FILE]... [--cases DIR] [\"+test=NAME +seed=N\"]..."
      exit 0 ;;
    *) break ;;
  esac
done

# pick the runs
runs_file=$(mktemp)
trap 'rm -f "$runs_file"' EXIT
if [ $# -gt 0 ]; then
  for run in "$@"; do
    echo "$run" >> "$runs_file"
  done
elif [ -f design.json ] && python3 -c 'import json,sys; sys.exit(0 if json.load(open("design.json"))["bench"]["plusargs"] else 1)' 2>/dev/null; then
  echo "runs from design.json"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$runs_file"
else
  echo "design.json has no bench runs yet, so the list in this script is used"
  cat > "$runs_file" <<'LIST'
+test=workload
+test=directed +seed=2
+test=r6_two_frames +seed=3
+test=overflow
+test=saturate
+test=malformed
+test=backpressure +seed=4
+test=resets +seed=5
+test=resets +seed=6
+test=reg_resets +seed=7
+test=reg_resets +seed=8
LIST
fi

period_ns=0.714
if [ -n "$other_simulator" ]; then
  build=build/bench/$(echo "$other_simulator" | cut -d' ' -f1 | xargs basename)
else
  build=build/bench/verilator
fi
mkdir -p "$build"

# The clock gate cell comes from sign-off in its own runs, so it is kept out of tb/bench.f.
cell_models=tests/unit/common/icg_cell_model.v

# build as sign-off does
if [ -z "$other_simulator" ]; then
  echo "building with Verilator in $build"
  start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --x-initial unique --x-assign unique --top-module keady_ppht_tb \
      --Mdir "$build/obj" -o bench -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      $design_files -f tb/bench.f $cell_models > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

# run each entry
failed=0
total=0
number=0
while IFS= read -r run; do
  [ -n "$run" ] || continue
  number=$((number + 1))
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  set +e
  if [ -z "$other_simulator" ]; then
    "$build/obj/bench" +verilator+seed+1 $run $extra_args +period_ns=$period_ns > "$log" 2>&1
  else
    $other_simulator $design_files -f tb/bench.f $cell_models $run $extra_args +period_ns=$period_ns > "$log" 2>&1
  fi
  code=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # take the verdict from the last bench line before the simulator's closing lines
  last=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' | tail -1)
  if [ "$code" -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log" && [ "$last" = "BENCH PASS" ]; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-32s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 3 'BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
  fi
done < "$runs_file"

printf '%d runs, %d failed, %.2f s in all\n' "$number" "$failed" "$total"
[ "$failed" -eq 0 ]
