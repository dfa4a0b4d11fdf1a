#!/usr/bin/env bash
# Output deadline margin
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the grade from the first argument or CHECK_GRADE, 150 as for the checks
grade=${1:-${CHECK_GRADE:-150}}
out=${MARGIN_OUT:-build/checks/$grade/margin}
rtl=${RTL_DIR:-rtl}
seeds=${MARGIN_SEEDS:-12}
jobs=${MARGIN_JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
echo "margin: grade $grade, RTL in $rtl, work in $out"

# Four handshake crossings of the clock mux at 5 ns each
least_allowed=20

# Set another hold count of the clock mux in a copy of the RTL
if [ -n "${MARGIN_HOLD:-}" ]; then
  rm -rf "$out/rtl"
  cp -r "$rtl" "$out/rtl"
  sed -i "s/parameter int HOLD_CYCLES = [0-9]*/parameter int HOLD_CYCLES = $MARGIN_HOLD/" "$out/rtl/ttd_clock_mux.sv"
  grep -q "parameter int HOLD_CYCLES = $MARGIN_HOLD\$" "$out/rtl/ttd_clock_mux.sv" \
    || { echo "FAIL  $rtl/ttd_clock_mux.sv has no HOLD_CYCLES to set"; exit 1; }
  rtl=$out/rtl
  echo "margin: hold count set to $MARGIN_HOLD in $rtl"
fi

# Read the hold count of the mux, which the burst orderings aim at
# A mux without one follows every select at once, and the bursts then hold mode_sel for 128 cycles.
hold=$(sed -n 's/.*parameter int HOLD_CYCLES = \([0-9][0-9]*\).*/\1/p' "$rtl/ttd_clock_mux.sv")
echo "margin: clock mux hold count ${hold:-none}"
hold=${hold:-128}

# Derive the bench for the grade, with the switch orderings of the margin measurement
# The three runs below take the same path through it as through the locked bench.
bench=$out/bench/ttd_tile_tb.sv
python3 scripts/grade_bench.py "$grade" "$bench" --orderings > "$out/bench.log" || { cat "$out/bench.log"; exit 1; }
echo "margin: $(head -1 "$out/bench.log")"

# Build the bench with the probe and the RTL's assertions
echo "margin: building"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --top-module ttd_tile_tb -Mdir "$out/obj" -o tb \
  "$rtl"/*.sv tests/unit/kit_cells.sv "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -Itb tb/ttd_tb_pkg.sv "$bench" scripts/output_margin_probe.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL  build of the bench, log in $out/build.log"; exit 1; }

# List the runs by class
runs=$out/runs.txt
{
  echo "workload +test=workload"
  echo "mode_n +test=mode_n"
  echo "switch +test=switch"
  for hold_ps in 10000 15000 20000; do
    for seed in $(seq 1 12); do echo "review +test=switch +quick_hold=$hold_ps +seed=$seed"; done
  done
  for seed in $(seq 30 41); do echo "review +test=switch +fast_back +seed=$seed"; done
  for seed in $(seq 1 "$seeds"); do
    phase=""
    [ $((seed % 2)) -eq 1 ] || phase=" +free_phase"
    echo "changes +test=switch +burst=changes3 +seed=$seed$phase"
    echo "changes +test=switch +burst=changes5 +seed=$seed$phase"
    echo "switches +test=switch +burst=switches +seed=$seed$phase"
    echo "hold +test=switch +burst=hold +hold_cycles=$hold +seed=$seed$phase"
    echo "hold +test=switch +burst=hold +aim +hold_cycles=$hold +seed=$seed$phase"
    echo "hold +test=switch +burst=hold_n +aim +hold_cycles=$hold +seed=$seed$phase"
    echo "return +test=switch +burst=return +seed=$seed$phase"
    for slot in 19 20 21; do
      echo "return +test=switch +burst=return +aim_slot=$slot +seed=$seed$phase"
      echo "single +test=switch +burst=single +hold_cycles=$hold +aim_slot=$slot +seed=$seed"
      echo "single +test=switch +burst=single +hold_cycles=$hold +aim_slot=$slot +seed=$seed +free_phase"
    done
  done
} > "$runs"
total=$(wc -l < "$runs")
echo "margin: $total runs, $jobs at a time"

# Run each and keep one line of results
# Every run goes on after a failed assertion, so that its margin is still printed.
results=$out/results.txt
: > "$results"
export out results
xargs -P "$jobs" -L 1 -a "$runs" bash -c '
  class=$0
  name=$(echo "$*" | tr -d "+" | tr " =" "__")
  log=$out/$class.$name.log
  timeout 900 "$out/obj/tb" "$@" +verilator+error+limit+1000 > "$log" 2>&1 || true
  pass=$(grep -c "^BENCH PASS" "$log" || true)
  overrun=$(grep -c "output_overrun" "$log" || true)
  asserted=$(grep "Assertion failed" "$log" | grep -c -v "output_overrun" || true)
  margin=$(grep "^MARGIN" "$log" || true)
  if [[ $margin =~ least\ (-?[0-9.]+)\ ns.*\ ([0-9]+)\ late ]]; then
    least=${BASH_REMATCH[1]}
    late=${BASH_REMATCH[2]}
  else
    least=missing
    late=missing
  fi
  probe=$(grep "^MUXPROBE" "$log" || true)
  if [[ $probe =~ reversals\ ([0-9]+)\ offsets\ (-?[0-9]+)\ to\ (-?[0-9]+).*most\ lost\ ([0-9.]+)\ ns ]]; then
    reversal=${BASH_REMATCH[1]}:${BASH_REMATCH[2]}:${BASH_REMATCH[3]}:${BASH_REMATCH[4]}
  else
    reversal=missing
  fi
  echo "$class least=$least pass=$pass overrun=$overrun asserted=$asserted late=$late reversal=$reversal $*" >> "$results"
  echo "margin: $class $* least $least ns"'

# Judge every run
failures=()
while read -r class least pass overrun asserted late reversal arguments; do
  [[ $least == least=missing ]] && failures+=("$class $arguments: no MARGIN line")
  [[ $reversal == reversal=missing ]] && failures+=("$class $arguments: no MUXPROBE line")
  [[ $pass == pass=1 ]] || failures+=("$class $arguments: no BENCH PASS")
  [[ $overrun == overrun=0 ]] || failures+=("$class $arguments: output_overrun fired ${overrun#overrun=} times")
  [[ $asserted == asserted=0 ]] || failures+=("$class $arguments: ${asserted#asserted=} other assertions failed")
  [[ $late == late=0 ]] || failures+=("$class $arguments: ${late#late=} samples read before they were written")
done < "$results"
[ "$(wc -l < "$results")" -eq "$total" ] || failures+=("$(wc -l < "$results") results for $total runs")

# Report the least margin of each class and of all orderings
echo "margin: grade $grade, least margin by class"
printf "margin:   %-9s %5s %6s %12s  %s\n" class runs failed "least (ns)" "worst run"
for class in workload mode_n switch review changes switches hold return single; do
  lines=$(grep "^$class " "$results" | grep -v "least=missing" | sort -t= -k2 -g || true)
  count=$(grep -c "^$class " "$results" || true)
  bad=$(grep "^$class " "$results" | grep -c -v "pass=1 overrun=0 asserted=0 late=0" || true)
  [ -n "$lines" ] || { failures+=("$class: no margin measured"); continue; }
  printf "margin:   %-9s %5d %6d %12s  %s\n" "$class" "$count" "$bad" \
    "$(head -1 <<< "$lines" | awk '{print substr($2, 7)}')" "$(head -1 <<< "$lines" | cut -d" " -f8-)"
done
worst=$(grep -v "^workload \|^mode_n \|least=missing" "$results" | sort -t= -k2 -g | awk "NR == 1")
least=$(awk '{print substr($2, 7)}' <<< "$worst")
echo "margin: grade $grade: least $least ns over all switch orderings ($(cut -d" " -f8- <<< "$worst")), at least $least_allowed ns required"
if [ -z "$least" ] || awk -v least="$least" -v allowed="$least_allowed" 'BEGIN { exit !(least < allowed) }'; then
  failures+=("least margin ${least:-missing} ns, under $least_allowed ns: $(cut -d" " -f1,8- <<< "$worst")")
fi

# Report the reversed handovers of each class, by the pclk_w edges from the commit to the fall of
# the synchronized select
# The single orderings must reach a fall at the commit edge itself, the latest fall that still
# lets the handover start, which costs the most.
echo "margin: reversed handovers by class"
for class in review changes switches hold return single; do
  grep "^$class " "$results" | awk -v class="$class" '
    { split(substr($7, 10), field, ":"); count += field[1]
      if (field[1] > 0 && (low == "" || field[2] < low)) low = field[2]
      if (field[1] > 0 && (high == "" || field[3] > high)) high = field[3]
      if (field[4] > lost) lost = field[4] }
    END { if (count > 0) printf "margin:   %-9s %5d reversals, select fall %d to %d edges after the commit, most pclk_w progress lost %.3f ns\n", class, count, low, high, lost
          else printf "margin:   %-9s     0 reversals\n", class }'
done
single_low=$(grep "^single " "$results" | awk '{ split(substr($7, 10), field, ":"); if (field[1] > 0) print field[2] }' | sort -n | head -1)
[ "$single_low" = "0" ] || failures+=("single: no aimed ordering lets the select fall at the commit edge (earliest ${single_low:-none})")

# Give the verdict
for failure in "${failures[@]}"; do echo "FAIL  $failure"; done
if [ ${#failures[@]} -gt 0 ]; then
  echo "output deadline margin at grade $grade: FAIL (${#failures[@]} failed)"
  exit 1
fi
echo "output deadline margin at grade $grade: PASS"
