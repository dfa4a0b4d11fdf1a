#!/usr/bin/env python3
"""Unreachable saturation of the FFT stages, proved by equivalence."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

from check_common import CHECKS, ROOT, run_logged, verdict

STAGE_FILE = ROOT / "rtl" / "ttd_fft_stage.sv"
FFT_FILE = ROOT / "rtl" / "ttd_fft64.sv"

# Mutants of the channel's draw whose branch no operand can reach, and the stage that holds each
CASES = [
    ("mutant 21", ROOT / "tests" / "cases" / "fft_limit_mutant21.patch", 6),
    ("mutant 23", ROOT / "tests" / "cases" / "fft_limit_mutant23.patch", 4),
]

WRAPPER = """\
// Stage {stage} of the FFT alone
module fft_stage_limits (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     combine,
  input  logic                     rotate,
  input  logic signed [{in_msb}:0]  in_re,
  input  logic signed [{in_msb}:0]  in_im,
  output logic signed [{out_msb}:0] out_re,
  output logic signed [{out_msb}:0] out_im
);

  ttd_fft_stage #(
{parameters}
  ) u_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .combine (combine),
    .rotate  (rotate),
    .in_re   (in_re),
    .in_im   (in_im),
    .out_re  (out_re),
    .out_im  (out_im)
  );

endmodule
"""


def stage_parameters(stage):
    """Parameters of u_stageN as the FFT instantiates it."""
    text = FFT_FILE.read_text()
    match = re.search(r"ttd_fft_stage\s*#\s*\(((?:(?!ttd_fft_stage).)*?)\)\s*u_stage" + str(stage) + r"\s*\(", text, re.S)
    if not match:
        raise SystemExit(f"FAIL  no instance u_stage{stage} of ttd_fft_stage in {FFT_FILE.name}")
    parameters = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1)))
    for name in ("DEPTH", "IN_WIDTH", "OUT_WIDTH", "HALVE", "INVERSE"):
        if name not in parameters:
            raise SystemExit(f"FAIL  u_stage{stage} sets no {name}")
    return parameters


def prove(name, patch, stage, work):
    """Prove the patched stage equal to the original at one instance's parameters."""
    parameters = stage_parameters(stage)
    print(f"{name}: stage {stage} with " + ", ".join(f"{k} = {v.strip()}" for k, v in parameters.items()), flush=True)
    if work.exists():
        shutil.rmtree(work)
    changed = work / "changed"
    (changed / "rtl").mkdir(parents=True)
    shutil.copy(STAGE_FILE, changed / "rtl" / STAGE_FILE.name)
    applied = subprocess.run(["patch", "-p1", "-d", str(changed), "-i", str(patch)], capture_output=True, text=True)
    if applied.returncode != 0:
        return f"{name}: {patch.name} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"

    # Wrap the stage at the instance's parameters
    wrapper = work / "fft_stage_limits.sv"
    lines = ",\n".join(f"    .{key:9s} ({value.strip()})" for key, value in parameters.items())
    width_in = int(parameters["IN_WIDTH"])
    width_out = int(parameters["OUT_WIDTH"])
    wrapper.write_text(WRAPPER.format(stage=stage, in_msb=width_in - 1, out_msb=width_out - 1, parameters=lines))

    command = shlex.split(os.environ.get("EQUIV_RTL_RUN", str(ROOT / "tools" / "equiv_rtl.sh")))
    command += ["fft_stage_limits", str(work / "equivalence"), str(STAGE_FILE), str(wrapper), "--",
                str(changed / "rtl" / STAGE_FILE.name), str(wrapper)]
    code, lines = run_logged(command, work / "equivalence.log", 1200, shown=("verdict", "writing", "synthesizing"))
    said = [line for line in lines if line.startswith("verdict: ")]
    if code == 0 and said and said[-1].startswith("verdict: EQUIVALENT"):
        print(f"{name}: equivalent to the original stage", flush=True)
        return None
    if code == 1 and said and said[-1].startswith("verdict: NOT-EQUIVALENT"):
        return f"{name}: not equivalent to the original stage {stage}"
    return f"{name}: no answer (exit {code}), see {work / 'equivalence.log'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, help="prove this patch of the stage instead of the two mutants")
    parser.add_argument("--stage", type=int, default=6, help="stage whose parameters the patch is proved at")
    parser.add_argument("--work", type=Path, default=CHECKS / "fft_limits")
    args = parser.parse_args()

    cases = [(args.patch.name, args.patch, args.stage)] if args.patch else CASES
    failures = []
    for name, patch, stage in cases:
        failure = prove(name, patch.resolve(), stage, args.work / re.sub(r"\W+", "_", name))
        if failure:
            failures.append(failure)
    verdict("unreachable FFT saturation", failures)


if __name__ == "__main__":
    sys.exit(main())
