#!/usr/bin/env bash
# Run the protocol models

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/protocol"
limit=300
mkdir -p "$out"

# Build and check one model
check() {
  local name=$1
  local model=$2
  echo "model $name: generating C with rumur"
  rumur --threads 2 --deadlock-detection stuck --output "$out/$name.c" "$model"
  echo "model $name: compiling"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  echo "model $name: checking (limit ${limit} s)"
  local status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  grep -A2 "^State Space Explored" "$out/$name.log" | tail -1
  if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, time limit reached"
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    grep -m 3 -i "error\|failed\|violated\|not hit" "$out/$name.log" || true
    echo "model $name: FAIL, see $out/$name.log"
    return 1
  fi
  echo "model $name: PASS"
}

failed=0

check messages "$root/protocol/messages.m" || failed=1

# Repeat without the SKIP command, so that draining rests on traffic alone
sed 's/^  SKIP_COMMAND: true;/  SKIP_COMMAND: false;/' "$root/protocol/messages.m" > "$out/messages_no_skip.m"
grep -q "SKIP_COMMAND: false" "$out/messages_no_skip.m"
check messages_no_skip "$out/messages_no_skip.m" || failed=1

check pipeline "$root/protocol/pipeline.m" || failed=1

if [ "$failed" -ne 0 ]; then
  echo "protocol models: FAIL"
  exit 1
fi
echo "protocol models: PASS"
