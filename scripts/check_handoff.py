#!/usr/bin/env python3
"""Read the hand-off views back in a fresh timing session for each mode and corner."""

import argparse
import json
import re
import shutil
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_common import (BUILD, CHECKS, GRADE, PERIODS, KIT, ROOT, SRAM, grade_name, grade_summary, period_problems,
                          run_logged, verdict)

LEVELS = ["ttd_channel", "ttd_tile"]
MODES = ["w", "n", "shift"]
VIEW_MODES = ["w", "n"]
CORNERS = ["slow", "typ", "fast"]
KIT_LIBS = {
    "slow": ["sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib", f"sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib"],
    "typ": ["sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", f"sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib"],
    "fast": ["sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib", f"sg13g2_sram/lib/{SRAM}_fast_1p32V_m55C.lib"],
}

# Checks of the sign-off report that each side of the read-back covers
SIGNOFF_ITEMS = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}

# The read-back and the sign-off timing read the same parasitics and constraints, so their
# worst slack must agree within the rounding of the written views and constraints.
AGREEMENT_NS = 0.100

# Timer of the read-back, the one that the sign-off runs (OpenSTA)
# The placement tool's timer takes the clock arrival at an output delay's reference pin as a
# capturing clock, early and with reconvergence credit, where OpenSTA takes the late arrival
# without it. On the tile's scan outputs that read 0.14 ns less setup slack than the sign-off.
READBACK_TIMER = ["sta", "-no_splash", "-exit"]

# Messages of the timer that a session of hand-off views may give, by number
ALLOWED_MESSAGES = {}

# Commands and references that would make a constraints file depend on anything beside itself
OUTSIDE = re.compile(r"^\s*(source|read_\w+|open|exec|glob|load|package|cd)\b|\[\s*(file|glob|exec|open)\b|::env")


def constraints_name(level, mode):
    """Hand-off constraints of a level in one mode at the grade, such as ttd_tile_150_w.sdc."""
    return f"{grade_name(level)}_{mode}.sdc"


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.lib" for mode in VIEW_MODES for corner in CORNERS]
    names += [constraints_name(level, mode) for mode in MODES]
    return names


def other_grade(level, name):
    """Whether a file is the constraints of a mode at another grade, which the hand-off also holds."""
    return re.fullmatch(rf"{level}(_\d+)?_({'|'.join(MODES)})\.sdc", name) is not None


def link_views(handoff, views):
    """Link every view into a folder, with the constraints of the grade under the names that the session reads."""
    shutil.rmtree(views, ignore_errors=True)
    for level in LEVELS:
        if not (handoff / level).is_dir():
            continue
        (views / level).mkdir(parents=True)
        for path in (handoff / level).iterdir():
            if not other_grade(level, path.name):
                (views / level / path.name).symlink_to(path)
        for mode in MODES:
            if (handoff / level / constraints_name(level, mode)).is_file():
                (views / level / f"{level}_{mode}.sdc").symlink_to(handoff / level / constraints_name(level, mode))
    return views


def unbraced(line):
    """The line without its brace-quoted words, where a Tcl variable is only text."""
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "", line)
        if stripped == line:
            return line
        line = stripped


def check_constraints(path):
    """Lines of a constraints file that reach outside it."""
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if OUTSIDE.search(line) or "$" in unbraced(line):
            problems.append(f"{path.name}:{number}: depends on something outside the file: {line.strip()[:100]}")
    return problems


def constraint_periods(path, mode):
    """Clocks of a constraints file whose period is not the grade's."""
    clocks = re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", path.read_text(), re.M)
    if not clocks:
        return [f"{path.name}: creates no clock"]
    return period_problems([(mode, name, float(period)) for name, period in clocks], path.name)


def constraint_bounds(path):
    """Crossing bounds of a constraints file above the grade's pclk_w period, which the locked limits do not catch."""
    # Join the continued lines, then take the bound, the command's last word
    text = path.read_text().replace("\\\n", " ")
    bounds = [line.split()[-1] for line in text.splitlines() if line.startswith("set_max_delay")]
    unread = [bound for bound in bounds if not re.fullmatch(r"[0-9.]+", bound)]
    if unread:
        return [f"{path.name}: cannot read the bound of a set_max_delay ending in {unread[0]}"]
    return [f"{path.name}: a set_max_delay of {float(bound):g} ns, above the pclk_w period of {PERIODS['pclk_w']:g} ns "
            f"at grade {GRADE}" for bound in bounds if float(bound) > PERIODS["pclk_w"] + 0.0005]


def signoff_slack(report, mode, corner):
    """Worst sign-off slack of each side for one mode and corner, from a report.json."""
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    found = {}
    for side, checks in SIGNOFF_ITEMS.items():
        values = []
        for item in items:
            check, item_mode, item_corner = (item["name"].split("/") + ["", ""])[:3]
            if check in checks and item_mode == mode and item_corner.startswith(f"{corner}_"):
                number = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?) ns", item.get("text", ""))
                if number:
                    values.append(float(number[1]))
        found[side] = min(values) if values else None
    return found


def read_back(handoff, work, level, mode, corner):
    """One fresh timing session. Returns (slacks, problems)."""
    session = work / f"{level}_{mode}_{corner}"
    session.mkdir(parents=True, exist_ok=True)
    env = {"LEVEL": level, "MODE": mode, "CORNER": corner, "HANDOFF": str(handoff), "WORK": str(session),
           "KIT_LIBS": " ".join(str(KIT / lib) for lib in KIT_LIBS[corner]),
           "CHANNEL_MODE": mode if mode in VIEW_MODES else "w"}
    code, lines = run_logged(READBACK_TIMER + [ROOT / "scripts" / "check_handoff.tcl"], session / "timer.log", 1800, env,
                             shown=("READBACK", "Error", "[ERROR"), cwd=session)
    name = f"{level} {mode} {corner}"
    if code != 0:
        return None, [f"{name}: the timer run failed with exit {code}, see {session / 'timer.log'}"]
    problems = []
    for line in lines:
        code = re.match(r"(Warning|Error)( \d+)?:", line)
        if code and (code[2] or "").strip() not in ALLOWED_MESSAGES:
            problems.append(f"{name}: {line.strip()[:160]}")
    counted = [re.search(r"Found (\d+) unannotated drivers", line) for line in lines if line.startswith("ANNOTATION")]
    listed = [line.split() for line in lines if line.startswith("UNANNOTATED ")]
    if not counted or not counted[0] or int(counted[0][1]) != len(listed):
        problems.append(f"{name}: the parasitic annotation report does not list every driver, see {session / 'timer.log'}")
    loaded = [words[1] for words in listed if len(words) != 3 or words[2] != "0"]
    if loaded:
        problems.append(f"{name}: {len(loaded)} drivers with loads have no parasitics, {', '.join(loaded[:3])}")
    slacks = {}
    for side in SIGNOFF_ITEMS:
        found = [line for line in lines if line.startswith(f"READBACK {side} ")]
        value = re.match(rf"READBACK {side} (-?[\d.]+) ", found[0]) if found else None
        if not value:
            problems.append(f"{name}: no {side} slack in {session / 'timer.log'}")
            continue
        slacks[side] = float(value[1])
        if slacks[side] < 0:
            problems.append(f"{name}: {side} slack {slacks[side]:+.4f} ns")
    return slacks, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, default=BUILD / "handoff")
    parser.add_argument("--signoff", type=Path, default=BUILD / "signoff",
                        help="folder of the sign-off runs, whose run of each level at the grade holds the report.json "
                             "to compare with")
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", type=Path, default=CHECKS / "handoff")
    args = parser.parse_args()
    levels = args.levels.split(",")
    handoff = args.handoff.resolve()
    failures = []
    name = f"hand-off read-back at grade {GRADE}"
    print(f"[handoff] {grade_summary()}")
    print(f"[handoff] constraints {', '.join(constraints_name(level, '*') for level in levels)}, sign-off runs "
          f"{', '.join(str(args.signoff / grade_name(level)) for level in levels)}")

    # Find every view of each level
    missing_views = []
    for level in levels:
        missing = [file for file in expected_files(level) if not (handoff / level / file).is_file()]
        extra = sorted(path.name for path in (handoff / level).glob("*")
                       if path.name not in expected_files(level) and not other_grade(level, path.name)) \
            if (handoff / level).is_dir() else []
        print(f"[handoff] {level}: {len(expected_files(level)) - len(missing)} of {len(expected_files(level))} views"
              + (f", not expected: {', '.join(extra)}" if extra else ""))
        missing_views += [f"{level}: no {file} in {handoff / level}" for file in missing]

    # Hold the constraints to their own folder and to the periods of the grade
    # A missing view stops the check after this step, so that a bad constraints file is still named.
    for level in levels:
        for mode in MODES:
            path = handoff / level / constraints_name(level, mode)
            if not path.is_file():
                continue
            outside = check_constraints(path)
            periods = constraint_periods(path, mode)
            bounds = constraint_bounds(path)
            print(f"[handoff] {path.name}: {'reads nothing else' if not outside else f'{len(outside)} outside references'}"
                  f", {'periods of the grade' if not periods else f'{len(periods)} clocks off the grade'}"
                  f", {'bounds within the pclk_w period' if not bounds else f'{len(bounds)} bounds above the pclk_w period'}")
            failures += outside + periods + bounds
    if missing_views:
        verdict(name, missing_views + failures)

    # Time each mode and corner in a session of its own, in a folder that holds nothing else
    # The session script reads LEVEL_MODE.sdc, so the constraints of the grade are linked in under that name.
    views = link_views(handoff, args.work.resolve() / "views")
    work = args.work.resolve() / "sessions"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    runs = [(level, mode, corner) for level in levels for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: read_back(views, work, *run), runs))

    # Compare with the sign-off timing of each level
    table = []
    for (level, mode, corner), (slacks, problems) in zip(runs, results):
        failures += problems
        report_path = args.signoff / grade_name(level) / "report.json"
        signoff = signoff_slack(json.loads(report_path.read_text()), mode, corner) if report_path.exists() else {}
        for side in SIGNOFF_ITEMS:
            read = (slacks or {}).get(side)
            judged = signoff.get(side)
            difference = read - judged if read is not None and judged is not None else None
            table.append((level, mode, corner, side, read, judged, difference))
            if judged is None:
                failures.append(f"{level} {mode} {corner}: no sign-off {side} slack in {report_path}")
            elif difference is not None and abs(difference) > AGREEMENT_NS:
                failures.append(f"{level} {mode} {corner}: {side} slack {read:+.4f} ns read back, "
                                f"{judged:+.4f} ns at sign-off")

    print(f"{'level':12} {'mode':6} {'corner':6} {'side':6} {'read back':>10} {'sign-off':>10} {'difference':>10}")
    for level, mode, corner, side, read, judged, difference in table:
        show = lambda value: f"{value:+10.4f}" if value is not None else f"{'none':>10}"
        print(f"{level:12} {mode:6} {corner:6} {side:6} {show(read)} {show(judged)} {show(difference)}")
    verdict(name, failures)


if __name__ == "__main__":
    main()
