#!/usr/bin/env python3
"""Timing of the processing clear against the last clock edge at the coefficient SRAMs."""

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
# Either reset passes root_stop on pclk_w, and the mux closes each gate at an edge of its own clock, at
# which the gate's register (hold_w on pclk_w, closed_n on pclk_n) takes the stop. The times count from
# that edge. The last edge reaches A_CLK by stop + window + insertion, which are the latest fall of the
# gate's enable, the gate's setup and hold, and the clock delay from the gate to A_CLK. stopped needs the
# closed gate, and process_clear follows stopped, so the earliest clear leaves process_clear
#   in mode W: 2 P after the edge at which hold_w rises
#   in mode N: 3 P after the first pclk_w edge that can take the rise of closed_n into u_sync_idle, which
#              comes (closed_n to its D, early) - (its hold) - (its clock, late) after the pclk_n edge
# P is the pclk_w period, and the slack is the earliest clear less the last edge and the SRAM's hold.

# Report keys of the stop registers, with their names in the RTL
STAGE_NAMES = {"root_stop0": "root_stop[0]", "root_stop1": "root_stop[1]", "process_clear": "process_clear",
               "stopped": "u_pclk_mux.stopped", "hold_w": "u_pclk_mux.hold_w", "halt": "u_pclk_mux.halt",
               "halt_first": "u_pclk_mux.u_sync_halt.stage1", "halt_n": "u_pclk_mux.u_sync_halt.q",
               "closed_n": "u_pclk_mux.closed_n", "idle_first": "u_pclk_mux.u_sync_idle.stage1",
               "idle_n": "u_pclk_mux.u_sync_idle.q"}
CHAINS = {
    "w": ["prst_n root_stop0", "srst_n root_stop0", "root_stop0 root_stop1", "root_stop1 hold_w", "hold_w stopped",
          "stopped process_clear"],
    "n": ["prst_n root_stop0", "srst_n root_stop0", "root_stop0 root_stop1", "root_stop1 halt", "halt halt_first",
          "halt_first halt_n", "halt_n closed_n", "closed_n idle_first", "idle_first idle_n", "idle_n stopped",
          "stopped process_clear"],
}
# pclk_w edges from the edge at which the pclk_w gate closes, or at which u_sync_idle takes the closed pclk_n
# gate, to the edge at which process_clear rises
CLEAR_EDGES = {"w": 2, "n": 3}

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
    "period": re.compile(r"PERIOD (w|n) ([\d.]+) ([\d.]+)$"),
    "sram": re.compile(r"SRAM (w|n) (\S+) clock_late (-?[\d.]+)$"),
    "gate": re.compile(rf"GATE (w|n) (\S+) (\S+) setup (-?[\d.]+) hold (-?[\d.]+) clock_early (-?[\d.]+) "
                       rf"clock_late (-?[\d.]+) stop {NUMBER}$"),
    "link": re.compile(rf"LINK (w|n) (\S+) (\S+) {NUMBER}$"),
    "seen": re.compile(rf"SEEN (w|n) data_early {NUMBER} hold (-?[\d.]+) clock_late (-?[\d.]+)$"),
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
    """Slack of the clear at each coefficient SRAM in one mode."""
    rows = []
    propagated = found["session"][0][1] == "propagated"
    macros = [macro for (macro,) in found["macro"]]
    where = f"{corner} mode {mode}"
    gate = [entry for entry in found["gate"] if entry[0] == mode]
    period = [(float(value), float(gate_period)) for m, value, gate_period in found["period"] if m == mode]
    if len(gate) != 1 or len(period) != 1:
        failures.append(f"{where}: no figures of the clock gate")
        return rows
    period, gate_period = period[0]
    _, gate_name, register, setup, hold, gate_early, gate_late, stop = gate[0]
    gate_late = float(gate_late)
    stop = number(stop)
    # Take the gate's setup and hold on a falling enable as the window in which an edge may still pass
    window = max(float(setup), 0.0) + max(float(hold), 0.0)
    if stop is None:
        failures.append(f"{where}: {STAGE_NAMES.get(register, register)} reaches no enable of {gate_name}")
        return rows
    next_edge = gate_period + float(gate_early)
    if stop + float(setup) >= next_edge:
        failures.append(f"{where}: the enable of {gate_name} falls at {stop:.3f} ns, too late for the setup of the "
                        f"next edge at {next_edge:.3f} ns")

    # Find the write pins that a reset reaches through clears alone
    for index, reset in enumerate(RESETS):
        direct = sorted((number(entry[3 + index]), entry[1]) for entry in found["pin"]
                        if entry[0] == mode and number(entry[3 + index]) is not None)
        if direct:
            failures.append(f"{where}: {reset} fall reaches {len(direct)} write pins through clears, the first "
                            f"{direct[0][1]} at {direct[0][0]:.3f} ns, without the root stop")

    # Check the chain of registers that the stop passes
    links = {(source, target): number(value) for m, source, target, value in found["link"] if m == mode}
    broken = False
    for pair in CHAINS[mode]:
        source, target = pair.split()
        if (source, target) not in links:
            failures.append(f"{where}: no figure of {source} to {target}")
            broken = True
        elif links[(source, target)] is None:
            shown = f"{source} fall" if source in RESETS else STAGE_NAMES[source]
            consequence = f", so {source} does not stop the processing root" if source in RESETS else ""
            failures.append(f"{where}: {shown} reaches no D pin of {STAGE_NAMES[target]}{consequence}")
            broken = True
    if broken:
        return rows

    # Find the edge of process_clear from the gate's edge
    if mode == "w":
        offset = CLEAR_EDGES[mode] * period
        print(f"  {where}: process_clear rises {CLEAR_EDGES[mode]} pclk_w periods after hold_w, {offset:.3f} ns")
    else:
        seen = [entry for entry in found["seen"] if entry[0] == mode]
        if len(seen) != 1 or number(seen[0][1]) is None:
            failures.append(f"{where}: closed_n reaches no D pin of u_pclk_mux.u_sync_idle.stage1")
            return rows
        _, data_early, first_hold, clock_late = seen[0]
        data_early = number(data_early)
        # The first stage can take the rise at the first pclk_w edge whose clock comes after the data less the hold
        earliest_edge = data_early - float(first_hold) - float(clock_late)
        offset = earliest_edge + CLEAR_EDGES[mode] * period
        print(f"  {where}: closed_n to u_sync_idle.stage1/D {data_early:.3f}, hold {float(first_hold):.3f}, clock "
              f"{float(clock_late):.3f}: process_clear rises from {offset:.3f} ns")

    # Judge each SRAM against the last edge that can pass the gate
    for macro in macros:
        latency = [float(late) for m, name, late in found["sram"] if m == mode and name == macro]
        if not latency:
            failures.append(f"{where}: no clock arrival at {macro}/A_CLK")
            continue
        insertion_delay = latency[0] - gate_late if propagated else insertion
        last_edge = stop + window + insertion_delay
        earliest = None
        for m, pin, staged, prst_direct, srst_direct, pin_hold in found["pin"]:
            if m != mode or not pin.startswith(macro + "/"):
                continue
            if number(staged) is None:
                continue
            arrival = number(staged) + offset
            if earliest is None or arrival - float(pin_hold) < earliest[0] - earliest[2]:
                earliest = (arrival, pin, float(pin_hold))
        if earliest is None:
            failures.append(f"{where}: process_clear reaches no write pin of {macro}")
            continue
        arrival, pin, hold_needed = earliest
        slack = arrival - last_edge - hold_needed
        rows.append((corner, mode, macro.split("/")[0], stop, window, insertion_delay, last_edge, offset, arrival,
                     hold_needed, slack, pin))
        if slack < 0:
            failures.append(f"{where}: the clear reaches {pin} at {arrival:.3f} ns, {-slack:.3f} ns before the last "
                            f"clock edge at {last_edge:.3f} ns and its hold of {hold_needed:.3f} ns")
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
    print(f"clear timing of the processing stop at the coefficient SRAMs in modes {', '.join(MODES)} at the "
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
    print("last root edge and earliest clear in ns, from the edge at which the gate's register takes the stop "
          "(hold_w on pclk_w in mode W, closed_n on pclk_n in mode N):")
    print(f"  {'corner':6s} {'mode':4s} {'SRAM':10s} {'stop':>7s} {'window':>7s} {'clock':>7s} {'last':>7s} "
          f"{'edge':>7s} {'clear':>7s} {'hold':>6s} {'slack':>7s} pin")
    for corner, mode, macro, stop, window, insertion, last, offset, arrival, hold, slack, pin in rows:
        print(f"  {corner:6s} {mode:4s} {macro:10s} {stop:7.3f} {window:7.3f} {insertion:7.3f} {last:7.3f} "
              f"{offset:7.3f} {arrival:7.3f} {hold:6.3f} {slack:7.3f} {pin.rsplit('/', 1)[1]}")
    if rows:
        worst = min(rows, key=lambda row: row[10])
        print(f"worst: {worst[0]} mode {worst[1]}, slack {worst[10]:.3f} ns at {worst[11]}; paths in "
              f"{work}/clear_paths_{worst[0]}.txt")
    verdict(f"clear timing at grade {GRADE}", failures)


if __name__ == "__main__":
    sys.exit(main())
