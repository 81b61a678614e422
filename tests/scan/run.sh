#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../.." && pwd)"
build="${SCAN_BUILD:-$repo/build/scan}"
database="${1:-${SCAN_DB:-$repo/build/flow/final.odb}}"

fail() {
  echo "FAIL: $*"
  exit 1
}

# tools and models
for tool in openroad verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
srams="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
sram_models=("$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v")
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${sram_models[@]}" "$database"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# netlist
start=$SECONDS
netlist="$build/galeras_tsw.v"
rm -f "$netlist"
SCAN_DB="$database" SCAN_NETLIST="$netlist" timeout 1800 openroad -no_init -no_splash -exit "$here/netlist.tcl" \
  > "$build/netlist.log" 2>&1 || { tail -20 "$build/netlist.log"; fail "netlist not written from $database"; }
[ -s "$netlist" ] || fail "netlist not written from $database"
echo "netlist: $database, $(grep -c '^ sky130_' "$netlist") cells, $((SECONDS - start)) s"

# The SRAM models print every access, and the SRAMs are clocked while
# shifting, so quiet copies are simulated.
models=()
for model in "${sram_models[@]}"; do
  quiet="$build/$(basename "$model")"
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$model" > "$quiet"
  grep -q 'parameter VERBOSE = 0' "$quiet" || fail "could not silence $model"
  models+=("$quiet")
done

# chains
# With BREAK_CHAIN set, the chains are traced on the netlist as written but a
# copy, in which one flop of that chain is bypassed, is simulated. That chain
# must then fail.
start=$SECONDS
simulated="$netlist"
sim_dir="$build/sim"
break_args=()
if [ -n "${BREAK_CHAIN:-}" ]; then
  simulated="$build/galeras_tsw_break_$BREAK_CHAIN.v"
  sim_dir="$build/sim_break_$BREAK_CHAIN"
  break_args=(--break-chain "$BREAK_CHAIN" --broken "$simulated")
fi
mkdir -p "$sim_dir"
python3 "$here/chains.py" "$netlist" --models "$cells/sky130_fd_sc_hd.v" "${sram_models[@]}" \
  --header "$sim_dir/chains.svh" --order "$build/chains.txt" --margin "${SCAN_MARGIN:-256}" "${break_args[@]}" \
  | tee "$build/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains not traced"
echo "trace: $((SECONDS - start)) s"

# simulation model
start=$SECONDS
timeout "${SCAN_BUILD_TIMEOUT:-7200}" verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  -DFUNCTIONAL -DUNIT_DELAY=#0 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  --top-module scan_tb --Mdir "$sim_dir/obj" -o scan_tb -I"$sim_dir" \
  "$here/scan_tb.sv" "$simulated" "${models[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$sim_dir/verilator.log" 2>&1 || { tail -30 "$sim_dir/verilator.log"; fail "simulation model did not build"; }
echo "build: $((SECONDS - start)) s"

# shift
start=$SECONDS
timeout "${SCAN_RUN_TIMEOUT:-3600}" "$sim_dir/obj/scan_tb" > "$sim_dir/run.log" 2>&1 \
  || { tail -30 "$sim_dir/run.log"; fail "simulation did not finish"; }
grep -E '^chain ' "$sim_dir/run.log" || true
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$sim_dir/run.log" || true)"
echo "shift: $((SECONDS - start)) s"
[ -n "$summary" ] || fail "no summary from the testbench"
echo "$summary"
[ "$(grep -c '  PASS$' "$sim_dir/run.log")" -eq 16 ] && [ "$summary" = "16 passed, 0 failed" ] || fail "scan shift"
echo "PASS"
