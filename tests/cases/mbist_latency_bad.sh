#!/bin/bash
# Broken copies of the BIST controller that scripts/mbist_latency_check.sh
# must fail, each with the message that shows its fault

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MBIST_LATENCY_BAD_BUILD:-$root/build/mbist_latency_bad}
cd "$root"
rm -rf "$build"
mkdir -p "$build"
failures=0

# Run the check on a copy of rtl/tbr/mbist.sv edited by a sed script and
# expect it to fail with a given message
expect_failure() {
  local name=$1 script=$2 message=$3 folder=$build/$1
  mkdir -p "$folder"
  echo "mbist_latency_bad: $name"
  sed -E "$script" rtl/tbr/mbist.sv > "$folder/mbist.sv"
  if cmp -s rtl/tbr/mbist.sv "$folder/mbist.sv"; then
    echo "mbist_latency_bad: FAIL the edit for $name matched nothing in rtl/tbr/mbist.sv"
    exit 1
  fi
  if MBIST_SV="$folder/mbist.sv" MBIST_LATENCY_BUILD="$folder" scripts/mbist_latency_check.sh > "$folder/check.log" 2>&1; then
    echo "missed: $name passed"
    failures=$((failures + 1))
  elif grep -q "$message" "$folder/check.log"; then
    grep -m 1 "$message" "$folder/check.log"
    echo "as expected: $name is found"
  else
    tail -5 "$folder/check.log"
    echo "unexpected: $name failed without '$message'"
    failures=$((failures + 1))
  fi
}

# The walk's running flag resets high, so that the walk starts as mbist_en
# rises and mbist_done comes two cycles early; nothing else shows at the ports
expect_failure running_reset_high "0,/running_q <= 1'b0;/s//running_q <= 1'b1;/" \
  "first run: mbist_done after 394 cycles, expected 396"

# mbist_done resets high, so that it is high while mbist_en is low
expect_failure done_reset_high "0,/done_q <= 1'b0;/s//done_q <= 1'b1;/" \
  "after reset: mbist_done 1, mbist_fail 0 while mbist_en is low"

# One step fewer in each March element: mbist_done comes six cycles early
expect_failure short_element "s/LAST_STEP    = 7'd64;/LAST_STEP    = 7'd63;/" \
  "first run: mbist_done after 390 cycles, expected 396"

if [ "$failures" -gt 0 ]; then
  echo "mbist_latency_bad: FAIL $failures broken copies were not found as expected"
  exit 1
fi
echo "mbist_latency_bad: every broken copy failed as expected"
