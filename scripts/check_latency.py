#!/usr/bin/env python3
"""Latency in both modes and the W to N to W switch, on a netlist of the whole tile."""

import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_common import (CELL_MODELS, CHECKS, ROOT, SRAM_MODELS, latest, simulate, verdict)

RUNS = ["workload", "mode_n", "switch"]
MAX_LATENCY = 192
MIN_PULSE_NS = 3.75
PULSE_TOLERANCE_NS = 0.0005

# The mux output of the netlist, watched beside the bench's own copy of the mux
MONITOR = """\
// Processing clock pulses of the netlist
`timescale 1ns/1ps

module netlist_clock_monitor;
  wire clock = ttd_tile_tb.dut.\\u_clocking.u_pclk_mux.u_or .X;
  wire reset_n = ttd_tile_tb.prst_n;
  real last = -1.0;
  real shortest = 1.0e9;

  // Time every phase between known edges while the mux is out of reset
  always @(clock) begin
    if (reset_n !== 1'b1 || $isunknown(clock)) begin
      last = -1.0;
    end else begin
      if (last >= 0.0 && $realtime - last < shortest) shortest = $realtime - last;
      last = $realtime;
    end
  end

  final begin
    if (shortest < 1.0e9) $display("MONITOR netlist_min_pclk_pulse_ns %0.3f", shortest);
    else $display("MONITOR netlist_min_pclk_pulse_ns none");
  end
endmodule
"""


def bench_runs():
    """Plusargs of the three runs, as listed in design.json."""
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    runs = {}
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        name = words[0].removeprefix("+test=")
        if name in RUNS:
            runs[name] = words
    return bench, runs


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"(?:FIGURE|MONITOR) (\w+) (\S+)", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def judge(results):
    """Apply the specification's bounds to the figures of every run."""
    failures = []
    latency = {}
    pulses = {}
    for run, (code, lines) in results.items():
        if "BENCH PASS" not in lines:
            reason = next((line for line in lines if line.startswith("BENCH FAIL")), "no BENCH PASS")
            failures.append(f"{run}: {reason}")
        if code != 0:
            failures.append(f"{run}: the simulator exited with {code}")
        found = figures(lines)
        for name in ("latency_w_sclk", "latency_n_sclk"):
            if name in found:
                latency[name] = int(found[name])
        for name in ("min_pclk_pulse_ns", "netlist_min_pclk_pulse_ns"):
            if name in found and found[name] != "none":
                pulses[f"{run} {name}"] = float(found[name])
    print(f"{'figure':40s} {'value':>8s}  bound")
    for name in ("latency_w_sclk", "latency_n_sclk"):
        if name not in latency:
            failures.append(f"no FIGURE {name}")
            continue
        print(f"{name:40s} {latency[name]:8d}  at most {MAX_LATENCY}")
        if not 0 < latency[name] <= MAX_LATENCY:
            failures.append(f"{name} is {latency[name]}, above {MAX_LATENCY}")
    if len(latency) == 2 and latency["latency_w_sclk"] != latency["latency_n_sclk"]:
        failures.append(f"latency differs between modes: W {latency['latency_w_sclk']}, N {latency['latency_n_sclk']}")
    if not any(name.endswith(" min_pclk_pulse_ns") for name in pulses):
        failures.append("no FIGURE min_pclk_pulse_ns, which the switch run prints")
    for name, value in sorted(pulses.items()):
        print(f"{name:40s} {value:8.3f}  at least {MIN_PULSE_NS}")
        if value < MIN_PULSE_NS - PULSE_TOLERANCE_NS:
            failures.append(f"{name} is {value:.3f} ns, under {MIN_PULSE_NS} ns")
    return failures


def read_logs(paths):
    results = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        results[Path(path).name] = (0, lines)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="tile netlist, by default the latest stage")
    parser.add_argument("--channel-netlist", help="channel netlist, by default the latest stage")
    parser.add_argument("--log", action="append", help="judge saved logs and run nothing")
    parser.add_argument("--work", help="folder of the logs")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    if args.log:
        print(f"latency and mode switch from saved logs: {', '.join(args.log)}")
        verdict("latency and mode switch", judge(read_logs(args.log)))

    tile = Path(args.netlist) if args.netlist else latest("ttd_tile", "v")
    channel = Path(args.channel_netlist) if args.channel_netlist else latest("ttd_channel", "v")
    if tile is None or channel is None:
        verdict("latency and mode switch", ["no tile or channel netlist"])
    bench, runs = bench_runs()
    missing = [run for run in RUNS if run not in runs]
    if missing:
        verdict("latency and mode switch", [f"design.json lists no run {run}" for run in missing])
    print(f"latency and mode switch on {tile} with four copies of {channel}")

    # The bench's own mux copy needs the RTL below the two levels
    levels = {"ttd_tile.sv", "ttd_channel.sv"}
    support = [path for path in sorted((ROOT / "rtl").glob("*.sv")) if path.name not in levels]
    work = Path(args.work) if args.work else CHECKS / "latency"
    work.mkdir(parents=True, exist_ok=True)
    monitor = work / "netlist_clock_monitor.sv"
    monitor.write_text(MONITOR)
    files = [*(ROOT / name for name in bench["files"]), monitor, *support, tile, channel,
             *CELL_MODELS, *SRAM_MODELS]

    def run(name):
        arguments = ["--top", bench["top"], "--top", "netlist_clock_monitor", "--gates", *files, *runs[name]]
        return name, simulate(arguments, work / f"{name}.log", args.timeout)

    print(f"runs {', '.join(RUNS)}, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(run, RUNS))
    verdict("latency and mode switch on the netlist", judge(results))


if __name__ == "__main__":
    sys.exit(main())
