#!/usr/bin/env python3
"""Latency in both modes and the W to N to W switch, on the tile RTL and its two netlists."""

import argparse
import json
import math
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_common import (CELL_MODELS, CHECKS, GRADE, PERIODS, ROOT, SPEC_GRADE, SRAM_MODELS, grade_summary, latest,
                          simulate, verdict)
from grade_bench import BENCH, derive

RUNS = ["workload", "mode_n", "switch"]
LEVELS = ["rtl", "synth", "final"]
MAX_LATENCY = 192
PULSE_TOLERANCE_NS = 0.0005
PULSE_FIGURE = "root_min_pclk_pulse_ns"

# Output of the tile's own processing clock mux, hierarchical in the RTL and flat in the netlists
ROOT_CLOCK = {
    "rtl": "u_clocking.u_pclk_mux.u_or.X",
    "netlist": "\\u_clocking.u_pclk_mux.u_or .X",
}

MONITOR = """\
// Processing clock pulses of the tile
`timescale 1ns/1ps

module root_clock_monitor;
  wire clock = ttd_tile_tb.dut.{clock};
  wire reset_n = ttd_tile_tb.prst_n;
  bit armed = 1'b0;
  real last = -1.0;
  real shortest = 1.0e9;

  // Start at the first release of prst_n, once a stop has cleared the mux
  always @(posedge reset_n) armed = 1'b1;

  // Time every phase between known edges from then on, across later resets too
  // The mux closes its gates on their own clocks when a reset stops the root, so
  // no reset may shorten a phase.
  always @(clock) begin
    if (!armed || $isunknown(clock)) begin
      last = -1.0;
    end else begin
      if (last >= 0.0 && $realtime - last < shortest) shortest = $realtime - last;
      last = $realtime;
    end
  end

  final begin
    if (shortest < 1.0e9) $display("MONITOR {figure} %0.3f", shortest);
    else $display("MONITOR {figure} none");
  end
endmodule
"""


def bench_runs():
    """Design and bench files and the plusargs of the three runs, as listed in design.json."""
    design = json.loads((ROOT / "design.json").read_text())
    runs = {}
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = words[0].removeprefix("+test=")
        if name in RUNS:
            runs[name] = words
    return design, runs


def shortest_pulse():
    """Shortest pclk phase allowed at the grade, half the pclk_w period rounded down to the picosecond."""
    return math.floor(PERIODS["pclk_w"] / 2 * 1000 + 1e-6) / 1000


def grade_bench(design, work):
    """Bench files at the grade: the locked bench, or its copy with the clock timing of the grade."""
    bench = [ROOT / name for name in design["bench"]["files"]]
    if GRADE == SPEC_GRADE:
        return bench, None
    if BENCH not in bench:
        return None, f"design.json lists no {BENCH.relative_to(ROOT)} to derive the grade's bench from"
    derived = work / "bench" / BENCH.name
    problems = derive(GRADE, derived)
    if problems:
        return None, "; ".join(problems)
    print(f"bench of grade {GRADE}: {derived}, derived from {BENCH.relative_to(ROOT)} by scripts/grade_bench.py")
    return [derived if path == BENCH else path for path in bench], None


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"(?:FIGURE|MONITOR) (\w+) (\S+)", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def judge(level, results):
    """Apply the specification's bounds to the figures of every run of one level."""
    failures = []
    latency = {}
    bound = shortest_pulse()
    print(f"{level}: {'figure':42s} {'value':>8s}  bound")
    for run, (code, lines) in results.items():
        if "BENCH PASS" not in lines:
            reason = next((line for line in lines if line.startswith("BENCH FAIL")), "no BENCH PASS")
            failures.append(f"{level} {run}: {reason}")
        if code != 0:
            failures.append(f"{level} {run}: the simulator exited with {code}")
        found = figures(lines)
        for name in ("latency_w_sclk", "latency_n_sclk"):
            if name in found:
                latency[name] = int(found[name])

        # Shortest phase of the root, which every run must print
        value = found.get(PULSE_FIGURE)
        if value is None or value == "none":
            failures.append(f"{level} {run}: the monitor printed no {PULSE_FIGURE}")
            continue
        pulse = float(value)
        print(f"{level}: {run + ' ' + PULSE_FIGURE:42s} {pulse:8.3f}  at least {bound:g}")
        if pulse < bound - PULSE_TOLERANCE_NS:
            failures.append(f"{level} {run}: {PULSE_FIGURE} is {pulse:.3f} ns, under {bound:g} ns")

    # Latency in both modes
    for name in ("latency_w_sclk", "latency_n_sclk"):
        if name not in latency:
            failures.append(f"{level}: no FIGURE {name}")
            continue
        print(f"{level}: {name:42s} {latency[name]:8d}  at most {MAX_LATENCY}")
        if not 0 < latency[name] <= MAX_LATENCY:
            failures.append(f"{level}: {name} is {latency[name]}, above {MAX_LATENCY}")
    if len(latency) == 2 and latency["latency_w_sclk"] != latency["latency_n_sclk"]:
        failures.append(f"{level}: latency differs between modes: W {latency['latency_w_sclk']}, "
                        f"N {latency['latency_n_sclk']}")
    return failures


def read_logs(paths):
    results = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        results[Path(path).name] = (0, lines)
    return results


def level_files(level, args, design):
    """Sources of the tile at one level, or the reason why there are none."""
    if level == "rtl":
        folder = Path(args.rtl)
        files = [folder / Path(name).name for name in design["files"]]
        missing = [str(path) for path in files if not path.exists()]
        if missing:
            return None, f"rtl: missing {', '.join(missing)}"
        return files, None
    if level == "synth":
        tile = Path(args.tile_synth) if args.tile_synth else latest("ttd_tile", "v", ["synth"])
        channel = Path(args.channel_synth) if args.channel_synth else latest("ttd_channel", "v", ["synth"])
    else:
        tile = Path(args.tile_final) if args.tile_final else latest("ttd_tile", "v")
        channel = Path(args.channel_final) if args.channel_final else latest("ttd_channel", "v")
    if tile is None or channel is None or not tile.exists() or not channel.exists():
        return None, f"{level}: no tile or channel netlist"
    return [tile, channel], None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", default=",".join(LEVELS), help="levels to run, from rtl, synth and final")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL")
    parser.add_argument("--tile-synth", help="synthesized tile netlist, by default build/ttd_tile/synth.v")
    parser.add_argument("--channel-synth", help="synthesized channel netlist, by default build/ttd_channel/synth.v")
    parser.add_argument("--tile-final", help="routed tile netlist, by default the latest stage")
    parser.add_argument("--channel-final", help="routed channel netlist, by default the latest stage")
    parser.add_argument("--log", action="append", help="judge saved logs and run nothing")
    parser.add_argument("--work", help="folder of the logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    print(f"{grade_summary()}, so no pclk phase under {shortest_pulse():g} ns")

    if args.log:
        print(f"latency and mode switch from saved logs: {', '.join(args.log)}")
        verdict("latency and mode switch", judge("log", read_logs(args.log)))

    levels = [level for level in args.levels.split(",") if level]
    unknown = [level for level in levels if level not in LEVELS]
    if unknown or not levels:
        verdict("latency and mode switch", [f"unknown level {level}" for level in unknown] or ["no level"])
    design, runs = bench_runs()
    missing = [run for run in RUNS if run not in runs]
    if missing:
        verdict("latency and mode switch", [f"design.json lists no run {run}" for run in missing])
    work = Path(args.work) if args.work else CHECKS / "latency"
    bench, problem = grade_bench(design, work)
    if problem:
        verdict("latency and mode switch", [problem])

    # Sources and monitor of each level
    sources = {}
    problems = []
    for level in levels:
        files, problem = level_files(level, args, design)
        if problem:
            problems.append(problem)
            continue
        clock = ROOT_CLOCK["rtl" if level == "rtl" else "netlist"]
        monitor = work / level / "root_clock_monitor.sv"
        monitor.parent.mkdir(parents=True, exist_ok=True)
        monitor.write_text(MONITOR.format(clock=clock, figure=PULSE_FIGURE))
        sources[level] = [*bench, monitor, *files, *CELL_MODELS, *SRAM_MODELS]
        shown = args.rtl if level == "rtl" else " with ".join(str(path) for path in files)
        print(f"{level}: {shown}, root {clock}")
    if problems:
        verdict("latency and mode switch", problems)

    def run(job):
        level, name = job
        gates = [] if level == "rtl" else ["--gates"]
        arguments = ["--top", design["bench"]["top"], "--top", "root_clock_monitor", *gates, *sources[level], *runs[name]]
        return job, simulate(arguments, work / level / f"{name}.log", args.timeout)

    # Start the netlist runs first, because they take longest
    jobs = [(level, name) for level in reversed(levels) for name in RUNS]
    print(f"{len(jobs)} runs ({', '.join(RUNS)} on {', '.join(levels)}), {args.jobs} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(run, jobs))

    # Judge each level
    failures = []
    for level in levels:
        failures += judge(level, {name: results[(level, name)] for name in RUNS})
    verdict(f"latency and mode switch on {', '.join(levels)} at grade {GRADE}", failures)


if __name__ == "__main__":
    sys.exit(main())
