#!/usr/bin/env bash
# Own tile benches in Verilator
#
# run_bench.sh BENCH WORK PERIOD_NS [--rtl DIR] [--patch FILE] [--expect-fail] [PLUSARGS ...]
# BENCH is the bench's module name, whose file is tests/bench/BENCH.sv. With
# --rtl the bench runs on the RTL in DIR instead of rtl/, with --patch on a copy
# of the RTL with the patch applied, and with --expect-fail every run must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$1
work=$2
period=$3
shift 3
patch=""
rtl=$root/rtl
expect_fail=0
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --patch) patch=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) runs+=("$1"); shift ;;
  esac
done
[ ${#runs[@]} -eq 0 ] && runs=("+seed=1")

# Copy the RTL and apply the patch
if [ -n "$patch" ]; then
  rm -rf "$work/patched"
  mkdir -p "$work/patched"
  cp -r "$rtl" "$work/patched/rtl"
  if ! patch -s -p1 -d "$work/patched" < "$root/$patch"; then
    echo "FAIL  $patch does not apply"
    exit 1
  fi
  rtl=$work/patched/rtl
fi

# Build the bench on the kit's SRAM model and behavioural kit cells
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
echo "$bench: building on $rtl"
start=$(date +%s)
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
    --x-initial unique --x-assign unique --top-module "$bench" -Mdir "$work/obj" -o "$bench" \
    -I"$root/tb" "$root/tests/unit/kit_cells.sv" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $(ls "$rtl"/*.sv) "$root/tb/ttd_tb_pkg.sv" "$root/tests/bench/$bench.sv" > "$work/build.log" 2>&1; then
  echo "FAIL  $bench: build failed, see $work/build.log"
  exit 1
fi
echo "$bench: built in $(( $(date +%s) - start )) s"

# Run each entry with the period last, as the sign-off command does
passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  log=$work/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  (cd "$root" && "$work/obj/$bench" +verilator+seed+1 +verilator+rand+reset+1 $entry +period_ns="$period") > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # A run that fails must say so itself, so that a crash is no expected failure
  if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  elif grep -q '^BENCH FAIL' "$log"; then
    result=fail
  else
    result=broken
  fi
  grep -E '^ERROR|BENCH FAIL' "$log" | head -3
  if { [ $expect_fail -eq 0 ] && [ $result = pass ]; } || { [ $expect_fail -eq 1 ] && [ $result = fail ]; }; then
    passed=$((passed + 1))
    echo "$bench $entry at $period ns: $result as expected in $(printf '%.1f' "$seconds") s"
  else
    failed=$((failed + 1))
    echo "FAIL  $bench $entry at $period ns: $result in $(printf '%.1f' "$seconds") s, see $log"
  fi
done

echo "$bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
