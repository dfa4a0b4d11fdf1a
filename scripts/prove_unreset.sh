#!/usr/bin/env bash
# Registers without reset proved against the original, unit by unit and on the reset path
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/unreset}")
shift || true
proofs=("$@")
[ ${#proofs[@]} -eq 0 ] && proofs=(reset_path frame_reader rotator)
PROOF_TIMEOUT=${PROOF_TIMEOUT:-600}
passed=0
failed=0

# Rename every module of the unit in a copy, so that both copies can be read together
rename_modules() {
  local file=$1 out=$2
  shift 2
  local expression=""
  for module in "$@"; do
    expression="$expression s/\\b$module\\b/${module}_changed/g;"
  done
  sed "$expression" "$file" > "$out"
}

# Drop the RTL's own simulation checks, which look at traffic that the proof leaves free
drop_checks() {
  python3 - "$1" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n  always @\(posedge clk\) begin\n(?:(?!\n  end\n).)*?assert.*?\n  end\n", "\n", text, flags=re.S)
open(sys.argv[1], "w").write(text)
PY
}

# Turn the clock gates into enables, the transform's own after the banks' ones
ungate="opt_expr -mux_undef
opt_clean
formalff -declockgate
opt_expr -mux_undef
opt_clean
formalff -declockgate
opt_clean -purge"

for entry in "${proofs[@]}"; do
  name=${entry%%:*}
  extra=""
  [ "$entry" != "$name" ] && extra=${entry#*:}
  label=$name${extra:+ with $extra}
  dir=$work/${extra:-$name}
  rm -rf "$dir"
  mkdir -p "$dir/copy" "$dir/read"
  cp -r "$root/rtl" "$dir/copy/rtl"

  # Unit, mutant and harness of each proof
  multiclock=off
  frontend=read_slang
  mutant=""
  files=()
  modules=()
  prepare=""
  parameters=""
  case $name in
    reset_path)
      files=(ttd_clocking ttd_clock_mux ttd_sync ttd_clock_gate ttd_test_clock_mux ttd_reset_sync ttd_reset_stage)
      top=ttd_reset_path_proof
      multiclock=on
      frontend="read_verilog -sv -formal"
      ;;
    frame_reader)
      files=(ttd_frame_reader)
      modules=(ttd_frame_reader)
      mutant=macro_valid_unreset
      top=ttd_frame_reader_proof
      ;;
    rotator)
      files=(ttd_rotator ttd_cordic_stage)
      modules=(ttd_rotator ttd_cordic_stage)
      mutant=cordic_y_out_unreset
      top=ttd_rotator_proof
      ;;
    fft_stage1 | fft_stage2 | fft_stage3)
      files=(ttd_fft_stage ttd_clock_gate)
      top=ttd_fft_stage_banks_proof
      case $name in
        fft_stage1) parameters="-G DEPTH=32 -G BANKS=8 -G IN_WIDTH=16 -G OUT_WIDTH=17 -G HALVE=0" ;;
        fft_stage2) parameters="-G DEPTH=16 -G BANKS=8 -G IN_WIDTH=17 -G OUT_WIDTH=18 -G HALVE=0" ;;
        *) parameters="-G DEPTH=8 -G BANKS=4 -G IN_WIDTH=18 -G OUT_WIDTH=18 -G HALVE=1" ;;
      esac
      prepare="$ungate
opt"
      ;;
    fft_counters)
      files=(ttd_fft64 ttd_fft_stage ttd_cmul ttd_fft_twiddle64 ttd_fft_twiddle16 ttd_clock_gate)
      modules=(ttd_fft64)
      mutant=fft_bank_select_unreset
      top=ttd_fft64_bank_proof
      parameters="-D COUNTERS"
      prepare="$ungate
memory -nomap
memory_map -rom-only
opt_clean"
      ;;
    fft_bank)
      files=(ttd_fft64 ttd_fft_stage ttd_cmul ttd_fft_twiddle64 ttd_fft_twiddle16 ttd_clock_gate)
      modules=(ttd_fft64)
      mutant=fft_bank_select_unreset
      top=ttd_fft64_bank_proof
      # Give the copy the original's frame position, fill count and banked stage outputs,
      # which the counter and stage proofs allow. Those proofs show the counters equal and,
      # while both copies' stages see the same inputs, which this proof asserts, the stage
      # outputs too. The stage outputs are registers, so the argument closes cycle by cycle.
      prepare="$ungate
memory -nomap
memory_map -rom-only
opt_clean
delete n:\$driver\$u_changed.count n:\$driver\$u_changed.fill
connect -set u_changed.count u_original.count
connect -set u_changed.fill u_original.fill"
      for stage in 1 2 3; do
        prepare="$prepare
delete n:\$driver\$u_changed.u_stage$stage.*
connect -set u_changed.stage${stage}_re u_original.stage${stage}_re
connect -set u_changed.stage${stage}_im u_original.stage${stage}_im"
      done
      ;;
    *)
      echo "FAIL  $label: no such proof"
      failed=$((failed + 1))
      continue
      ;;
  esac

  # Apply the mutant and the bad input to the copy
  status=0
  for patch in $mutant $extra; do
    patch -s -p1 -d "$dir/copy" < "$root/tests/cases/$patch.patch" || status=1
  done
  if [ $status -ne 0 ]; then
    echo "FAIL  $label: a patch does not apply"
    failed=$((failed + 1))
    continue
  fi

  # Read the original and, for a unit, the changed copy under new module names
  read_files=()
  for file in "${files[@]}"; do
    if [ -n "$mutant" ]; then
      cp "$root/rtl/$file.sv" "$dir/read/$file.sv"
      rename_modules "$dir/copy/rtl/$file.sv" "$dir/read/${file}_changed.sv" "${modules[@]}"
      drop_checks "$dir/read/$file.sv"
      drop_checks "$dir/read/${file}_changed.sv"
      read_files+=("$file.sv")
      for module in "${modules[@]}"; do
        [ "$module" = "$file" ] && read_files+=("${file}_changed.sv")
      done
    else
      cp "$dir/copy/rtl/$file.sv" "$dir/read/$file.sv"
      read_files+=("$file.sv")
    fi
  done
  cp "$root/tests/unit/kit_cells.sv" "$root/tests/formal/$top.sv" "$dir/read/"
  read_files+=(kit_cells.sv "$top.sv")
  if [ "$frontend" = read_slang ]; then
    read_line="read_slang ${read_files[*]} --top $top $parameters"
  else
    read_line="$frontend ${read_files[*]}"
  fi

  # Prove, and cover traffic so that the assumptions are seen to leave some
  {
    echo "[tasks]"
    echo "prove"
    echo "cover"
    echo
    echo "[options]"
    echo "multiclock $multiclock"
    echo "prove: mode prove"
    echo "cover: mode cover"
    echo "cover: depth 80"
    echo
    echo "[engines]"
    echo "prove: abc pdr"
    echo "cover: smtbmc yices"
    echo
    echo "[script]"
    echo "$read_line"
    echo "hierarchy -top $top"
    echo "proc"
    echo "flatten"
    [ -n "$prepare" ] && echo "$prepare"
    # Merge the registers that both copies share. Every register of the original has a
    # reset and each run starts in reset, so their start values are never seen.
    if [ -n "$mutant" ]; then
      echo "select -assert-none t:\$dff t:\$dffe %u t:\$ff %u n:\$driver\$u_original.* %i"
      printf 'opt\nopt\nopt\n'
    fi
    echo "prep -top $top"
    echo
    echo "[files]"
    for file in "${read_files[@]}"; do
      echo "$dir/read/$file"
    done
  } > "$dir/proof.sby"

  echo "$label: proving $top"
  start=$(date +%s)
  (cd "$dir" && timeout "$PROOF_TIMEOUT" sby -f proof.sby > sby.log 2>&1)
  seconds=$(( $(date +%s) - start ))
  prove=$(cat "$dir/proof_prove/status" 2>/dev/null || echo "no status")
  cover=$(cat "$dir/proof_cover/status" 2>/dev/null || echo "no status")
  if [ "${prove%% *}" = PASS ] && [ "${cover%% *}" = PASS ]; then
    echo "$label: proved, traffic covered, $seconds s"
    passed=$((passed + 1))
  else
    step=$(grep -o "Assert failed in .*\|failed assertion .*" "$dir/sby.log" | head -1)
    if grep -q "returned FAIL for basecase\|(abc pdr) returned FAIL" "$dir/sby.log"; then
      echo "FAIL  $label: counterexample, $step, $seconds s, see $dir/sby.log"
    else
      echo "FAIL  $label: no verdict (prove ${prove:-none}, cover ${cover:-none}), $seconds s, see $dir/sby.log"
    fi
    failed=$((failed + 1))
  fi
done

echo "unreset proofs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
