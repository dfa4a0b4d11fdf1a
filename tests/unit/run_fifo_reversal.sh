#!/usr/bin/env bash
# Configuration FIFO through a reversed mux handover, a header in every slot
#
# run_fifo_reversal.sh WORK [DEPTH]
# DEPTH defaults to the tile's FIFO depth in rtl/ttd_tile.sv. Every mode_sel fall from 1440 to
# 1510 ns, around the end of the mux's hold count, at three clock phase sets, must leave every
# request read in order with none dropped.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
depth=${2:-$(awk '/u_config_fifo/{exit} /\.DEPTH/{gsub(/[^0-9]/,""); value=$0} END{print value}' "$root/rtl/ttd_tile.sv")}
if [ -z "$depth" ]; then
  echo "FAIL  fifo reversal: no FIFO depth found in rtl/ttd_tile.sv"
  exit 1
fi
mkdir -p "$work"
echo "fifo reversal: depth $depth, building in $work"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module config_fifo_reversal_tb \
    -Mdir "$work/obj" -o tb -GDEPTH="$depth" "$root/tests/unit/kit_cells.sv" "$root/rtl/ttd_clock_mux.sv" \
    "$root/rtl/ttd_async_fifo.sv" "$root/rtl/ttd_sync.sv" "$root/rtl/ttd_clock_gate.sv" \
    "$root/tests/unit/config_fifo_reversal_tb.sv" > "$work/build.log" 2>&1; then
  echo "FAIL  fifo reversal: build failed, see $work/build.log"
  exit 1
fi

# Sweep the fall of mode_sel at each phase set
# The sweep must reach both sides of the commit: falls that start no handover, and falls that
# reverse one that has started.
passed=0
failed=0
for phases in "6.27 8.28 11.30" "1.10 3.95 7.40" "4.60 0.70 2.20"; do
  set -- $phases
  reversed=0
  runs=0
  first=""
  for fall in $(seq 1440 1 1510); do
    runs=$((runs + 1))
    if "$work/obj/tb" +w_phase=$1 +n_phase=$2 +s_phase=$3 +fall=$fall > "$work/run.log" 2>&1 && grep -q "^PASS" "$work/run.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      [ $failed -le 3 ] && echo "FAIL  fifo reversal: phases $phases, fall $fall ns: $(grep -m1 -E 'Assertion|FAIL' "$work/run.log")"
    fi
    if grep -q "handover started at" "$work/run.log"; then
      reversed=$((reversed + 1))
      [ -n "$first" ] || first=$(grep -m1 "handover started at" "$work/run.log")
    fi
  done
  echo "fifo reversal: phases $phases: $reversed of $runs falls reverse a handover, the first: $first"
  if [ $reversed -eq 0 ] || [ $reversed -eq $runs ]; then
    failed=$((failed + 1))
    echo "FAIL  fifo reversal: phases $phases: the falls do not sweep across the start of the handover"
  fi
done
echo "fifo reversal: depth $depth, $passed runs passed, $failed failed"
test $failed -eq 0
