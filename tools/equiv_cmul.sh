#!/usr/bin/env bash
# Equivalence of the three-product complex multiply against the four-product form
set -uo pipefail

# equiv_cmul.sh WORK WIDTH, WIDTH 18 (calibration, FFT), 19 (IFFT) or 8 (reduced)
work=$(realpath -m "$1")
width=$2
repo=$(cd "$(dirname "$0")/.." && pwd)
THREADS=${THREADS:-2}
BUDGET=${BUDGET:-900}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell
cell_lib=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
tech_lef=$kit/lef/sg13g2_tech.lef

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in/stages"

# Reference of the four-product form, netlist of the three-product form
echo "writing the reference of cmul_four_$width"
gatesyn ref --top "cmul_four_$width" -o "$work/in/ref.v" \
  "$repo/tests/unit/cmul_four_product.sv" "$repo/tests/unit/cmul_pair.sv" > "$work/ref.log" 2>&1 ||
  { tail -5 "$work/ref.log"; echo "verdict: none, the reference was not written"; exit 5; }
echo "synthesizing cmul_three_$width"
gatesyn --top "cmul_three_$width" --lib "$cell_lib" --lef "$tech_lef" --threads "$THREADS" --same-polarity \
  --stages "$work/in/stages" -o "$work/in/net.v" "$repo/rtl/ttd_cmul.sv" "$repo/tests/unit/cmul_pair.sv" > "$work/synth.log" 2>&1 ||
  { tail -5 "$work/synth.log"; echo "verdict: none, synthesis failed"; exit 5; }

# Registers are free, because the two forms hold different products
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v']
verilog_design1_top: cmul_four_$width
verilog_design2_top: cmul_three_$width
liberty_files: ['$cell_lib']
coarse_cells: true
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
clock: [clk]
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET
report_json: report.json
JOB

echo "checking cmul_three_$width against cmul_four_$width, at most $BUDGET s"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s"
grep "Verdict:" eqcheck.log | sed 's/^.*Verdict: /verdict: /' || echo "verdict: none printed"
exit $status
