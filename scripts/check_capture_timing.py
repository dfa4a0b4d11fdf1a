#!/usr/bin/env python3
"""Scan capture timing of the flat tile at the slow and fast corners."""

import argparse
import re
import sys
from pathlib import Path

from check_common import (CHECKS, GRADE, ROOT, add_view_arguments, flat_views, grade_summary, period_session,
                          run_logged, session_periods, timer, verdict)

CORNERS = ["slow", "fast"]
MASK = ROOT / "constraints" / "capture_mask.txt"
SIDES = ["setup", "hold"]
WITHIN = ["sample", "processing"]
BETWEEN = ["sample_to_processing", "processing_to_sample"]
OTHERS = ["sample_to_other", "processing_to_other", "inputs", "outputs", "clock_mux"]
GROUPS = WITHIN + BETWEEN + OTHERS

# Messages of the timer that every flat session gives
ALLOWED_MESSAGES = {
    # The session reads no LEF, since only timing is asked of it.
    "LPN-0068": "the design is linked from Liberty alone",
    # A tile net that reaches a channel pin has entries in both SPEF files.
    "STA-3280": "several entries for a net are summed",
    # Each mode has a scene for its corner, and queries name their scene.
    "STA-1556": "a mode has several scenes",
}

LINES = {
    "root": re.compile(r"ROOT (sample|processing) pins (\d+) tck (\d+) earliest (\S+) latest (\S+)$"),
    "outside": re.compile(r"OUTSIDE_ROOTS (\S+) (\S+)$"),
    "off_tck": re.compile(r"OFF_TCK (sample|processing) (\S+) (\S+)$"),
    "unconstrained": re.compile(r"UNCONSTRAINED (\S+) (bounded|unbounded)$"),
    "unclocked": re.compile(r"UNCLOCKED (\S+)$"),
    "tied": re.compile(r"TIED (\S+)$"),
    "check_setup": re.compile(r"CHECK_SETUP (.*)$"),
    "group": re.compile(r"GROUP (setup|hold) (\S+) endpoints (\d+) worst (\S+) failing (\d+)$"),
    "path": re.compile(r"PATH (setup|hold) (\S+) (-?[\d.]+) (\S+) (\S+) data (\S+) skew (\S+)$"),
    "bound": re.compile(r"BOUND (w|n) (\S+) (\S+) (-?[\d.]+)$"),
    "end": re.compile(r"END$"),
}


def register_of(pin):
    """Instance name of a register pin."""
    return pin.rsplit("/", 1)[0]


def unit_of(register):
    """Register name with its channel, bit and synthesis suffix generalized, to group registers by unit."""
    name = re.sub(r"\$_\w+$", "", register)
    name = re.sub(r"^u_channel\d/", "u_channel*/", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def parse_report(path):
    """The figures of one corner's report, and every line that could not be read."""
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


def read_mask(path):
    """Registers of the capture mask list."""
    registers = set()
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            registers.add(line)
    return registers


def timer_messages(log):
    """Warnings and errors of a timer log that no flat session gives by design."""
    problems = []
    for line in Path(log).read_text().splitlines():
        match = re.match(r"\[(WARNING|ERROR) (\S+)\]", line)
        if match and (match.group(1) == "ERROR" or match.group(2) not in ALLOWED_MESSAGES):
            problems.append(line.strip()[:160])
        elif line.startswith(("Error", "Warning")):
            problems.append(line.strip()[:160])
    return problems


def judge_corner(corner, found, mask, failures):
    """Add the failures of one corner, and return its table rows and crossing endpoints."""

    # Both roots on tck, and every register clocked
    for root, pins, on_tck, earliest, latest in found["root"]:
        print(f"  {corner}: {root} root, {pins} register clock pins, {on_tck} on tck, "
              f"clock arrival {earliest} to {latest} ns")
        if int(pins) == 0:
            failures.append(f"{corner}: the {root} root has no register")
        elif int(on_tck) != int(pins):
            failures.append(f"{corner}: {root} root: {int(pins) - int(on_tck)} of {pins} register clock pins "
                            f"not clocked by tck")
    if len(found["root"]) != 2:
        failures.append(f"{corner}: the report gives {len(found['root'])} roots, not 2")
    # Spare registers, with their clock tied low, are no part of either root
    tied = [pin for (pin,) in found["tied"]]
    print(f"  {corner}: {len(tied)} spare register clock pins tied low, left out")
    named = [pin for pin in tied if not re.search(r"(^|/)spare\d+_flop/CLK$", pin)]
    if named:
        failures.append(f"{corner}: {len(named)} registers other than spares have their clock tied, such as {named[0]}")
    for root, pin, clocks in found["off_tck"][:5]:
        print(f"  {corner}: {root} root pin {pin} clocked by {clocks}")
    for pin, clocks in found["outside"]:
        if clocks == "none":
            failures.append(f"{corner}: clock mux register {pin} has no clock")
    unclocked = [pin for (pin,) in found["unclocked"]]
    if unclocked:
        failures.append(f"{corner}: {len(unclocked)} unclocked register pins, such as {', '.join(unclocked[:3])}")
    unbounded = [pin for pin, bound in found["unconstrained"] if bound == "unbounded"]
    if unbounded:
        failures.append(f"{corner}: {len(unbounded)} unconstrained endpoints, such as {', '.join(unbounded[:3])}")
    for pin, bound in found["unconstrained"]:
        if bound == "bounded":
            print(f"  {corner}: {pin} has a max delay and no hold check, which the timer lists as unconstrained")
    for (text,) in found["check_setup"]:
        failures.append(f"{corner}: timer check: {text.strip()}")

    # Every group on both sides
    groups = {(side, group): (int(count), worst, int(failing)) for side, group, count, worst, failing in found["group"]}
    rows = []
    for group in GROUPS:
        row = [corner, group]
        for side in SIDES:
            if (side, group) not in groups:
                failures.append(f"{corner}: no {side} figures for the group {group}")
                row += [0, "-", 0]
                continue
            count, worst, failing = groups[(side, group)]
            row += [count, worst, failing]
            if group in WITHIN and count == 0:
                failures.append(f"{corner}: no {side} path within the {group} root")
            crossing_hold = side == "hold" and group in BETWEEN
            if failing and not crossing_hold:
                failures.append(f"{corner} {side} {group}: worst slack {worst} ns, {failing} failing endpoints")
        rows.append(row)

    # Failing paths, and the crossing hold failures against the mask list
    crossings = []
    shown = {}
    for side, group, slack, start, end, data, skew in found["path"]:
        if side == "hold" and group in BETWEEN:
            crossings.append((group, float(slack), start, end, data, skew))
            if float(slack) < 0 and register_of(end) not in mask:
                failures.append(f"{corner} hold {group}: {register_of(end)} fails by {slack} ns "
                                f"and is not in the capture mask list")
        elif float(slack) < 0 and shown.setdefault((side, group), 0) < 5:
            shown[(side, group)] += 1
            print(f"  {corner} {side} {group}: slack {slack} from {start} to {end} (data {data}, skew {skew})")
    return rows, crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_view_arguments(parser)
    parser.add_argument("--sdc", help="capture constraints, by default constraints/ttd_tile_capture.sdc")
    parser.add_argument("--mask", default=str(MASK), help="list of registers that a test program masks in capture")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--work", help="folder of the reports and logs")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work) if args.work else CHECKS / "capture_timing"
    work.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(",")
    print(f"scan capture timing of the flat tile at the {' and '.join(corners)} "
          f"corner{'s' if len(corners) > 1 else ''}")
    print(grade_summary())

    if not Path(args.mask).exists():
        verdict("capture timing", [f"no capture mask list {args.mask}"])
    mask = read_mask(args.mask)
    print(f"capture mask: {len(mask)} registers in {args.mask}")

    failures = []
    rows = []
    crossings = {}
    bounds = {}
    for corner in corners:
        env, problem = flat_views(args, work, corner)
        if problem:
            verdict("capture timing", [problem])
        if env["CLOCK_TREE_BUILT"] == "0":
            verdict("capture timing", ["the tile has no clock tree, so the skew between the roots is unknown"])
        env.update({"PROPAGATED_CLOCKS": "1", "MODES": "capture w n", "CORNERS": corner})
        if args.sdc:
            env["SDC_CAPTURE"] = str(Path(args.sdc).resolve())
        report = work / f"capture_timing_{corner}.txt"
        env["TIMING_REPORT"] = str(report)
        report.unlink(missing_ok=True)
        log = work / f"capture_timing_{corner}.log"
        session = period_session(ROOT / "scripts" / "check_capture_timing.tcl", work, f"capture_timing_{corner}")
        code, lines = run_logged(timer() + [session], log, args.timeout, env,
                                 shown=("linked", "parasitics", "wrote", "Error", "[ERROR"))
        if code != 0 or not report.exists():
            failures.append(f"{corner}: the timer run failed, see {log}")
            continue
        failures += session_periods(lines, f"{corner} session")
        failures += [f"{corner}: timer message: {line}" for line in timer_messages(log)]

        found, unread = parse_report(report)
        failures += [f"{corner}: cannot read report line: {line[:120]}" for line in unread]
        if not found["end"]:
            failures.append(f"{corner}: the report {report} is cut short")
        corner_rows, crossings[corner] = judge_corner(corner, found, mask, failures)
        rows += corner_rows
        for mode, group, end, slack in found["bound"]:
            bounds[(corner, mode, end)] = float(slack)

    # Endpoints and slack of each group
    print(f"{'corner':6s} {'group':22s} {'setup':>7s} {'worst':>8s} {'fail':>5s} {'hold':>7s} {'worst':>8s} {'fail':>5s}")
    for corner, group, setup_count, setup_worst, setup_failing, hold_count, hold_worst, hold_failing in rows:
        print(f"{corner:6s} {group:22s} {setup_count:7d} {setup_worst:>8s} {setup_failing:5d} "
              f"{hold_count:7d} {hold_worst:>8s} {hold_failing:5d}")

    # Hold between the roots, by unit of the capturing register
    for corner, paths in crossings.items():
        failing = [path for path in paths if path[1] < 0]
        masked = sum(1 for path in failing if register_of(path[3]) in mask)
        print(f"{corner}: {len(paths)} hold endpoints between the roots, {len(failing)} failing, "
              f"{masked} of those in the capture mask list")
        units = {}
        for group, slack, start, end, data, skew in paths:
            units.setdefault((group, unit_of(register_of(end))), []).append((slack, start, end, data, skew))
        if units:
            print(f"  {'group':21s} {'capturing registers':52s} {'count':>5s} {'fail':>4s} {'worst':>7s} "
                  f"{'data':>6s} {'skew':>6s} {'W bound':>8s} {'N bound':>8s}")
        for (group, unit), entries in sorted(units.items(), key=lambda item: min(item[1])[0]):
            slack, start, end, data, skew = min(entries)
            margins = []
            for mode in ("w", "n"):
                known = [bounds[(corner, mode, entry[2])] for entry in entries if (corner, mode, entry[2]) in bounds]
                margins.append(f"{min(known):.3f}" if known else "-")
            print(f"  {group:21s} {unit:52s} {len(entries):5d} {sum(e[0] < 0 for e in entries):4d} {slack:7.3f} "
                  f"{data:>6s} {skew:>6s} {margins[0]:>8s} {margins[1]:>8s}")
    stale = mask - {register_of(path[3]) for paths in crossings.values() for path in paths if path[1] < 0}
    if stale and len(crossings) == len(CORNERS):
        print(f"note: {len(stale)} registers of the capture mask list meet hold at both corners")
    verdict(f"scan capture timing of the flat tile at grade {GRADE}", failures)


if __name__ == "__main__":
    sys.exit(main())
