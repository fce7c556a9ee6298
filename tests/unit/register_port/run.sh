#!/usr/bin/env bash
# Register port unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/register_port
work=$root/build/unit_register_port
broken=0
for option in "$@"; do
  case $option in
    --broken) broken=1 ;;
    *)
      echo "usage: run.sh [--broken]"
      echo "  --broken  run against a copy of the bridge with one more acknowledge stage, which must FAIL"
      echo "FAIL"
      exit 2 ;;
  esac
done

start=$(date +%s)
bridge=$root/rtl/top/ppht_register_bridge.v
out=$work
if [ "$broken" = 1 ]; then
  out=$work/broken
fi
mkdir -p "$out"

# lengthen the wait in a copy of the bridge
if [ "$broken" = 1 ]; then
  echo "adding an acknowledge stage to a copy of the bridge"
  bridge=$out/ppht_register_bridge.v
  sed -f "$here/slow_acknowledge.sed" "$root/rtl/top/ppht_register_bridge.v" > "$bridge"
  if [ "$(grep -c acknowledge_synced "$bridge")" != 3 ]; then
    echo "  the bridge no longer matches $here/slow_acknowledge.sed"
    echo "FAIL"
    exit 1
  fi
fi

echo "building in $out/obj"
if ! verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module tb_register_port --Mdir "$out/obj" -o tb_register_port \
    "$root/rtl/common/ppht_reset_sync.v" "$root/rtl/common/ppht_sync2.v" \
    "$root/rtl/top/ppht_event_counter.v" "$root/rtl/top/ppht_register_file.v" "$bridge" \
    "$here/tb_register_port.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL (build)"
  exit 1
fi

# run one seed at one clk period
run() {
  local seed=$1 period=$2
  local log=$out/seed${seed}_clk${period}.log
  echo "run seed $seed, clk $period ps"
  timeout 60 "$out/obj/tb_register_port" +seed="$seed" +clk_period="$period" > "$log" 2>&1
  local status=$?
  grep '^TEST FAIL trial' "$log" | head -3 | sed 's/^/  /'
  grep -E '^(TEST PASS|TEST FAIL \(|largest|[0-9]+ trials)' "$log" | sed 's/^/  /'
  [ "$status" = 0 ] && grep -q '^TEST PASS' "$log"
}

# The lengthened bridge must fail on the bound itself, not on a crash or a build error.
if [ "$broken" = 1 ]; then
  caught=1
  for period in 666 714; do
    if run 1 "$period"; then
      caught=0
    elif ! grep -q '^TEST FAIL trial .*over the bound' "$out/seed1_clk${period}.log"; then
      echo "  the run failed without a wait over the bound"
      caught=0
    fi
  done
  echo "took $(( $(date +%s) - start )) s"
  if [ "$caught" = 1 ]; then
    echo "PASS"
    exit 0
  fi
  echo "FAIL"
  exit 1
fi

status=0
for period in 666 714; do
  for seed in 1 2 3; do
    run "$seed" "$period" || status=1
  done
done

echo "took $(( $(date +%s) - start )) s"
if [ "$status" = 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
