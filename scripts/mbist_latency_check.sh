#!/bin/bash
# BIST latency check at the top's ports (tests/mbist/tbr_mbist_tb.sv)
# MBIST_SV names another copy of the BIST controller in place of
# rtl/tbr/mbist.sv, for the broken copies of tests/cases/mbist_latency_bad.sh.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${MBIST_LATENCY_BUILD:-$root/build/mbist_latency}
mbist_sv=${MBIST_SV:-$root/rtl/tbr/mbist.sv}
mkdir -p "$build"
cd "$root"

# The design's files as designs/tbr.json lists them, with the BIST
# controller taken from MBIST_SV
if ! files=$(python3 - "$mbist_sv" <<'PY'
import json, sys
design = json.load(open("designs/tbr.json"))
if "rtl/tbr/mbist.sv" not in design["files"]:
    sys.exit("rtl/tbr/mbist.sv is not in designs/tbr.json")
print(" ".join(sys.argv[1] if name == "rtl/tbr/mbist.sv" else name for name in design["files"]))
PY
); then
  echo "MBIST_LATENCY FAIL: could not read designs/tbr.json"
  exit 1
fi

echo "mbist_latency: compiling with Icarus, BIST controller $mbist_sv"
if ! iverilog -g2012 -o "$build/tbr_mbist.vvp" -s tbr_mbist_tb $files \
  sim/fakeregfile_64x64.sv tests/reset_x/ICGx1_ASAP7_75t_R.sv \
  tests/mbist/tbr_mbist_tb.sv > "$build/compile.log" 2>&1; then
  grep -v "cannot be synthesized" "$build/compile.log" | head -20
  echo "MBIST_LATENCY FAIL: compilation"
  exit 1
fi

echo "mbist_latency: running"
timeout 600 vvp -n "$build/tbr_mbist.vvp" > "$build/run.log" 2>&1
grep -E "^(mbist_latency|MBIST_LATENCY)" "$build/run.log"
if ! grep -qx "MBIST_LATENCY PASS" "$build/run.log"; then
  grep -q "^MBIST_LATENCY FAIL" "$build/run.log" || echo "MBIST_LATENCY FAIL: the run ended without a verdict"
  exit 1
fi
