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
# The layers are checked in ANTENNA_JOBS processes (2 by default, each about
# 9 GB on the final GDS), which take the layers in turn.
jobs=${ANTENNA_JOBS:-2}
layers=$(awk '/^LAYER /{name=$2} /ANTENNADIFF(SIDE)?AREARATIO/{print name}' "$tech_lef" | uniq)
[ -n "$layers" ] || { echo "FAIL: no antenna rule in $tech_lef"; exit 1; }
rm -f "$out"/report*.txt "$out"/check_*.log "$out"/check_*.err
pids=()
for job in $(seq 1 "$jobs"); do
  mine=$(echo $layers | tr ' ' '\n' | awk -v j="$job" -v n="$jobs" '(NR - 1) % n == j - 1' | tr '\n' ' ')
  [ -n "$mine" ] || continue
  ANTENNA_LAYERS="$mine" timeout 3600 "$python" tests/antenna/check.py "$gds" "$top" "$tech_lef" "$out/report_$job.txt" \
    > "$out/check_$job.log" 2> "$out/check_$job.err" &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
cat "$out"/report_*.txt > "$out/report.txt" 2>/dev/null || true
for log in "$out"/check_*.log; do
  job=${log##*_}; job=${job%.log}
  grep -v '^Warning' "$out/check_$job.err" || true
  cat "$log"
  if grep -q '^Warning' "$out/check_$job.err"; then
    echo "FAIL: KLayout warned while measuring (see $out/check_$job.err)"
    status=1
  fi
  grep -qx 'ANTENNA PASS' "$log" || status=1
done
checked=$(cat "$out"/check_*.log | grep -cE '^[a-z0-9]+: ([0-9]+ nets,|no shapes in the layout)')
[ "$checked" -eq "$(echo $layers | wc -w)" ] || { echo "FAIL: $checked of $(echo $layers | wc -w) layers reported"; status=1; }
echo "$(wc -l < "$out/report.txt") net pieces over an antenna limit in $out/report.txt"
[ $status -eq 0 ] && echo "ANTENNA PASS $layout" || { echo "ANTENNA FAIL $layout"; exit 1; }
