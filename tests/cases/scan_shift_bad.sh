#!/bin/bash
# Scan shift failure cases

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
top_db=${TOP_DB:-$root/build/tbr/3_place.odb}
build=${SCAN_SHIFT_BUILD:-$root/build/scan_shift}
chain_build=$build/bad_chain
rules_build=$build/bad_rules
failures=0

expect() {
  if grep -qE "$2" "$1"; then
    echo "caught: $3"
  else
    echo "missed: $3"
    failures=$((failures + 1))
  fi
}

# Write the netlists of the intact databases
echo "scan_shift_bad: writing the netlists"
rm -rf "$chain_build"
mkdir -p "$chain_build"
if ! TOP_DB=$top_db SCAN_SHIFT_BUILD=$chain_build "$root/scripts/scan_shift.sh" netlist > "$chain_build/netlist.log" 2>&1; then
  tail -5 "$chain_build/netlist.log"
  echo "scan_shift_bad: FAIL the intact databases do not pass the scan rules"
  exit 1
fi

# Skip flop 500 of top chain 3 in the netlist copy
# The database still gives chain 3 its full length, so only the simulation
# can see the fault.
if ! python3 "$root/tests/cases/scan_shift_bad_chain.py" "$chain_build/netlist/tbr.v" \
  "$chain_build/netlist/tbr_order.txt" 3 500; then
  echo "scan_shift_bad: FAIL could not break chain 3"
  exit 1
fi

# Simulate and expect chain 3 alone to fail, one flop short and flipped
echo "scan_shift_bad: simulating the broken netlist"
SCAN_SHIFT_BUILD=$chain_build "$root/scripts/scan_shift.sh" simulate > "$chain_build/simulate.log" 2>&1
status=$?
grep -E '^(FAIL|SCAN_SHIFT)' "$chain_build/simulate.log"
if [ "$status" -eq 0 ]; then
  echo "missed: the simulation passed"
  failures=$((failures + 1))
fi
# Expect chain 3 one flop shorter, with its polarity flipped (1 = inverted)
length=$(awk 'NR == 4 {print $1 - 1}' "$chain_build/netlist/tbr_expected.txt")
polarity=$(awk 'NR == 4 {print ($2 == 0) ? "inverted" : "true"}' "$chain_build/netlist/tbr_expected.txt")
expect "$chain_build/simulate.log" "^FAIL scan_out\[3\] .* measured $length flops, $polarity " \
  "scan_out[3] measured at $length flops, $polarity"
expect "$chain_build/simulate.log" '^SCAN_SHIFT FAIL: 1 of 40 chains fail' "the other 39 chains pass"

# Plant rule faults in a copy of the top database
echo "scan_shift_bad: perturbing a copy of $top_db"
rm -rf "$rules_build"
mkdir -p "$rules_build"
if ! TOP_DB=$top_db SCAN_SHIFT_BAD=$rules_build openroad -no_init -exit -log "$rules_build/perturb.log" \
  "$root/tests/cases/scan_shift_bad_rules.tcl" > "$rules_build/perturb.out" 2>&1; then
  tail -3 "$rules_build/perturb.out"
  echo "scan_shift_bad: FAIL could not perturb $top_db"
  exit 1
fi
grep -E '^(Swapped|Moved|Opened|Dropped|Crossed)' "$rules_build/perturb.log"

# Trace the copy and expect every rule to fail
TOP_DB=$rules_build/3_place.odb SCAN_SHIFT_BUILD=$rules_build "$root/scripts/scan_shift.sh" netlist \
  > "$rules_build/netlist.log" 2>&1
status=$?
grep -E '^FAIL' "$rules_build/netlist.log"
if [ "$status" -eq 0 ]; then
  echo "missed: the scan rules passed"
  failures=$((failures + 1))
fi
expect "$rules_build/netlist.log" '^FAIL chains_tbr .*chain 4 stops' "chain 4 open at scan_out[4]"
expect "$rules_build/netlist.log" '^FAIL coverage_tbr .*1 of ' "a flop on no chain"
expect "$rules_build/netlist.log" '^FAIL lane_ports_tbr .*scan_in\[16\] passes u_lane_2/1' "crossed lane 2 inputs"
expect "$rules_build/netlist.log" '^FAIL sync_pairs_tbr .*u_core_sync.first_stage.* is followed by' \
  "second stage ahead of its first"
expect "$rules_build/netlist.log" '^FAIL sync_pairs_tbr .*chain 5 ends on .*u_axi_sync.first_stage' \
  "chain ending on a first stage"

if [ "$failures" -gt 0 ]; then
  echo "scan_shift_bad: FAIL $failures planted faults not reported"
  exit 1
fi
echo "scan_shift_bad: every planted fault was reported"
