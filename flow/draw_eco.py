#!/usr/bin/env python3
"""Drawing of a change on a routed level"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 900
MARGIN_UM = 14.0
LAYER_COLOURS = {"Metal1": 0x4060c0, "Metal2": 0xc03030, "Metal3": 0x30a030, "Metal4": 0xc08020,
                 "Metal5": 0x8040c0, "TopMetal1": 0x208080}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.S | re.M)
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)


def fail(message):
    sys.exit(f"FAIL  draw_eco: {message}")


def plain(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in LEF_MACRO.findall(Path(path).read_text()):
            size = LEF_SIZE.search(body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def net_wires(text, names, units):
    """Straight wire segments of the named nets, as (layer, x1, y1, x2, y2) in um."""
    section = text[text.index("\nNETS"):text.index("END NETS")]
    wires = {}
    for block in section.split("\n    - ")[1:]:
        name = plain(block.split()[0])
        if name not in names:
            continue
        segments = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None and (x, y) != previous:
                    segments.append((layer, previous[0] / units, previous[1] / units, x / units, y / units))
                previous = (x, y)
        wires[name] = segments
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="added instances")
    parser.add_argument("--nets", required=True, help="file of the nets routed again, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = lef_sizes(args.lef)
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    cells = {plain(name): (master, int(x) / units, int(y) / units) for name, master, x, y, _ in COMPONENT.findall(section)}
    missing = [name for name in args.cells if name not in cells]
    if missing:
        fail(f"no instance {', '.join(missing)} in {args.def_file}")
    nets = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    wires = net_wires(text, set(nets), units)
    if sorted(wires) != sorted(nets):
        fail(f"no routed wires for {', '.join(sorted(set(nets) - set(wires)))}")
    print(f"draw_eco: {len(args.cells)} added cells, {len(nets)} nets, "
          f"{sum(len(segments) for segments in wires.values())} wire segments")

    # Frame the added cells and the wires near them
    xs = [cells[name][1] for name in args.cells] + [cells[name][1] + sizes[cells[name][0]][0] for name in args.cells]
    ys = [cells[name][2] for name in args.cells] + [cells[name][2] + sizes[cells[name][0]][1] for name in args.cells]
    left, right = min(xs) - MARGIN_UM, max(xs) + MARGIN_UM
    bottom, top = min(ys) - MARGIN_UM, max(ys) + MARGIN_UM
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top_cell = layout.create_cell("change")
    view = lay.LayoutView()
    view.show_layout(layout, False)

    def layer(number, fill, frame, pattern=0, width=1):
        index = layout.layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return index

    fill_layer = layer(1, 0xf2f2f2, 0xb0b0b0)
    cell_layer = layer(2, 0xd0d6e6, 0x8090b0)
    added_layer = layer(3, 0xff7070, 0xc00000)
    wire_layers = {name: layer(10 + index, colour, colour, 0, 1) for index, (name, colour) in enumerate(LAYER_COLOURS.items())}

    # Draw the cells of the area, fill cells faint
    for name, (master, x, y) in sorted(cells.items()):
        width, cell_height = sizes.get(master, (0.0, 0.0))
        if x + width < left or x > right or y + cell_height < bottom or y > top:
            continue
        target = added_layer if name in args.cells else (fill_layer if "_fill_" in master else cell_layer)
        top_cell.shapes(target).insert(db.DBox(x, y, x + width, y + cell_height))
        if name in args.cells:
            top_cell.shapes(added_layer).insert(db.DText(name.split(".")[-1], x + 0.2, y + cell_height / 2))

    # Draw the wires of the nets routed again
    for name in nets:
        for wire_layer, x1, y1, x2, y2 in wires[name]:
            target = wire_layers.get(wire_layer, wire_layers["Metal1"])
            top_cell.shapes(target).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 0.3))

    view.select_cell(top_cell.cell_index(), 0)
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0.6")
    view.max_hier()
    view.zoom_box(db.DBox(left, bottom, right, top))
    height = round(WIDTH_PX * (top - bottom) / (right - left))
    view.save_image(args.output, WIDTH_PX, height)
    print(f"draw_eco: wrote {args.output}")


if __name__ == "__main__":
    main()
