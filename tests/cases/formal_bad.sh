#!/bin/bash
# Formal check failure cases

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/formal"
limit=600
mkdir -p "$out/broken"

# Break a copy of the merge so that its output register repeats a record
echo "Writing a broken copy of seq_merge to $out/broken"
sed 's/      out_valid_q <= take;/      out_valid_q <= take | out_valid_q;/' \
  "$root/rtl/tbr/seq_merge.sv" > "$out/broken/seq_merge.sv"
if cmp -s "$root/rtl/tbr/seq_merge.sv" "$out/broken/seq_merge.sv"; then
  echo "FAIL the broken copy of seq_merge is unchanged"
  exit 1
fi

# Break copies that take a head without a match and skip SRAM words
mkdir -p "$out/broken_match" "$out/broken_fifo"
echo "Writing broken copies of seq_merge and record_fifo to $out"
sed 's/  assign candidate     = running_q ? (compare_valid_q \& match_q) : 4.b0000;/  assign candidate     = running_q ? compare_valid_q : 4'"'"'b0000;/' \
  "$root/rtl/tbr/seq_merge.sv" > "$out/broken_match/seq_merge.sv"
sed 's/        read_pointer_q <= read_pointer_q + 6.d1;/        read_pointer_q <= read_pointer_q + 6'"'"'d2;/' \
  "$root/rtl/tbr/record_fifo.sv" > "$out/broken_fifo/record_fifo.sv"
if cmp -s "$root/rtl/tbr/seq_merge.sv" "$out/broken_match/seq_merge.sv" \
   || cmp -s "$root/rtl/tbr/record_fifo.sv" "$out/broken_fifo/record_fifo.sv"; then
  echo "FAIL a broken copy is unchanged"
  exit 1
fi

# Point a copy of the merge proof at the copy without a match
echo "Writing $out/merge_proof_bad.sby"
sed -e "s#^\.\./#$root/#" -e "s#^merge_harness.sv#$root/formal/merge_harness.sv#" -e "s#^macro_free.sv#$root/formal/macro_free.sv#" \
  -e "s#^$root/rtl/tbr/seq_merge.sv#$out/broken_match/seq_merge.sv#" "$root/formal/merge.sby" > "$out/merge_proof_bad.sby"
if ! grep -q "^$out/broken_match/seq_merge.sv" "$out/merge_proof_bad.sby"; then
  echo "FAIL the merge proof copy still reads the original seq_merge"
  exit 1
fi

# Run each broken copy, at most 3 processes at once
for file in "$root/tests/cases/formal_credit_bad.sby" "$root/tests/cases/formal_merge_bad.sby" \
            "$root/tests/cases/formal_merge_words_bad.sby" "$out/merge_proof_bad.sby"; do
  name=$(basename "$file" .sby)
  prefix="bad_$name"
  echo "Running $name"
  (cd "$(dirname "$file")" && timeout "$limit" sby -f -j 3 --prefix "$out/$prefix" "$(basename "$file")") > "$out/$prefix.log" 2>&1
done

# Expect each task to fail on its own property
missing=0
while read -r file task property; do
  prefix="bad_${file%.sby}"
  log="$out/${prefix}_$task/logfile.txt"
  status=$(awk 'NR == 1 {print $1}' "$out/${prefix}_$task/status" 2>/dev/null)
  if [ "$status" = "FAIL" ] && grep -q "failed assertion .*\.$property at" "$log"; then
    echo "caught $task: $property failed at $(grep -m 1 "failed assertion .*\.$property at" "$log" | grep -o 'step [0-9]*$')"
  else
    echo "missed $task: status ${status:-none}, $property not reported"
    missing=$((missing + 1))
  fi
done <<'EOF'
formal_credit_bad.sby late credit_within_four
formal_credit_bad.sby extra_pop credit_within_four
formal_credit_bad.sby twice credit_only_owed
formal_credit_bad.sby twice_conserved credits_conserved
formal_credit_bad.sby surplus outstanding_at_most_64
formal_merge_bad.sby skip none_lost
formal_merge_bad.sby second_owner never_stale
formal_merge_bad.sby extra_pop none_lost
formal_merge_bad.sby repeat left_in_order
formal_merge_words_bad.sby repeat left_in_order
formal_merge_words_bad.sby no_match none_lost
formal_merge_words_bad.sby second_owner watched_word_kept
formal_merge_words_bad.sby fifo_skip watched_word_kept
EOF

# Expect the merge proof to stop short of a pass on the copy without a match
# Induction fails there before the base case reaches a counterexample, so
# the status is UNKNOWN or FAIL.
while read -r task property; do
  log="$out/bad_merge_proof_bad_$task/logfile.txt"
  status=$(awk 'NR == 1 {print $1}' "$out/bad_merge_proof_bad_$task/status" 2>/dev/null)
  if [ -n "$status" ] && [ "$status" != "PASS" ] && grep -q "failed assertion .*$property at" "$log"; then
    echo "caught proof $task: $status, $property failed"
  else
    echo "missed proof $task: status ${status:-none}, $property not reported"
    missing=$((missing + 1))
  fi
done <<'EOF'
merge take_in_order
take take_of_number
order left_in_order
loss none_lost
EOF

if [ "$missing" -gt 0 ]; then
  echo "bad case: $missing broken copies not caught"
  exit 1
fi
echo "bad case: every check failed as expected"
