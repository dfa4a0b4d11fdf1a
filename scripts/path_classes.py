#!/usr/bin/env python3
"""Near-failing late paths by unit and path class, at two speed grades."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def unit_of(pin):
    """Hierarchical unit of a pin, two levels deep, or the port itself."""
    if "/" not in pin:
        return "port"
    instance = pin.rsplit("/", 1)[0]
    parts = re.sub(r"\[[^\]]*\]", "", instance.split("$")[0]).split(".")[:-1]
    return ".".join(parts[:2]) if parts else "top"


def path_class(check):
    """Class of one path from its group, its ends and their units."""
    start, end = check["startpoint"], check["endpoint"]
    if check["path_group"] == "asynchronous":
        return "reset distribution", unit_of(end)
    if "/" not in start:
        return "input port", unit_of(end)
    if "/" not in end:
        return "output port", unit_of(start)
    if re.match(r"u_channel\d/", end):
        return "into a channel pin", "u_channel"
    if re.match(r"u_channel\d/", start):
        return "out of a channel pin", unit_of(end)
    start_unit, end_unit = unit_of(start), unit_of(end)
    if start_unit == end_unit:
        return "register to register", end_unit
    return "between units", f"{start_unit} to {end_unit}"


def anatomy(check):
    """Depth, cell and wire delay, wire length and clock skew of one path, in ns and um."""
    points = check["source_path"]
    names = [point["pin"] for point in points]
    if check["startpoint"] not in names:
        sys.exit(f"FAIL  path to {check['endpoint']}: startpoint {check['startpoint']} not among its points")
    first = max(names.index(check["startpoint"]) - 1, 0)
    depth = 0
    cell = wire = length = 0.0
    for before, after in zip(points[first:], points[first + 1:]):
        delay = (after["arrival"] - before["arrival"]) * 1e9
        if before.get("instance") and before.get("instance") == after.get("instance"):
            depth += 1
            cell += delay
        else:
            wire += delay
            length += (abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])) * 1e6
    launch = check.get("source_clock_path") or []
    capture = check.get("target_clock_path") or []
    skew = 0.0
    if launch and capture:
        skew = ((capture[-1]["arrival"] - capture[0]["arrival"]) - (launch[-1]["arrival"] - launch[0]["arrival"])) * 1e9
    setup = check.get("margin", 0.0) * 1e9
    return {"depth": depth, "cell": cell, "wire": wire, "length": length, "skew": skew, "setup": setup}


def read_checks(path):
    # Skip the timer's messages that the report's redirection caught ahead of the paths
    try:
        text = Path(path).read_text()
        checks = json.loads(text[text.index('{"checks"'):])["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL  {path}: cannot read the paths ({error})")
    return {check["endpoint"]: check for check in checks if check.get("type") == "check"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fast", help="paths at the 150 MHz grade, as report_checks -format json wrote them")
    parser.add_argument("slow", help="paths of the same layout at the specification's grade")
    parser.add_argument("--bound", type=float, default=0.1, help="slack bound at the 150 MHz grade, in ns")
    parser.add_argument("--title", default="paths")
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    fast, slow = read_checks(args.fast), read_checks(args.slow)
    print(f"path_classes: {len(fast)} endpoints at the 150 MHz grade, {len(slow)} at the specification's")

    # Group the endpoints under the bound
    groups = defaultdict(list)
    for end, check in fast.items():
        slack = check["slack"] * 1e9
        if slack < args.bound:
            groups[path_class(check)].append((slack, end, check))

    # Describe the worst path of each class
    rows = []
    for (kind, unit), members in groups.items():
        members.sort(key=lambda member: member[0])
        slack, end, check = members[0]
        parts = anatomy(check)
        other = slow.get(end)
        rows.append((slack, kind, unit, len(members), sum(1 for member in members if member[0] < 0),
                     f"{other['slack'] * 1e9:.3f}" if other else "not listed", parts, check["startpoint"], end))
    rows.sort(key=lambda row: row[0])

    lines = [args.title, "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Class", "     - Unit", "     - Endpoints", "     - Failing", "     - Slack 150 (ns)",
             "     - Slack 133 (ns)", "     - Depth", "     - Cells (ns)", "     - Wires (ns)", "     - Wire (um)",
             "     - Skew (ns)", "     - Setup (ns)", "     - Worst path"]
    for slack, kind, unit, count, failing, other, parts, start, end in rows:
        lines += [f"   * - {kind}", f"     - ``{unit}``", f"     - {count}", f"     - {failing}", f"     - {slack:.3f}",
                  f"     - {other}", f"     - {parts['depth']}", f"     - {parts['cell']:.2f}", f"     - {parts['wire']:.2f}",
                  f"     - {parts['length']:.0f}", f"     - {parts['skew']:+.3f}", f"     - {parts['setup']:.2f}", f"     - ``{start}`` to ``{end}``"]
        print(f"path_classes: {kind:22s} {unit:40s} {count:5d} ends, worst {slack:+.3f} ns (133: {other}), "
              f"depth {parts['depth']}, cells {parts['cell']:.2f}, wires {parts['wire']:.2f} ns, skew {parts['skew']:+.3f}, "
              f"setup {parts['setup']:.2f}")
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(lines) + "\n")
        print(f"path_classes: wrote {args.output}")


if __name__ == "__main__":
    main()
