#!/usr/bin/env bash
# Equivalence of a stitched netlist against the RTL
set -euo pipefail

: "${LEVEL:?}" "${BUILD_DIR:?}" "${RTL_FILES:?}" "${NETLIST:?}" "${CLOCKS:?}"
THREADS=${THREADS:-4}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
repo=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath "$BUILD_DIR")/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, which the netlist copy lacks too
echo "writing the reference of $LEVEL"
rtl=()
for file in $RTL_FILES; do
  rtl+=("$repo/$file")
done
gatesyn ref --top "$LEVEL" --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"
cp "$NETLIST" "$work/in/net.v"
if [ -d "$BUILD_DIR/stages" ]; then
  cp -r "$BUILD_DIR/stages" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  hints=""
fi

# An x in the reference may take any value where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

clocks=$(echo $CLOCKS | sed 's/ /, /g')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $LEVEL
verilog_design2_top: $LEVEL
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
$hints
JOB

echo "checking $NETLIST against the RTL of $LEVEL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -eq 0 ]; then
  echo "equivalence of $LEVEL: proved"
else
  echo "equivalence of $LEVEL: not proved (eqcheck exit $status)"
fi
exit $status
