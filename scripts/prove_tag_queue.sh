#!/usr/bin/env bash
# Tag queue mutants proved against the original in the channel's frame order
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/tag_queue}")
shift || true
patches=("$@")
[ ${#patches[@]} -eq 0 ] && patches=(tag_pop_valid_stuck0 tag_pop_tag_inverted tag_pop_tag_stuck1)
passed=0
failed=0

for name in "${patches[@]}"; do
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/copy/rtl"

  # Apply the patch to a copy and rename its module
  cp "$root/rtl/ttd_tag_queue.sv" "$dir/copy/rtl/"
  if ! patch -s -p1 -d "$dir/copy" < "$root/tests/cases/$name.patch"; then
    echo "FAIL  $name: the patch does not apply"
    failed=$((failed + 1))
    continue
  fi
  sed 's/^module ttd_tag_queue (/module ttd_tag_queue_changed (/' "$dir/copy/rtl/ttd_tag_queue.sv" > "$dir/ttd_tag_queue_changed.sv"

  # Drop the simulation check of a third frame from both, as the mutant check does, write
  # the clock gate as the enable that it is with scan off, and bring the state out to
  # ports, which the invariants name
  for file in "$root/rtl/ttd_tag_queue.sv" "$dir/ttd_tag_queue_changed.sv"; do
    python3 - "$file" "$dir/$(basename "$file" .sv).read.sv" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n  always @\(posedge clk\) begin\n.*?\n  end\n", "\n", text, flags=re.S)
text = re.sub(r"logic \[7:0\] (entry_tag|kept_tag) \[2\];", r"logic [7:0] \1_0, \1_1;", text)
text = re.sub(r"(entry_tag|kept_tag)\[([01])\]", r"\1_\2", text)
text = re.sub(r"\n  ttd_clock_gate u_clock_gate \(.*?\);\n", "\n", text, flags=re.S)
text = text.replace("always_ff @(posedge queue_clk or negedge rst_n)", "always_ff @(posedge clk or negedge rst_n)")
text = text.replace("    end else begin\n      entry_tag_0 <= kept_tag_0;", "    end else if (push | pop) begin\n      entry_tag_0 <= kept_tag_0;")
text = text.replace("  output logic [7:0] frame_tag\n);", "  output logic [7:0] frame_tag,\n  output logic [1:0] state_valid,\n"
                    "  output logic [7:0] state_tag_0,\n  output logic [7:0] state_tag_1,\n  output logic       state_live\n);\n\n"
                    "  assign state_valid = entry_valid;\n  assign state_tag_0 = entry_tag_0;\n  assign state_tag_1 = entry_tag_1;\n"
                    "  assign state_live = output_live;")
if "state_live" not in text or "if (push | pop) begin" not in text or "queue_clk)" in text:
    sys.exit("cannot rewrite " + sys.argv[1])
text = re.sub(r"^module (\w+) \(", r"module \1_read (", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
  done

  case $name in
    tag_pop_valid_stuck0) define=VALID_STUCK0 ;;
    tag_pop_tag_inverted) define=TAG_INVERTED ;;
    *) define=TAG_STUCK1 ;;
  esac

  # Prove by induction, and cover a first bin that finds two frames, so that the assumptions leave traffic
  cat > "$dir/proof.sby" <<SBY
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 24
cover: mode cover
cover: depth 40

[engines]
smtbmc yices

[script]
read_verilog -sv -formal -D$define ttd_tag_queue.read.sv ttd_tag_queue_changed.read.sv ttd_tag_queue_proof.sv
prep -top ttd_tag_queue_proof

[files]
$dir/ttd_tag_queue.read.sv
$dir/ttd_tag_queue_changed.read.sv
$root/tests/formal/ttd_tag_queue_proof.sv
SBY
  echo "$name: proving"
  start=$(date +%s)
  (cd "$dir" && sby -f proof.sby > sby.log 2>&1)
  seconds=$(( $(date +%s) - start ))
  prove=$(grep -c "^PASS" "$dir/proof_prove/status" 2>/dev/null || true)
  cover=$(grep -c "^PASS" "$dir/proof_cover/status" 2>/dev/null || true)
  if [ "$prove" = 1 ] && [ "$cover" = 1 ]; then
    echo "$name: proved equal at every output that the channel reads, traffic covered, $seconds s"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: prove $(cat "$dir/proof_prove/status" 2>/dev/null), cover $(cat "$dir/proof_cover/status" 2>/dev/null), see $dir/sby.log"
    failed=$((failed + 1))
  fi
done

echo "tag queue proofs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
