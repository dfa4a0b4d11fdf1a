#!/usr/bin/env bash
# Equivalence after reset of a changed RTL level against the original
set -euo pipefail

# equiv_reset.sh TOP WORK RESET_CYCLES ORIGINAL... -- CHANGED...
# Both designs start from their active-low resets, with every register that they do not
# set free, and from then on every output must agree under every input, with scan off.
# An edge does not count in the cycle in which a clear ends. CLOCKS, RESETS and OFF name
# the clocks, the resets and the inputs held at 0, the channel's unless given.
top=$1
work=$2
reset_cycles=$3
shift 3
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
THREADS=${THREADS:-4}
clocks=""
for name in ${CLOCKS:-pclk sclk}; do clocks="${clocks:+$clocks, }$name"; done
resets=""
for name in ${RESETS:-prst_n srst_n}; do resets="${resets:+$resets, }$name: 0"; done
constants=""
for name in ${OFF:-scan_en test_mode}; do constants="${constants:+$constants, }$name: 0"; done
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
tech_lef=$kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in/stages"

# Reference of the original, netlist of the changed level
echo "writing the reference of $top"
gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" \
  -o "$work/in/ref.v" "${original[@]}" > "$work/ref.log" 2>&1 ||
  { tail -5 "$work/ref.log"; echo "verdict: none, the reference was not written"; exit 5; }
echo "synthesizing the changed $top"
gatesyn --top "$top" --lib "$cell_lib" --lib "$sram_lib" --lef "$tech_lef" --threads "$THREADS" --same-polarity \
  --stages "$work/in/stages" -o "$work/in/net.v" "${changed[@]}" > "$work/synth.log" 2>&1 ||
  { tail -5 "$work/synth.log"; echo "verdict: none, synthesis failed"; exit 5; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: ['$cell_lib', '$sram_lib']
coarse_cells: true
golden_x: free
registers: free
mode: reset
clock: [$clocks]
reset: {$resets}
reset_cycles: $reset_cycles
unset_registers: fixed
constants: {$constants}
control_rule: off
race: hold
crossings: best_effort
hints: ['in/stages']
threads: $THREADS
budget_wall_s: ${BUDGET_S:-900}
report_json: report.json
JOB

cd "$work"
status=0
echo "proving $top after $reset_cycles reset cycles"
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep "Verdict:" eqcheck.log | sed 's/^.*Verdict: /verdict: /' || echo "verdict: none printed"
exit $status
