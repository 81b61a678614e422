#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$repo/build/ports/unit}"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
: "${PDK_ROOT:?FAIL: PDK_ROOT is not set}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# kit models for the clock gate cell, zero delay
kit=(-DFUNCTIONAL -DUNIT_DELAY=#0 "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
flags=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2)
rtl="$repo/rtl"

run_test() {
  local top="$1"
  shift
  local dir="$build/$top"
  mkdir -p "$dir"
  echo "== $top"
  verilator "${flags[@]}" --Mdir "$dir" --top-module "$top" -o "$top" "$@" "$here/$top.sv" \
    > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; echo "FAIL: $top did not build"; return 1; }
  "$dir/$top" +seed="${SEED:-1}" | tee "$dir/run.log"
  grep -q "^PASS $top" "$dir/run.log" || { echo "FAIL: $top"; return 1; }
}

status=0
run_test pass_through_tb "$rtl/pass_through.sv" || status=1
run_test fifo_tb "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" "$rtl/async_fifo.sv" "${kit[@]}" || status=1
run_test loop_tb "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" "$rtl/async_fifo.sv" \
  "$rtl/mii_rx.sv" "$rtl/mii_tx.sv" "${kit[@]}" || status=1

if [ "$status" -ne 0 ]; then
  echo "FAIL: ports unit tests"
  exit 1
fi
echo "PASS: ports unit tests"
