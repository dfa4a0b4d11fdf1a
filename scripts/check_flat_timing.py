#!/usr/bin/env python3
"""Flat timing of the whole tile in every mode at the slow and fast corners."""

import argparse
import re
import sys
from pathlib import Path

from check_common import (CHECKS, GRADE, ROOT, add_view_arguments, flat_views, grade_summary, period_session,
                          run_logged, session_periods, timer, verdict)

MODES = ["w", "n", "shift"]
CORNERS = ["slow", "fast"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_view_arguments(parser)
    parser.add_argument("--work", help="folder of the report and log")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work) if args.work else CHECKS / "flat_timing"
    work.mkdir(parents=True, exist_ok=True)
    print(f"flat timing of the tile in modes {', '.join(MODES)} at the {' and '.join(CORNERS)} corners")
    print(grade_summary())

    # Time each corner in a session of its own, with that corner's parasitics
    lines = []
    failures = []
    for corner in CORNERS:
        env, problem = flat_views(args, work, corner)
        if problem:
            verdict("flat timing", [problem])
        if env["CLOCK_TREE_BUILT"] == "0":
            print("note: without a tree the clocks are ideal, as in the placement reports")
        env["PROPAGATED_CLOCKS"] = "0"
        part = work / f"flat_timing_{corner}.txt"
        part.unlink(missing_ok=True)
        session = period_session(ROOT / "scripts" / "check_flat_timing.tcl", work, f"flat_timing_{corner}")
        code, session_lines = run_logged(timer() + [session], work / f"flat_timing_{corner}.log",
                                         args.timeout, {**env, "MODES": " ".join(MODES), "CORNERS": corner,
                                                        "TIMING_REPORT": str(part)},
                                         shown=("SLACK", "linked", "parasitics", "Error", "[ERROR"))
        if code != 0 or not part.exists():
            verdict("flat timing", [f"the timer run failed, see {work / f'flat_timing_{corner}.log'}"])
        failures += session_periods(session_lines, f"{corner} session")
        lines += part.read_text().splitlines()
    report = work / "flat_timing.txt"
    report.write_text("\n".join(lines) + "\n")

    slack = {}
    paths = {}
    for line in report.read_text().splitlines():
        match = re.match(r"SLACK (\S+) (setup|hold) (\S+) (\S+) (\d+)$", line)
        if match:
            scene, side, worst, total, count = match.groups()
            slack[(scene, side)] = (float(worst), float(total), int(count))
            continue
        match = re.match(r"PATH (\S+) (setup|hold) (.*)$", line)
        if match:
            paths.setdefault((match.group(1), match.group(2)), []).append(match.group(3))
            continue
        if line.startswith("SLACK"):
            failures.append(f"no timed path: {line}")

    worst_paths = []
    print(f"{'scene':12s} {'setup_wns':>10s} {'setup_tns':>10s} {'hold_wns':>10s} {'hold_tns':>10s} {'failing':>8s}")
    for mode in MODES:
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            if (scene, "setup") not in slack or (scene, "hold") not in slack:
                failures.append(f"{scene}: no slack in the report")
                continue
            setup = slack[(scene, "setup")]
            hold = slack[(scene, "hold")]
            print(f"{scene:12s} {setup[0]:10.3f} {setup[1]:10.3f} {hold[0]:10.3f} {hold[1]:10.3f} "
                  f"{setup[2] + hold[2]:8d}")
            for side, (worst, total, count) in (("setup", setup), ("hold", hold)):
                if worst < 0:
                    failures.append(f"{scene} {side}: worst slack {worst:.3f} ns, {count} failing endpoints")
                    worst_paths += [f"{scene} {side} {path}" for path in paths.get((scene, side), [])[:3]]
    if worst_paths:
        print("worst failing paths (slack, start, end):")
        for path in worst_paths:
            print(f"  {path}")
    verdict(f"flat timing of the tile at grade {GRADE}", failures)


if __name__ == "__main__":
    sys.exit(main())
