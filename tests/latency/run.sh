#!/usr/bin/env bash
# cut-through latency from the C-TAG pop to the first word in each transmit FIFO; usage: run.sh [limit]
set -euo pipefail
cd "$(dirname "$0")/../.."
limit=${1:-12}
build=build/latency
mkdir -p "$build"

# the kit's SRAM models print every access unless told otherwise
for model in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$model.v" > "$build/$model.v"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module latency_tb --Mdir "$build/obj" -o latency \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$build"/sky130_sram_*.v rtl/*.sv tests/latency/latency_tb.sv \
  > "$build/build.log" 2>&1 || { grep -m 10 '%Error' "$build/build.log"; exit 1; }

"$build/obj/latency" +limit="$limit" | tee "$build/run.log"
grep -q '^LATENCY PASS' "$build/run.log"
