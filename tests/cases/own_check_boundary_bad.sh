#!/bin/bash
# Lane boundary timing failure cases

set -u
bad_dir=${BAD_DIR:-build/own_checks/boundary_bad}
lane_views=${LANE_VIEWS:-build/cull_lane/views}
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
errors=0

# Run the check with the given settings into a folder of its own
run_check() {
  local name=$1
  shift
  env "$@" MODE=func CORNER=SS REPORT_ROOT="$bad_dir/$name" \
    timeout "${SESSION_TIMEOUT:-3600}" sta -threads 2 -no_init -no_splash -exit scripts/boundary_timing.tcl \
    > "$bad_dir/$name.log" 2>&1
}

# Lower the hold checks of the lane's scan inputs by 40 ps
# The view then reads every scan input's hold about 40 ps better than flat
# timing, which reads the lane's own netlist.
mkdir -p "$bad_dir/early_hold_views"
awk '
  /pin\("/ { scan = ($0 ~ /pin\("scan_in\[/); hold = 0 }
  /timing_type/ { hold = ($0 ~ /hold_rising/) }
  scan && hold && /values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), parts, /, */)
    lowered = ""
    for (i = 1; i <= count; i++) lowered = lowered (i > 1 ? ", " : "") sprintf("%.5f", parts[i] - 40)
    sub(/"[^"]*"/, "\"" lowered "\"")
    changed++
  }
  { print }
  END { print changed > "/dev/stderr" }
' "$lane_views/cull_lane_ss.lib" > "$bad_dir/early_hold_views/cull_lane_ss.lib" 2> "$bad_dir/early_hold_values.txt"
changed=$(cat "$bad_dir/early_hold_values.txt")
if [ "${changed:-0}" -lt 8 ]; then
  echo "early hold: only ${changed:-0} scan input hold values were changed in $lane_views/cull_lane_ss.lib"
  errors=$((errors + 1))
fi

# Run both cases side by side
echo "Checking boundary timing with no lane views"
run_check missing LANE_VIEWS="$bad_dir/no_views" &
missing_job=$!
echo "Checking boundary timing with the scan input hold checks 40 ps early"
run_check early_hold LANE_VIEWS="$bad_dir/early_hold_views" &
early_job=$!

# Expect the missing views to stop the check
wait $missing_job
status=$?
if [ "$status" -eq 0 ] || ! grep -q "^ERROR .*cannot read $bad_dir/no_views/cull_lane_ss.lib" "$bad_dir/missing.log" \
    || ! grep -q "^RESULT FAIL" "$bad_dir/missing.log"; then
  echo "missing: the check did not stop on missing lane views"
  errors=$((errors + 1))
else
  echo "missing: stopped with status $status"
fi

# Expect the scan class to fail hold, led by a scan input
wait $early_job
status=$?
if [ "$status" -eq 0 ]; then
  echo "early hold: the check exited 0"
  errors=$((errors + 1))
fi
if grep -q "^FIGURE boundary_hold_scan_optimism_ps_func_ss .* FAIL$" "$bad_dir/early_hold.log" \
    && grep -A1 "^INFO hold scan: " "$bad_dir/early_hold.log" | grep -q "^INFO hold scan u_lane_./scan_in\["; then
  echo "early hold: caught $(grep "^FIGURE boundary_hold_scan_optimism_ps_func_ss" "$bad_dir/early_hold.log")"
else
  echo "early hold: missed boundary_hold_scan_optimism_ps"
  errors=$((errors + 1))
fi

if [ "$errors" -gt 0 ]; then
  echo "boundary bad cases: $errors expectations missed"
  exit 1
fi
echo "boundary bad cases: every check failed as expected"
