#!/usr/bin/env python3
"""Write the registers that miss hold between the clock roots in scan capture."""

import argparse
import sys
from pathlib import Path

from check_capture_timing import BETWEEN, CORNERS, MASK, parse_report, register_of, unit_of
from check_common import CHECKS

HEADER = """# Registers masked in scan capture
# Each register below captures from the other clock root over a path that misses hold at the slow or the
# fast corner, so its captured value is unknown and a test program must mask it.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(CHECKS / "capture_timing"), help="folder of the capture timing reports")
    parser.add_argument("--output", default=str(MASK))
    args = parser.parse_args()

    # Collect the failing crossing registers of both corners
    registers = {}
    for corner in CORNERS:
        report = Path(args.work) / f"capture_timing_{corner}.txt"
        if not report.exists():
            sys.exit(f"no report {report}: run make check-capture-timing first")
        found, unread = parse_report(report)
        if unread or not found["end"]:
            sys.exit(f"{report} cannot be read whole")
        for side, group, slack, _, end, _, _ in found["path"]:
            if side == "hold" and group in BETWEEN and float(slack) < 0:
                register = register_of(end)
                registers[register] = min(registers.get(register, 0.0), float(slack))
        print(f"{corner}: {sum(1 for path in found['path'] if path[0] == 'hold' and path[1] in BETWEEN)} "
              f"hold endpoints between the roots read from {report}")

    # Write them by unit, the worst slack of each unit in its heading
    units = {}
    for register in sorted(registers):
        units.setdefault(unit_of(register), []).append(register)
    lines = [HEADER.rstrip("\n")]
    for unit, members in units.items():
        worst = min(registers[register] for register in members)
        lines += ["", f"# {unit}: {len(members)} registers, worst hold slack {worst:.3f} ns"] + members
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"wrote {len(registers)} registers in {len(units)} units to {args.output}")


if __name__ == "__main__":
    main()
