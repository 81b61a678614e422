#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../.." && pwd)"
build="${SCAN_BUILD:-$repo/build/scan}"
chain="${BREAK_CHAIN:-3}"
mkdir -p "$build"
log="$build/break_$chain.log"

# The shift must fail on the chain with a bypassed flop, and on no other.
if BREAK_CHAIN="$chain" "$here/run.sh" "$@" > "$log" 2>&1; then
  cat "$log"
  echo "FAIL: scan shift passed with chain $chain broken"
  exit 1
fi
grep -E '^(chain|broken|[0-9]+ passed|FAIL)' "$log" || true
line="$(printf 'chain %2d ' "$chain")"
grep -q "^$line.* FAIL " "$log" || { echo "FAIL: chain $chain was not reported as failing"; exit 1; }
[ "$(grep -c '  PASS$' "$log")" -eq 15 ] || { echo "FAIL: other chains did not pass"; exit 1; }
grep -qx '15 passed, 1 failed' "$log" || { echo "FAIL: no summary from the testbench"; exit 1; }
echo "PASS: the scan shift fails on chain $chain alone"
