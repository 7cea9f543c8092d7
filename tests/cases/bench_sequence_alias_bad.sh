#!/bin/bash
# Bench failure case: a record in flight beyond the sequence window

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/bench_bad"
mkdir -p "$out"
cd "$root"

# Build the top-level bench with the clock gate model
echo "bench_bad: building tbr_tb"
files=$(python3 -c 'import json; d = json.load(open("designs/tbr.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tbr_tb \
  -Mdir "$out/obj" -o bench tests/reset_x/ICGx1_ASAP7_75t_R.sv $files > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL the bench did not build"
  exit 1
fi

# Expect the sender rule to fail the run
"$out/obj/bench" +test=sequence_alias +period_ns=0.8889 > "$out/sequence_alias.log" 2>&1
if tail -n 5 "$out/sequence_alias.log" | grep -q "^BENCH FAIL" && grep -q "BENCH FAIL sender rule" "$out/sequence_alias.log"; then
  echo "caught sequence_alias: $(grep -m 1 "sender rule" "$out/sequence_alias.log")"
else
  tail -5 "$out/sequence_alias.log"
  echo "missed sequence_alias: the run did not fail on the sender rule"
  exit 1
fi
