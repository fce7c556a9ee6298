#!/usr/bin/env bash
# Top-level unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${TOP_UNIT_BUILD:-$root/build/top_rtl/unit}
here=$root/tests/unit/top
force_standins=0
broken=0
for option in "$@"; do
  case $option in
    --standins) force_standins=1 ;;
    --broken) broken=1 ; force_standins=1 ;;
    *)
      echo "usage: run.sh [--standins] [--broken]"
      echo "  --standins  use both partition stand-ins even where the real RTL builds"
      echo "  --broken    run once with the accumulator peak one edge late, which must FAIL"
      echo "FAIL"
      exit 2 ;;
  esac
done

mkdir -p "$work"
common_files=$(ls "$root"/rtl/common/*.v "$root"/tb/macros/*.v "$root"/tests/unit/common/icg_cell_model.v)

# pick the real partition when it is present and lints, else its stand-in
pick_partition() {
  local name=$1 module=$2 standin=$3
  local files
  files=$(ls "$root"/rtl/"$name"/*.v 2>/dev/null)
  if [ "$force_standins" = 0 ] && [ -n "$files" ] &&
     verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module "$module" $files $common_files > "$work/lint_$name.log" 2>&1; then
    echo "using rtl/$name" >&2
    echo "$files"
  else
    if [ "$force_standins" = 0 ] && [ -n "$files" ]; then
      echo "rtl/$name does not build (see $work/lint_$name.log), using the stand-in" >&2
    else
      echo "using the $name stand-in" >&2
    fi
    echo "$here/$standin"
  fi
}

accum_files=$(pick_partition accum ppht_accum accum_standin.v)
walker_files=$(pick_partition walker ppht_walker walker_standin.v)

echo "building"
if ! verilator --binary --timing --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top --Mdir "$work/obj" -o tb_top \
    $common_files "$root"/rtl/top/*.v $accum_files $walker_files "$here/tb_top.v" \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL (build)"
  exit 1
fi

run() {
  local label=$1 ; shift
  echo "run $label"
  "$work/obj/tb_top" "$@" > "$work/$label.log" 2>&1
  grep -v '^- ' "$work/$label.log" | sed 's/^/  /'
  grep -q '^TEST PASS' "$work/$label.log"
}

if [ "$broken" = 1 ]; then
  if run broken +accum_extra_delay=1; then
    echo "PASS"
    exit 0
  fi
  echo "FAIL"
  exit 1
fi

status=0
run smoke +ps_latency=4 +trace="$work/trace4.txt" || status=1

# with the walker stand-in, the broadcasts must not depend on its latency
if [ "$walker_files" = "$here/walker_standin.v" ]; then
  for latency in 2 8; do
    run latency$latency +ps_latency=$latency +trace="$work/trace$latency.txt" || status=1
    echo "compare broadcasts at latency $latency with latency 4"
    if ! cmp -s "$work/trace4.txt" "$work/trace$latency.txt"; then
      echo "  they differ"
      status=1
    fi
  done
fi
echo "$(wc -l < "$work/trace4.txt") broadcasts"

# the broadcasts must match the reference model, one for one
echo "compare broadcasts with the reference model"
if [ ! -f "$root/model/ppht_model.py" ]; then
  echo "  model/ppht_model.py is missing, so the comparison cannot run"
  status=1
elif ! python3 "$here/model_trace.py" --out "$work/model_trace.txt"; then
  echo "  the model did not run"
  status=1
elif ! cmp -s "$work/model_trace.txt" "$work/trace4.txt"; then
  echo "  the broadcasts differ from the model's:"
  diff "$work/model_trace.txt" "$work/trace4.txt" | head -5
  status=1
fi

if [ "$status" = 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
