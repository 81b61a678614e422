#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$repo/build/decision/unit}"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
: "${PDK_ROOT:?FAIL: PDK_ROOT is not set}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

rtl="$repo/rtl"
sources=("$rtl/clock_gate.sv" "$rtl/sram_256x32.sv" "$rtl/fdb.sv" "$rtl/psfp.sv" "$rtl/header_stage.sv")
kit=(-DFUNCTIONAL -DUNIT_DELAY=#0 "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram")
flags=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2 --timescale 1ns/1ps)

run_test() {
  local streams="$1"
  local dir="$build/streams_$streams"
  mkdir -p "$dir"
  echo "== decision_tb NUM_STREAMS=$streams"
  verilator "${flags[@]}" --Mdir "$dir" --top-module decision_tb -o decision_tb -GNUM_STREAMS="$streams" \
    "${sources[@]}" "${kit[@]}" "$here/decision_tb.sv" > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "FAIL: decision_tb did not build"; return 1; }
  # the sram model reports every access, so only the bench's own lines are shown
  "$dir/decision_tb" > "$dir/run.log" 2>&1 || true
  grep -v -E "Reading|Writing" "$dir/run.log" || true
  grep -q "^PASS decision_tb" "$dir/run.log" || { echo "FAIL: decision_tb NUM_STREAMS=$streams"; return 1; }
}

status=0
for streams in ${STREAMS:-24 16 40}; do
  run_test "$streams" || status=1
done

if [ "$status" -ne 0 ]; then
  echo "FAIL: decision unit tests"
  exit 1
fi
echo "PASS: decision unit tests"
