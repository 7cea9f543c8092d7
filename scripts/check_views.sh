#!/usr/bin/env bash
# Hand-off view check

set -u

handoff=${VIEW_HANDOFF:-build/handoff}
work=${VIEW_WORK:-build/views_check}
levels=${VIEW_LEVELS:-cull_lane tbr}
corners=${VIEW_CORNERS:-SS TT FF}
jobs=${VIEW_JOBS:-3}
lane_build=${LANE_BUILD:-build/cull_lane}
top_build=${TOP_BUILD:-build/tbr}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export ASAP7_USE_VT=${ASAP7_USE_VT:-LVT RVT SLVT}
here=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$work"

# Check one level at one corner in a session of its own
check_one() {
  local level=$1 corner=$2 build
  if [ "$level" = tbr ]; then build=$top_build; else build=$lane_build; fi
  VIEW_LEVEL=$level VIEW_CORNER=$corner VIEW_DIR=$handoff/$level VIEW_WORK=$work \
    VIEW_DB=$build/6_final.odb VIEW_SPEF=$build/6_final.spef VIEW_SDC=constraints/${level}_func.sdc \
    LANE_VIEWS=$handoff/cull_lane SRAM_LIB=$top_build/macro_lib/fakeregfile_64x64.lib \
    openroad -threads 1 -no_init -exit "$here/check_views.tcl" > "$work/${level}_$corner.log" 2>&1
}

# Print a finished session's own lines
report() {
  local log=$work/$1_$2.log
  grep '^check_views:' "$log" || tail -5 "$log"
  if ! grep -q "^check_views: $1 $2 passed" "$log"; then
    echo "check_views: $1 $2 did not pass, see $log"
    return 1
  fi
}

# Run the sessions a few at a time
status=0
for level in $levels; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "check_views: started $level $corner"
    rm -f "$work/${level}_$corner.passed"
    { check_one "$level" "$corner"; report "$level" "$corner" && touch "$work/${level}_$corner.passed"; } &
  done
done
wait

for level in $levels; do
  for corner in $corners; do
    [ -f "$work/${level}_$corner.passed" ] || status=1
  done
done

if [ $status -ne 0 ]; then
  echo "check_views: FAIL"
  exit 1
fi
echo "check_views: every view matches its database"
