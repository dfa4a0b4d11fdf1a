#!/usr/bin/env bash
# Output deadline margin
# Builds the tile testbench with a probe bound into the output buffer and prints, for the
# workload, mode_n and switch runs, the least time between a beam word's write and its read.
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the grade from the first argument or CHECK_GRADE, 150 as for the checks
grade=${1:-${CHECK_GRADE:-150}}
out=${MARGIN_OUT:-build/checks/$grade/margin}
rtl=${RTL_DIR:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
echo "margin: grade $grade, RTL in $rtl, work in $out"

# Derive the bench for the grade, with the extra switch orderings that the review found
# The three runs below take the same path through it as through the locked bench.
bench=$out/bench/ttd_tile_tb.sv
python3 scripts/grade_bench.py "$grade" "$bench" --orderings > "$out/bench.log" || { cat "$out/bench.log"; exit 1; }
echo "margin: $(head -1 "$out/bench.log")"

# Build the bench with the probe
echo "margin: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --top-module ttd_tile_tb -Mdir "$out/obj" -o tb \
  "$rtl"/*.sv tests/unit/kit_cells.sv "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -Itb tb/ttd_tb_pkg.sv "$bench" scripts/output_margin_probe.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "margin: build failed, log in $out/build.log"; exit 1; }

# Run the three runs that replay the model's vectors
status=0
for run in workload mode_n switch; do
  case $run in
    workload) mode="mode W" ;;
    mode_n) mode="mode N" ;;
    switch) mode="W to N to W" ;;
  esac
  "$out/obj/tb" "+test=$run" > "$out/$run.log" 2>&1 || status=1
  grep -q "^BENCH PASS" "$out/$run.log" || { status=1; echo "margin: $run: no BENCH PASS, log in $out/$run.log"; }
  line=$(grep "^MARGIN" "$out/$run.log" || true)
  if [[ $line =~ reads\ ([0-9]+)\ least\ ([0-9.]+)\ ns\ at\ an\ sclk\ period\ of\ ([0-9.]+)\ ns,\ least\ ([0-9.]+)\ sclk ]]; then
    echo "margin: grade $grade $run ($mode): least ${BASH_REMATCH[2]} ns at an sclk period of ${BASH_REMATCH[3]} ns," \
      "least ${BASH_REMATCH[4]} sclk cycles, over ${BASH_REMATCH[1]} reads"
  else
    status=1
    echo "margin: $run: MARGIN missing, log in $out/$run.log"
  fi
done

# Run the switch with the extra orderings, four at a time
echo "margin: switch orderings, 36 runs with mode_sel dropped inside the handover and 12 with sclk raised at once"
orderings=$out/orderings.txt
: > "$orderings"
{
  for hold in 10000 15000 20000; do
    for seed in $(seq 1 12); do echo "+quick_hold=$hold +seed=$seed"; done
  done
  for seed in $(seq 30 41); do echo "+fast_back +seed=$seed"; done
} | xargs -P 4 -I{} bash -c '
  name=$(echo "{}" | tr -d "+" | tr " =" "__")
  "$0/obj/tb" +test=switch {} > "$0/ordering_$name.log" 2>&1
  pass=$(grep -c "^BENCH PASS" "$0/ordering_$name.log")
  least=$(grep -o "least [0-9.]* ns" "$0/ordering_$name.log" | head -1 | cut -d" " -f2)
  echo "{} pass=$pass least=${least:-missing}" >> "$1"' "$out" "$orderings"
runs=$(wc -l < "$orderings")
failed=$(grep -c -v "pass=1 least=[0-9]" "$orderings" || true)
least=$(grep -o "least=[0-9.]*" "$orderings" | cut -d= -f2 | sort -g | head -1)
if [ "$runs" -ne 48 ] || [ "$failed" -ne 0 ] || [ -z "$least" ]; then
  status=1
  echo "margin: switch orderings: $runs runs, $failed without BENCH PASS or a margin, list in $orderings"
else
  echo "margin: grade $grade switch orderings: least $least ns over $runs runs, worst $(awk '{split($NF, a, "="); print a[2], $1, $2}' "$orderings" | sort -g | head -1 | cut -d" " -f2-)"
fi
exit $status
