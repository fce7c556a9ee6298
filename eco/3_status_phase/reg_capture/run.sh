#!/usr/bin/env bash
# Register capture at reg_rst_n
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/eco/3_status_phase/reg_capture
rtl=
work=$root/build/capture_sweep
expect_fail=0

usage() {
  echo "usage: run.sh --rtl DIR [--work DIR] [--expect-fail]"
  echo "  --rtl DIR      RTL folder of a patched copy, for example build/keady_ppht_r16/src/rtl"
  echo "  --work DIR     build and log folder (default build/capture_sweep)"
  echo "  --expect-fail  PASS only if the test fails on a mixed-field write and on nothing else"
  echo "FAIL"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl | --work)
      [ $# -ge 2 ] || usage
      if [ "$1" = --rtl ]; then rtl=$2; else work=$2; fi
      shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) usage ;;
  esac
done
[ -n "$rtl" ] || usage

start=$(date +%s)

# check the RTL folder
if [ ! -d "$rtl" ]; then
  echo "no RTL folder $rtl"
  echo "FAIL"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
sources=(common/ppht_reset_sync.v common/ppht_sync2.v top/ppht_event_counter.v top/ppht_register_file.v)
for file in "${sources[@]}" top/ppht_register_bridge.v; do
  if [ ! -f "$rtl/$file" ]; then
    echo "missing $rtl/$file"
    echo "FAIL"
    exit 1
  fi
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "testing the register port of $rtl"

# wire whichever bridge the copy holds
defines=()
if grep -q 'input wire reg_reset_next_n' "$rtl/top/ppht_register_bridge.v"; then
  echo "the bridge takes reg_reset_next_n"
  if ! grep -q 'output wire rst_n_next' "$rtl/common/ppht_reset_sync.v"; then
    echo "  but ppht_reset_sync has no rst_n_next output"
    echo "FAIL"
    exit 1
  fi
  defines+=(+define+RESET_NEXT)
else
  echo "the bridge has no reg_reset_next_n input"
fi
if grep -q 'input wire output_stall' "$rtl/top/ppht_register_file.v"; then
  defines+=(+define+OUTPUT_HELD)
fi

# Split the capture into two groups of flops, each with its own enable delay. The request level and
# the write data form one group, the write enable and the address the other, as two branches of the
# enable's buffer tree would.
echo "writing a copy of the bridge with a split capture enable to $work/ppht_register_bridge.v"
if ! python3 - "$rtl/top/ppht_register_bridge.v" "$work/ppht_register_bridge.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

capture = """  always @(posedge reg_clk) begin
    if (!handshake_reset_n) begin
      request_q <= 1'b0;
      hold_we_q <= 1'b0;
      hold_addr_q <= 10'd0;
      hold_wdata_q <= 32'd0;
    end else if (accept) begin
      request_q <= 1'b1;
      hold_we_q <= reg_we;
      hold_addr_q <= reg_addr[11:2];
      hold_wdata_q <= reg_wdata;
    end else if (complete) begin
      request_q <= 1'b0;
    end
  end
"""

split = """  always @(posedge reg_clk) begin
    if (!handshake_reset_n) begin
      request_q <= 1'b0;
      hold_wdata_q <= 32'd0;
    end else if (accept_request) begin
      request_q <= 1'b1;
      hold_wdata_q <= reg_wdata;
    end else if (complete) begin
      request_q <= 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    if (!handshake_reset_n) begin
      hold_we_q <= 1'b0;
      hold_addr_q <= 10'd0;
    end else if (accept_hold) begin
      hold_we_q <= reg_we;
      hold_addr_q <= reg_addr[11:2];
    end
  end
"""

delay = """
  integer request_enable_delay = 40;
  integer hold_enable_delay = 0;
  reg accept_request = 1'b0;
  reg accept_hold = 1'b0;

  initial begin
    void'($value$plusargs("request_enable_delay=%d", request_enable_delay));
    void'($value$plusargs("hold_enable_delay=%d", hold_enable_delay));
  end

  always @(accept) begin
    accept_request <= #(request_enable_delay) accept;
    accept_hold <= #(hold_enable_delay) accept;
  end
"""

problems = []
if text.count(capture) != 1:
    problems.append("the capture block is not the one this transform splits")
else:
    outside = text.replace(capture, "")
    for name in ("request_q", "hold_we_q", "hold_addr_q", "hold_wdata_q"):
        if re.search(r"\b%s\s*<?=[^=]" % name, outside):
            problems.append("%s is assigned outside the capture block" % name)
declarations = re.findall(r"^  wire accept = .*;\n", text, re.M)
if len(declarations) != 1:
    problems.append("found %d declarations of the capture enable accept" % len(declarations))
for name in ("accept_request", "accept_hold", "request_enable_delay", "hold_enable_delay"):
    if re.search(r"\b%s\b" % name, text):
        problems.append("the bridge already has a signal %s" % name)
if problems:
    for problem in problems:
        print("  the bridge no longer matches the transform: %s" % problem)
    sys.exit(1)

text = text.replace(capture, split)
text = text.replace(declarations[0], declarations[0] + delay)
open(target, "w").write(text)
EOF
then
  echo "FAIL"
  exit 1
fi

echo "building in $work/obj"
if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    "${defines[@]}" --top-module tb_reg_capture --Mdir "$work/obj" -o tb_reg_capture \
    "${sources[@]/#/$rtl/}" "$work/ppht_register_bridge.v" "$here/tb_reg_capture.sv" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL (build)"
  exit 1
fi

# run one enable order at one clk period
run() {
  local late=$1 period=$2 request_delay=$3 hold_delay=$4
  local log=$work/${late}_late_clk${period}.log
  echo "run with the $late flops' enable 40 ps late, clk $period ps"
  timeout 600 "$work/obj/tb_reg_capture" +clk_period="$period" \
    +request_enable_delay="$request_delay" +hold_enable_delay="$hold_delay" > "$log" 2>&1
  local status=$?
  grep '^TEST FAIL .* ps: ' "$log" | head -3 | sed 's/^/  /'
  grep -E '^(case|summary|  -?[0-9]+ to|failed steps|TEST PASS|TEST FAIL \()' "$log" | sed 's/^/  /'
  if [ "$status" = 124 ]; then
    echo "  timed out after 600 s"
  fi
  [ "$status" = 0 ] && grep -q '^TEST PASS' "$log"
}

status=0
for period in 666 714; do
  run request "$period" 40 0 || status=1
  run hold "$period" 0 40 || status=1
done
echo "took $(( $(date +%s) - start )) s"

if [ "$expect_fail" = 0 ]; then
  if [ "$status" = 0 ]; then
    echo "PASS"
  else
    echo "FAIL"
  fi
  exit $status
fi

# Accept only failures on mixed-field writes, including the case's, from runs that all finished. A
# build error, a time-out or any other failed check leaves the fault unproven.
caught=1
for period in 666 714; do
  for late in request hold; do
    log=$work/${late}_late_clk${period}.log
    tally=$(grep -E '^failed steps [0-9]+, [0-9]+ of them on a mixed-field write, [0-9]+ other failures$' "$log")
    if [ -z "$tally" ]; then
      echo "the run with the $late flops late at $period ps did not finish"
      caught=0
      continue
    fi
    read -r failed mixed other <<< "$(echo "$tally" | sed -E 's/[^0-9]+/ /g')"
    if [ "$failed" != "$mixed" ] || [ "$other" != 0 ]; then
      echo "the run with the $late flops late at $period ps failed on more than a mixed-field write"
      caught=0
    fi
  done
  if ! grep -q '^case: failed on a mixed-field write$' "$work/request_late_clk${period}.log"; then
    echo "the case did not fail on a mixed-field write at $period ps"
    caught=0
  fi
done
if [ "$caught" = 1 ]; then
  echo "the bridge failed on mixed-field writes, as expected"
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
