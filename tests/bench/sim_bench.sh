#!/usr/bin/env bash
# Own tile benches in the simulator
#
# sim_bench.sh BENCH WORK PERIOD_NS [--rtl DIR] [--netlist FILE] [--expect-fail] [PLUSARGS ...]
# BENCH is the bench's module name, whose file is tests/bench/BENCH.sv, run through the
# simulator wrapper in SIM_RUN on the RTL in DIR (default rtl/) and the kit's cell and SRAM
# models. With --netlist the bench's upstream tile is the tile netlist in FILE, whose module
# is renamed ttd_tile_netlist in a copy, so that it stands beside the RTL's ttd_tile. With
# --expect-fail every run must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$1
work=$2
period=$3
shift 3
rtl=$root/rtl
netlist=""
expect_fail=0
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) runs+=("$1"); shift ;;
  esac
done
[ ${#runs[@]} -eq 0 ] && runs=("+seed=1")
read -r -a simulator <<< "${SIM_RUN:-$root/tools/simulate.sh}"
timeout_s=${SIM_TIMEOUT:-900}

# Sources on the kit's models
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
files=("$root/tb/ttd_tb_pkg.sv" "$root/tests/bench/$bench.sv" "$rtl"/*.sv
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
options=()
mkdir -p "$work"

# Rename the netlist's top in a copy
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "FAIL  $bench: no netlist $netlist"
    exit 1
  fi
  sed -e 's/^module ttd_tile (/module ttd_tile_netlist (/' "$netlist" > "$work/ttd_tile_netlist.v"
  if [ "$(grep -c '^module ' "$work/ttd_tile_netlist.v")" -ne 1 ] ||
     [ "$(grep -c '^module ttd_tile_netlist (' "$work/ttd_tile_netlist.v")" -ne 1 ]; then
    echo "FAIL  $bench: $netlist does not hold the one module ttd_tile"
    exit 1
  fi
  files+=("$work/ttd_tile_netlist.v")
  options+=(--gates -D UPSTREAM_NETLIST)
  echo "$bench: upstream tile $netlist, downstream tile and channels on $rtl"
else
  echo "$bench: on $rtl"
fi

# Run each entry with the period last, as the Verilator runs do
passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  log=$work/$name.log
  start=$(date +%s)
  # shellcheck disable=SC2086
  (cd "$root" && timeout "$timeout_s" "${simulator[@]}" --top "$bench" --seed 1 "${options[@]}" "${files[@]}" \
    $entry +period_ns="$period") > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  # A run that fails must say so itself, so that a crash or a missing file is no expected failure
  if [ $code -eq 0 ] && [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  elif grep -q '^BENCH FAIL' "$log"; then
    result=fail
  else
    result=broken
  fi
  [ $code -eq 124 ] && echo "$bench $entry: stopped after $timeout_s s"
  grep -E '^ERROR|BENCH FAIL' "$log" | head -3
  if { [ $expect_fail -eq 0 ] && [ $result = pass ]; } || { [ $expect_fail -eq 1 ] && [ $result = fail ]; }; then
    passed=$((passed + 1))
    echo "$bench $entry at $period ns: $result as expected in $seconds s"
  else
    failed=$((failed + 1))
    echo "FAIL  $bench $entry at $period ns: $result in $seconds s (exit $code), see $log"
  fi
done

echo "$bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
