#!/bin/bash
# Sign-off steps after the build

set -u
cd "$(dirname "$0")/.."
cores=${SIGNOFF_RUN_CORES:-8}
log_dir=build/signoff_steps
mkdir -p "$log_dir"
make_command=${MAKE:-make}

# Run one step into its own log
# Every step runs even when an earlier one fails, so that one run shows
# every miss.
step() {
  local name=$1
  shift
  echo "signoff: $name started at $(date +%H:%M:%S)"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "signoff: $name passed at $(date +%H:%M:%S)"
    return 0
  fi
  echo "signoff: $name FAILED at $(date +%H:%M:%S), last lines of $log_dir/$name.log:"
  tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
  return 1
}

# Run the checks that read only the build beside signoff
# signoff of the top reads the lane's report, so the lane goes first, and
# the flat IR check and the hand-off power read the top's power run. The
# other steps need only the layouts and take four cores at most, beside
# signoff's eight.
side_steps() {
  local status=0
  step handoff "$make_command" handoff || status=1
  step scan-shift "$make_command" scan-shift || status=1
  step own-checks "$make_command" own-checks || status=1
  step formal "$make_command" formal || status=1
  return $status
}
side_steps &
side=$!

status=0
for level in cull_lane tbr; do
  step "signoff-$level" signoff run "signoff/$level.toml" -j "$cores" --record --out "build/signoff/$level" || status=1
  grep -E '^SIGNOFF ' "$log_dir/signoff-$level.log" | tail -1
done
step flat-ir "$make_command" flat-ir || status=1
step ir-maps "$make_command" ir-maps || status=1
wait "$side" || status=1
step handoff-power "$make_command" handoff-power || status=1
echo "signoff: finished with status $status"
exit $status
