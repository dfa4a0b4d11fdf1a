#!/usr/bin/env bash
# Output deadline margin
# Builds the tile testbench with a probe bound into the output buffer and prints, for the
# workload, mode_n and switch runs, the least time between a beam word's write and its read.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/margin
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# Build the bench with the probe
echo "margin: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --top-module ttd_tile_tb -Mdir "$out/obj" -o tb \
  rtl/*.sv tests/unit/kit_cells.sv "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -Itb tb/ttd_tb_pkg.sv tb/ttd_tile_tb.sv scripts/output_margin_probe.sv > "$out/build.log" 2>&1

# Run the three runs that replay the model's vectors
status=0
for run in workload mode_n switch; do
  "$out/obj/tb" "+test=$run" > "$out/$run.log" 2>&1 || status=1
  grep -q "^BENCH PASS" "$out/$run.log" || status=1
  echo "margin: $run $(grep MARGIN "$out/$run.log" || echo 'MARGIN missing')"
done
exit $status
