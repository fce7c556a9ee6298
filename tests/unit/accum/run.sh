#!/bin/sh
# Accumulator unit tests

set -u

repo=$(cd "$(dirname "$0")/../../.." && pwd)

# ACCUM_RTL, BUILD_DIR and SEED select another copy of the RTL, another
# build folder or another stimulus.
rtl=${ACCUM_RTL:-$repo/rtl/accum}
build=${BUILD_DIR:-$repo/build/accum_rtl/unit}
seed=${SEED:-1}

# The four-state simulator is reached through a hook, which takes --top,
# --param NAME=VALUE, --files LIST, --work DIR and plusargs after --.
four_state_sim=${FOUR_STATE_SIM:-$repo/tools/hooks/four_state_sim}

simulators=${1:-all}
lanes_list=${2:-all}
[ "$simulators" = all ] && simulators="verilator four-state"
[ "$lanes_list" = all ] && lanes_list="16 8"

mkdir -p "$build"
failed=0

# list the sources of each bench
{
  echo "$rtl/ppht_accum_bin.v"
  echo "$rtl/ppht_accum_booth.v"
  echo "$rtl/ppht_accum_csa.v"
  echo "$repo/rtl/common/ppht_angle_table.v"
  echo "$repo/tests/unit/accum/ppht_accum_bin_tb.sv"
} > "$build/bin_files.f"

{
  for source in "$rtl"/*.v; do
    echo "$source"
  done
  echo "$repo/rtl/common/ppht_angle_table.v"
  echo "$repo/rtl/common/ppht_clock_gate.v"
  echo "$repo/rtl/common/ppht_sram_256x64.v"
  echo "$repo/tests/unit/common/icg_cell_model.v"
  echo "$repo/tb/macros/fakeram_256x64.v"
  echo "$repo/tests/unit/accum/ppht_accum_tb.sv"
} > "$build/accum_files.f"

# build and run one bench, then judge its log
run_bench() {
  simulator=$1
  top=$2
  files=$3
  name=$4
  shift 4
  work="$build/$name"
  log="$work.log"
  mkdir -p "$work"
  echo "== $name"

  case $simulator in
    verilator)
      echo "building in $work"
      if verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
          -CFLAGS -O1 --top-module "$top" "$@" -Mdir "$work" -o sim \
          -f "$files" > "$work/build.log" 2>&1; then
        { "$work/sim" +seed="$seed" 2>&1; echo $? > "$work/status"; } | tee "$log"
      else
        tail -n 20 "$work/build.log"
        cp "$work/build.log" "$log"
        echo 1 > "$work/status"
      fi
      ;;
    four-state)
      if [ ! -x "$four_state_sim" ]; then
        echo "four-state simulator hook not found: $four_state_sim" | tee "$log"
        echo 1 > "$work/status"
      else
        parameters=""
        for setting in "$@"; do
          parameters="$parameters --param ${setting#-G}"
        done
        { "$four_state_sim" --top "$top" $parameters --files "$files" \
            --work "$work" -- +seed="$seed" 2>&1
          echo $? > "$work/status"; } | tee "$log"
      fi
      ;;
  esac

  status=$(cat "$work/status")
  if [ "$status" -eq 0 ] && grep -q '^PASS$' "$log"; then
    echo "$name: PASS"
  else
    echo "$name: FAIL (exit $status, see $log)"
    failed=1
  fi
}

for simulator in $simulators; do
  case $simulator in
    verilator|four-state) ;;
    *)
      echo "usage: run.sh [verilator|four-state|all] [16|8|all]"
      exit 1
      ;;
  esac
  run_bench "$simulator" ppht_accum_bin_tb "$build/bin_files.f" "${simulator}_bin_sweep"
  for lanes in $lanes_list; do
    run_bench "$simulator" ppht_accum_tb "$build/accum_files.f" "${simulator}_lanes$lanes" -GLANES="$lanes"
  done
done

if [ "$failed" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
