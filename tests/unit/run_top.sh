#!/usr/bin/env bash
# Build and run the top's unit tests in Verilator
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_unit}
unit=$root/tests/unit
rtl=${RTL_DIR:-$root/rtl}
passed=0
failed=0

# Build one test
build_test() {
  local name=$1
  shift
  echo "building $name"
  mkdir -p "$build/$name"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --x-initial unique \
      --top-module "${name}_test" -Mdir "$build/$name" \
      "$unit/${name}_test.sv" "$@" > "$build/$name/build.log" 2>&1; then
    echo "$name: build failed, see $build/$name/build.log"
    return 1
  fi
}

# Run one test with a seed and its plusargs
run_test() {
  local name=$1
  local seed=$2
  shift 2
  local tag
  tag=$(printf '%s\n' "$@" | grep -v '^+verilator' | tr -d '+\n')
  local log=$build/$name/seed_$seed${tag:+_$tag}.log
  if "$build/$name/V${name}_test" +verilator+seed+"$seed" "$@" > "$log" 2>&1 && grep -q "${name}_test: PASS" "$log"; then
    echo "$name seed $seed${*:+ $*}: $(grep -E "shortest|words read|requests checked|margin" "$log" | tail -1 | sed "s/^${name}_test: //")"
    passed=$((passed + 1))
  else
    echo "$name seed $seed${*:+ $*}: FAIL"
    grep -E "${name}_test:|Error" "$log" | tail -5
    failed=$((failed + 1))
  fi
}

cells=$unit/kit_cells.sv
clock_mux_files=("$cells" "$rtl/ttd_sync.sv" "$rtl/ttd_clock_gate.sv" "$rtl/ttd_clock_mux.sv")
fifo_files=("$cells" "$rtl/ttd_sync.sv" "$rtl/ttd_clock_gate.sv" "$rtl/ttd_async_fifo.sv")
parser_files=("$rtl/ttd_packet_parser.sv")
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tile_files=("$unit/channel_model.sv" "$cells" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
            "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for unit_name in sync reset_sync reset_stage clock_gate sram_2p fft_stage fft_twiddle16 fft_twiddle64 cmul ifft64 \
                 test_clock_mux clock_mux clocking block_framing bin_sum output_buffer cascade_delay \
                 cascade_add packet_parser async_fifo config tile; do
  tile_files+=("$rtl/ttd_$unit_name.sv")
done

# Start the mux from a random power-up state, with pclk_n edges on pclk_w edges in some runs, and
# once from all ones without a stop, which must be a stopped mux
if build_test clock_mux "${clock_mux_files[@]}"; then
  for seed in 1 2 3 4 5 6 7 8 9 10; do
    run_test clock_mux $seed +verilator+rand+reset+2
    grep -E "stops|reversals" "$build/clock_mux/seed_$seed.log" | tail -2 | sed "s/^clock_mux_test: /  /"
  done
  for seed in 11 12 13 14; do
    run_test clock_mux $seed +verilator+rand+reset+2 +aligned
    grep -E "reversals" "$build/clock_mux/seed_${seed}_aligned.log" | tail -1 | sed "s/^clock_mux_test: /  /"
  done
  run_test clock_mux 15 +verilator+rand+reset+1 +start_running
else
  failed=$((failed + 1))
fi

if build_test async_fifo "${fifo_files[@]}"; then
  for seed in 1 2 3 4; do
    run_test async_fifo $seed
  done
else
  failed=$((failed + 1))
fi

if build_test packet_parser "${parser_files[@]}"; then
  run_test packet_parser 1
else
  failed=$((failed + 1))
fi

if build_test tile "${tile_files[@]}"; then
  for seed in 1 2 3; do
    run_test tile $seed
  done
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
