#!/bin/bash
# Four-state reset check of the top

root=$(cd "$(dirname "$0")/.." && pwd)
build=${RESET_X_BUILD:-$root/build/reset_x}
rtl=${RESET_X_RTL:-$root/rtl}
mkdir -p "$build"

# Compile the top with the macro and clock gate models
echo "reset_x: compiling with Icarus from $rtl"
if ! iverilog -g2012 -o "$build/tbr_reset_x.vvp" -s tbr_reset_x_tb \
  "$rtl"/lib/*.sv "$rtl"/cull_lane/*.sv "$rtl"/tbr/*.sv \
  "$root/sim/fakeregfile_64x64.sv" "$root/tests/reset_x/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/reset_x/tbr_reset_x_tb.sv" > "$build/compile.log" 2>&1; then
  grep -v "cannot be synthesized" "$build/compile.log" | head -20
  echo "RESET_X FAIL: compilation"
  exit 1
fi

# Run with every flop starting at X
echo "reset_x: running"
vvp -n "$build/tbr_reset_x.vvp" "$@" 2>&1 | tee "$build/run.log" | grep -v "^VCD"
if ! grep -q "^RESET_X PASS" "$build/run.log"; then
  exit 1
fi
