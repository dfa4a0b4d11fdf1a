#!/usr/bin/env python3
"""Timing of the processing reset's clears against the last clock edge at the coefficient SRAMs."""

import argparse
import re
import sys
from pathlib import Path

from check_common import (BUILD, CHECKS, GRADE, ROOT, add_view_arguments, flat_views, grade_summary, period_session,
                          run_logged, session_periods, timer, verdict)

CORNERS = ["slow", "fast"]
MODES = ["w", "n"]

# Insertion delay of the specification, taken from a clock gate to the SRAMs while the clocks are ideal
INSERTION_NS = 5.1

# Fanout to which a session buffers a synthesized netlist
SYNTHESIZED_FANOUT = 16

LINES = {
    "session": re.compile(r"SESSION (\S+) clocks (\S+) buffered (\d+)$"),
    "macro": re.compile(r"MACRO (\S+)$"),
    "sram": re.compile(r"SRAM (w|n) (\S+) clock_late (-?[\d.]+)$"),
    "gate": re.compile(r"GATE (w|n) (\S+) enable_late (\S+) setup (-?[\d.]+) hold (-?[\d.]+) clock_late (-?[\d.]+)$"),
    "clear": re.compile(r"CLEAR (w|n) period ([\d.]+) data_early (\S+) hold (-?[\d.]+) clock_first_late (-?[\d.]+) "
                        r"clock_second_early (-?[\d.]+)$"),
    "no_clear": re.compile(r"CLEAR (w|n) none$"),
    "pin": re.compile(r"PIN (w|n) (\S+) direct (\S+) staged (\S+) hold (-?[\d.]+)$"),
    "unreached": re.compile(r"PIN (w|n) (\S+) unreached$"),
    "sync": re.compile(r"SYNC (w|n) (setup|hold) endpoints (\d+) worst (\S+) failing (\d+)$"),
    "sync_path": re.compile(r"SYNC_PATH (w|n) (setup|hold) (-?[\d.]+) (\S+) (\S+)$"),
    "end": re.compile(r"END$"),
}


def parse_report(path):
    found = {key: [] for key in LINES}
    unread = []
    for line in Path(path).read_text().splitlines():
        for key, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            unread.append(line)
    return found, unread


def number(text):
    return None if text == "none" else float(text)


def judge_corner(corner, found, insertion, failures):
    """Slack of the prst_n fall at each coefficient SRAM and mode, and of the synchronous assertion."""
    rows = []
    propagated = found["session"][0][1] == "propagated"
    macros = [macro for (macro,) in found["macro"]]
    if len(macros) != 4:
        failures.append(f"{corner}: {len(macros)} coefficient SRAMs, planned 4")
    for mode in MODES:
        gate = [entry for entry in found["gate"] if entry[0] == mode]
        if len(gate) != 1:
            failures.append(f"{corner} mode {mode}: no figures of the clock gate")
            continue
        _, gate_name, enable_late, setup, hold, gate_clock = gate[0]
        enable_late = number(enable_late)
        if enable_late is None:
            failures.append(f"{corner} mode {mode}: prst_n reaches no enable of {gate_name} through a clear")
            continue
        # Take the gate's setup and hold on a falling enable as the window in which an edge may still pass
        window = max(float(setup), 0.0) + max(float(hold), 0.0)
        gate_clock = float(gate_clock)

        # Count the two pclk_w stages ahead of the paths that process_clear[1] launches
        # Its first stage can take the fall at the first edge that follows the data less its hold, and the
        # second stage launches one period later.
        clear = [entry for entry in found["clear"] if entry[0] == mode]
        staged_offset = None
        if clear:
            _, period, data_early, clear_hold, first_late, second_early = clear[0]
            data_early = number(data_early)
            if data_early is None:
                failures.append(f"{corner} mode {mode}: prst_n reaches no D pin of process_clear[0]")
            else:
                staged_offset = float(period) + data_early - float(clear_hold) - float(first_late)
                print(f"  {corner} {mode}: process_clear: period {float(period):.3f}, prst_n to D {data_early:.3f}, "
                      f"hold {float(clear_hold):.3f}, skew {float(second_early) - float(first_late):.3f} ns "
                      f"(second stage early less first stage late)")

        # Judge each SRAM against the last edge that can pass the gate
        for macro in macros:
            latency = [float(late) for m, name, late in found["sram"] if m == mode and name == macro]
            if not latency:
                failures.append(f"{corner} mode {mode}: no clock arrival at {macro}/A_CLK")
                continue
            if propagated:
                insertion_delay = latency[0] - gate_clock
            else:
                insertion_delay = insertion
            last_edge = enable_late + window + insertion_delay
            earliest = None
            route = None
            for m, pin, direct, staged, pin_hold in found["pin"]:
                if m != mode or not pin.startswith(macro + "/"):
                    continue
                candidates = []
                if number(direct) is not None:
                    candidates.append((number(direct), "prst_n"))
                if number(staged) is not None and staged_offset is not None:
                    candidates.append((number(staged) + staged_offset, "process_clear"))
                for arrival, source in candidates:
                    margin = arrival - float(pin_hold)
                    if earliest is None or margin < earliest[0] - earliest[2]:
                        earliest = (arrival, pin, float(pin_hold))
                        route = source
            if earliest is None:
                failures.append(f"{corner} mode {mode}: no clear reaches a write pin of {macro}")
                continue
            arrival, pin, hold_needed = earliest
            slack = arrival - last_edge - hold_needed
            rows.append((corner, mode, macro.split("/")[0], enable_late, window, insertion_delay, last_edge, route,
                         arrival, hold_needed, slack, pin.rsplit("/", 1)[1]))
            if slack < 0:
                failures.append(f"{corner} mode {mode}: prst_n fall: the clear reaches {pin} at {arrival:.3f} ns, "
                                f"{-slack:.3f} ns before the last clock edge at {last_edge:.3f} ns and its hold of "
                                f"{hold_needed:.3f} ns")

        # Judge the synchronous assertion from the root-clocked synchronizers
        for m, side, endpoints, worst, failing in found["sync"]:
            if m != mode:
                continue
            if int(endpoints) == 0:
                failures.append(f"{corner} mode {mode}: no {side} path from the reset synchronizers to a "
                                f"coefficient SRAM write pin")
                continue
            print(f"  {corner} {mode}: synchronous assertion {side}: {endpoints} write pins, worst slack {worst} ns, "
                  f"{failing} failing")
            if int(failing):
                paths = [f"{start} to {end} ({slack} ns)" for m2, s2, slack, start, end in found["sync_path"]
                         if m2 == mode and s2 == side]
                failures.append(f"{corner} mode {mode}: synchronous assertion {side} fails at {failing} write pins, "
                                f"worst {worst} ns, such as {paths[0] if paths else 'no path listed'}")
        if not [entry for entry in found["sync"] if entry[0] == mode]:
            failures.append(f"{corner} mode {mode}: no figures of the synchronous assertion")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_view_arguments(parser)
    parser.add_argument("--synthesized", action="store_true",
                        help="time synth.v of both levels, buffered in the session, with ideal clocks and no wires")
    parser.add_argument("--insertion", type=float, default=INSERTION_NS,
                        help="clock delay from a mux gate to the SRAMs while the clocks are ideal, in ns")
    parser.add_argument("--reconnect", action="append", default=[], metavar="PATTERN/PIN=NET",
                        help="move the pin of every instance that matches the pattern to a net (a bad input)")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--work", help="folder of the reports and logs")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work) if args.work else CHECKS / "clear_timing"
    work.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(",")
    print(f"clear timing of the processing resets in modes {', '.join(MODES)} at the {' and '.join(corners)} "
          f"corner{'s' if len(corners) > 1 else ''}")
    print(grade_summary())
    reconnect = []
    for text in args.reconnect:
        match = re.match(r"(.+)/(\w+)=(\S+)$", text)
        if not match:
            verdict("clear timing", [f"cannot read --reconnect {text}"])
        reconnect += list(match.groups())
        print(f"bad input: every pin {match.group(2)} of an instance matching {match.group(1)} moves to {match.group(3)}")

    failures = []
    rows = []
    for corner in corners:
        if args.synthesized:
            env = {"TILE_NETLIST": str(BUILD / "ttd_tile" / "synth.v"),
                   "CHANNEL_NETLIST": str(BUILD / "ttd_channel" / "synth.v"),
                   "TILE_SPEF": "", "CHANNEL_SPEF": "", "CLOCK_TREE_BUILT": "0",
                   "BUFFER_FANOUT": str(SYNTHESIZED_FANOUT)}
            for key in ("TILE_NETLIST", "CHANNEL_NETLIST"):
                if not Path(env[key]).exists():
                    verdict("clear timing", [f"no netlist {env[key]}"])
            print(f"tile: {env['TILE_NETLIST']}, channel: {env['CHANNEL_NETLIST']}, no parasitics, buffered to a "
                  f"fanout of {SYNTHESIZED_FANOUT} in the session")
        else:
            env, problem = flat_views(args, work, corner)
            if problem:
                verdict("clear timing", [problem])
            env["BUFFER_FANOUT"] = "0"
        if env["CLOCK_TREE_BUILT"] == "0":
            print(f"note: the clocks are ideal, and {args.insertion:.2f} ns is taken from a mux gate to the SRAMs")
        report = work / f"clear_timing_{corner}.txt"
        path_report = work / f"clear_paths_{corner}.txt"
        report.unlink(missing_ok=True)
        env.update({"CORNER": corner, "TIMING_REPORT": str(report), "PATH_REPORT": str(path_report),
                    "RECONNECT": " ".join(reconnect)})
        log = work / f"clear_timing_{corner}.log"
        session = period_session(ROOT / "scripts" / "check_clear_timing.tcl", work, f"clear_timing_{corner}")
        code, lines = run_logged(timer() + [session], log, args.timeout, env,
                                 shown=("linked", "parasitics", "buffered", "rewired", "mode", "wrote", "Error",
                                        "[ERROR"))
        if code != 0 or not report.exists():
            failures.append(f"{corner}: the timer run failed, see {log}")
            continue
        failures += session_periods(lines, f"{corner} session")
        found, unread = parse_report(report)
        failures += [f"{corner}: cannot read report line: {line[:120]}" for line in unread]
        if not found["end"] or not found["session"]:
            failures.append(f"{corner}: the report {report} is cut short")
            continue
        unreached = [pin for mode, pin in found["unreached"] if not re.search(r"/A_BM\[", pin)]
        if unreached:
            print(f"  {corner}: {len(unreached)} write pins other than the byte mask have no clear path, "
                  f"such as {unreached[0]}")
        rows += judge_corner(corner, found, args.insertion, failures)
        print(f"  {corner}: paths in {path_report}")

    # Print the last edge and the earliest clear at each SRAM
    print("prst_n fall, times from the fall at the port in ns:")
    print(f"  {'corner':6s} {'mode':4s} {'SRAM':10s} {'enable':>7s} {'window':>7s} {'clock':>7s} {'last':>7s} "
          f"{'clear from':13s} {'clear':>7s} {'hold':>6s} {'slack':>7s} pin")
    for corner, mode, macro, enable, window, insertion, last, route, arrival, hold, slack, pin in rows:
        print(f"  {corner:6s} {mode:4s} {macro:10s} {enable:7.3f} {window:7.3f} {insertion:7.3f} {last:7.3f} "
              f"{route:13s} {arrival:7.3f} {hold:6.3f} {slack:7.3f} {pin}")
    verdict(f"clear timing at grade {GRADE}", failures)


if __name__ == "__main__":
    sys.exit(main())
