#!/bin/bash
# Layout, flat clock, flat timing and lane boundary checks

set -u
cd "$(dirname "$0")/.."
parts=${*:-layout clock timing boundary}
report_root=${REPORT_ROOT:-build}
log_dir=${OWN_CHECKS_LOGS:-build/own_checks/logs}
clock_corners=${CLOCK_CORNERS:-SS FF TT}
timing_corners=${TIMING_CORNERS:-SS FF}
modes=${MODES:-func shift mbist}
sessions=${SESSIONS:-2}
mkdir -p "$log_dir" "$report_root/flat/reports"

# Queue the STA sessions
# Each session reads one corner and one mode, with two threads. A boundary
# session waits while the top's view is timed in a session of its own, so it
# too keeps to two threads.
jobs_file=$log_dir/jobs.txt
: > "$jobs_file"
for part in $parts; do
  case $part in
    layout) ;;
    clock)
      for mode in $modes; do
        for corner in $clock_corners; do
          echo "flat_clock $mode $corner" >> "$jobs_file"
        done
      done
      ;;
    timing)
      for mode in $modes; do
        for corner in $timing_corners; do
          echo "flat_timing $mode $corner" >> "$jobs_file"
        done
      done
      ;;
    boundary)
      for mode in $modes; do
        for corner in $timing_corners; do
          echo "boundary_timing $mode $corner" >> "$jobs_file"
        done
      done
      ;;
    *)
      echo "own_checks: unknown part $part (layout, clock, timing or boundary)"
      exit 2
      ;;
  esac
done

# Check the layout targets
failed=0
if [[ " $parts " == *" layout "* ]]; then
  echo "own_checks: layout targets"
  if ! openroad -no_init -exit scripts/check_layout_targets.tcl > "$log_dir/layout_targets.log" 2>&1; then
    failed=1
  fi
  grep -E "^(FIGURE|ERROR)" "$log_dir/layout_targets.log"
fi

# Run one session and keep its log
run_session() {
  local script=$1 mode=$2 corner=$3
  local log=$log_dir/${script}_${mode}_${corner,,}.log
  echo "own_checks: $script $mode $corner started"
  MODE=$mode CORNER=$corner REPORT_ROOT=$report_root timeout "${SESSION_TIMEOUT:-3600}" \
    sta -threads 2 -no_init -no_splash -exit "scripts/$script.tcl" > "$log" 2>&1
  local status=$?
  echo "own_checks: $script $mode $corner finished with status $status"
  return $status
}

# Run the sessions two at a time
running=0
while read -r script mode corner; do
  if [ "$running" -ge "$sessions" ]; then
    wait -n || failed=1
    running=$((running - 1))
  fi
  run_session "$script" "$mode" "$corner" &
  running=$((running + 1))
done < "$jobs_file"
while [ "$running" -gt 0 ]; do
  wait -n || failed=1
  running=$((running - 1))
done

# Collect the figures
summary=$report_root/flat/reports/own_checks.rpt
{
  if [[ " $parts " == *" layout "* ]]; then
    if ! grep -q "^RESULT" "$log_dir/layout_targets.log" 2>/dev/null; then
      echo "ERROR layout targets ended without a result, see $log_dir/layout_targets.log"
    fi
    grep -hE "^(FIGURE|ERROR)" "$log_dir/layout_targets.log" 2>/dev/null | uniq
  fi
  while read -r script mode corner; do
    log=$log_dir/${script}_${mode}_${corner,,}.log
    if ! grep -q "^RESULT" "$log" 2>/dev/null; then
      echo "ERROR $script $mode $corner ended without a result, see $log"
    fi
    grep -hE "^(FIGURE|ERROR)" "$log" 2>/dev/null
  done < "$jobs_file"
} > "$summary"
if grep -qE " FAIL$|^ERROR" "$summary"; then
  failed=1
fi
echo "own_checks: $(grep -c ' PASS$' "$summary") figures passed, $(grep -c ' FAIL$' "$summary") failed, $(grep -c '^ERROR' "$summary") errors"
grep -E " FAIL$|^ERROR" "$summary" | head -40
echo "own_checks: summary in $summary"
exit $failed
