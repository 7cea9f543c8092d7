#!/bin/bash
# Lane load check failure case

set -u
bad=${LOADS_BAD_DIR:-build/lane_loads/bad}
committed=constraints/cull_lane_loads.sdc

# Lower the scan_out load in a copy
echo "lane_loads_bad: lowering the scan_out load in a copy of $committed"
rm -rf "$bad"
mkdir -p "$bad"
sed '/scan_out/s/^set_load [0-9.]*/set_load 4.0/' "$committed" > "$bad/cull_lane_loads.sdc"
if cmp -s "$committed" "$bad/cull_lane_loads.sdc"; then
  echo "lane_loads_bad: FAIL the copy has no scan_out load to lower"
  exit 1
fi
diff "$committed" "$bad/cull_lane_loads.sdc"

# Expect the check to call the copy stale
"${PYTHON_EXE:-python3}" flow/scripts/lane_loads.py $LOADS_ARGS --out "$bad/cull_lane_loads.sdc" --check > "$bad/check.log" 2>&1
status=$?
cat "$bad/check.log"
if [ $status -ne 0 ] && grep -q "is stale" "$bad/check.log"; then
  echo "lane_loads_bad: PASS the lowered load was caught"
  exit 0
fi
echo "lane_loads_bad: FAIL the lowered load was not caught"
exit 1
