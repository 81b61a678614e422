#!/usr/bin/env bash
# The antenna check must pass the two clean test layouts and fail the two
# bad ones (tests/antenna/cases.py), each on met3.
set -euo pipefail
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
cases=build/antenna/cases
"$python" tests/antenna/cases.py "$FLOW_HOME/platforms/sky130hd/gds/sky130_fd_sc_hd.gds" "$cases"
status=0
for name in short long joined above; do
  result=0
  ANTENNA_TOP=$name tests/antenna/run.sh "$cases/$name.gds" > "$cases/$name.log" 2>&1 || result=$?
  case $name in
    short|joined) want=0 ;;
    *) want=1 ;;
  esac
  if [ $result -ne $want ]; then
    cat "$cases/$name.log"
    echo "FAIL: case $name exited $result, expected $want"
    status=1
  elif [ $want -eq 1 ] && ! grep -q '^wire met3 ratio' "build/antenna/$name/report.txt"; then
    echo "FAIL: case $name failed without the met3 wire in its report"
    status=1
  else
    echo "case $name: exit $result as expected$( [ $want -eq 1 ] && echo ": $(head -1 build/antenna/$name/report.txt)")"
  fi
done
[ $status -eq 0 ] && echo "PASS: the antenna check passes the clean cases and fails the bad ones"
exit $status
