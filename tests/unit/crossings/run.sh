#!/usr/bin/env bash
# reset crossings testbench on the whole top; fails on any failed test, a missing tool or model, or a missing summary
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${CROSSINGS_BUILD:-$root/build/crossings/unit}"
rtl="${CROSSINGS_RTL:-$root/rtl}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref"

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 2; }
command -v python3 >/dev/null || { echo "python3 not found" >&2; exit 2; }
for model in "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
             "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
             "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
             "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"; do
  [ -f "$model" ] || { echo "missing model $model" >&2; exit 2; }
done

mkdir -p "$build"

# quiet copies of the SRAM models, which otherwise print every access
for model in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    "$kit/sky130_sram_macros/verilog/$model.v" > "$build/$model.v"
  grep -q 'parameter VERBOSE = 0' "$build/$model.v" || { echo "could not silence $model" >&2; exit 2; }
done

# the design's own file list, read from another RTL folder when CROSSINGS_RTL is set
files="$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
  | sed "s|^rtl/|$rtl/|")"

verilator --binary -Wno-INITIALDLY --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY=#0 \
  --top-module crossings_tb --Mdir "$build/obj" -o crossings_tb \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$build/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  $files "$here/crossings_tb.sv" \
  > "$build/verilator.log" 2>&1 || { grep -m 20 '%Error' "$build/verilator.log" || tail -40 "$build/verilator.log"; exit 1; }

# extra plusargs, split on spaces
"$build/obj/crossings_tb" ${CROSSINGS_PLUSARGS:-} | tee "$build/sim.log"

summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1 || true)"
[ -n "$summary" ] || { echo "no summary line from the testbench" >&2; exit 1; }
failed="$(echo "$summary" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed$/\1/')"
[ "$failed" = "0" ] || exit 1
