#!/bin/bash
# Floorplan check failure case

set -u
mkdir -p "$CHECK_BAD_DIR"

# Perturb a copy of the placed top
echo "Perturbing a copy of $TOP_DB"
if ! openroad -no_init -exit -log "$CHECK_BAD_DIR/perturb.log" tests/cases/floorplan_bad.tcl > /dev/null; then
  echo "FAIL could not perturb $TOP_DB"
  exit 1
fi

# Run the check on the copy and the bad settings
echo "Checking the perturbed copy"
TOP_DB="$CHECK_BAD_DIR/3_place.odb" TOP_CONFIG=tests/cases/floorplan_bad_config.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl > "$CHECK_BAD_DIR/check.log" 2>&1
status=$?
cat "$CHECK_BAD_DIR/check.log"

# Expect a non-zero exit and each planted fault
missing=0
for check in lane_orientation lane_channels keepouts sram_orientation top_pin_sides routing_layers_tbr scan_flops_tbr; do
  if grep -q "^FAIL $check " "$CHECK_BAD_DIR/check.log"; then
    echo "caught $check"
  else
    echo "missed $check"
    missing=$((missing + 1))
  fi
done
if [ "$status" -eq 0 ]; then
  echo "bad case: the check exited 0"
  exit 1
fi
if [ "$missing" -gt 0 ]; then
  echo "bad case: $missing planted faults not reported"
  exit 1
fi
echo "bad case: the check failed as expected"
