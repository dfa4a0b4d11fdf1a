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
RESETS = ["prst_n", "srst_n"]

# Bound the last root edge and the earliest clear at each coefficient SRAM write pin
# The last edge reaches A_CLK by stop + window + insertion, which are the latest fall of the gate's
# enable, the gate's setup and hold, and the clock delay from the gate to A_CLK. After a prst_n fall the
# times count from the fall at the port, stop runs from prst_n, and the earliest clear is
#   P + (prst_n to process_clear[0]/D, early) - (its hold) - (its clock, late) + (process_clear[1] to pin, early)
# After an srst_n fall the times count from the pclk_w edge at which root_stop[1] falls, stop runs from
# root_stop[1], and the earliest clear is
#   2 P + (process_clear[1] to pin, early)
# P is the pclk_w period, and the slack is the earliest clear less the last edge and the SRAM's hold.

# Insertion delay of the specification, taken from a clock gate to the SRAMs while the clocks are ideal
INSERTION_NS = 5.1

# Fanout to which a session buffers a synthesized netlist
SYNTHESIZED_FANOUT = 16

NUMBER = r"(-?[\d.]+|none)"
LINES = {
    "session": re.compile(r"SESSION (\S+) clocks (\S+) buffered (\d+)$"),
    "rewired": re.compile(r"REWIRED (\S+) (\S+) (\S+) (\d+)$"),
    "tie": re.compile(r"TIE (\S+) driver (\S+) cell (\S+) function (\S+)$"),
    "macro": re.compile(r"MACRO (\S+)$"),
    "period": re.compile(r"PERIOD (w|n) ([\d.]+)$"),
    "sram": re.compile(r"SRAM (w|n) (\S+) clock_late (-?[\d.]+)$"),
    "gate": re.compile(rf"GATE (w|n) (\S+) setup (-?[\d.]+) hold (-?[\d.]+) clock_late (-?[\d.]+) "
                       rf"prst_n {NUMBER} srst_n {NUMBER}$"),
    "links": re.compile(rf"LINKS (w|n) srst_n_to_root_stop0 {NUMBER} root_stop0_to_root_stop1 {NUMBER} "
                        rf"process_clear0_to_process_clear1 {NUMBER}$"),
    "clear": re.compile(rf"CLEAR (w|n) (prst_n|srst_n) data_early {NUMBER} hold (-?[\d.]+) clock_late (-?[\d.]+)$"),
    "missing": re.compile(r"STAGES (w|n) missing$"),
    "pin": re.compile(rf"PIN (w|n) (\S+) staged {NUMBER} prst_n {NUMBER} srst_n {NUMBER} hold (-?[\d.]+)$"),
    "unreached": re.compile(r"PIN (w|n) (\S+) unreached$"),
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


def judge_tie(corner, found, failures):
    """The processing crossing reset synchronizer must take a constant high into its first stage."""
    ties = found["tie"]
    if len(ties) != 1:
        failures.append(f"{corner}: {len(ties)} first stages of u_clocking.u_process_cross_reset found, expected 1")
        return
    pin, driver, cell, function = ties[0]
    if function != "1":
        source = f"the port {driver}" if cell == "port" else f"{driver} ({cell}, function {function})"
        failures.append(f"{corner}: {pin} is driven by {source}, not tied high, so the processing crossing reset "
                        f"can assert on a running root")
        return
    print(f"  {corner}: {pin} is tied high by {driver} ({cell}); no synchronous assertion is left, and the "
          f"release (recovery) of the processing crossing reset is timed by the sign-off")


def judge_mode(corner, mode, found, insertion, failures):
    """Slack of each reset at each coefficient SRAM in one mode."""
    rows = []
    propagated = found["session"][0][1] == "propagated"
    macros = [macro for (macro,) in found["macro"]]
    where = f"{corner} mode {mode}"
    gate = [entry for entry in found["gate"] if entry[0] == mode]
    period = [float(value) for m, value in found["period"] if m == mode]
    if len(gate) != 1 or len(period) != 1:
        failures.append(f"{where}: no figures of the clock gate")
        return rows
    if [entry for entry in found["missing"] if entry[0] == mode]:
        failures.append(f"{where}: root_stop[1:0] and process_clear[1:0] are not all found as registers")
        return rows
    period = period[0]
    _, gate_name, setup, hold, gate_clock, prst_stop, srst_stop = gate[0]
    gate_clock = float(gate_clock)
    # Take the gate's setup and hold on a falling enable as the window in which an edge may still pass
    window = max(float(setup), 0.0) + max(float(hold), 0.0)
    stops = {"prst_n": number(prst_stop), "srst_n": number(srst_stop)}

    # Check the chain of pclk_w stages
    links = [entry for entry in found["links"] if entry[0] == mode]
    if len(links) != 1:
        failures.append(f"{where}: no figures of the pclk_w stages")
        return rows
    _, srst_link, stop_link, clear_link = links[0]
    broken = set()
    if number(srst_link) is None:
        failures.append(f"{where}: srst_n fall reaches no D pin of root_stop[0], so srst_n does not stop the "
                        f"processing root")
        broken.add("srst_n")
    if number(stop_link) is None:
        failures.append(f"{where}: root_stop[0] reaches no D pin of root_stop[1]")
        broken.add("srst_n")
    if number(clear_link) is None:
        failures.append(f"{where}: process_clear[0] reaches no D pin of process_clear[1]")
        broken |= set(RESETS)

    # Find the earliest edge of process_clear[1] after each reset
    offsets = {}
    for m, reset, data_early, clear_hold, clock_late in found["clear"]:
        if m != mode:
            continue
        data_early = number(data_early)
        source = "prst_n" if reset == "prst_n" else "root_stop[1]"
        if data_early is None:
            failures.append(f"{where}: {source} fall reaches no D pin of process_clear[0]")
            broken.add(reset)
            continue
        # The first stage can take the fall at the first edge whose clock comes after the data less the hold
        earliest_edge = data_early - float(clear_hold) - float(clock_late)
        if reset == "prst_n":
            offsets[reset] = period + earliest_edge
            print(f"  {where}: prst_n fall to process_clear[0]/D {data_early:.3f}, hold {float(clear_hold):.3f}, "
                  f"clock {float(clock_late):.3f}: process_clear[1] edge from {offsets[reset]:.3f} ns")
        else:
            # root_stop[1] misses the edge that launched it when the hold there is met, else the first stage
            # could follow it at that same edge
            edges = 2 if earliest_edge >= 0 else 1
            offsets[reset] = edges * period
            print(f"  {where}: root_stop[1] fall to process_clear[0]/D {data_early:.3f}, hold {float(clear_hold):.3f}, "
                  f"clock {float(clock_late):.3f}, margin {earliest_edge:.3f}: process_clear[1] edge {edges} periods "
                  f"after the stop, {offsets[reset]:.3f} ns")

    # Judge each reset at each SRAM against the last edge that can pass the gate
    for reset in RESETS:
        if stops[reset] is None:
            source = "prst_n" if reset == "prst_n" else "root_stop[1]"
            failures.append(f"{where}: {source} reaches no enable of {gate_name} through a clear")
            continue
        if reset in broken or reset not in offsets:
            continue
        for macro in macros:
            latency = [float(late) for m, name, late in found["sram"] if m == mode and name == macro]
            if not latency:
                failures.append(f"{where}: no clock arrival at {macro}/A_CLK")
                continue
            insertion_delay = latency[0] - gate_clock if propagated else insertion
            last_edge = stops[reset] + window + insertion_delay
            earliest = None
            for m, pin, staged, prst_direct, srst_direct, pin_hold in found["pin"]:
                if m != mode or not pin.startswith(macro + "/"):
                    continue
                candidates = []
                if number(staged) is not None:
                    candidates.append((number(staged) + offsets[reset], "process_clear"))
                if reset == "prst_n" and number(prst_direct) is not None:
                    candidates.append((number(prst_direct), "prst_n"))
                if reset == "srst_n" and number(srst_direct) is not None:
                    failures.append(f"{where}: srst_n fall reaches {pin} through clears at {number(srst_direct):.3f} "
                                    f"ns, without the root stop")
                for arrival, route in candidates:
                    margin = arrival - float(pin_hold)
                    if earliest is None or margin < earliest[0] - earliest[2]:
                        earliest = (arrival, pin, float(pin_hold), route)
            if earliest is None:
                failures.append(f"{where}: {reset} fall: no clear reaches a write pin of {macro}")
                continue
            arrival, pin, hold_needed, route = earliest
            slack = arrival - last_edge - hold_needed
            rows.append((corner, mode, reset, macro.split("/")[0], stops[reset], window, insertion_delay, last_edge,
                         route, arrival, hold_needed, slack, pin))
            if slack < 0:
                failures.append(f"{where}: {reset} fall: the clear reaches {pin} at {arrival:.3f} ns, "
                                f"{-slack:.3f} ns before the last clock edge at {last_edge:.3f} ns and its hold of "
                                f"{hold_needed:.3f} ns")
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
    print(f"clear timing of prst_n and srst_n at the coefficient SRAMs in modes {', '.join(MODES)} at the "
          f"{' and '.join(corners)} corner{'s' if len(corners) > 1 else ''}")
    print(grade_summary())
    reconnect = []
    for text in args.reconnect:
        match = re.match(r"(.+)/(\w+)=(\S+)$", text)
        if not match:
            verdict("clear timing", [f"cannot read --reconnect {text}"])
        reconnect.append("\t".join(match.groups()))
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
                    "RECONNECT": "\n".join(reconnect)})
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
        for pattern, pin, net, count in found["rewired"]:
            if int(count) == 0:
                failures.append(f"{corner}: --reconnect {pattern}/{pin}={net} matches no pin")
        unreached = [pin for mode, pin in found["unreached"] if not re.search(r"/A_BM\[", pin)]
        if unreached:
            print(f"  {corner}: {len(unreached)} write pins other than the byte mask have no clear path, "
                  f"such as {unreached[0]}")
        if len(found["macro"]) != 4:
            failures.append(f"{corner}: {len(found['macro'])} coefficient SRAMs, planned 4")
        judge_tie(corner, found, failures)
        for mode in MODES:
            rows += judge_mode(corner, mode, found, args.insertion, failures)
        print(f"  {corner}: paths in {path_report}")

    # Print the last edge and the earliest clear at each SRAM
    print("last root edge and earliest clear in ns, from the prst_n fall at the port, or for srst_n from the "
          "pclk_w edge at which root_stop[1] falls:")
    print(f"  {'corner':6s} {'mode':4s} {'reset':6s} {'SRAM':10s} {'stop':>7s} {'window':>7s} {'clock':>7s} "
          f"{'last':>7s} {'clear from':13s} {'clear':>7s} {'hold':>6s} {'slack':>7s} pin")
    for corner, mode, reset, macro, stop, window, insertion, last, route, arrival, hold, slack, pin in rows:
        print(f"  {corner:6s} {mode:4s} {reset:6s} {macro:10s} {stop:7.3f} {window:7.3f} {insertion:7.3f} "
              f"{last:7.3f} {route:13s} {arrival:7.3f} {hold:6.3f} {slack:7.3f} {pin.rsplit('/', 1)[1]}")
    if rows:
        worst = min(rows, key=lambda row: row[11])
        print(f"worst: {worst[0]} mode {worst[1]} {worst[2]}, slack {worst[11]:.3f} ns at {worst[12]}, clear from "
              f"{worst[8]}; paths in {work}/clear_paths_{worst[0]}.txt")
    verdict(f"clear timing at grade {GRADE}", failures)


if __name__ == "__main__":
    sys.exit(main())
