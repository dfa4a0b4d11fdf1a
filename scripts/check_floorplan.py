#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from settings import level_settings, netlist_cells, read_settings  # noqa: E402

# Targets of the plan (sections "Floorplan", "Power grid" and "Test and clock gating")
PLAN = {
    "ttd_channel": {
        "utilization": 0.52,
        "chains": 4,
        "top_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "orientations": {"RM_IHPSG13_2P_256x32_c2_bm_bist": "FS"},
    },
    "ttd_tile": {
        "utilization": 0.52,
        "chains": 4,
        "top_layer": "TopMetal1",
        "supply_layer": "TopMetal2",
        "orientations": {
            "RM_IHPSG13_2P_256x32_c2_bm_bist": "FS",
            "u_channel0": "FS",
            "u_channel1": "FS",
            "u_channel2": "N",
            "u_channel3": "N",
        },
        "max_gap": 40.0,
    },
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.items.append(text)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def sections(text):
    """Split a DEF into its sections, each a list of statements."""
    result = {}
    for match in re.finditer(r"^(\w+) (\d+) ;(.*?)^END \1", text, re.M | re.S):
        body = match.group(3)
        result[match.group(1)] = [s.strip() for s in body.split(";") if s.strip().startswith("-")]
    return result


def read_def(path):
    text = Path(path).read_text()
    design = {"text": text}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(float, re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    scale = design["dbu"]
    design["die"] = (x0 / scale, y0 / scale, x1 / scale, y1 / scale)
    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale))
    row_height = 3.78
    design["core"] = (min(r[0] for r in rows), min(r[1] for r in rows),
                      max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    part = sections(text)

    components = {}
    for statement in part.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": int(x) / scale,
                                "y": int(y) / scale, "orient": orient}
        else:
            name, master = statement.split()[1:3]
            components[name] = {"master": master, "status": "UNPLACED"}
    design["components"] = components

    pins = {}
    for statement in part.get("PINS", []):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        pins[name] = {"layer": layer.group(1) if layer else None, "special": special,
                      "x": int(place.group(1)) / scale if place else None,
                      "y": int(place.group(2)) / scale if place else None}
    design["pins"] = pins

    nets = {}
    for statement in part.get("NETS", []):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    design["nets"] = nets

    special_layers = set()
    for statement in part.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    design["special_layers"] = special_layers

    regions = {}
    for statement in part.get("REGIONS", []):
        name = statement.split()[1]
        boxes = [tuple(int(v) / scale for v in b) for b in re.findall(
            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        regions[name] = boxes
    design["regions"] = regions
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area_in(box, region):
    dx = min(box[2], region[2]) - max(box[0], region[0])
    dy = min(box[3], region[3]) - max(box[1], region[1])
    return max(dx, 0.0) * max(dy, 0.0)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def check_utilization(design, sizes, level, plan, settings, synthesized, result):
    """Starting utilization: the synthesized cells, as scan cells, and the macros."""
    target = plan["utilization"]
    tolerance = settings["utilization_tolerance"]
    components = design["components"]
    if level == "ttd_channel":
        regions = {"core": design["core"]}
    else:
        regions = {name: boxes[0] for name, boxes in design["regions"].items()}
        result.check({"spine", "column"} <= set(regions), "regions spine and column are defined")
    for name, region in regions.items():
        start = 0.0
        placed = 0.0
        for instance, component in components.items():
            if "x" not in component or component["master"] == "ttd_channel":
                continue
            area = area_in(box_of(component, sizes), region)
            placed += area
            if synthesized is None or instance.replace("\\", "") in synthesized:
                start += area
        region_area = (region[2] - region[0]) * (region[3] - region[1])
        share = start / region_area
        result.check(abs(share - target) <= tolerance,
                     f"utilization of {level} {name}: {100 * share:.1f}% of synthesized cells and macros "
                     f"(plan {100 * target:.0f}%, within {100 * tolerance:.0f} points), "
                     f"{100 * placed / region_area:.1f}% with the cells that placement added")


def check_keepouts(design, sizes, settings, result):
    halo = settings["sram_halo"]
    blocks = []
    cells = []
    for name, component in design["components"].items():
        if "x" not in component:
            result.check(False, f"{name} is placed")
            continue
        width, height = sizes[component["master"]]
        if height > 3.78 + 1e-6:
            blocks.append((name, box_of(component, sizes)))
        else:
            cells.append((name, box_of(component, sizes)))
    for name, box in blocks:
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [cell for cell, cell_box in cells if overlap(cell_box, keepout)]
        result.check(not intruders, f"keep-out of {halo} um round {name} holds"
                     + (f" ({len(intruders)} cells inside, such as {intruders[0]})" if intruders else ""))
    for i, (name_a, box_a) in enumerate(blocks):
        for name_b, box_b in blocks[i + 1:]:
            if overlap(box_a, box_b):
                result.check(False, f"macros {name_a} and {name_b} do not overlap")
    x0, y0, x1, y1 = design["core"]
    outside = [name for name, box in blocks
               if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > design["die"][3]]
    result.check(not outside, "macros lie inside the core" + (f" ({outside})" if outside else ""))


def pin_edge(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, level, settings, result):
    die = design["die"]
    wrong = []
    plan = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = pin_edge(pin, die)
        if level == "ttd_channel":
            if matches(name, settings["pins_west"]):
                wanted = "west"
            else:
                wanted = "east"
            if matches(name, settings["pins_east_north"]) and pin["y"] < die[3] - settings["bin_pin_span"]:
                wrong.append(f"{name} lies south of the north end of the east edge")
        else:
            if matches(name, settings["pins_west"]):
                wanted = "west"
            elif matches(name, settings["pins_east"]):
                wanted = "east"
            elif matches(name, settings["pins_north"]):
                wanted = "north"
            else:
                wanted = "unplanned"
        plan[wanted] = plan.get(wanted, 0) + 1
        if edge != wanted:
            wrong.append(f"{name} on the {edge} edge, planned {wanted}")
    counts = ", ".join(f"{count} {edge}" for edge, count in sorted(plan.items()))
    result.check(not wrong, f"pins lie on their planned edges ({counts})"
                 + (f": {wrong[:5]}" if wrong else ""))


def check_orientation(design, plan, result):
    for name, component in design["components"].items():
        wanted = plan["orientations"].get(name) or plan["orientations"].get(component["master"])
        if wanted is None:
            continue
        result.check(component.get("orient") == wanted,
                     f"{name} ({component['master']}) has orientation {component.get('orient')}, planned {wanted}")


def check_gaps(design, sizes, plan, result):
    """Width of every plain channel between neighbouring strips, the spine and the column."""
    strips = {n: box_of(c, sizes) for n, c in design["components"].items() if c["master"] == "ttd_channel"}
    result.check(len(strips) == 4, f"four channel strips are placed ({len(strips)})")
    blocks = dict(strips)
    for name in ("spine", "column"):
        if design["regions"].get(name):
            blocks[name] = design["regions"][name][0]

    # Pair each block with its nearest neighbour to the north and to the east
    for name, box in sorted(blocks.items(), key=lambda item: (item[1][0], item[1][1])):
        north = [(other[1] - box[3], other_name) for other_name, other in blocks.items()
                 if other_name != name and other[1] >= box[3] - 1e-6
                 and min(box[2], other[2]) - max(box[0], other[0]) > 1e-6]
        east = [(other[0] - box[2], other_name) for other_name, other in blocks.items()
                if other_name != name and other[0] >= box[2] - 1e-6
                and min(box[3], other[3]) - max(box[1], other[1]) > 1e-6]
        for side, found in (("north", north), ("east", east)):
            if not found:
                continue
            gap, other_name = min(found)
            # Two strips need a channel between them for the tile's wires, a strip and a fence may abut
            lowest = 0.0 if {name, other_name} - set(strips) else 1e-6
            result.check(lowest <= gap <= plan["max_gap"] + 1e-6,
                         f"plain channel of {gap:.2f} um between {name} and {other_name} to its {side} "
                         f"(at most {plan['max_gap']:.0f} um)")


def check_chains(design, level, plan, settings, result):
    components = design["components"]
    nets = design["nets"]
    pin_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_of[(inst, pin)] = net
    loads = {}
    for net, connections in nets.items():
        loads[net] = connections

    def follow(net, inverted, seen):
        """The scan flip-flop whose SCD the net reaches, through buffers and inverters."""
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master", "")
            if pin == "SCD":
                return inst, inverted
            if pin == "A" and "_buf_" in master and inst not in seen:
                seen.add(inst)
                found = follow(pin_of.get((inst, "X")), inverted, seen)
                if found:
                    return found
            if pin == "A" and "_inv_" in master and inst not in seen:
                seen.add(inst)
                found = follow(pin_of.get((inst, "Y")), not inverted, seen)
                if found:
                    return found
        return None

    def reaches_port(net, port, seen):
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin == port:
                return True
            master = components.get(inst, {}).get("master", "")
            if pin == "A" and ("_buf_" in master or "_inv_" in master) and inst not in seen:
                seen.add(inst)
                if reaches_port(pin_of.get((inst, "X" if "_buf_" in master else "Y")), port, seen):
                    return True
        return False

    # Trace a clock pin back to its root: a port, or a mux ahead of which the test clock joins
    outputs = {"X", "Y", "Q", "Q_N", "GCLK"}
    driver_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN" or pin in outputs:
                driver_of[net] = (inst, pin)

    def clock_root(inst):
        net = pin_of.get((inst, "CLK"))
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None:
                return f"net {net}"
            source, pin = driver
            if source == "PIN":
                return pin
            master = components.get(source, {}).get("master", "")
            if "_mux2_" in master:
                return source
            if "_buf_" in master or "_inv_" in master:
                net = pin_of.get((source, "A"))
            elif "lgcp" in master:
                net = pin_of.get((source, "CLK"))
            else:
                return source
        return f"net {net}"

    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    chained = set()
    for number in range(plan["chains"]):
        start = None
        for net, connections in nets.items():
            if ("PIN", f"scan_in[{number}]") in connections:
                start = net
        length = 0
        net = start
        inverted = False
        last = None
        seen = set()
        roots = set()
        while net is not None:
            found = follow(net, inverted, seen)
            if not found:
                break
            inst, inverted = found
            if inst in chained:
                break
            chained.add(inst)
            roots.add(clock_root(inst))
            last = inst
            length += 1
            net = pin_of.get((inst, "Q"))
        ends = last is not None and reaches_port(pin_of.get((last, "Q")), f"scan_out[{number}]", set())
        result.check(length > 0 and ends and not inverted,
                     f"scan chain {number}: {length} flip-flops from scan_in[{number}] to scan_out[{number}]")
        # Keep each chain on one clock root, since no lockup latch joins two trees
        result.check(len(roots) == 1,
                     f"scan chain {number} stays on one clock root ({', '.join(sorted(roots)) or 'none'})")
        if last is not None:
            pattern = settings["sync_first_stage"]
            pattern = pattern[0] if isinstance(pattern, list) else pattern
            result.check(not re.search(pattern, last),
                         f"scan chain {number} does not end on a synchronizer's first stage ({last})")
    missing = scan_flops - chained
    result.check(not missing, f"every scan flip-flop is in a chain ({len(chained)} of {len(scan_flops)})"
                 + (f", such as {sorted(missing)[0]} is not" if missing else ""))


def check_layers(design, level, plan, settings, result):
    limits = ROOT / "signoff" / f"{level}.limits.toml"
    if limits.exists():
        routing = tomllib.loads(limits.read_text()).get("routing", {})
        result.check(routing.get("top_layer", plan["top_layer"]) == plan["top_layer"],
                     f"the locked top routing layer is {plan['top_layer']}")
    result.check(settings["max_routing_layer"] == plan["top_layer"],
                 f"signal routing stops at {settings['max_routing_layer']} (plan {plan['top_layer']})")
    result.check(settings["power_pin_layer"] == plan["supply_layer"],
                 f"supply pins on {settings['power_pin_layer']} (plan {plan['supply_layer']})")
    top = LAYERS.index(plan["top_layer"])
    high = sorted({p["layer"] for p in design["pins"].values()
                   if not p["special"] and p["layer"] and LAYERS.index(p["layer"]) > top})
    result.check(not high, f"signal pins lie on {plan['top_layer']} or below" + (f" ({high})" if high else ""))
    supply = {p["layer"] for p in design["pins"].values() if p["special"] and p["layer"]}
    result.check(supply == {plan["supply_layer"]}, f"supply pins on {sorted(supply)}, planned {plan['supply_layer']}")
    grid = {layer for layer in design["special_layers"] if layer in LAYERS}
    above = [layer for layer in grid if LAYERS.index(layer) > LAYERS.index(plan["supply_layer"])]
    result.check(not above and plan["supply_layer"] in grid,
                 f"grid on {sorted(grid, key=LAYERS.index)}, up to {plan['supply_layer']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(PLAN))
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="settings file in place of the flow's own")
    parser.add_argument("--netlist", help="synthesized netlist, by default synth.v beside the DEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    args = parser.parse_args()

    plan = PLAN[args.level]
    settings = read_settings(args.settings) if args.settings else level_settings(args.level)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            kit / "sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"] + args.lef
    abstract = Path(args.def_file).parent / "abstracts" / "ttd_channel.lef"
    if args.level == "ttd_tile" and abstract.exists():
        lefs.append(abstract)
    sizes = lef_sizes(lefs)

    print(f"checking the floorplan of {args.level} in {args.def_file}")
    design = read_def(args.def_file)
    netlist = Path(args.netlist) if args.netlist else Path(args.def_file).parent / "synth.v"
    if not netlist.exists():
        netlist = Path(args.def_file).parent.parent / "synth.v"
    synthesized = {name for _, name in netlist_cells(netlist)} if netlist.exists() else None
    result = Failures()
    check_utilization(design, sizes, args.level, plan, settings, synthesized, result)
    check_keepouts(design, sizes, settings, result)
    check_pins(design, args.level, settings, result)
    check_orientation(design, plan, result)
    if args.level == "ttd_tile":
        check_gaps(design, sizes, plan, result)
    check_chains(design, args.level, plan, settings, result)
    check_layers(design, args.level, plan, settings, result)

    total = len(result.items)
    print(f"{args.level}: {'floorplan holds' if total == 0 else f'{total} checks failed'}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
