#!/usr/bin/env python3
"""Power of the flat tile on the workload window, in modes W and N at the kit's corners."""

import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_common import (BUILD, CELL_MODELS, CHECKS, PROGRESS, ROOT, SRAM_MODELS, run_logged, simulator, timer,
                          verdict)

RUNS = {"w": "workload", "n": "mode_n"}
CORNERS = ["slow", "typ", "fast"]
SCENES = ["w_typ", "w_fast", "n_typ", "w_slow", "n_slow"]
CHANNELS = 4
SCOPE = "ttd_tile_tb/dut"

# The window opens when block 6 of the workload case leaves the tile. The case never writes
# coefficient page 0, which blocks 0 to 5 use, so the SRAM model returns unknown words for them
# and the calibration, rotator, bin sum and IFFT carry unknown values until block 6 comes through.
# The window closes after the last input slot of the case, so every stage has traffic throughout.
FIRST_BLOCK = 6

# Every net of both netlists is a wire of the simulation and is dumped, so a correct run leaves no
# net without activity. A wrong scope or instance name leaves at least the nets of one channel
# (about a fifth of all nets) without it. The limit passes a few nets that the dump may name
# otherwise, which at the mean power per net move the total by no more than the same share.
UNANNOTATED_LIMIT_PCT = 1.0

# Unknown nets at the start of the window neither toggle in the dump nor in the figure. Only the
# unread output of each of the ten SRAMs (32 bits) stays unknown in a healthy window, 0.2% of the bits.
UNKNOWN_LIMIT_PCT = 1.0

# Clocks that a functional run holds still, whose period in the dump means nothing
STILL_CLOCKS = {"tck"}
CLOCK_TOLERANCE_PCT = 1.0

TIMER_SHOWN = ("linked", "Annotated", "nets from", "wrote", "Error", "[ERROR")
SIM_SHOWN = PROGRESS + ("WINDOW",)


def bench():
    """Bench files and the plusargs of each mode's run, as listed in design.json."""
    design = json.loads((ROOT / "design.json").read_text())
    runs = {}
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        runs[words[0].removeprefix("+test=")] = words
    return design["bench"]["top"], [ROOT / name for name in design["bench"]["files"]], runs


def simulate_mode(mode, netlists, work, whole_run, timeout):
    """Run the bench run of a mode on the netlists with its dump; returns the dump, the window and problems."""
    top, bench_files, runs = bench()
    run = RUNS[mode]
    if run not in runs:
        return None, None, [f"{mode}: design.json lists no run {run}"]
    dump = work / f"{mode}.vcd"
    dump.unlink(missing_ok=True)
    window = ["+power_whole_run"] if whole_run else [f"+power_first_block={FIRST_BLOCK}"]
    arguments = ["--top", top, "--top", "power_window", "--gates", *bench_files, ROOT / "scripts" / "power_window.sv",
                 *netlists, *CELL_MODELS, *SRAM_MODELS, *runs[run], f"+power_dump={dump}", *window]
    code, lines = run_logged(simulator() + arguments, work / f"{mode}_sim.log", timeout, shown=SIM_SHOWN)

    problems = []
    if code != 0:
        problems.append(f"{mode}: the simulator exited with {code}, see {work / f'{mode}_sim.log'}")
    if "BENCH PASS" not in lines:
        reason = next((line for line in lines if line.startswith("BENCH FAIL")), "no BENCH PASS")
        problems.append(f"{mode} {run}: {reason}")
    problems += [f"{mode} {run}: {line.removeprefix('WINDOW FAIL ')}" for line in lines
                 if line.startswith("WINDOW FAIL")]
    spans = [re.match(r"WINDOW (\d+) (\d+) ps", line) for line in lines]
    spans = [span for span in spans if span]
    if len(spans) != 1:
        problems.append(f"{mode} {run}: {len(spans)} window lines in the log, 1 expected")
        return dump, None, problems
    begin, end = int(spans[0].group(1)), int(spans[0].group(2))
    if end <= begin:
        problems.append(f"{mode} {run}: empty window from {begin} to {end} ps")
    return dump, (begin, end), problems


def dump_contents(path):
    """Signals, bits and unknown bits at the first time of a VCD, or the reason why it cannot be read."""
    if not path.is_file():
        return None, f"no activity file {path}"
    if path.stat().st_size == 0:
        return None, f"the activity file {path} is empty"
    signals = 0
    widths = {}
    unknown = set()
    times = 0
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "$var" and len(words) >= 5:
                signals += 1
                widths[words[3]] = int(words[2])
            elif words[0].startswith("#"):
                times += 1
                if times > 1:
                    break
            elif times == 1:
                if words[0][0] in "xXzZ" and words[0][1:] in widths:
                    unknown.add(words[0][1:])
                elif words[0][0] in "bB" and len(words) == 2 and re.search(r"[xXzZ]", words[0]):
                    unknown.add(words[1])
    if signals == 0:
        return None, f"the activity file {path} declares no signal"
    if times == 0:
        return None, f"the activity file {path} holds no value"
    bits = sum(widths.values())
    return {"signals": signals, "bits": bits, "unknown": sum(widths[code] for code in unknown)}, None


def time_scene(scene, views, activity, window, work, threads, timeout):
    """Time one mode and corner with the activity; returns the parsed figures and problems."""
    mode, corner = scene.split("_")
    prefix = work / scene
    for suffix in ("_summary.txt", "_groups.json", "_instances.json"):
        Path(f"{prefix}{suffix}").unlink(missing_ok=True)
    env = {"MODES": mode, "CORNERS": corner, "CLOCK_TREE_BUILT": "1", "PROPAGATED_CLOCKS": "0",
           "TILE_NETLIST": str(views["ttd_tile"]), "TILE_SPEF": str(views[f"ttd_tile_{corner}"]),
           "CHANNEL_NETLIST": str(views["ttd_channel"]), "CHANNEL_SPEF": str(views[f"ttd_channel_{corner}"]),
           "ACTIVITY": str(activity), "ACTIVITY_SCOPE": SCOPE, "POWER_PREFIX": str(prefix),
           "ACTIVITY_BEGIN": str(window[0]) if window else "", "ACTIVITY_END": str(window[1]) if window else "",
           "THREADS": str(threads)}
    log = work / f"{scene}_timer.log"
    code, lines = run_logged(timer() + [ROOT / "scripts" / "power_corners.tcl"], log, timeout, env, shown=TIMER_SHOWN)
    files = [Path(f"{prefix}{suffix}") for suffix in ("_summary.txt", "_groups.json", "_instances.json")]
    if code != 0 or not all(path.exists() for path in files):
        errors = [line.strip() for line in lines if re.match(r"\s*(\[ERROR|Error)", line)]
        return None, [f"{scene}: the timer run failed" + (f" ({errors[0]})" if errors else "") + f", see {log}"]
    problems = []

    # Compare the clocks of the dump with the constraints
    for line in lines:
        match = re.search(r"clock (\S+) has a mean period of (\S+) in .* but (\S+) in the constraints", line)
        if match and match.group(1) not in STILL_CLOCKS:
            in_dump, constrained = float(match.group(2)), float(match.group(3))
            if abs(in_dump / constrained - 1) * 100 > CLOCK_TOLERANCE_PCT:
                problems.append(f"{scene}: clock {match.group(1)} has a period of {in_dump} in the dump and "
                                f"{constrained} in the constraints")

    # Count the nets by the source of their activity
    summary = files[0].read_text().splitlines()
    counts = next((line.split()[1:] for line in summary if line.startswith("NETS ")), None)
    if counts is None or len(counts) != 3:
        return None, problems + [f"{scene}: no net count in {files[0]}"]
    dumped, clocked, none = map(int, counts)
    srams = {line.split()[1] for line in summary if line.startswith("SRAM ")}
    figures = {"nets": dumped + clocked + none, "dumped": dumped, "clocked": clocked, "none": none,
               "unannotated": [line.split()[1] for line in summary if line.startswith("UNANNOTATED ")]}
    share = 100.0 * none / max(figures["nets"], 1)
    figures["unannotated_pct"] = share
    if share > UNANNOTATED_LIMIT_PCT:
        problems.append(f"{scene}: {share:.1f}% of the nets have no activity from the dump ({none} of "
                        f"{figures['nets']}), above {UNANNOTATED_LIMIT_PCT}%")

    # Sum the cells of each part
    parts = {name: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "sram": 0.0}
             for name in ["tile"] + [f"channel{c}" for c in range(CHANNELS)]}
    for cell in json.loads(files[2].read_text()):
        head = cell["name"].split("/")[0]
        part = parts[head.removeprefix("u_")] if re.fullmatch(r"u_channel\d", head) else parts["tile"]
        for key in ("internal", "switching", "leakage", "total"):
            part[key] += cell[key]
        if cell["name"] in srams:
            part["sram"] += cell["total"]
    groups = json.loads(files[1].read_text())
    total = groups["Total"]["total"]
    summed = sum(part["total"] for part in parts.values())
    if abs(summed - total) > 1e-3 * total:
        problems.append(f"{scene}: the cells add up to {summed * 1e3:.3f} mW, "
                        f"the timer's total is {total * 1e3:.3f} mW")
    figures["parts"] = parts
    figures["srams"] = len(srams)
    return figures, problems


def table_rows(scene, figures):
    parts = figures["parts"]
    channels = {key: sum(parts[f"channel{c}"][key] for c in range(CHANNELS)) for key in parts["tile"]}
    rows = [("tile cells", parts["tile"])]
    rows += [(f"channel {c}", parts[f"channel{c}"]) for c in range(CHANNELS)]
    rows += [("channels", channels)]
    rows += [("tile total", {key: parts["tile"][key] + channels[key] for key in channels})]
    return [f"{scene:7s} {name:11s} " + " ".join(f"{values[key] * 1e3:10.3f}" for key in
                                                 ("internal", "switching", "leakage", "total", "sram"))
            for name, values in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenes", default=",".join(SCENES), help="MODE_CORNER list, modes w and n")
    parser.add_argument("--tile-netlist", type=Path, default=BUILD / "ttd_tile" / "final.v")
    parser.add_argument("--channel-netlist", type=Path, default=BUILD / "ttd_channel" / "final.v")
    parser.add_argument("--vcd", action="append", default=[], metavar="MODE=FILE",
                        help="read this dump for the mode, whole, in place of simulating")
    parser.add_argument("--whole-run", action="store_true", help="dump the whole run in place of the window")
    parser.add_argument("--jobs", type=int, default=4, help="timer sessions at a time")
    parser.add_argument("--work", type=Path, default=CHECKS / "power")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    scenes = [scene for scene in args.scenes.split(",") if scene]
    wrong = [scene for scene in scenes if not re.fullmatch(rf"({'|'.join(RUNS)})_({'|'.join(CORNERS)})", scene)]
    if wrong or not scenes:
        verdict("power figures", [f"unknown scene {scene}" for scene in wrong] or ["no scene"])
    modes = sorted({scene.split("_")[0] for scene in scenes}, reverse=True)
    given = dict(item.split("=", 1) for item in args.vcd if "=" in item)
    if len(given) != len(args.vcd) or not set(given) <= set(RUNS):
        verdict("power figures", [f"--vcd takes MODE=FILE with a mode from {', '.join(RUNS)}: {' '.join(args.vcd)}"])

    # Find the netlists and each corner's parasitics
    views = {"ttd_tile": args.tile_netlist.resolve(), "ttd_channel": args.channel_netlist.resolve()}
    for level in ("ttd_tile", "ttd_channel"):
        for corner in {scene.split("_")[1] for scene in scenes}:
            views[f"{level}_{corner}"] = BUILD / level / "spef" / f"{level}_{corner}.spef"
    missing = [str(path) for path in views.values() if not path.is_file()]
    if missing:
        verdict("power figures", [f"no {path}" for path in missing])
    print(f"power of the flat tile in {', '.join(scenes)}: {views['ttd_tile']} with {views['ttd_channel']} "
          f"under {CHANNELS} instances")

    # Dump each mode's run, both at once
    failures = []
    activity = {}
    to_simulate = [mode for mode in modes if mode not in given]
    for mode in modes:
        if mode in given:
            activity[mode] = (Path(given[mode]).resolve(), None)
            print(f"{mode}: activity from {activity[mode][0]}, read whole")
    if to_simulate:
        shown = "the whole run" if args.whole_run else f"block {FIRST_BLOCK} out to the last input slot"
        print(f"simulating {', '.join(RUNS[mode] for mode in to_simulate)} on the netlists, dumping {shown}",
              flush=True)
        netlists = [views["ttd_tile"], views["ttd_channel"]]
        with ThreadPoolExecutor(max_workers=len(to_simulate)) as pool:
            results = dict(zip(to_simulate, pool.map(
                lambda mode: simulate_mode(mode, netlists, work, args.whole_run, args.timeout), to_simulate)))
        for mode, (dump, window, problems) in results.items():
            failures += problems
            activity[mode] = (dump, window)
            if window:
                print(f"{mode}: window {window[0] / 1e3:.2f} to {window[1] / 1e3:.2f} ns "
                      f"({(window[1] - window[0]) / 1e3:.2f} ns)")
    if failures:
        verdict("power figures", failures)

    # Check each dump before the timer reads it
    for mode, (dump, window) in activity.items():
        contents, problem = dump_contents(dump)
        if problem:
            failures.append(f"{mode}: {problem}")
            continue
        unknown_pct = 100.0 * contents["unknown"] / contents["bits"]
        print(f"{mode}: {dump.name} holds {contents['signals']} signals ({contents['bits']} bits), "
              f"{contents['unknown']} bits unknown at its start ({unknown_pct:.2f}%)")
        if not args.whole_run and unknown_pct > UNKNOWN_LIMIT_PCT:
            failures.append(f"{mode}: {unknown_pct:.1f}% of the dumped bits are unknown at the start of the window, "
                            f"above {UNKNOWN_LIMIT_PCT}%")
    if failures:
        verdict("power figures", failures)

    # Time every scene with its mode's activity
    threads = max(1, int(os.environ.get("THREADS", "4")) // args.jobs)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(scenes, pool.map(
            lambda scene: time_scene(scene, views, *activity[scene.split("_")[0]], work, threads, args.timeout),
            scenes)))

    # Tabulate
    lines = [f"{'scene':7s} {'part':11s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s} "
             f"{'of it SRAM':>10s}  (mW)"]
    for scene in scenes:
        figures, problems = results[scene]
        failures += problems
        if figures:
            print(f"{scene}: {figures['dumped']} nets from the dump, {figures['clocked']} from the clock constraints, "
                  f"{figures['none']} without activity ({figures['unannotated_pct']:.2f}%), {figures['srams']} SRAMs")
            for net in figures["unannotated"][:5]:
                print(f"  without activity: {net}")
        if figures is None or problems:
            lines.append(f"{scene:7s} no figures, see the FAIL lines")
            continue
        lines += table_rows(scene, figures)
    report = work / "power_figures.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"table in {report}")

    # Show sign-off's figures for comparison
    signoff = {}
    for level in ("ttd_tile", "ttd_channel"):
        path = BUILD / "signoff" / level / "report.json"
        if path.exists():
            signoff[level] = json.loads(path.read_text()).get("figures", {}).get("power_mw")
    if all(signoff.get(level) for level in ("ttd_tile", "ttd_channel")):
        print(f"sign-off, typical corner, mode W, whole workload run: tile {signoff['ttd_tile']:.2f} mW, "
              f"channel {signoff['ttd_channel']:.2f} mW")
    verdict("power figures", failures)


if __name__ == "__main__":
    sys.exit(main())
