#!/bin/bash
# BIST fault test failure cases

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MBIST_BAD_BUILD:-$root/build/mbist_bad}
cd "$root"
rm -rf "$build"
mkdir -p "$build"
failures=0

# Build the bench around a broken copy of the BIST controller and run +test=mbist
run_broken() {
  local name=$1 script=$2 folder=$build/$1 files
  mkdir -p "$folder"
  echo "mbist_fault_bad: $name"
  sed -E "$script" rtl/tbr/mbist.sv > "$folder/mbist.sv"
  if cmp -s rtl/tbr/mbist.sv "$folder/mbist.sv"; then
    echo "mbist_fault_bad: FAIL the edit for $name matched nothing in rtl/tbr/mbist.sv"
    exit 1
  fi
  if ! files=$(python3 - "$folder/mbist.sv" <<'EOF'
import json, sys
design = json.load(open("designs/tbr.json"))
files = [sys.argv[1] if name == "rtl/tbr/mbist.sv" else name for name in design["files"] + design["bench"]["files"]]
if sys.argv[1] not in files:
    sys.exit("rtl/tbr/mbist.sv is not in designs/tbr.json")
print(" ".join(files))
EOF
  ); then
    echo "mbist_fault_bad: FAIL could not read designs/tbr.json"
    exit 1
  fi
  if ! verilator --binary --timing --assert -j 3 -Wno-fatal --timescale 1ns/1ps --top-module tbr_tb \
    -Mdir "$folder/obj" -o bench tests/reset_x/ICGx1_ASAP7_75t_R.sv $files > "$folder/build.log" 2>&1; then
    tail -20 "$folder/build.log"
    echo "mbist_fault_bad: FAIL the bench does not build"
    exit 1
  fi
  timeout 300 "$folder/obj/bench" +test=mbist +seed=1 +period_ns=0.8889 > "$folder/run.log" 2>&1
  grep -E "^(mbist:|BENCH)" "$folder/run.log"
  if grep -qx "BENCH PASS" "$folder/run.log" || ! grep -q "^BENCH FAIL" "$folder/run.log"; then
    echo "missed: $name passed"
    failures=$((failures + 1))
  fi
}

# Expect a fault kind to be reported as missed by the BIST, or not
expect() {
  local name=$1 kind=$2 missed=$3
  if grep -q "BENCH FAIL mbist: $kind: mbist_fail low at mbist_done" "$build/$name/run.log"; then
    found=1
  else
    found=0
  fi
  if [ "$found" -eq "$missed" ]; then
    echo "as expected: $name, $kind $([ "$missed" -eq 1 ] && echo escapes || echo is found)"
  else
    echo "unexpected: $name, $kind $([ "$found" -eq 1 ] && echo escapes || echo is found)"
    failures=$((failures + 1))
  fi
}

# Tie the BIST read enable low, so that no fault is found
run_broken no_reads "s/^( *assign read_enable *=).*;/\1 1'b0;/"
for kind in FAULT_STUCK_0 FAULT_STUCK_1 FAULT_COUPLING; do
  expect no_reads $kind 1
done

# Drop the reads of the last March element alone. Only the coupling fault
# escapes, because the earlier elements find both stuck-at faults.
run_broken no_last_reads "s/^( *assign read_enable *=.*);/\1 \&\& (element_q != LAST_ELEMENT);/"
expect no_last_reads FAULT_STUCK_0 0
expect no_last_reads FAULT_STUCK_1 0
expect no_last_reads FAULT_COUPLING 1

if [ "$failures" -gt 0 ]; then
  echo "mbist_fault_bad: FAIL $failures outcomes differ from the expected"
  exit 1
fi
echo "mbist_fault_bad: the bench failed as expected"
