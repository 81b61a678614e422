#!/usr/bin/env bash
# usage: run.sh [layout]: the antenna check on a GDS, or on a flow database
# (.odb), which is first written as DEF and streamed with the cells' and
# SRAMs' GDS as the flow's GDS is. BUILD_DIR names the flow's build folder;
# LIMIT_SCALE scales the limits.
set -euo pipefail
cd "$(dirname "$0")/../.."
export BUILD_DIR=${BUILD_DIR:-build/flow}
layout=${1:-$BUILD_DIR/final.gds}
stem=$(basename "$layout"); stem=${stem%.*}
out=build/antenna/$stem
mkdir -p "$out"
python=${PYTHON_EXE:-python3}
tech_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

for tool in klayout "$python"; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$layout" ] || { echo "FAIL: $layout is missing"; exit 1; }
[ -f "$tech_lef" ] || { echo "FAIL: $tech_lef is missing"; exit 1; }

gds=$layout
if [[ $layout == *.odb ]]; then
  command -v openroad >/dev/null || { echo "FAIL: openroad not found"; exit 1; }
  [ -f "$BUILD_DIR/klayout.lyt" ] || { echo "FAIL: $BUILD_DIR/klayout.lyt is missing (make $BUILD_DIR/klayout.lyt)"; exit 1; }
  # the technology file's LEF paths count from the DEF's folder
  def=$BUILD_DIR/antenna_$stem.def
  echo "read_db $layout; write_def $def" > "$out/def.tcl"
  openroad -no_init -no_splash -exit "$out/def.tcl" > "$out/def.log" 2>&1 \
    || { tail -5 "$out/def.log"; echo "FAIL: DEF not written"; exit 1; }
  gds=$out/$stem.gds
  sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds
  klayout -zz -rd design_name=galeras_tsw -rd in_def="$def" \
    -rd in_files="$FLOW_HOME/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8.gds $sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8.gds" \
    -rd seal_file= -rd layer_map= -rd out_file="$gds" -rd tech_file="$BUILD_DIR/klayout.lyt" \
    -r "$FLOW_HOME/util/def2stream.py" > "$out/gds.log" 2>&1 \
    || { tail -5 "$out/gds.log"; echo "FAIL: GDS not written"; exit 1; }
  rm -f "$def"
fi

top=${ANTENNA_TOP:-galeras_tsw}
status=0
timeout 3600 "$python" tests/antenna/check.py "$gds" "$top" "$tech_lef" "$out/report.txt" \
  > "$out/check.log" 2> "$out/check.err" || status=$?
grep -v '^Warning' "$out/check.err" || true
cat "$out/check.log"
if [ -s "$out/check.err" ] && grep -q '^Warning' "$out/check.err"; then
  echo "FAIL: KLayout warned while measuring (see $out/check.err)"
  status=1
fi
[ $status -eq 0 ] && grep -qx 'ANTENNA PASS' "$out/check.log" || { echo "ANTENNA FAIL $layout"; exit 1; }
