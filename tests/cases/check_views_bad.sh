#!/bin/bash
# View check failure cases

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=${VIEW_HANDOFF:-build/handoff}
bad=${VIEW_BAD_DIR:-build/views_check/bad}
views=$bad/handoff/cull_lane
failures=0

expect() {
  if grep -qF -- "$2" "$1"; then
    echo "caught: $3"
  else
    echo "missed: $3"
    failures=$((failures + 1))
  fi
}

# Copy the lane's views
echo "check_views_bad: copying the lane views from $handoff/cull_lane"
rm -rf "$bad"
mkdir -p "$views"
for view in cull_lane.lef cull_lane_ss.lib; do
  if ! cp "$handoff/cull_lane/$view" "$views/"; then
    echo "check_views_bad: FAIL no $handoff/cull_lane/$view"
    exit 1
  fi
done

# Move res_valid to M4 and tri_ready one track east in the LEF
awk '
  /^  PIN / { pin = $2 }
  pin == "res_valid" && /LAYER M5/ { sub("M5", "M4") }
  pin == "tri_ready" && $1 == "RECT" { $2 += 0.432; $4 += 0.432; $0 = "        " $0 }
  { print }
' "$handoff/cull_lane/cull_lane.lef" > "$views/cull_lane.lef"

# Delay the setup of res_ready by 50 ps and add a line no parser knows
# Also drop every arc of tri_valid and tri_ready, make the latest clock
# latency 20 ps late and the earliest rise of res_valid 20 ps late.
awk '
  /pin\("res_ready"\)/ { pin = 1 }
  pin && /setup_rising/ { setup = 1 }
  pin && setup && /rise_constraint/ { rise = 1 }
  rise && /values/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), parts, /, */)
    shifted = ""
    for (i = 1; i <= count; i++) shifted = shifted (i > 1 ? ", " : "") sprintf("%.5f", parts[i] + 50)
    $0 = "          values(\"" shifted "\");"
    pin = setup = rise = 0
  }
  /pin\("res_valid"\)/ { print "    pin_note res_valid"; valid = 1 }
  valid && /mode\(arrival, "earliest"\)/ { early = 1 }
  early && /cell_rise/ { early_rise = 1 }
  early_rise && /values/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), parts, /, */)
    shifted = ""
    for (i = 1; i <= count; i++) shifted = shifted (i > 1 ? ", " : "") sprintf("%.5f", parts[i] + 20)
    $0 = "          values(\"" shifted "\");"
    valid = early = early_rise = 0
  }
  /pin\("/ { bare = /pin\("(tri_valid|tri_ready)"\)/; clock = /pin\("clk"\)/ }
  bare && /timing\(\) \{/ { depth = 0; skip = 1 }
  skip {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) skip = 0
    next
  }
  clock && /max_clock_tree_path/ { latest = 1 }
  latest && /cell_rise/ { late = 1 }
  late && /values/ {
    match($0, /[-0-9.]+/)
    $0 = sprintf("          values(\"%.5f\");", substr($0, RSTART, RLENGTH) + 20)
    latest = late = 0
  }
  { print }
' "$handoff/cull_lane/cull_lane_ss.lib" > "$views/cull_lane_ss.lib"
diff "$handoff/cull_lane/cull_lane.lef" "$views/cull_lane.lef"
diff "$handoff/cull_lane/cull_lane_ss.lib" "$views/cull_lane_ss.lib"

# Check the perturbed views at SS
echo "check_views_bad: checking the perturbed views"
VIEW_HANDOFF=$bad/handoff VIEW_WORK=$bad/work VIEW_LEVELS=cull_lane VIEW_CORNERS=SS \
  "$root/scripts/check_views.sh" > "$bad/check.log" 2>&1
status=$?
cat "$bad/check.log"
if [ "$status" -eq 0 ]; then
  echo "missed: the check passed"
  failures=$((failures + 1))
fi
expect "$bad/check.log" "FAIL res_valid is on M4 in the LEF, M5 in the database" "pin on another layer"
expect "$bad/check.log" "FAIL tri_ready lies 0.432 um from its database shape" "pin one track off"
expect "$bad/check.log" "FAIL res_ready setup_rising rise at 5.00000 ps: view" "setup arc 50 ps late"
expect "$bad/check.log" "FAIL Liberty line" "unparsed Liberty line"
expect "$bad/check.log" "FAIL input tri_valid has no setup or hold arc" "input without arcs"
expect "$bad/check.log" "FAIL output tri_ready has no clock-to-output arc" "output without arcs"
expect "$bad/check.log" "FAIL clk max_clock_tree_path rise: view" "clock latency 20 ps late"
expect "$bad/check.log" "FAIL res_valid earliest clock to output rise: view" "earliest arc 20 ps late"

# Check without the slow Liberty
echo "check_views_bad: checking without cull_lane_ss.lib"
rm "$views/cull_lane_ss.lib"
VIEW_HANDOFF=$bad/handoff VIEW_WORK=$bad/work VIEW_LEVELS=cull_lane VIEW_CORNERS=SS \
  "$root/scripts/check_views.sh" > "$bad/missing.log" 2>&1
status=$?
cat "$bad/missing.log"
if [ "$status" -eq 0 ]; then
  echo "missed: the check passed without a Liberty file"
  failures=$((failures + 1))
fi
expect "$bad/missing.log" "FAIL missing $bad/handoff/cull_lane/cull_lane_ss.lib" "missing Liberty file"

if [ "$failures" -gt 0 ]; then
  echo "check_views_bad: FAIL $failures faults not caught"
  exit 1
fi
echo "check_views_bad: every planted fault failed the check"
