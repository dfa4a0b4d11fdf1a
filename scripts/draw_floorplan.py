"""Floorplan picture of the placed tile"""

import argparse
import re
import sys
from pathlib import Path

WIDTH_PX = 900
BIN_UM = 20.0
COLORS = {"die": "#20242a", "channel": "#3b5d8f", "sram": "#e08a2c", "cells": "#d8dde6", "text": "#ffffff"}


def fail(message):
    sys.exit(f"draw_floorplan: {message}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    scale = float(units[1])
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = []
    for line in section[1].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line, re.S)
        if found:
            components.append((found[1], found[2], int(found[3]) / scale, int(found[4]) / scale, found[5]))
        elif line.strip().startswith("-") and "UNPLACED" not in line:
            fail(f"{path}: cannot read the component line '{line.strip()[:80]}'")
    regions = {name: tuple(int(value) / scale for value in box)
               for name, *box in re.findall(r"^\s+-\s+(\w+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)}
    return tuple(int(value) / scale for value in die.groups()), components, regions


def footprint(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def place_inside(outer, orient, inner, outer_size):
    """Box of a macro inside a placed block, for the orientations N and FS."""
    x0, y0, _, _ = outer
    left, bottom, right, top = inner
    if orient == "FS":
        bottom, top = outer_size[1] - top, outer_size[1] - bottom
    elif orient != "N":
        fail(f"block orientation {orient} is not drawn")
    return x0 + left, y0 + bottom, x0 + right, y0 + top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_def", type=Path)
    parser.add_argument("channel_def", type=Path)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    # Read the views and both placed levels
    sizes = lef_sizes(args.lef)
    print(f"[floorplan] {len(sizes)} cell sizes from {len(args.lef)} LEF files")
    die, components, regions = read_def(args.tile_def)
    channel_die, channel_components, _ = read_def(args.channel_def)
    print(f"[floorplan] {len(components)} tile and {len(channel_components)} channel components")
    missing = sorted({master for _, master, *_ in components + channel_components if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")
    channel_size = (channel_die[2] - channel_die[0], channel_die[3] - channel_die[1])
    channel_srams = [footprint(x, y, orient, sizes[master]) for _, master, x, y, orient in channel_components
                     if master.startswith("RM_IHPSG13")]

    # Sort the tile's components into blocks, SRAMs and cell density bins
    blocks, srams, density = [], [], {}
    for name, master, x, y, orient in components:
        box = footprint(x, y, orient, sizes[master])
        if master == "ttd_channel":
            blocks.append((name, box))
            srams.extend(place_inside(box, orient, inner, channel_size) for inner in channel_srams)
        elif master.startswith("RM_IHPSG13"):
            srams.append(box)
        else:
            key = (int(box[0] // BIN_UM), int(box[1] // BIN_UM))
            density[key] = density.get(key, 0.0) + sizes[master][0] * sizes[master][1]
    if len(blocks) != 4 or len(srams) != 10:
        fail(f"expected 4 channel blocks and 10 SRAMs, found {len(blocks)} and {len(srams)}")
    print(f"[floorplan] {len(blocks)} channel blocks, {len(srams)} SRAMs, {len(density)} occupied bins")

    # Draw the picture in die coordinates, y upward
    scale = WIDTH_PX / (die[2] - die[0])
    height_px = (die[3] - die[1]) * scale

    def rect(box, fill, opacity=1.0, stroke="none", width=0.0):
        x0, y0, x1, y1 = box
        return (f'<rect x="{(x0 - die[0]) * scale:.1f}" y="{(die[3] - y1) * scale:.1f}" '
                f'width="{(x1 - x0) * scale:.1f}" height="{(y1 - y0) * scale:.1f}" fill="{fill}" '
                f'fill-opacity="{opacity:.2f}" stroke="{stroke}" stroke-width="{width}"/>')

    def label(x, y, text, size=14):
        return (f'<text x="{(x - die[0]) * scale:.1f}" y="{(die[3] - y) * scale:.1f}" font-family="sans-serif" '
                f'font-size="{size}" fill="{COLORS["text"]}" text-anchor="middle" dominant-baseline="middle">{text}</text>')

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH_PX}" height="{height_px:.0f}" '
             f'viewBox="0 0 {WIDTH_PX} {height_px:.0f}">', rect(die, COLORS["die"])]
    for (column, row), area in sorted(density.items()):
        box = (column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM)
        parts.append(rect(box, COLORS["cells"], min(1.0, area / BIN_UM ** 2)))
    for name, box in blocks:
        parts.append(rect(box, COLORS["channel"], 0.85, "#9db8e0", 1.0))
    for box in srams:
        parts.append(rect(box, COLORS["sram"], 0.9, "#ffffff", 1.0))
    for name, box in blocks:
        parts.append(label((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, f"channel {name[-1]}"))
    for name, box in regions.items():
        if name == "column":
            parts.append(f'<g transform="rotate(-90 {((box[0] + box[2]) / 2 - die[0]) * scale:.1f} '
                         f'{(die[3] - (box[1] + box[3]) / 2) * scale:.1f})">'
                         + label((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, "east column") + "</g>")
        else:
            parts.append(label((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name, 12))
    parts.append("</svg>")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(parts) + "\n")
    print(f"[floorplan] wrote {args.output}")


if __name__ == "__main__":
    main()
