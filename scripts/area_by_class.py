#!/usr/bin/env python3
"""Area of the levels by unit and cell class."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from floorplan_size import channel_outline, kit_paths, lef_size, tile_outline  # noqa: E402
from settings import level_settings, liberty_areas, netlist_cells  # noqa: E402
from size_by_unit import (LEVELS, UNATTRIBUTED, SizeError, attribute, is_named, list_table, listing,  # noqa: E402
                          number, read_cell_report, read_lef_pins, read_liberty, read_netlist)

CLASSES = ("delay-line flip-flops", "other flip-flops", "clock gates", "multipliers and adders",
           "other combinational", "tie cells")
DELAY_LINE = re.compile(r"u_i?fft\.u_stage\d\.g_(banked\.g_bank\[\d+\]|shift)\.delay_(re|im)\[")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
TIE = re.compile(r"sg13g2_tie(lo|hi)")

# Arithmetic blocks, by the instance or register names that anchor them
ARITHMETIC = [
    ("calibration multiply", "ttd_cmul", "instance", r"u_calibration\.u_multiply\."),
    ("FFT twiddle64 multiply", "ttd_cmul", "instance", r"u_fft\.u_twiddle64_multiply\."),
    ("FFT twiddle16 multiply", "ttd_fft_twiddle16", "instance", r"u_fft\.u_twiddle16_multiply\."),
    ("FFT butterflies", "ttd_fft_stage", "instance", r"u_fft\.u_stage\d\."),
    ("rotator phase multiply", "ttd_rotator", "register", r"u_rotator\.phase\["),
    ("rotator CORDIC stages", "ttd_cordic_stage", "instance", r"u_rotator\.g_vector\[\d+\]\.u_stage\."),
    ("rotator angle path and first rotation", "ttd_rotator", "register",
     r"u_rotator\.(angle|angle_negative|quadrant|stage_x|stage_y)\["),
    ("rotator gain multiply and rounding add", "ttd_rotator", "register",
     r"u_rotator\.(gain_sum|gain_carry)_[xy]\[|u_rotator\.out_(re|im)\["),
    ("IFFT twiddle64 multiply", "ttd_cmul", "instance", r"u_ifft\.u_twiddle64_multiply\."),
    ("IFFT twiddle16 multiply", "ttd_fft_twiddle16", "instance", r"u_ifft\.u_twiddle16_multiply\."),
    ("IFFT butterflies", "ttd_fft_stage", "instance", r"u_ifft\.u_stage\d\."),
    ("bin sum adders", "ttd_bin_sum", "register", r"u_bin_sum\.sum_[iq]\["),
    ("cascade adder", "ttd_cascade_add", "register", r"u_cascade_add\.casc_out_data\["),
]
ANCHOR = "arithmetic"

# Cells that the layout stages add, by the name that each stage gives them
ADDED = [
    ("clock tree buffers", r"clkbuf_\w+|clkload\d+|cts\w*"),
    ("hold buffers", r"hold\d+"),
    ("port buffers", r"(input|output)\d+"),
    ("spare cells", r"spare\d+_\w+"),
    ("antenna cells", r"(ANTENNA|block_antenna)_\d+\w*"),
    ("scan-enable buffers", r"scan_en_buf_\d+_\d+"),
    ("repair buffers", r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+"),
    ("gates restructured by repair", r"remap\d+"),
    ("registers cloned by repair", r".*\$_DFF\w*__\d+"),
]
PHYSICAL = [("fill cells", r"FILLER_\d+_\d+"), ("tap cells", r"(TAP|PHY)_\d+\w*")]
STAGES = ("synth", "2_scan_swap", "5_scan_stitch", "6_place", "7_clock_tree", "8_global_route", "9_route", "final")
REGIONS = ("channel", "tile spine", "tile column")


def anchored(netlist):
    """Copy of a netlist with every named cell of an arithmetic block renamed into its block."""
    patterns = [re.compile(pattern) for _, _, _, pattern in ARITHMETIC]
    instances = []
    for instance in netlist["instances"]:
        name = instance["name"]
        if is_named(name):
            for index, pattern in enumerate(patterns):
                if pattern.match(name):
                    name = f"{name.split('.')[0]}.{ANCHOR}{index}.cell"
                    break
        instances.append({**instance, "name": name})
    return {**netlist, "instances": instances}


def block_of(path):
    match = re.fullmatch(rf"[^.]+\.{ANCHOR}(\d+)", path)
    return int(match.group(1)) if match else None


def classify(instance, block, liberty):
    master = instance["master"]
    if CLOCK_GATE.fullmatch(master):
        return "clock gates"
    if TIE.fullmatch(master):
        return "tie cells"
    if liberty[master]["flop"]:
        return "delay-line flip-flops" if DELAY_LINE.match(instance["name"]) else "other flip-flops"
    return "multipliers and adders" if block is not None else "other combinational"


def synthesized_level(path, liberty, macros, partitions, kit, areas):
    netlist = read_netlist(path)
    level = netlist["module"]

    # Check every master against the synthesis cell report
    report = read_cell_report(path.with_name(path.stem + "_cells.txt"))
    masters = Counter(instance["master"] for instance in netlist["instances"])
    for master in sorted(set(masters) | set(report)):
        if masters[master] != report.get(master, 0):
            raise SizeError(f"{level}: {masters[master]} {master} in the netlist, {report.get(master, 0)} in the report")
    print(f"pass  {level}: {len(masters)} masters as in the cell report")

    # Attribute once as the size table does, and once into the arithmetic blocks
    units, rules = attribute(netlist, liberty, macros, partitions)
    blocks, _ = attribute(anchored(netlist), liberty, macros, partitions)
    print(f"[area] {level}: " + ", ".join(f"{rules[rule]} {rule}" for rule in ("named", "fan-out", "fan-in", UNATTRIBUTED)))

    table = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    arithmetic = defaultdict(lambda: {"cells": 0, "area": 0.0, "named": 0, "anchors": 0})
    placed_macros = defaultdict(list)
    for instance, unit_path, block_path in zip(netlist["instances"], units, blocks):
        master = instance["master"]
        unit = unit_path.split(".")[0] or level
        if master not in liberty:
            placed_macros[master].append(unit)
            continue
        area = areas[kit["scan_pairs"].get(master, master)]
        block = block_of(block_path)
        kind = classify(instance, block, liberty)
        table[unit][kind][0] += 1
        table[unit][kind][1] += area
        if block is not None:
            entry = arithmetic[block]
            if kind == "multipliers and adders":
                entry["cells"] += 1
                entry["area"] += area
                entry["named"] += is_named(instance["name"])
            else:
                entry["anchors"] += 1

    # Compare the totals with the report and with the floorplan's sum
    cells = sum(count for master, count in report.items() if master in liberty)
    counted = sum(entry[0] for row in table.values() for entry in row.values())
    if counted != cells:
        raise SizeError(f"{level}: the classes hold {counted} cells, the report {cells}")
    total = sum(entry[1] for row in table.values() for entry in row.values())
    print(f"pass  {level}: {counted} cells, {total:.2f} um2 with every flip-flop as its scan twin")
    return {"level": level, "cells": cells, "area": total, "table": table, "arithmetic": arithmetic,
            "macros": dict(placed_macros), "instances": masters}


def cell_masters(path):
    return {instance: master for master, instance in netlist_cells(path)}


def growth(level_dir, areas, macro_names, synthesized):
    """Cells that the layout stages add to the scan netlist, by name pattern."""
    def area_of(cells):
        return sum(areas[master] for master in cells.values() if master in areas)

    base = cell_masters(level_dir / "2_scan_swap.v")
    final = cell_masters(level_dir / "final.v")
    rows = {name: [0, 0.0] for name, _ in ADDED + [("other added cells", None)]}
    physical = {name: [0, 0.0] for name, _ in PHYSICAL}
    unknown = Counter()
    for instance, master in final.items():
        if instance in base or master in macro_names:
            continue
        leaf = instance.rsplit(".", 1)[-1]
        name = next((name for name, pattern in PHYSICAL if re.fullmatch(pattern, leaf)), None)
        if name:
            physical[name][0] += 1
            physical[name][1] += areas[master]
            continue
        if TIE.fullmatch(master) and not leaf.startswith("spare"):
            name = "tie cells"
            rows.setdefault(name, [0, 0.0])
        else:
            name = next((name for name, pattern in ADDED if re.fullmatch(pattern, leaf)), "other added cells")
        if name == "other added cells":
            unknown[re.sub(r"\d+", "N", leaf)] += 1
        rows[name][0] += 1
        rows[name][1] += areas[master]

    # Removed and resized cells of the scan netlist
    removed = [0, 0.0]
    resized = [0, 0.0]
    for instance, master in base.items():
        if master in macro_names:
            continue
        if instance not in final:
            removed[0] -= 1
            removed[1] -= areas[master]
        elif final[instance] != master:
            resized[0] += 1
            resized[1] += areas[final[instance]] - areas[master]
    rows["cells removed by repair"] = removed
    rows["cells resized by repair (change)"] = resized

    # Close the sum on the final netlist
    base_area = area_of({name: master for name, master in base.items() if master not in macro_names})
    final_area = area_of(final) - sum(entry[1] for entry in physical.values()) - area_of(
        {name: master for name, master in final.items() if master in macro_names})
    added = sum(entry[1] for entry in rows.values())
    if abs(base_area + added - final_area) > 0.01:
        raise SizeError(f"{level_dir.name}: {base_area:.2f} + {added:.2f} um2 is not the final {final_area:.2f} um2")
    print(f"pass  {level_dir.name}: scan netlist {base_area:.2f} + added {added:.2f} = final {final_area:.2f} um2")
    if unknown:
        print(f"[area] {level_dir.name}: names of no known stage: " + ", ".join(f"{count} {name}" for name, count in unknown.most_common(5)))

    # Cell area at each stage, fill left out
    plain = {master: count for master, count in synthesized.items() if master in areas}
    stages = [("synth", sum(plain.values()), sum(areas[master] * count for master, count in plain.items()))]
    for stage in STAGES[1:]:
        path = level_dir / f"{stage}.v"
        if not path.exists():
            continue
        cells = cell_masters(path)
        kept = {name: master for name, master in cells.items() if master in areas and not re.fullmatch(PHYSICAL[0][1], name)}
        stages.append((stage, len(kept), area_of(kept)))
    return {"base": base_area, "final": final_area, "rows": rows, "physical": physical, "stages": stages}


def report_value(report, name):
    return next(value for key, value, _ in report if key == name)


def utilization(build, kit, areas):
    """Starting utilization of each region, from the floorplan's own outline code."""
    channel_dir = build / "ttd_channel"
    tile_dir = build / "ttd_tile"
    sram_w, sram_h = lef_size(kit["sram_lef"], kit["sram_name"])
    sram_area = sram_w * sram_h

    channel_args = argparse.Namespace(netlist=channel_dir / "synth.v", tile_netlist=tile_dir / "synth.v")
    _, channel = channel_outline(channel_args, kit, areas)
    tile_args = argparse.Namespace(netlist=tile_dir / "synth.v", channel_lef=tile_dir / "abstracts" / "ttd_channel.lef")
    _, tile = tile_outline(tile_args, kit, areas)

    regions = {
        "channel": (report_value(channel, "standard cells with scan"), report_value(channel, "SRAMs"),
                    report_value(channel, "utilization"), "utilization"),
        "tile spine": (report_value(tile, "spine cells with scan"), report_value(tile, "spine SRAMs") * sram_area,
                       report_value(tile, "spine utilization"), "spine utilization"),
        "tile column": (report_value(tile, "column cells with scan"), 0.0,
                        report_value(tile, "column utilization"), "column utilization"),
    }
    target = {"channel": level_settings("ttd_channel")["utilization"],
              "tile spine": level_settings("ttd_tile")["utilization"],
              "tile column": level_settings("ttd_tile")["utilization"]}

    # Find the cells that the floorplan's netlist reader passes over
    missed = []
    for path in (channel_dir / "synth.v", tile_dir / "synth.v"):
        read = {instance for _, instance in netlist_cells(path)}
        for instance in read_netlist(path)["instances"]:
            if instance["name"] not in read and instance["master"] in areas:
                master = instance["master"]
                missed.append((path.parent.name, instance["name"], areas[kit["scan_pairs"].get(master, master)]))
    for level, name, value in missed:
        print(f"[area] {level}: the floorplan's sum leaves out {name} ({value:.2f} um2)")

    result = {}
    for region, (cells, macros, percent, key) in regions.items():
        core = (cells + macros) / (percent / 100)
        level_dir = channel_dir if region == "channel" else tile_dir
        summary_path = level_dir / "floorplan_size.txt"
        if summary_path.exists():
            match = re.search(rf"^{key}\s+([\d.]+)", summary_path.read_text(), re.M)
            if not match:
                raise SizeError(f"{summary_path}: no {key}")
            if abs(float(match.group(1)) - percent) > 0.01:
                raise SizeError(f"{region}: {percent:.2f}% here, {match.group(1)}% in {summary_path}")
            print(f"pass  {region}: {percent:.2f}% as in {summary_path}")
        else:
            print(f"[area] {region}: no {summary_path} to compare with")
        result[region] = {"cells": cells, "macros": macros, "core": core, "percent": percent,
                          "target": target[region], "give_back": cells + macros - target[region] * core}
    return result, missed


def area(value):
    return f"{value:,.0f}"


def class_table(result):
    level = result["level"]
    noun = LEVELS[level]["noun"]
    totals = {kind: [0, 0.0] for kind in CLASSES}
    for row in result["table"].values():
        for kind, (cells, value) in row.items():
            totals[kind][0] += cells
            totals[kind][1] += value
    body = [[kind.capitalize(), number(cells), area(value), f"{100 * value / result['area']:.1f}%"]
            for kind, (cells, value) in totals.items()]
    body.append(["Total", number(result["cells"]), area(result["area"]), "100.0%"])
    caption = f"Synthesized cells of {'one' if level == 'ttd_channel' else 'the'} {noun} (``{level}``) by class"
    return list_table(caption, ["Class", "Cells", "Area (um2)", "Share of the area"], body)


def unit_table(result):
    level = result["level"]
    table = result["table"]

    def unit_area(unit):
        return sum(value for _, value in table[unit].values())

    order = sorted((unit for unit in table if unit not in (UNATTRIBUTED, level)), key=lambda unit: (-unit_area(unit), unit))
    order += [unit for unit in (level, UNATTRIBUTED) if unit in table]
    body = []
    for unit in order:
        row = table[unit]
        name = f"``{unit}``" if unit != UNATTRIBUTED else unit
        if unit == level:
            name += " itself"
        body.append([name, number(sum(cells for cells, _ in row.values())), area(unit_area(unit))]
                    + [area(row[kind][1]) if kind in row else "" for kind in CLASSES])
    header = ["Unit", "Cells", "Area (um2)"] + [f"{kind.capitalize()} (um2)" for kind in CLASSES]
    lines = list_table(f"Synthesized area of ``{level}`` by unit and class", header, body)

    macros = []
    for master, units in sorted(result["macros"].items()):
        if master in LEVELS:
            macros.append(f"{len(units)} ``{master}`` partitions")
        else:
            macros.append(f"{len(units)} ``{master}`` SRAMs")
    if macros:
        lines += [f"Macros are listed apart and not counted as cells: {' and '.join(macros)}.", ""]
    return lines


def arithmetic_table(results):
    body = []
    for result in results:
        for index, (name, module, anchor, _) in enumerate(ARITHMETIC):
            entry = result["arithmetic"].get(index)
            if not entry:
                continue
            by = "instance name" if anchor == "instance" else "register names"
            body.append([name, f"``{module}``", by, number(entry["anchors"]), number(entry["cells"]),
                         number(entry["cells"] - entry["named"]), area(entry["area"])])
    header = ["Block", "Module", "Anchored by", "Anchor cells", "Combinational cells", "Of these by neighbourhood",
              "Area (um2)"]
    return list_table("Combinational cells of the multipliers and adders", header, body)


def growth_table(level, data):
    body = [["Scan netlist (``2_scan_swap.v``)", "", area(data["base"])]]
    for name, (cells, value) in data["rows"].items():
        if name.startswith("cells resized"):
            body.append([name.capitalize(), number(cells), f"{value:+,.0f}"])
        elif cells or value:
            body.append([name.capitalize(), f"{cells:+,}", f"{value:+,.0f}"])
    body.append(["Final netlist (``final.v``) without fill", "", area(data["final"])])
    lines = list_table(f"Cells that the layout adds to ``{level}``", ["Cells", "Count", "Area (um2)"], body)
    physical = [f"{number(cells)} {name} ({area(value)} um2)" for name, (cells, value) in data["physical"].items() if cells]
    if physical:
        lines += [f"Not counted above: {' and '.join(physical)}.", ""]
    stage_body = [[f"``{stage}``", number(cells), area(value)] for stage, cells, value in data["stages"]]
    lines += list_table(f"Standard cells of ``{level}`` at each stage, fill left out",
                        ["Netlist", "Cells", "Area (um2)"], stage_body)
    return lines


def region_table(regions):
    body = []
    for region in REGIONS:
        entry = regions[region]
        give = entry["give_back"]
        body.append([region.capitalize(), area(entry["cells"]), area(entry["macros"]), area(entry["core"]),
                     f"{entry['percent']:.2f}%", area(give) if give > 0 else f"none ({area(-give)} spare)"])
    header = ["Region", "Cells with scan (um2)", "SRAMs (um2)", "Region area (um2)", "Starting utilization",
              "To give back for 52% (um2)"]
    return list_table("Starting utilization inside the outlines", header, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build directory with ttd_channel/ and ttd_tile/")
    parser.add_argument("--output", help="reStructuredText file to write")
    args = parser.parse_args()
    build = Path(args.build)

    try:
        kit = kit_paths()
        print(f"[area] reading {kit['cell_lib']}")
        liberty = read_liberty(kit["cell_lib"])
        areas = liberty_areas(kit["cell_lib"])
        macros = {kit["sram_name"]: read_lef_pins(kit["sram_lef"], kit["sram_name"])}

        # Read the channel first, so that its ports are known in the tile
        print(f"[area] reading {build / 'ttd_channel' / 'synth.v'}")
        macros["ttd_channel"] = read_netlist(build / "ttd_channel" / "synth.v")["ports"]
        results = []
        for level in LEVELS:
            print(f"[area] attributing {level}")
            results.append(synthesized_level(build / level / "synth.v", liberty, macros, set(LEVELS), kit, areas))

        layouts = {}
        for level in LEVELS:
            print(f"[area] comparing the layout netlists of {level}")
            layouts[level] = growth(build / level, areas, set(macros), results[list(LEVELS).index(level)]["instances"])

        print("[area] computing the starting utilization")
        regions, missed = utilization(build, kit, areas)
    except (SizeError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL  {error}")
        return 1

    # Generated fragment
    lines = [f".. Generated by scripts/area_by_class.py from the synthesized and routed netlists of a build folder (make area-table). Do not edit by hand.", "",
             "Area by unit and cell class", "===========================", ""]
    channel, tile = results
    copies = tile["instances"]["ttd_channel"]
    lines += [f"One channel holds {area(channel['area'])} um2 of synthesized cells and the tile "
              f"{area(tile['area'])} um2 of its own, every flip-flop counted as its scan twin as in the floorplan. "
              f"With its {copies} channels the tile holds {area(copies * channel['area'] + tile['area'])} um2.", ""]
    lines += ["Synthesized levels", "------------------", ""]
    for result in results:
        lines += class_table(result) + unit_table(result)
    lines += arithmetic_table(results)
    lines += ["Every combinational cell of these blocks is unnamed after flat synthesis. It is counted with the block "
              "of the nearest named cell in its fan-out, the rule of the size table, so its block is found by "
              "neighbourhood and not by name. The anchors are the registers and instantiated cells of each block. "
              "They are found by instance name where the block is a module of its own and by register name inside "
              "the flat rotator, bin sum and cascade add. The butterfly rows also hold the delay lines' input "
              "selects and bank read multiplexers, which feed the same registers.", ""]
    lines += ["Layout", "------", ""]
    for level in LEVELS:
        lines += growth_table(level, layouts[level])
    lines += ["Utilization", "-----------", ""]
    lines += region_table(regions)
    lines += ["Each region is the outline's, and its cells are summed as the floorplan sums them. "
              "The SRAMs are counted in the region's utilization. A region must give back the cell area "
              "that takes it down to 52% of its area. Cells that the layout adds later are not part of "
              "the starting utilization.", ""]
    if missed:
        names = listing(name for _, name, _ in missed)
        total = sum(value for _, _, value in missed)
        lines += [f"The floorplan's netlist reader passes over {names} ({total:.2f} um2 with scan), because it takes "
                  "no unescaped instance name with a dollar sign. The figures above leave it out as the floorplan "
                  "does, and the synthesized tables count it.", ""]
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
        print(f"[area] wrote {args.output}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
