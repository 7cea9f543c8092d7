#!/usr/bin/env bash
# Run the formal property checks

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/formal"
limit=600
mkdir -p "$out"

# Check the tools before any run
for tool in sby yosys yosys-smtbmc yosys-abc z3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: FAIL, $tool not found"
    exit 1
  fi
done
if ! yosys -q -p 'plugin -i slang' > /dev/null 2>&1; then
  echo "formal: FAIL, the slang plugin of yosys does not load"
  exit 1
fi

# Run every task of one .sby file, at most 3 processes at once
run_file() {
  local file=$1
  local prefix=$2
  echo "formal: running $file (limit ${limit} s)"
  local start=$SECONDS
  (cd "$root/formal" && timeout "$limit" sby -f -j 3 --prefix "$out/$prefix" "$file") > "$out/$prefix.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "formal: $file reached the time limit"
  fi
  echo "formal: $file took $((SECONDS - start)) s"
}

failed=0

# Report one task from its status file
verdict() {
  local prefix=$1
  local task=$2
  local kind=$3
  local status_file="$out/${prefix}_$task/status"
  local status="MISSING"
  if [ -s "$status_file" ]; then
    status=$(awk 'NR == 1 {print $1}' "$status_file")
  fi
  if [ "$status" = "PASS" ]; then
    echo "formal: $prefix $task: PASS ($kind)"
  else
    echo "formal: $prefix $task: FAIL ($status, see $out/${prefix}_$task/logfile.txt)"
    grep -h "failed assertion" "$out/${prefix}_$task/logfile.txt" 2>/dev/null | sed 's/^.*summary: */  /' | head -5
    failed=1
  fi
}

start=$SECONDS

run_file credit.sby credit
verdict credit owed "full proof, k-induction, smtbmc z3"
verdict credit bound "full proof, k-induction, smtbmc z3"
verdict credit outstanding "full proof, k-induction, smtbmc z3"

# The merge properties hold only when every invariant and lemma task passes
run_file merge.sby merge
for task in fifo_0 fifo_1 fifo_2 fifo_3 merge; do
  verdict merge "$task" "invariants of the merge proof, k-induction, smtbmc yices"
done
for task in take owner skip; do
  verdict merge "$task" "lemmas of the merge proof, k-induction, smtbmc yices"
done
verdict merge order "full proof, k-induction, smtbmc yices"
verdict merge loss "full proof, k-induction, smtbmc yices"
verdict merge stale "full proof, k-induction, smtbmc yices"

echo "formal: total $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
  echo "formal: FAIL"
  exit 1
fi
echo "formal: PASS"
