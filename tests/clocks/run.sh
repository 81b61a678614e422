#!/usr/bin/env bash
# usage: run.sh [database]; LIMIT_SCALE scales the limits and BUILD_DIR names the flow's build folder
set -euo pipefail
cd "$(dirname "$0")/../.."
export BUILD_DIR=${BUILD_DIR:-build/flow}
export NUM_THREADS=4
database=${1:-$BUILD_DIR/final.odb}
out=build/clocks/$(basename "$database" .odb)
mkdir -p "$out"

command -v openroad >/dev/null || { echo "FAIL: openroad not found"; exit 1; }
[ -f "$database" ] || { echo "FAIL: $database is missing"; exit 1; }

# one session per corner, because each loads a single Liberty corner
report=$out/report.txt
: > "$report"
status=0
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  rm -f "$out/$corner.txt"
  start=$(date +%s)
  result=0
  CLOCK_CORNER=$corner CLOCK_DB=$database CLOCK_REPORT=$out/$corner.txt \
    timeout 3600 openroad -no_init -no_splash -exit -threads 4 tests/clocks/check.tcl \
    > "$out/$corner.log" 2>&1 || result=$?
  seconds=$(( $(date +%s) - start ))
  {
    [ ! -f "$out/$corner.txt" ] || cat "$out/$corner.txt"
    if [ $result -ne 0 ]; then
      tail -15 "$out/$corner.log"
      echo "CLOCKS FAIL $corner"
    fi
    echo "session: $seconds s, exit $result"
    echo
  } | tee -a "$report"
  if [ $result -ne 0 ] || ! grep -q "^CLOCKS PASS $corner\$" "$out/$corner.txt" 2>/dev/null; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "FAIL: clock insertion or skew"
  exit 1
fi
echo "PASS: clock insertion and skew at every corner"
