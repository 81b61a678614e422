#!/usr/bin/env bash
# usage: run.sh [database [wires]]; wires is the stem of the extracted SPEF
# (WIRES_slow.spef and WIRES_fast.spef), by default the database's own
set -euo pipefail
cd "$(dirname "$0")/../.."
export BUILD_DIR=${BUILD_DIR:-build/flow}
export NUM_THREADS=${NUM_THREADS:-2}
database=${1:-$BUILD_DIR/final.odb}
wires=${2:-${database%.odb}}
out=build/resets/$(basename "$database" .odb)
mkdir -p "$out"

command -v openroad >/dev/null || { echo "FAIL: openroad not found"; exit 1; }
for file in "$database" "${wires}_slow.spef" "${wires}_fast.spef"; do
  [ -f "$file" ] || { echo "FAIL: $file is missing (make reports extracts the wires)"; exit 1; }
done

# one session per corner, each with its own Liberty and wires
report=$out/report.txt
: > "$report"
status=0
for corner in ss_100C_1v60:slow ff_n40C_1v95:fast; do
  name=${corner%:*}
  rm -f "$out/$name.txt"
  start=$(date +%s)
  result=0
  RESET_CORNER=$name RESET_DB=$database RESET_SPEF=${wires}_${corner#*:}.spef RESET_REPORT=$out/$name.txt \
    timeout 3600 openroad -no_init -no_splash -exit -threads "$NUM_THREADS" tests/resets/check.tcl \
    > "$out/$name.log" 2>&1 || result=$?
  seconds=$(( $(date +%s) - start ))
  {
    [ ! -f "$out/$name.txt" ] || cat "$out/$name.txt"
    if [ $result -ne 0 ]; then
      tail -15 "$out/$name.log"
      echo "RESETS FAIL $name"
    fi
    echo "session: $seconds s, exit $result"
    echo
  } | tee -a "$report"
  if [ $result -ne 0 ] || ! grep -q "^RESETS PASS $name\$" "$out/$name.txt" 2>/dev/null; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "FAIL: recovery or removal on the reset endpoints ($report)"
  exit 1
fi
echo "PASS: recovery and removal on every reset endpoint at both corners"
