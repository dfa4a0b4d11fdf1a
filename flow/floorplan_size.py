#!/usr/bin/env python3
"""Outline of a level from the area of its synthesized cells."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

from settings import FLOW_DIR, level_settings, liberty_areas, netlist_cells, netlist_nets, read_settings

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def kit_paths():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    kit = read_settings(FLOW_DIR / "kit.tcl")
    sram = kit["sram_name"]
    return {
        "cell_lib": root / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        "sram_lef": root / f"sg13g2_sram/lef/{sram}.lef",
        "sram_name": sram,
        "scan_pairs": dict(zip(kit["scan_pairs"][0::2], kit["scan_pairs"][1::2])),
    }


def lef_size(path, macro):
    text = Path(path).read_text()
    block = text[text.index(f"MACRO {macro}"):]
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block).groups()
    return float(width), float(height)


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def cell_area(netlist, kit, areas, skip_prefixes=(), gates=None):
    """Cell area with every flip-flop counted as its scan twin, split by region."""
    totals = {"cells": 0.0, "macros": 0, "regions": {}}
    for cell, instance in netlist_cells(netlist):
        if cell == kit["sram_name"]:
            totals["macros"] += 1
            region = match_region(instance, skip_prefixes, gates)
            totals["regions"].setdefault(region, [0.0, 0])[1] += 1
            continue
        if cell not in areas:
            continue
        area = areas[kit["scan_pairs"].get(cell, cell)]
        totals["cells"] += area
        region = match_region(instance, skip_prefixes, gates)
        totals["regions"].setdefault(region, [0.0, 0])[0] += area
    return totals


def match_region(instance, prefixes, gates=None):
    for region, patterns in prefixes:
        if any(re.fullmatch(pattern.replace("*", ".*"), instance) for pattern in patterns):
            return region
        if gates and instance in gates.get(region, ()):
            return region
    return "default"


def region_gates(netlist, region, patterns, largest_net=16):
    """Unnamed gates that belong to a region's modules.

    The synthesized netlist is flat, so only registers and instantiated cells keep
    their module's name. Each unnamed gate takes the side of the majority of the
    named or already placed cells that it shares nets with, round by round."""
    members = {}
    side = {}
    for cell, instance, nets in netlist_nets(netlist):
        if cell == "ttd_channel":
            continue
        if any(re.fullmatch(pattern.replace("*", ".*"), instance) for pattern in patterns):
            side[instance] = region
        elif "." in instance:
            side[instance] = "default"
        members[instance] = nets
    loads = {}
    for instance, nets in members.items():
        for net in nets:
            loads.setdefault(net, []).append(instance)
    unnamed = [instance for instance in members if instance not in side]
    for _ in range(30):
        changed = 0
        for instance in unnamed:
            votes = {region: 0, "default": 0}
            for net in members[instance]:
                others = loads[net]
                if len(others) > largest_net:
                    continue
                for other in others:
                    if other != instance and other in side:
                        votes[side[other]] += 1
            if votes[region] == votes["default"]:
                continue
            choice = region if votes[region] > votes["default"] else "default"
            if side.get(instance) != choice:
                side[instance] = choice
                changed += 1
        if not changed:
            break
    return sorted(instance for instance in unnamed if side.get(instance) == region)


def box(x0, y0, x1, y1):
    return "{" + " ".join(f"{v:.3f}" for v in (x0, y0, x1, y1)) + "}"


def channel_core_area(netlist, kit, areas, settings, sram_area):
    totals = cell_area(netlist, kit, areas)
    return totals, (totals["cells"] + totals["macros"] * sram_area) / settings["utilization"]


def tile_region_areas(netlist, kit, areas, settings, sram_area, gates=None):
    if gates is None:
        gates = region_gates(netlist, "column", settings["column_instances"])
    totals = cell_area(netlist, kit, areas, [("column", settings["column_instances"])], {"column": set(gates)})
    spine_cells, spine_macros = totals["regions"].get("default", [0.0, 0])
    column_cells, column_macros = totals["regions"].get("column", [0.0, 0])
    util = settings["utilization"]
    return ((spine_cells + spine_macros * sram_area) / util,
            (column_cells + column_macros * sram_area) / util,
            (spine_cells, spine_macros, column_cells, column_macros))


def tile_shape(strip_w, strip_h, spine_area, column_area, tile, sram_h):
    """Spine height, column width and die of the tile for one strip size."""
    margin = tile["margin"]
    gap = tile["partition_gap"]
    spine_h = snap_up(max(spine_area / strip_w,
                          sram_h + 2 * tile["sram_halo"] + tile["spine_min_rows"] * ROW_HEIGHT), ROW_HEIGHT)
    die_h = snap_up(2 * margin + 4 * strip_h + 2 * gap + spine_h, ROW_HEIGHT)
    column_w = snap_up(column_area / (die_h - 2 * margin), SITE_WIDTH)
    die_w = snap_up(margin + strip_w + gap + column_w + tile["core_margin"], SITE_WIDTH)
    return spine_h, column_w, die_w, die_h


def channel_outline(args, kit, areas):
    channel = level_settings("ttd_channel")
    tile = level_settings("ttd_tile")
    sram_w, sram_h = lef_size(kit["sram_lef"], kit["sram_name"])
    sram_area = sram_w * sram_h
    totals, core_area = channel_core_area(args.netlist, kit, areas, channel, sram_area)
    spine_area, column_area, _ = tile_region_areas(args.tile_netlist, kit, areas, tile, sram_area)

    # Take the whole number of rows whose strip, filled to the starting utilization, gives
    # the tile the aspect ratio nearest the planned one
    best = None
    for rows in range(60, 400):
        core_h = rows * ROW_HEIGHT
        core_w = snap_up(core_area / core_h, SITE_WIDTH)
        if core_w < 2 * sram_w + 200.0:
            break
        die_w = core_w + 2 * channel["core_margin_x"]
        die_h = core_h + 2 * channel["core_margin_y"]
        _, _, tile_w, tile_h = tile_shape(die_w, die_h, spine_area, column_area, tile, sram_h)
        error = abs(tile_w / tile_h - tile["aspect_ratio"])
        if best is None or error < best[0]:
            best = (error, core_w, core_h, die_w, die_h)
    _, core_w, core_h, die_w, die_h = best

    # Keep the frozen outline, whatever the cells now need
    if "frozen_die" in channel:
        die_w, die_h = (float(value) for value in channel["frozen_die"])
        core_w = snap_down(die_w - 2 * channel["core_margin_x"], SITE_WIDTH)
        core_h = die_h - 2 * channel["core_margin_y"]
    x0, y0 = channel["core_margin_x"], channel["core_margin_y"]

    lines = [
        f"set die_area {box(0, 0, die_w, die_h)}",
        f"set core_area {box(x0, y0, x0 + core_w, y0 + core_h)}",
    ]
    macro_area = totals["macros"] * sram_area
    report = [
        ("standard cells with scan", totals["cells"], "um2"),
        ("SRAMs", macro_area, "um2"),
        ("strip width for the tile", die_w, "um"),
        ("core width", core_w, "um"),
        ("core height", core_h, "um"),
        ("die", f"{die_w:.2f} x {die_h:.2f}", "um"),
        ("utilization", 100 * (totals["cells"] + macro_area) / (core_w * core_h), "%"),
    ]
    return lines, report


def tile_outline(args, kit, areas):
    s = level_settings("ttd_tile")
    sram_w, sram_h = lef_size(kit["sram_lef"], kit["sram_name"])
    strip_w, strip_h = lef_size(args.channel_lef, "ttd_channel")
    gates = region_gates(args.netlist, "column", s["column_instances"])
    spine_area, column_area, parts = tile_region_areas(args.netlist, kit, areas, s, sram_w * sram_h, gates)
    spine_cells, spine_macros, column_cells, column_macros = parts
    margin = s["margin"]
    gap = s["partition_gap"]
    spine_h, column_w, die_w, die_h = tile_shape(strip_w, strip_h, spine_area, column_area, s, sram_h)

    # Keep the frozen outline and spine, whatever the cells now need
    if "frozen_die" in s:
        die_w, die_h = (float(value) for value in s["frozen_die"])
        spine_h = s["frozen_spine_height"]
        column_w = die_w - s["core_margin"] - (margin + strip_w + gap)
    column_h = die_h - 2 * margin

    # Strip and spine places from south to north
    x_strip = margin
    y = margin
    places = {}
    for name in ("u_channel3", "u_channel2"):
        places[name] = y
        y += strip_h + (gap if name == "u_channel3" else 0)
    spine_y = y
    y += spine_h
    for name in ("u_channel1", "u_channel0"):
        places[name] = y
        y += strip_h + (gap if name == "u_channel1" else 0)

    column_x = margin + strip_w + gap
    lines = [
        f"set die_area {box(0, 0, die_w, die_h)}",
        f"set core_area {box(s['core_margin'], s['core_margin'], die_w - s['core_margin'], die_h - s['core_margin'])}",
        f"set spine_box {box(x_strip, spine_y, x_strip + strip_w, spine_y + spine_h)}",
        f"set column_box {box(column_x, margin, die_w - s['core_margin'], die_h - margin)}",
        f"set strip_size {{{strip_w:.3f} {strip_h:.3f}}}",
    ]
    for name, y_strip in places.items():
        lines.append(f"set strip_y({name}) {y_strip:.3f}")
    lines.append(f"set strip_x {x_strip:.3f}")
    lines.append("# Unnamed gates of the column's modules")
    lines.append("set column_gates {" + " ".join(gates) + "}")

    report = [
        ("channel strip", f"{strip_w:.2f} x {strip_h:.2f}", "um"),
        ("spine cells with scan", spine_cells, "um2"),
        ("spine SRAMs", spine_macros, ""),
        ("spine height", spine_h, "um"),
        ("spine utilization", 100 * (spine_cells + spine_macros * sram_w * sram_h) / (strip_w * spine_h), "%"),
        ("column cells with scan", column_cells, "um2"),
        ("column", f"{column_w:.2f} x {column_h:.2f}", "um"),
        ("column utilization", 100 * column_cells / (column_w * column_h), "%"),
        ("die", f"{die_w:.2f} x {die_h:.2f}", "um"),
        ("aspect ratio", die_w / die_h, ""),
    ]
    return lines, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["ttd_channel", "ttd_tile"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--channel-lef", help="placed abstract of the channel, for the tile")
    parser.add_argument("--tile-netlist", help="synthesized tile, for the channel's width")
    args = parser.parse_args()

    kit = kit_paths()
    areas = liberty_areas(kit["cell_lib"])
    if args.level == "ttd_channel":
        lines, report = channel_outline(args, kit, areas)
    else:
        lines, report = tile_outline(args, kit, areas)

    Path(args.output).write_text("# Outline from the synthesized cells\n" + "\n".join(lines) + "\n")
    summary = Path(args.output).with_suffix(".txt")
    with summary.open("w") as out:
        for name, value, unit in report:
            text = f"{value:.2f}" if isinstance(value, float) else str(value)
            out.write(f"{name:28s} {text} {unit}\n")
    sys.stdout.write(summary.read_text())


if __name__ == "__main__":
    main()
