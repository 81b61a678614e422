#!/usr/bin/env bash
# relay unit testbench; fails on any failed test, a missing tool or model, or a missing summary
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${RELAY_BUILD:-$root/build/relay/unit}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref"

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 2; }
for model in "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
             "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
             "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"; do
  [ -f "$model" ] || { echo "missing model $model" >&2; exit 2; }
done

mkdir -p "$build"

# quiet copy of the SRAM model, which otherwise prints every access
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$build/sram_512x32_model.v"
grep -q 'parameter VERBOSE = 0' "$build/sram_512x32_model.v" || { echo "could not silence the SRAM model" >&2; exit 2; }

verilator --binary -Wno-INITIALDLY --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY=#0 \
  --top-module relay_tb --Mdir "$build/obj" -o relay_tb \
  "$here/relay_tb.sv" \
  "$root/rtl/rx_port.sv" "$root/rtl/queue_manager.sv" "$root/rtl/tx_port.sv" \
  "$root/rtl/clock_monitor.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sram_512x32.sv" \
  "$build/sram_512x32_model.v" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

"$build/obj/relay_tb" | tee "$build/sim.log"

summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1 || true)"
[ -n "$summary" ] || { echo "no summary line from the testbench" >&2; exit 1; }
failed="$(echo "$summary" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed$/\1/')"
[ "$failed" = "0" ] || exit 1
