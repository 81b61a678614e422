#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$repo/build/control/unit}"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
: "${PDK_ROOT:?FAIL: PDK_ROOT is not set}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# kit models for the clock gate cell and the SRAM, zero delay
kit=(-DFUNCTIONAL -DUNIT_DELAY=#0 "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
flags=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps -O2)
rtl="$repo/rtl"

run_test() {
  local top="$1"
  shift
  local dir="$build/$top"
  mkdir -p "$dir"
  echo "== $top"
  verilator "${flags[@]}" --Mdir "$dir" --top-module "$top" -o "$top" "$@" "$here/$top.sv" \
    > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; echo "FAIL: $top did not build"; return 1; }
  # the SRAM model reports every access, so only the verdict lines are shown
  "$dir/$top" > "$dir/run.log" 2>&1 || true
  grep -E "^(PASS|FAIL)|checks" "$dir/run.log" || true
  grep -q "^PASS $top" "$dir/run.log" || { echo "FAIL: $top"; return 1; }
}

status=0
run_test tb_control "$here/standin_unit.sv" "$rtl/reg_port.sv" "$rtl/csr.sv" "$rtl/clock_stop.sv" \
  "$rtl/reset_sync.sv" "$rtl/sync_2ff.sv" "$rtl/clock_gate.sv" "${kit[@]}" || status=1
run_test tb_tx_select "$rtl/tx_select.sv" "$rtl/sync_2ff.sv" "$rtl/clock_gate.sv" "$rtl/sram_256x32.sv" \
  "$sram" "${kit[@]}" || status=1

if [ "$status" -ne 0 ]; then
  echo "FAIL: control unit tests"
  exit 1
fi
echo "PASS: control unit tests"
