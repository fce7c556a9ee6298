#!/bin/sh
# Walker unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${WALKER_TEST_DIR:-$root/build/walker_rtl/unit}
rtl=${WALKER_RTL_DIR:-$root/rtl/walker}
seed=${WALKER_TEST_SEED:-1}
simulator=${SIMULATION:?set SIMULATION to the four-state simulator command, as tools/tools.mk does}
mkdir -p "$out"
cd "$root" || exit 1

design="$rtl/ppht_walker.v $rtl/ppht_walker_port.v $rtl/ppht_walker_stepper.v
  $rtl/ppht_walker_corridor.v $rtl/ppht_walker_unvote_queue.v
  rtl/common/ppht_angle_table.v rtl/common/ppht_clock_gate.v rtl/common/ppht_sram_256x128.v
  tests/unit/common/icg_cell_model.v tb/macros/fakeram_256x128.v"
files="$design tests/unit/walker/ppht_walker_tb.sv"
status=0

# generate the commands and expected results
echo "walker unit: generating commands (seed $seed)"
python3 tests/unit/walker/walker_ref.py --seed "$seed" --out "$out/walker.hex" || exit 1

# lint the RTL
echo "walker unit: lint"
if verilator --lint-only -Wall tests/unit/walker/lint.vlt --top-module ppht_walker $design > "$out/lint.log" 2>&1; then
  echo "walker unit: lint clean"
else
  cat "$out/lint.log"
  echo "walker unit: lint FAIL"
  status=1
fi

# build and run with Verilator
echo "walker unit: building with Verilator"
rm -rf "$out/verilator"
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 1 \
    --top-module ppht_walker_tb -Mdir "$out/verilator" -o walker_tb $files > "$out/verilator_build.log" 2>&1; then
  echo "walker unit: running with Verilator"
  "$out/verilator/walker_tb" +commands="$out/walker.hex" | tee "$out/verilator_run.log"
  if [ "$(grep -c '^PASS$' "$out/verilator_run.log")" -ne 1 ] || grep -q '^FAIL$' "$out/verilator_run.log"; then
    echo "walker unit: Verilator run FAIL"
    status=1
  fi
else
  tail -n 30 "$out/verilator_build.log"
  echo "walker unit: Verilator build FAIL"
  status=1
fi

# A run without the four-state simulator is never a pass.
if [ "${WALKER_SKIP_SIMULATOR:-0}" = 1 ]; then
  echo "walker unit: four-state run skipped on request"
  echo "FAIL"
  exit 1
fi

# run with the four-state simulator
echo "walker unit: running with the four-state simulator"
echo "$files" | tr ' ' '\n' | sed '/^$/d' > "$out/files.f"
$simulator -f "$out/files.f" --top ppht_walker_tb --timescale 1ns/1ps --threads 1 --build-threads 1 \
    +commands="$out/walker.hex" > "$out/simulator_run.log" 2>&1
simulator_status=$?
grep 'walker tb:' "$out/simulator_run.log" | tail -n 8
if [ "$simulator_status" -ne 0 ] || [ "$(grep -c '^PASS$' "$out/simulator_run.log")" -ne 1 ] \
    || grep -q '^FAIL$' "$out/simulator_run.log"; then
  tail -n 20 "$out/simulator_run.log"
  echo "walker unit: four-state run FAIL"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
