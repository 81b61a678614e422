#!/usr/bin/env bash
# usage: run.sh [--rtl DIR] [--build DIR]   (the RTL folder holds the design files under their own names)
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "XSTATE FAIL: $*"
  exit 1
}

rtl=rtl
build=build/xstate
while [ $# -gt 0 ]; do
  case $1 in
    --rtl|--build)
      [ $# -ge 2 ] || fail "$1 needs a folder"
      [ "$1" = --rtl ] && rtl=$2 || build=$2
      shift 2
      ;;
    *)
      fail "unknown argument $1"
      ;;
  esac
done

mkdir -p "$build" || fail "cannot make $build"
rm -f "$build/xstate.vvp" "$build/compile.log" "$build/run.log"

# tools and files
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is ${version:-unknown}"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json cannot be read"
sources=()
for file in $files; do
  [ -f "$rtl/$(basename "$file")" ] || fail "$rtl/$(basename "$file") is missing"
  sources+=("$rtl/$(basename "$file")")
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tests/xstate/xstate_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# the kit's SRAM models read mem before declaring it, which Icarus refuses, and print every access,
# so a copy declares it first and is quiet
for model in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$model.v
  [ -f "$kit" ] || fail "$kit is missing"
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
      -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$kit" > "$build/$model.v"
  [ "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$build/$model.v")" = 1 ] \
    && grep -q '^  reg \[DATA_WIDTH-1:0\] mem' "$build/$model.v" \
    && grep -q 'parameter VERBOSE = 0' "$build/$model.v" \
    || fail "the kit model $model has changed, so its copy cannot be made"
done

# compile
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s xstate_tb -o "$build/xstate.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$build"/sky130_sram_*.v "${sources[@]}" \
    tests/xstate/xstate_tb.sv > "$build/compile.log" 2>&1; then
  grep -E 'error|sorry' "$build/compile.log" | grep -v 'constant selects in always_' | sort | uniq -c | head -40
  fail "Icarus cannot compile the design ($build/compile.log)"
fi

# run
timeout 1200 vvp -n "$build/xstate.vvp" > "$build/run.log" 2>&1
status=$?
grep -v '^VCD\|^\$finish' "$build/run.log" | tail -n 30
[ $status -eq 0 ] || fail "vvp ended with status $status"
[ "$(grep -c '^XSTATE ' "$build/run.log")" = 1 ] || fail "the run printed no single verdict"
grep -q '^XSTATE PASS$' "$build/run.log" || exit 1
