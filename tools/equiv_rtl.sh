#!/usr/bin/env bash
# Equivalence of a changed RTL module against the original
set -euo pipefail

# equiv_rtl.sh TOP WORK ORIGINAL... -- CHANGED...
top=$1
work=$2
shift 2
original=()
while [ "$1" != "--" ]; do
  original+=("$(realpath "$1")")
  shift
done
shift
changed=()
for file in "$@"; do
  changed+=("$(realpath "$file")")
done
THREADS=${THREADS:-2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell
cell_lib=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
tech_lef=$kit/lef/sg13g2_tech.lef

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in/stages"

# Reference of the original, netlist of the changed module
echo "writing the reference of $top"
gatesyn ref --top "$top" -o "$work/in/ref.v" "${original[@]}" > "$work/ref.log" 2>&1 ||
  { tail -5 "$work/ref.log"; echo "verdict: none, the reference was not written"; exit 5; }
echo "synthesizing the changed $top"
gatesyn --top "$top" --lib "$cell_lib" --lef "$tech_lef" --threads "$THREADS" --same-polarity \
  --stages "$work/in/stages" -o "$work/in/net.v" "${changed[@]}" > "$work/synth.log" 2>&1 ||
  { tail -5 "$work/synth.log"; echo "verdict: none, synthesis failed"; exit 5; }

# Register by register, from the first clock edge
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: ['$cell_lib']
coarse_cells: true
registers: paired
mode: strict
clock: [clk]
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 600
report_json: report.json
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep "Verdict:" eqcheck.log | sed 's/^.*Verdict: /verdict: /' || echo "verdict: none printed"
exit $status
