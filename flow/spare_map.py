#!/usr/bin/env python3
"""Spare cell map of a placed or routed level"""

import argparse
import math
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
MACRO_SIZE = re.compile(r"^MACRO\s+(\S+)|^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
# Halo of a macro, in which no cell stands
HALO = 6.0
SPARE = re.compile(r"^(spare\d+)_(\w+)$")


def read_def(path):
    units = None
    die = None
    rows_seen = []
    regions = []
    in_regions = False
    cells = []
    macros = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                fields = line.split()
                x, y = int(fields[3]), int(fields[4])
                rows_seen.append((x, y))
            elif line.startswith("REGIONS"):
                in_regions = True
            elif line.startswith("END REGIONS"):
                in_regions = False
            elif in_regions and line.lstrip().startswith("-"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                regions.append(tuple(numbers[:4]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                    cells.append((name, master, x, y))
                    if not master.startswith("sg13g2_"):
                        macros.append((name, master, x, y, match.group(5)))
    if units is None or die is None or not rows_seen:
        sys.exit(f"FAIL  {path}: no UNITS, DIEAREA or ROW line")
    core = (min(r[0] for r in rows_seen), min(r[1] for r in rows_seen), die[2] - min(r[0] for r in rows_seen),
            die[3] - min(r[1] for r in rows_seen))
    return units, regions or [core], cells, macros


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = MACRO_SIZE.match(line)
                if match and match.group(1):
                    macro = match.group(1)
                elif match and macro:
                    sizes[macro] = (float(match.group(2)), float(match.group(3)))
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True, help="map to write, as comma-separated values")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the macros")
    parser.add_argument("--regions", help="placed DEF whose fences give the placement regions")
    args = parser.parse_args()

    units, areas, cells, macros = read_def(args.def_file)
    if args.regions:
        areas = read_def(args.regions)[1]
    sizes = read_sizes(args.lef)

    # Macros, whose area is served by their own spares or has no cells
    blocked = []
    for name, master, x, y, orientation in macros:
        if master not in sizes:
            sys.exit(f"FAIL  no size for macro {master} of {name}: give its LEF")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocked.append((x / units - HALO, y / units - HALO, x / units + width + HALO, y / units + height + HALO))
    groups = defaultdict(list)
    for name, master, x, y in cells:
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append((match.group(2), master, x / units, y / units))
    if not groups:
        sys.exit(f"FAIL  {args.def_file}: no spare cells")

    # One row a group: its cells and the centre of their origins
    rows = []
    for group in sorted(groups):
        members = sorted(groups[group])
        x = sum(m[2] for m in members) / len(members)
        y = sum(m[3] for m in members) / len(members)
        spread = max(math.hypot(m[2] - x, m[3] - y) for m in members)
        rows.append((group, members, x, y, spread))
    with open(args.output, "w") as handle:
        handle.write(f"# Spare cell map of {args.level}, written by flow/spare_map.py from the routed DEF\n")
        handle.write("group,x_um,y_um,cells\n")
        for group, members, x, y, _ in rows:
            cell_list = " ".join(f"{function}:{master}" for function, master, _, _ in members)
            handle.write(f"{group},{x:.2f},{y:.2f},{cell_list}\n")

    # Largest distance from a point of the fences, or of the core where there are none, outside the
    # macros, to the nearest group, on a 10 um grid
    worst = 0.0
    worst_point = None
    step = 10.0
    for area in areas:
        x0, y0, x1, y1 = (v / units for v in area)
        y = y0
        while y <= y1:
            x = x0
            while x <= x1:
                if not any(bx0 <= x < bx1 and by0 <= y < by1 for bx0, by0, bx1, by1 in blocked):
                    nearest = min(math.hypot(x - gx, y - gy) for _, _, gx, gy, _ in rows)
                    if nearest > worst:
                        worst, worst_point = nearest, (x, y)
                x += step
            y += step
    cells_total = sum(len(members) for _, members, _, _, _ in rows)
    print(f"{args.level}: {len(rows)} spare groups, {cells_total} cells, "
          f"largest spread of a group {max(r[4] for r in rows):.1f} um")
    print(f"{args.level}: every point of the placement regions outside the macros within {worst:.1f} um of a group "
          f"(farthest at {worst_point[0]:.0f}, {worst_point[1]:.0f})")


if __name__ == "__main__":
    main()
