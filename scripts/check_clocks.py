#!/usr/bin/env python3
"""Clock skew and insertion delay of the flat tile in modes W and N."""

import argparse
import re
import sys
from pathlib import Path

from check_common import (CHECKS, GRADE, ROOT, add_view_arguments, flat_views, grade_summary, period_session,
                          run_logged, session_periods, timer, verdict)

MODES = ["w", "n"]
PROCESSING = {"w": "pclk_w", "n": "pclk_n"}
MAX_SKEW = {"pclk_w": 0.6, "pclk_n": 0.6, "sclk": 0.8}
MAX_INSERTION = 5.1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_view_arguments(parser)
    parser.add_argument("--work", help="folder of the reports and logs")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work) if args.work else CHECKS / "clocks"
    work.mkdir(parents=True, exist_ok=True)
    print("clock skew and insertion delay of the flat tile at the slow corner")
    print(grade_summary())
    env, problem = flat_views(args, work, "slow")
    if problem:
        verdict("clock skew and insertion delay", [problem])
    if env["CLOCK_TREE_BUILT"] == "0":
        print("note: without a tree the clocks are propagated through the placed nets, an estimate that no tree will keep")
    env["PROPAGATED_CLOCKS"] = "1"

    failures = []
    rows = []
    for mode in MODES:
        report = work / f"clocks_{mode}.txt"
        report.unlink(missing_ok=True)
        session = period_session(ROOT / "scripts" / "check_clocks.tcl", work, f"clocks_{mode}")
        code, lines = run_logged(timer() + [session], work / f"clocks_{mode}.log",
                                 args.timeout, {**env, "MODES": mode, "CORNERS": "slow", "CLOCK_REPORT": str(report)},
                                 shown=("CLOCK", "linked", "parasitics", "Error", "[ERROR"))
        if code != 0 or not report.exists():
            failures.append(f"mode {mode}: the timer run failed, see {work / f'clocks_{mode}.log'}")
            continue
        failures += session_periods(lines, f"mode {mode}")

        # Combine the flip-flops and SRAM clock pins of each clock
        sinks = {}
        for line in report.read_text().splitlines():
            match = re.match(r"CLOCK (\S+) (\S+) (\S+) sinks (\d+) earliest (\S+) latest (\S+) insertion (\S+)", line)
            if match:
                _, clock, group, count, earliest, latest, insertion = match.groups()
                entry = sinks.setdefault(clock, {"count": 0, "earliest": 1e9, "latest": -1e9, "insertion": -1e9})
                entry["count"] += int(count)
                entry["earliest"] = min(entry["earliest"], float(earliest))
                entry["latest"] = max(entry["latest"], float(latest))
                entry["insertion"] = max(entry["insertion"], float(insertion))
        for clock in (PROCESSING[mode], "sclk"):
            if clock not in sinks or sinks[clock]["count"] == 0:
                failures.append(f"mode {mode}: no sinks of {clock}")
                continue
            entry = sinks[clock]
            skew = entry["latest"] - entry["earliest"]
            rows.append((mode, clock, entry["count"], entry["earliest"], entry["latest"], skew, entry["insertion"]))
            if skew > MAX_SKEW[clock] + 1e-9:
                failures.append(f"mode {mode}: {clock} skew {skew:.3f} ns, above {MAX_SKEW[clock]} ns")
            if clock in PROCESSING.values() and entry["insertion"] > MAX_INSERTION + 1e-9:
                failures.append(f"mode {mode}: {clock} insertion delay {entry['insertion']:.3f} ns "
                                f"from its port through the mux, above {MAX_INSERTION} ns")

    print(f"{'mode':5s} {'clock':7s} {'sinks':>6s} {'earliest':>9s} {'latest':>8s} {'skew':>6s} {'limit':>6s} "
          f"{'insertion':>9s} {'limit':>6s}")
    for mode, clock, count, earliest, latest, skew, insertion in rows:
        limit = f"{MAX_INSERTION:6.2f}" if clock in PROCESSING.values() else f"{'':6s}"
        print(f"{mode:5s} {clock:7s} {count:6d} {earliest:9.3f} {latest:8.3f} {skew:6.3f} {MAX_SKEW[clock]:6.2f} "
              f"{insertion:9.3f} {limit}")
    verdict(f"clock skew and insertion delay of the flat tile at grade {GRADE}", failures)


if __name__ == "__main__":
    sys.exit(main())
