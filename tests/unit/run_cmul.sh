#!/usr/bin/env bash
# Three-product complex multiply against the four-product form
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/cmul_unit}
sim=${SIM_RUN:-tools/simulate.sh}
case $sim in
  /*) ;;
  *) sim=$root/$sim ;;
esac
unit=$root/tests/unit
files=("$unit/cmul_tb.sv" "$unit/cmul_four_product.sv" "$root/rtl/ttd_cmul.sv")
passed=0
failed=0
mkdir -p "$build"

# Run the bench at the widths of each instance, with extra defines from the command line
for widths in calibration ifft; do
  defines=("$@")
  if [ "$widths" = ifft ]; then
    defines+=(-D IFFT_WIDTHS)
  fi
  log=$build/cmul_$widths.log
  echo "cmul $widths widths: running"
  if (cd "$build" && "$sim" --top cmul_tb --seed 1 "${defines[@]}" "${files[@]}") > "$log" 2>&1 && grep -q "cmul_tb: PASS" "$log"; then
    echo "cmul $widths widths: $(grep "cycles compared" "$log" | sed 's/^cmul_tb: //')"
    passed=$((passed + 1))
  else
    echo "cmul $widths widths: FAIL"
    grep -E "cmul_tb: (ERROR|FAIL)" "$log" | head -3
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
